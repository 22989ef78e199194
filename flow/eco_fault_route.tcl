# DETAILED ROUTE OF THE FUNCTIONAL ECO
# Every unchanged net is held as a special net (flow/eco_fault_hold.py), so the
# router routes the changed nets alone; a session without timing libraries keeps
# its memory down. The held nets then become ordinary again with their own wires.
source $::env(SCRIPTS_DIR)/util.tcl

# One thread, and no pass after the sixth: on two threads the router passed 6 GB in
# its second pass, and on one in its first stubborn-tiles pass (the seventh). From
# the fifth pass on it left the same 3 violations.
set_thread_count 1
read_db $::env(RESULTS_DIR)/5_eco_fault_held.odb
set block [ord::get_db_block]

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_fault_drc.rpt -droute_end_iter 5 -verbose 1 {*}$route_args

# RELEASE
set source [open $::env(RESULTS_DIR)/eco_fault_held.txt]
set released 0
set unwired 0
while {[gets $source name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] eq "NULL"} {
    incr unwired
  }
  incr released
}
close $source
if {$unwired > 0} {
  utl::error FLW 988 "ECO: $unwired held nets lost their wires"
}
utl::info FLW 989 "ECO: $released held nets released with their wires"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
