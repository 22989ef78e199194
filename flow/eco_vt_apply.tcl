# ROUTED THRESHOLD-VOLTAGE ECO, APPLIED
# Makes the swaps that flow/eco_vt.tcl chose (eco_vt_swaps.txt) on 5_route.odb, in a
# session that loads no global routes, so that every routed wire stays; checks that
# no signal net lost its wires, and writes 5_4_eco_vt.odb.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc xc_unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unwired [xc_unwired $block]

set source [open $::env(RESULTS_DIR)/eco_vt_swaps.txt]
set swapped 0
while {[gets $source line] >= 0} {
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    utl::error FLW 972 "$name is not a $before in 5_route.odb"
  }
  # A clock leaf slowed by the ECO may carry dont_touch from the tree.
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $after]
  $inst setDoNotTouch $touch
  incr swapped
}
close $source
if {[xc_unwired $block] != $unwired} {
  utl::error FLW 973 "signal nets without wires went from $unwired to [xc_unwired $block]"
}
utl::info FLW 974 "threshold-voltage ECO: $swapped cells swapped; $unwired signal nets without wires before and after"
write_db $::env(RESULTS_DIR)/5_4_eco_vt.odb
