# CLOCK WIRES
# The tree is routed on M4 and above, while the platform estimates clock wires at
# 51 ohm/um. With that figure the builder adds buffers for resistance that M5
# (19 ohm/um) does not have.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The builder puts macros on a tree of their own, clocked well apart from the
# registers. Their clock pins leave the clock net here and join the register tree
# once it is built (post_cts.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
