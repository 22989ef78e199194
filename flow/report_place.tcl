source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(XC_STAGE)] ? $::env(XC_STAGE) : "3_6_place_repair_timing"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONGESTION
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$stage.congestion.rpt

# Timing is read as sign-off reads it: functional mode, scan controls held low.
unset -nocomplain ::env(XC_FLOW)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report [open $::env(WORK_HOME)/$::env(FLOW_VARIANT).$stage.report.txt w]
proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}

# TIMING
line "stage $stage"
foreach {corner side name} {slow max setup_wns_slow_ps fast min hold_wns_fast_ps slow min hold_wns_slow_ps} {
  line "$name [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]"
}
line "setup_tns_slow_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# AREA AND CELLS
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set gates 0
set lockups 0
set vt_count [dict create L 0 R 0 SL 0]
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
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr vt_count $vt
    }
  }
  if {[string match SDFH* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match DLL* $name]} { incr lockups }
}
line "core_area_um2 [format %.0f $core_area]"
line "cell_area_um2 [format %.0f $cell_area]"
line "macro_area_um2 [format %.0f $macro_area]"
line "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
line "cells $cells scan_flops $flops clock_gates $gates lockups $lockups"
foreach vt {L R SL} {
  line "vt_${vt}_pct [format %.1f [expr {100.0 * [dict get $vt_count $vt] / max(1, $cells)}]]"
}

close $report
