# MACRO ROW
# Three plane groups of four macros across the middle of the core. In each group the
# ingress banks face each other across one pin channel and the egress copies across
# another; the pinless edges of neighbouring macros abut.
set ::xc_macro_width   8.36
set ::xc_macro_height  28.0
set ::xc_site_width    0.054
set ::xc_row_height    0.27

proc xc_core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
               [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

# Slot of each macro in a group, left to right: kind, copy, orientation.
# MY puts the pins on the east edge, R0 on the west edge.
set ::xc_group_slots {
  {ingress 0 MY} {ingress 1 R0} {egress 0 MY} {egress 1 R0}
}

# Returns {p kind copy} -> {x y orientation} for the whole row.
proc xc_macro_plan {} {
  lassign [xc_core] core_left core_bottom core_right core_top
  set core_width [expr {$core_right - $core_left}]
  set channel_sites [expr {int(($core_width - 12 * $::xc_macro_width) / 6 / $::xc_site_width)}]
  set channel [expr {$channel_sites * $::xc_site_width}]
  set rows [expr {round(($core_top - $core_bottom - $::xc_macro_height) / 2 / $::xc_row_height)}]
  set y [expr {$core_bottom + $rows * $::xc_row_height}]

  set plan {}
  set x $core_left
  for {set p 0} {$p < 3} {incr p} {
    foreach slot $::xc_group_slots {
      lassign $slot kind copy orientation
      dict set plan [list $p $kind $copy] [list $x $y $orientation]
      set x [expr {$x + $::xc_macro_width}]
      if {$orientation eq "MY"} {
        set x [expr {$x + $channel}]
      }
    }
  }
  return $plan
}

# Left and right edge of plane group p.
proc xc_group_span {p} {
  set plan [xc_macro_plan]
  set left [lindex [dict get $plan [list $p ingress 0]] 0]
  set right [expr {[lindex [dict get $plan [list $p egress 1]] 0] + $::xc_macro_width}]
  return [list $left $right]
}
