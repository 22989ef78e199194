source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::info FLW 960 "before: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# BUFFER STRINGS
# Placement repair leaves strings of buffers that each drive one buffer, and the
# next repair cannot undo them: on build y seven of them stood on the worst path.
# Each such buffer is removed and the repair runs again. Port buffers and clock
# nets are left alone.
set block [ord::get_db_block]
set strung {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  if {[string match input* $name] || [string match output* $name]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend strung $name
  }
}
utl::info FLW 961 "[llength $strung] buffers drive a lone buffer"

# remove_buffers without names would strip every buffer.
if {[llength $strung] > 0} {
  remove_buffers {*}$strung
}

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 962 "after: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"

orfs_write_db $::env(RESULTS_DIR)/3_7_place_collapse.odb
