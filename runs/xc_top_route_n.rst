xc_top: run n, the top built again on the corrected grid, stitching and hold margin
===================================================================================

Run n builds the top from synthesis on the flow of commits f570853 to a2533b7 and
the boundary-margin fix below: register arrays kept one named register per element
(``flow/synth.tcl``), M7 straps at a 10.72 um pitch over the middle of every
partition's supply pins (``flow/xc_top/pdn.tcl``), each partition chain followed by
the nearest main-clock flop (``flow/scan_stitch.tcl``), and more hold margin at the
registers that capture a partition output (``flow/xc_top/post_cts.tcl``). Synthesis
read an abstract of the globally placed partition (it only makes ``xc_port`` a black
box); floorplan to global route read the abstract of the partition's clock tree
(``4_cts`` of the partition rebuild, ``xc_port_rebuild.rst``), written one corner a
session. Six threads. Every figure here rests on that abstract and on the SRAM's
typical-only model: all are estimates, and the figures of the flow are in the flow's
mode (scan controls free), not sign-off's.

Synthesis and placement
-----------------------

- Synthesis: 39,861 cells (40,059 before the register arrays were kept apart).
- Scan: ``[INFO FLW-0921] scan: 16 chains over 10147 flops and 48 block chains, 33
  lockup latches, 96 block pin buffers``.
- Placement repair, functional mode at ideal clocks (``flow/report_place.tcl``):
  setup -14.0 ps at SS, 37 endpoints, all ``tx*_data`` outputs behind the
  partition's clock-to-output in the clock-tree view; hold met; 70.6% utilization
  with the partitions; SLVT 0.3% of the top's cells.

Clock tree, first try: hold repair stopped at its buffer limit
-------------------------------------------------------------

With 40 ps more hold uncertainty at the partitions' clock pins as well as at the top
registers that capture a partition output, every top input into a partition took
hold buffers, and the repair stopped with an error::

    [INFO FLW-0955] boundary hold margin: 40 ps more hold uncertainty at 1259 clock pins
    [INFO RSZ-0046] Found 5263 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -86.789 | -79487.656 | u_port3/rx_data[88]
        final |       0 |   10560 |            0 |    +0.5% | -20.887 | -5605.656 | u_plane1/g_column[1].input_block[0][29]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The first 5,000 iterations went to ``rx_data`` (shim inputs, whose hold is checked
at the partition pin), and the last 800 added about 440 buffers without moving the
total at all.

Fix: the partitions' clock pins are left out of the margin, and so are the chains'
exit flops (their scan input comes from a partition's ``scan_out`` in half a cycle).
The top inputs into partitions keep the plain margin; their flat-timing miss
(``tx3_ready``, -49.9 ps at FF on run k) stays open.

Clock tree, second try
----------------------

::

    [INFO FLW-0961] entry lockups: 32 latches moved to their partition's clock leaf
    [INFO FLW-0951] clock means before balance: partitions 633.3 ps, registers 425.7 ps
    [INFO FLW-0952] clock balance: 8 buffers ahead of the register tree
    [INFO FLW-0953] clock means after balance: partitions 624.5 ps, registers 631.8 ps
    [INFO FLW-0955] boundary hold margin: 40 ps more hold uncertainty at 1205 clock pins (48 chain exit cells left out)
    [INFO RSZ-0046] Found 4953 endpoints with hold violations.
        final |       0 |    9401 |            0 |    +0.4% |  10.003 |   0.000 | u_assigner/map_value[1]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 9401 hold buffers.

Run h needed 5,639 hold buffers without the boundary margin. The stage took about
eight minutes.

Global route
------------

No overflow (M2 23.8%, M4 19.7%, M3 11.7%, M7 0.0% of its resource). Flow-mode
setup at SS on global-route parasitics: -203.6 ps, TNS -9.0 ns, 293 endpoints.
The worst path is the exit of a partition chain::

    904.92 v u_port5/clk (xc_port)
   1436.44 v u_port5/scan_out[4] (xc_port)
   1458.85 v scan_buffer_83/Y (BUFx12f_ASAP7_75t_SL)
   1524.54 v wire15794/Y (BUFx16f_ASAP7_75t_SL)
   1619.85 v u_plane2/g_column[2].output_block[1][62]$_DFF_P_/SI   (slew 287.7 ps)
    -203.62   slack (VIOLATED)

The exit lockup latch launches on the falling edge, so this path has half a cycle,
and the nearest main-clock flop is still a long wire from the pin: the partition's
scan pins lie at the east end of its spine edge, while the plane registers sit in
the spine's columns. Moving the partition's scan pins to the middle of that edge
needs the partition built again; it is not done.

Layout after the clock tree
---------------------------

.. image:: xc_top_cts_n.png

Cells coloured by module (``make image-xc_top`` with ``XC_STAGE=4_cts``). The
planes, the assigner and the register port lie in the western two thirds of the
spine, and its eastern third is nearly empty. The wires from the eastern
partitions (``u_port2``, ``u_port5``) into the planes are therefore the longest,
as on the worst path above (``u_port5``). Plane registers fenced per spine column
were tried in runs i and j (DPL-0036, ``xc_top_clock_trunk.rst``) and withdrawn.

Detailed route, ECO and final stage
-----------------------------------

Not reached when this was written: the top's detailed route waits for the
partition's (the two together exceed the machine's memory).
