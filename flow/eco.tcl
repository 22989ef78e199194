# ROUTED ECO
# Repairs the setup misses left after detailed routing on extracted parasitics,
# then routes the changed pins again. Writes 5_4_eco.odb, which the Makefile copies
# over 5_route.odb ahead of the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(XC_SDC_FILE)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# One rule set serves every corner, read once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc xc_report {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
xc_report

# REPAIR
# Setup is repaired by sizing and pin swaps alone. Buffering here stopped with
# RSZ-0074 (no global-route tree for a net that the repair had split), and sizing
# keeps every net, so the router only mends the wires at the changed pins. Hold is
# left to the flow's repair before routing. The incremental global route must be
# open while cells change master, or the router's callback crashes.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp
detailed_placement
check_placement
# Only the resized cells' nets are routed again, against the routed wires of every
# other net, so the global router reports congestion that the detailed router clears.
global_route -end_incremental -allow_congestion

# ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# FIGURES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
xc_report
