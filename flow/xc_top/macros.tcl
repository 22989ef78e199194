source $::env(XC_ROOT)/flow/xc_top/plan.tcl

# PARTITIONS
# Each copy of the hardened partition is found by its master; its port number comes
# from its name.
set plan [xc_partition_plan]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "xc_port"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_port(\d+)} $name -> port] || ![dict exists $plan $port] || [dict exists $placed $port]} {
    utl::error FLW 931 "partition $name has no place in the plan"
  }
  lassign [dict get $plan $port] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  dict set placed $port $name
  utl::info FLW 932 "$name at $x $y $orientation"
}
if {[dict size $placed] != 6} {
  utl::error FLW 933 "found [dict size $placed] of 6 partitions"
}
