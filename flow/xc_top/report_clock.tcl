source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(XC_STAGE)] ? $::env(XC_STAGE) : "4_1_cts"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(XC_ROOT)/flow/spef.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode as sign-off reads it, with the tree built.
unset -nocomplain ::env(XC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[string match 6_* $stage] || [string match 5_2* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(WORK_HOME)/$::env(FLOW_VARIANT).$stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    xc_read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set report [open $::env(WORK_HOME)/$::env(FLOW_VARIANT).$stage.clock.txt w]
proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}
proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# PARTITION INSERTION
# The abstract's clock-tree-path arcs give the partition's own insertion from its clock
# pin to its registers, one value a corner.
set internal {}
foreach corner $::env(CORNERS) {
  set library $::env(XC_ABSTRACT_DIR)/xc_port_$corner.lib
  set text [read [set channel [open $library]]]
  close $channel
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 940 "$library has no ${side}_clock_tree_path arc"
    }
    dict set internal $corner $side [expr {1e-12 * $value}]
  }
  line "partition_internal_${corner}_ps min [ps [dict get $internal $corner min]] max [ps [dict get $internal $corner max]]"
}

# ARRIVALS
# Registers of this level by the sign-off helper, midway between early and late; the
# partitions' clock pins and their registers through the abstract.
source /opt/signoff/sdc.tcl
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set partitions {}
foreach inst [get_cells -filter "ref_name == xc_port" *] {
  set pin [get_pins [get_full_name $inst]/clk]
  dict set partitions [get_full_name $inst] [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}

# Port registers: those behind an input and ahead of an output. The scan controls
# reach every flop and are left out.
set port_registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^scan_(en|mode)$}]
foreach pin [get_fanout -flat -endpoints_only -from [get_ports $inputs]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && [$pin is_leaf] && [get_property $inst ref_name] ne "xc_port"} {
    dict set port_registers [get_full_name $inst] 1
  }
}
foreach pin [get_fanin -flat -startpoints_only -to [all_outputs]] {
  if {[$pin instance] ne "NULL" && [$pin is_leaf]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

foreach clock {clk reg_clk} {
  if {![dict exists $registers $clock]} {
    continue
  }
  foreach corner $::env(CORNERS) {
    set times {}
    set port_times {}
    dict for {pin corners} [dict get $registers $clock] {
      set time [dict get $corners $corner]
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    line "$clock $corner registers [llength $times] mean [ps $mean] min [ps $low] max [ps $high] skew [ps [expr {$high - $low}]]"
    if {[llength $port_times]} {
      set worst 0
      foreach time $port_times {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
      line "$clock $corner port registers [llength $port_times] worst offset from mean [ps $worst]"
    }
    if {$clock ne "clk"} {
      continue
    }
    set all_low $low
    set all_high $high
    dict for {name clocks} $partitions {
      set time [dict get $clocks clk $corner]
      set inside [expr {$time + [dict get $internal $corner max]}]
      set all_low [expr {min($all_low, $time + [dict get $internal $corner min])}]
      set all_high [expr {max($all_high, $inside)}]
      line "clk $corner $name pin [ps $time] registers [ps $inside] offset from top mean [ps [expr {$inside - $mean}]]"
    }
    line "clk $corner hierarchy min [ps $all_low] max [ps $all_high] skew [ps [expr {$all_high - $all_low}]]"
  }
}

# TREE
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    incr buffers
  }
}
line "clock buffers $buffers"

# SLACK
foreach {corner side name} {slow max setup_wns_slow_ps fast min hold_wns_fast_ps slow min hold_wns_slow_ps} {
  line "$name [ps [sta::worst_slack_scene [sta::find_scene $corner] $side]]"
}
line "setup_tns_slow_ps [ps [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]"
close $report
report_clock_skew -setup
report_clock_min_period
