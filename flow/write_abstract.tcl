# PARTITION ABSTRACT
# One corner per session: with both corners loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(XC_CORNER)
set stage [expr {[info exists ::env(XC_STAGE)] ? $::env(XC_STAGE) : "3_6_place_repair_timing"}]
set output $::env(WORK_HOME)/abstract
file mkdir $output

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top adds its own latency up to the partition's clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xc_port_$corner -cell_name xc_port $output/xc_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/xc_port.lef
}
