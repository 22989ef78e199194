# ROUTED THRESHOLD-VOLTAGE ECO
# Repairs the setup misses left after detailed routing, on extracted parasitics, by
# threshold-voltage swaps alone: an ASAP7 cell's LVT, RVT and SLVT flavours share
# their outline, pins and metal, so a swap leaves every wire and via valid and needs
# no routing. This session chooses the swaps and writes them to eco_vt_swaps.txt;
# flow/eco_vt_apply.tcl makes them on 5_route.odb in a session without the global
# router and writes 5_4_eco_vt.odb, which the Makefile copies over 5_route.odb ahead
# of the final stage. (Here the router's incremental mode, which the swaps need in
# this session, removed the routed wires of 5,349 nets on the partition.)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# EXTRACTED PARASITICS
# One rule set serves every corner, read once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_route_eco_vt.spef
write_spef $spef
source $::env(XC_ROOT)/flow/spef.tcl
foreach corner $::env(CORNERS) {
  xc_read_spef -corner $corner $spef
}

# The port budgets count from the register at the mean clock arrival, which the SDC
# finds when it is read: the parasitics must be in by then.
set ::clock_tree_built 1
read_sdc $::env(XC_SDC_FILE)
set_propagated_clock [all_clocks]

proc xc_report {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
xc_report

# Cells of the clock tree keep their flavour in repair, so that insertion delay and
# skew stay as built (a leaf may be slowed for one capture edge, below).
set block [ord::get_db_block]
set masters {}
set footprints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$inst getName] [$master getName]
  dict set footprints [$master getName] [list [$master getWidth] [$master getHeight]]
}
set_dont_touch [get_cells -quiet {clkbuf_* clkload* clock_* delaybuf_* sram_clock_*}]

# Hold cells stay too. The swap sequence offered BUFx4 for an HB4xp67, a different
# cell, which the check below stopped (build u, hold26182).
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# The global router's callback on a master swap needs its incremental mode open,
# or it crashes (signal 11 in GlobalRouter::addDirtyNet). It refreshes only the
# guides of the swapped cells' nets; the routed wires stay as they are.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp

# SLEW
# Extraction puts pins over the 320 ps slew limit that the estimates before routing
# kept under it. Each such pin's driver takes the SLVT flavour of its cell, which
# drives harder in the same outline. SRAM outputs and the clock tree are left alone.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins 0
set slew_swaps 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
    continue
  }
  incr slew_pins
  set iterm [$block findITerm [string map {\\ ""} $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] ||
      ![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
    continue
  }
  set master [[ord::get_db] findMaster $faster]
  if {$master ne "NULL" && [$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr slew_swaps
  }
}
utl::info FLW 975 "threshold-voltage ECO: $slew_pins pins over the slew limit, $slew_swaps drivers made SLVT"
# CAPTURE REGISTERS AND THEIR LEAVES
# repair_timing swaps the cells along a path, but not the register that captures
# it, whose setup time counts too. An endpoint that still misses setup first takes
# the SLVT flavour of its register. If it still misses, the clock leaf buffer that
# drives the register takes a slower flavour (LVT, then RVT), which moves the
# capture edge of every register on that leaf a few picoseconds later. Each swap is
# kept only if every path launched or captured by the registers it moves keeps
# XC_ECO_SKEW_SETUP_PS of setup and XC_ECO_SKEW_HOLD_PS of hold, or no less than
# before. This is the one place where a clock tree cell changes flavour.
set skew_setup [expr {[info exists ::env(XC_ECO_SKEW_SETUP_PS)] ? $::env(XC_ECO_SKEW_SETUP_PS) : 5}]
set skew_hold [expr {[info exists ::env(XC_ECO_SKEW_HOLD_PS)] ? $::env(XC_ECO_SKEW_HOLD_PS) : 10}]

proc xc_worst {delay args} {
  set worst 1e9
  foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold of the paths that the registers in insts launch or capture.
proc xc_margins {insts} {
  set cells [get_cells $insts]
  set clocks [get_pins -quiet [lmap name $insts {string cat $name /CLK}]]
  list [expr {min([xc_worst max -to $cells], [xc_worst max -from $clocks])}] \
    [expr {min([xc_worst min -to $cells], [xc_worst min -from $clocks])}]
}

proc xc_kept {before after} {
  lassign $before setup_before hold_before
  lassign $after setup_after hold_after
  expr {($setup_after >= $::skew_setup || $setup_after >= $setup_before) &&
        ($hold_after >= $::skew_hold || $hold_after >= $hold_before)}
}

proc xc_flavour {inst flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

set register_swaps 0
set leaf_swaps 0
foreach end [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set to [get_full_name $pin]
  set slack [xc_worst max -to $to]

  # An output port has no capture register: it is left as it is.
  if {[$pin is_top_level_port]} {
    continue
  }

  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }

  set faster [xc_flavour $inst SL]
  if {$slack < 0 && $faster ne "NULL" && $faster ne [$inst getMaster]} {
    set original [$inst getMaster]
    set before [xc_margins [list $name]]
    $inst swapMaster $faster
    set after [xc_worst max -to $to]
    if {$after > $slack && [xc_kept $before [xc_margins [list $name]]]} {
      utl::info FLW 976 "capture register $name: [$original getName] to [$faster getName], $to from $slack to $after ps"
      set slack $after
      incr register_swaps
    } else {
      $inst swapMaster $original
    }
  }
  if {$slack >= 0} {
    continue
  }

  set clock [get_pins -quiet $name/CLK]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set leaf_name [get_full_name [get_cells -of_objects $driver]]
  set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_* $leaf_name]} {
    continue
  }
  set sinks {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set sink [sta::sta_to_db_inst [get_cells -of_objects $load]]
    if {$sink ne "NULL" && [[$sink getMaster] isSequential]} {
      lappend sinks [get_full_name [get_cells -of_objects $load]]
    }
  }
  # The clock tree is dont_touch for repair (above), which stops swapMaster too.
  set touch [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  set original [$leaf getMaster]
  set before [xc_margins $sinks]
  set best $original
  set best_slack $slack
  foreach flavour [lrange {SL L R} [lsearch {SL L R} [regsub {.*_ASAP7_75t_} [$original getName] {}]]+1 end] {
    set slower [xc_flavour $leaf $flavour]
    if {$slower eq "NULL"} {
      continue
    }
    $leaf swapMaster $slower
    set after [xc_worst max -to $to]
    if {$after > $best_slack && [xc_kept $before [xc_margins $sinks]]} {
      set best $slower
      set best_slack $after
      if {$after >= 0} {
        break
      }
    }
  }
  $leaf swapMaster $best
  $leaf setDoNotTouch $touch
  if {$best ne $original} {
    utl::info FLW 977 "clock leaf $leaf_name over [llength $sinks] registers: [$original getName] to [$best getName], $to from $slack to $best_slack ps"
    incr leaf_swaps
  }
}
utl::info FLW 978 "threshold-voltage ECO: $register_swaps capture registers made SLVT, $leaf_swaps clock leaves made slower"

global_route -end_incremental -allow_congestion

# Every change must be a swap between flavours of one cell: same outline, and the
# name the same but for its flavour suffix.
set swapped 0
set list [open $::env(RESULTS_DIR)/eco_vt_swaps.txt w]
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set master [$inst getMaster]
  set after [$master getName]
  if {$before eq $after} {
    continue
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $before {} base_before
  regsub {_ASAP7_75t_(R|L|SL)$} $after {} base_after
  if {$base_before ne $base_after ||
      [dict get $footprints $before] ne [list [$master getWidth] [$master getHeight]]} {
    utl::error FLW 970 "[$inst getName]: $before became $after, which is not a flavour swap"
  }
  puts $list [list [$inst getName] $before $after]
  incr swapped
}
close $list
utl::info FLW 971 "threshold-voltage ECO: $swapped cells to swap"
xc_report
