# ROUTED ECO (not used by the Makefile: its detailed route on the routed top read
# the database as a whole route's violations and was stopped, runs/xc_top_eco.rst;
# 'make eco-LEVEL' runs flow/eco_vt.tcl)
# Makes the level's own edits (XC_ECO_EDIT_TCL, if the level has any), repairs the
# setup misses left after detailed routing on extracted parasitics, then routes the
# changed pins again. Writes 5_4_eco.odb, which the Makefile copies over
# 5_route.odb ahead of the final stage.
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

# LEVEL EDITS
# An edit script appends to xc_eco_nets every net whose pins it changed; their
# wires are removed, so that the routers take them anew.
set ::xc_eco_nets {}
if {[info exists ::env(XC_ECO_EDIT_TCL)] && $::env(XC_ECO_EDIT_TCL) ne ""} {
  source $::env(XC_ECO_EDIT_TCL)
}
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp

# Only the resized cells may move in legalisation: every other placed cell is
# locked around it, so that the rest of the routing stays valid.
set locked {}
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters [$inst getName]] &&
      [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr resized
  }
}
utl::info FLW 962 "ECO: $resized cells resized or added, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN
# The edited nets and every net on a resized cell lose their wires. Every other net
# keeps its wires and loses its guides: the detailed router routes each net that has
# guides from the start, and takes the wires of the others as they are. (With the
# guides of every net kept, it routed the whole top again against its old wires and
# counted 740,000 violations a third of the way through its first pass.)
set reroute [lsort -unique $::xc_eco_nets]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] &&
      [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend reroute $net
    }
  }
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "ECO: wires of [llength $reroute] nets removed"
# Only these nets are routed again, against the routed wires of every other net, so
# the global router reports congestion that the detailed router clears.
global_route -end_incremental -allow_congestion
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $reroute $net] >= 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 964 "ECO: $kept routed nets keep their wires and lose their guides"

# ROUTE
# The platform's router settings, as in the flow's detailed route.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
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
