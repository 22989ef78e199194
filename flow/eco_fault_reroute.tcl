source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_fault_placed.odb $::env(XC_ECO_START_SDC)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# START CELLS
set start [odb::dbDatabase_create]
odb::read_db $start $::env(XC_ECO_START_ODB)
set start_places {}
foreach inst [[[$start getChip] getBlock] getInsts] {
  if {![string match FILLER* [$inst getName]]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
odb::dbDatabase_destroy $start

proc xc_check_places {block start_places} {
  set moved 0
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1011 "ECO: start cell $name removed"
    }
    if {[$inst getLocation] ne $place} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 1012 "ECO: $moved start cells moved"
  }
}
xc_check_places $block $start_places

# SIGNAL AND CLOCK WIRES REMOVED
# Start cells keep their places and the clock tree its cells, but the wires are
# routed again as a whole, so that the detailed router applies every rule between
# all nets: held wires of the base gave it none at pin access (corner spacing,
# end-of-line).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  $net clearGuides
}
utl::info FLW 1010 "ECO: wires removed from $cleared nets"

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# NEW CONE REPAIR
# The patch session sized the new cells on placement estimates. With the global
# routes every setup miss of build ab (31 endpoints, -83.5 ps) runs through them.
# The new cells may change in every way, each start cell only in threshold voltage,
# which keeps its outline and pins. Clock tree and hold cells keep their masters.
global_route -start_incremental
set kept_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
# Buffering and pin swaps would rewire start cells' pins, which dont_touch refuses.
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,vt_swap"} message]} {
  if {![string match "*Invalid move*" $message]} {
    error $message
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup vt_swap"
}
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}

set kept_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set clock [expr {[string match clkbuf_* $name] || [string match clkload* $name] || \
    [string match clock_* $name] || [string match delaybuf_* $name] || [string match sram_clock_* $name]}]
  if {($clock || [string match HB* $master]) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
xc_check_places $block $start_places
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    incr added
  }
}
utl::info FLW 1013 "ECO: cells added $added after the repair"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
