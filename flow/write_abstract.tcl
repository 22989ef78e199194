# PARTITION ABSTRACT
# One corner per session: with both corners loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(XC_CORNER)
set stage [expr {[info exists ::env(XC_STAGE)] ? $::env(XC_STAGE) : "3_6_place_repair_timing"}]
set output [expr {[info exists ::env(XC_ABSTRACT_DIR)] ? $::env(XC_ABSTRACT_DIR) : "$::env(WORK_HOME)/abstract"}]
file mkdir $output

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model folds an input's driving cell into every arc from that input,
# clock included, so the views are written from a copy of the constraints without
# set_driving_cell.
set source [open $::env(SDC_FILE)]
set constraints [split [read $source] "\n"]
close $source
set filtered [file join $::env(OBJECTS_DIR) abstract_${corner}_[file tail $::env(SDC_FILE)]]
set copy [open $filtered w]
puts $copy [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\M}] "\n"]
close $copy

# A view written after the tree carries the partition's own insertion delay.
if {[string match {[456]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $filtered
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  source $::env(XC_ROOT)/flow/spef.tcl
  xc_read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The top adds its own latency up to the partition's clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xc_port_$corner -cell_name xc_port $output/xc_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/xc_port.lef
}
