# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which sizes the trunk for a layer
# far worse than the M4 to M7 that it is routed on. M5 stands for that range.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The builder puts the partitions on its macro tree and delays the whole register
# tree by their insertion to match: 108 delay buffers, the partition pins at 607 ps
# and the top's registers at 770 ps. The pins leave the clock net here and get a
# trunk of their own along the spine after the tree is built (post_cts.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "xc_port"} {
    [$inst findITerm clk] disconnect
  }
}
