source $::env(XC_ROOT)/flow/xc_top/plan.tcl

# SHIM PINS
# Each shim pin stands on the die edge straight above or below the partition pin that
# it feeds, on the same M5 track. R0 and MX keep a pin's x.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster xc_port]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
dict for {port place} [xc_partition_plan] {
  lassign $place x y orientation
  set edge_y [expr {$orientation eq "R0" ? $die_top : 0.0}]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(rx|tx)_(.*)$} $name -> direction rest]} {
      continue
    }
    set box [$mterm getBBox]
    set pin_x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name "${direction}${port}_$rest" -layer M5 -location [list $pin_x $edge_y] \
      -pin_size {0.024 0.5} -force_to_die_boundary
  }
}

# CLOCK PIN
# clk enters on the north edge above the middle column, on M7 midway between two
# pairs of supply straps, so that its trunk reaches every column in the same 225 um.
# From the west edge the east column was 565 um of trunk away, 341 to 363 ps at SS.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strap_gap [expr {6.476 + 0.544 + 0.128 + 0.544 + (10.72 - 2 * 0.544 - 0.128) / 2}]
set clock_x [expr {$strap_gap + round(($die_width / 2 - $strap_gap) / 10.72) * 10.72}]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_top] -pin_size {0.032 0.5} -force_to_die_boundary

# WEST EDGE
# reg_clk in the middle of the spine, the register port above it and the resets
# and scan below, on M4 tracks.
lassign [xc_spine] spine_bottom spine_top
proc xc_bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set lower [concat [xc_bus scan_out 0 15] [xc_bus scan_in 0 15] {scan_mode scan_en rst_n reg_rst_n}]
set clocks {reg_clk}
set upper [concat {reg_req reg_write} [xc_bus reg_addr 0 11] [xc_bus reg_wdata 0 31] {reg_ack} [xc_bus reg_rdata 0 31]]
set pins [concat $lower $clocks $upper]
set pitch [expr {($spine_top - $spine_bottom) / [llength $pins]}]
set y [expr {$spine_bottom + $pitch / 2}]
foreach name $pins {
  set track_y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M4 -location [list 0.0 $track_y] -pin_size {0.5 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
