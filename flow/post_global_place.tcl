set block [ord::get_db_block]

# HELD CELLS
# Standard cells held FIRM through global placement (the partition's handshake
# logic) are released for repair and detailed placement.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# CHANNEL BLOCKAGES
# The detailed placer takes a partial blockage for a hard one, so the channel
# blockages leave once global placement has spread the cells.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(XC_ROOT)/flow/scan_stitch.tcl

# SUPPLIES
# Port buffers, timing-driven repair and the lockup latches came in after the grid.
global_connect
