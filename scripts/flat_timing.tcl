# FLAT DESIGN
# One netlist of xc_port serves all six instances, each with its own copy of the
# partition's parasitics.
foreach library $::env(XC_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(XC_PORT_NETLIST)
read_verilog $::env(XC_TOP_NETLIST)
link_design xc_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == xc_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 6} {
  puts "FLAT ERROR [llength $partitions] partition instances"
  exit 1
}
source [file join [file dirname [info script]] .. flow spef.tcl]
xc_read_spef $::env(XC_TOP_SPEF)
foreach instance $partitions {
  xc_read_spef -path $instance $::env(XC_PORT_SPEF)
}

# CONSTRAINTS
# The top's SDC of the mode, after the tree has been built when the stage has one.
if {$::env(XC_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(XC_SDC)
# The SDC's set_load on the top's outputs is timed only once their nets are read again.
xc_read_spef $::env(XC_TOP_SPEF)
# The partition's own rule: the SRAM has a typical view only, so it carries twice the
# cell derate, as in the partition's SDC.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# SLACK
set boundary [get_pins -of_objects [get_cells $partitions]]
foreach check $::env(XC_CHECKS) {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  puts [format "FLAT %s %s %s wns %.1f tns %.1f" $::env(XC_MODE) $::env(XC_CORNER) $check \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]

  # Worst paths that cross a partition's edge, one an endpoint
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 60 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach end [lrange $ends 0 59] {
    puts [format "FLAT %s %s %s boundary %.1f %s %s" $::env(XC_MODE) $::env(XC_CORNER) $check \
      [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew capacitance} \
    > $::env(XC_REPORT_DIR)/$::env(XC_MODE)_$::env(XC_CORNER)_$check.rpt
}
if {[info exists ::env(XC_CLOCK_REPORT)]} {
  source $::env(XC_CLOCK_REPORT)
}
puts "FLAT DONE $::env(XC_MODE) $::env(XC_CORNER)"
