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

# Cells of the clock tree keep their flavour, so that insertion delay and skew
# stay as built.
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
