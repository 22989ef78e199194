Egress adaptation: trial synthesis of the loop
==============================================

The adaptation unit (``xc_egress_adapt`` with its output FIFO) was synthesized
alone with Yosys on the ASAP7 RVT and LVT libraries at SS, and timed with OpenSTA
at 914 ps with 30 ps of setup uncertainty and a 5% late derate, ideal clocks, no
wires and no buffering. This is the trial that the design review's R2 asks for
before the rest of the RTL is frozen; it does not include scan flops.

First design
------------

Per lane a registered operand (lag, band flags, in-gap, head and next three
blocks, the first blocks of the round after a drop), forwarded when the lane's
client was decided at the same edge, and next operands built for every place the
head can land. The worst path ran from a forwarded operand's slot through a
next-slot lookup, the block's t, class and availability lookup and the candidate
select back into the operand: 24 stages, with 581 ps of clock-to-output on an
operand flop that drives an unbuffered fanout.

Second design
-------------

Per client only the head slot, its age in rounds, in-gap and a reload bit. Per
lane four resolved blocks, four more as raw slots, the window two rounds on (so a
drop needs no forwarding of its own) and the client's first four places. The
operand for the transfer after next is built two cycles ahead, and the next-slot
tables are rebuilt two slots per cycle after a swap, while restarted clients are
still below LOW and can only insert.

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - worst slack
   * - first, with the two-round drop
     - 51,375
     - -783 ps
   * - second (commit f67e941)
     - 48,626 (3,999 flip-flops)
     - -261 ps

The second design's worst path starts at an operand flop with 245 loads (300 ps
of clock-to-output without buffering), then runs through the drop and reload
selection, a block lookup, the candidate pick and the operand mux, about 19
cells. Both designs pass all eight testbench runs.

Still open: the unit is about 2.5 times its share of the partition. Most of the
area is 20:1 table lookups. Next steps are one-hot copies of the operand's slots
to cut fanout, carrying each block's ring in the operand so that the lookup does
not need the age, and a further split of the operand build.
