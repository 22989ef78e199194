source $::env(XC_ROOT)/flow/xc_port/plan.tcl

# HANDSHAKE LOGIC
# The output FIFO's handshake logic (the pop and credit cone of tx_ready and the
# drivers of tx_valid and tx_round) is placed in rows under the handshake pins and
# held there through global placement, which then places the rest of the loop
# around it (post_global_place.tcl releases it). Left free, the placer put it 70 um
# west of tx_ready among the FIFO entries, and the tx_ready path into info_after
# ran through both distances. A placement region does not serve, since global
# placement finds no free area in one (GPL-0302) and diverges (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scope u_egress_adapt/u_output_fifo/
set cells [concat [get_fanout -from [get_ports tx_ready] -flat -only_cells] \
  [get_fanin -to [get_ports {tx_valid tx_round}] -flat -only_cells]]
set members {}
foreach cell $cells {
  set name [get_full_name $cell]
  if {[string match $scope* $name] && ![string match BUF* [get_property $cell ref_name]]} {
    dict set members $name [sta::sta_to_db_inst $cell]
  }
}
if {[dict size $members] == 0} {
  utl::error FLW 941 "no handshake logic found under $scope"
}

set pin_x {}
foreach port {tx_valid tx_round tx_ready} {
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  lappend pin_x [ord::dbu_to_microns $x]
}
set middle [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]

# The top rows stay free for the port buffers.
lassign [xc_core] core_left core_bottom core_right core_top
set width $::env(XC_HANDSHAKE_WIDTH)
set left [expr {$core_left + round(($middle - $width / 2 - $core_left) / $::xc_site_width) * $::xc_site_width}]
set row [expr {$core_top - 5 * $::xc_row_height}]
set x $left
foreach inst [dict values $members] {
  set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$x + $cell_width > $left + $width} {
    set x $left
    set row [expr {$row - $::xc_row_height}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $cell_width}]
}
utl::info FLW 940 [format "handshake logic: %d cells from %.2f to %.2f um, rows %.2f to %.2f um" \
  [dict size $members] $left [expr {$left + $width}] $row [expr {$core_top - 4 * $::xc_row_height}]]
