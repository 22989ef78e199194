source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(XC_STAGE)] ? $::env(XC_STAGE) : "4_1_cts"}]

# OpenSTA gives a pin's slew only as the worst over the loaded corners, so the
# clock slew limit at the typical corner needs a session of its own
# (XC_REPORT_CORNERS=typical).
set corners [expr {[info exists ::env(XC_REPORT_CORNERS)] ? $::env(XC_REPORT_CORNERS) : "slow fast"}]
set ::env(CORNERS) $corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Timing is read as sign-off reads it: functional mode, scan controls held low,
# clocks propagated.
unset -nocomplain ::env(XC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(XC_SDC_FILE)
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(WORK_HOME)/$::env(FLOW_VARIANT).$stage.clock_tree.[join $corners _].txt w]
proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}
proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# SLACK
line "stage $stage corners $corners"
foreach corner $corners {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    line "${side}_wns_${corner}_ps [ps [sta::worst_slack_scene $scene $side]] tns [ps [sta::total_negative_slack_scene_cmd $scene $side]]"
  }
}
if {"slow" in $corners} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {"fast" in $corners} {
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -digits 1
}

# CLOCK ARRIVALS
# Early and late latency of the rising edge at each clock pin, kept apart for
# registers, clock gates and macros.
proc xc_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

set groups [dict create register {} gate {} macro {}]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
    dict lappend groups macro $pin
  } else {
    dict lappend groups register $pin
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict lappend groups gate $pin
    }
  }
}
foreach corner $corners {
  foreach side {min max} {
    dict for {group pins} $groups {
      set times {}
      foreach pin $pins {
        set time [xc_arrival $pin $corner $side]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        line "latency_${corner}_${side}_$group none of [llength $pins]"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      line "latency_${corner}_${side}_$group min [ps [tcl::mathfunc::min {*}$times]] mean [ps $mean] max [ps [tcl::mathfunc::max {*}$times]] pins [llength $times]"
    }
  }
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# CLOCK SLEW
# Worst transition at a register or macro clock pin over the loaded corners.
set worst 0.0
set worst_pin ""
foreach pin [concat [dict get $groups register] [dict get $groups macro]] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set slew [$vertex slew $edge max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
line "clock_slew_[join $corners _]_ps [ps $worst] at $worst_pin"

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 clock_buffers 0 hold_buffers 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {^(clkbuf|clkload|sram_clock_buffer)} [$inst getName]]} {
    dict incr counts clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
}
line "cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
line "cells [dict get $counts cells] clock_buffers [dict get $counts clock_buffers] hold_buffers [dict get $counts hold_buffers]"
foreach vt {L R SL} {
  line "vt_${vt}_pct [format %.1f [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells])}]]"
}

close $report
