source $::env(XC_ROOT)/flow/xc_port/plan.tcl

# FIND MACROS
# Each SRAM is found by its master; its plane, kind and copy come from its name.
set block [ord::get_db_block]
set plan [xc_macro_plan]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_ingress.*?plane\D*(\d+).*?bank\D*(\d+)} $name -> plane copy]} {
    set key [list $plane ingress $copy]
  } elseif {[regexp {u_egress_write.*?plane\D*(\d+).*?lane\D*(\d+)} $name -> plane copy]} {
    set key [list $plane egress $copy]
  } else {
    utl::error FLW 902 "macro $name belongs to no plane group"
  }
  if {![dict exists $plan $key] || [dict exists $placed $key]} {
    utl::error FLW 903 "macro $name has no free slot ($key)"
  }

  # PLACE
  lassign [dict get $plan $key] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  dict set placed $key $name
  utl::info FLW 904 "$name: plane [lindex $key 0] [lindex $key 1] copy [lindex $key 2] at $x $y $orientation"
}
if {[dict size $placed] != 12} {
  utl::error FLW 905 "found [dict size $placed] of 12 macros"
}

# CHANNEL BLOCKAGES
# The pin channels keep room for the macros' pin escapes and for hold buffers on the
# SRAM inputs, so the placer may fill them only partly.
set dbu [$block getDbUnitsPerMicron]
for {set p 0} {$p < 3} {incr p} {
  foreach kind {ingress egress} {
    lassign [dict get $plan [list $p $kind 0]] left bottom
    lassign [dict get $plan [list $p $kind 1]] right
    set left [expr {$left + $::xc_macro_width}]
    set top [expr {$bottom + $::xc_macro_height}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setMaxDensity 40
  }
}
