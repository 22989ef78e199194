xc_top: run p, the top on the routed partition from synthesis on
===============================================================

Run p builds the whole top, synthesis to GDS, on the routed partition's views (the
third build of the frozen RTL, ``xc_port_rebuild.rst``), as ``make`` does. Run o had
been placed and routed on the abstract of the partition's clock tree, and four of
its misses were traced to the top's own flow. Each has a fix in this run:

.. list-table::
   :header-rows: 1

   * - miss on run o
     - cause
     - fix (commit)
   * - IR drop 4.53% (VDD) and 4.25% (VSS)
     - the rail of the last row beside each partition had vias only in the column
       channels (25 against 379 on the next rail); every other row was under 2%
     - partition grid halo of 0.5 um in y (b50a595); pdngen on run o's tapcell
       database then puts 576 vias on that rail
   * - unlisted reg_clk to clk crossing, shift hold -222.6 ps
     - a reg_clk group of a chain led straight into ``u_port0``, whose entry
       lockup the tree step clocks from the partition's leaf
     - the group follows the first block's exit flop, and the stitcher stops if a
       block is entered from another clock (27f9c00)
   * - clock-pin slew 130.4 ps at TT on 32 entry lockups
     - the latches stand about 110 um from the leaf buffer that clocked them
     - a BUFx4f beside each partition's latches (a3fbbbe)
   * - output setup -46.5 ps at the shim ports
     - the balance took the partitions' registers at the mean of the abstract's
       min and max insertion arcs, 50 ps under their sign-off mean
     - balance on the max arc (a3fbbbe)
   * - the macros check
     - the layout read an earlier abstract's LEF
     - built on the routed partition's views throughout

Eight threads throughout. The SRAM has a typical view only, so every timing figure
through it is an estimate.

Build
-----

Synthesis gave 39,861 cells, as on run o. The stitcher reports::

    [INFO FLW-0921] scan: 16 chains over 10147 flops and 48 block chains, 34 lockup latches, 96 block pin buffers

Chain 0 now runs from its exit flop through a clk lockup into its 86 reg_clk flops,
through a reg_clk lockup back into clk flops, and enters ``u_port0`` from
``u_assigner/egress_busy[2][7]``. The tree step::

    [INFO FLW-0961] entry lockups: 32 latches moved to a buffer on their partition's clock leaf
    [INFO FLW-0951] clock means before balance: partitions 687.7 ps, registers 419.6 ps
    [INFO FLW-0952] clock balance: 10 buffers ahead of the register tree
    [INFO FLW-0953] clock means after balance: partitions 678.5 ps, registers 676.2 ps

Run o balanced at 624.5 and 632.3 ps with 8 buffers; the max arc puts about 50 ps
more on every path from the top's clock pin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - note
   * - placement repair
     - +14.4 ps
     - flow's placement report, func mode, ideal clocks; run o -13.8 ps
   * - clock tree
     - 0.0 ps (repair log)
     - 9,826 hold buffers
   * - global route
     - -3.3 ps (``tx5_data[2]``)
     - no overflow; 603 hold buffers; run o -70.4 ps
   * - detailed route
     -
     - clean after seven passes, 1 h 24 min on eight threads, 17.9 GB
   * - routed ECO (extracted)
     - -14.0 ps, TNS -0.82 ns to -0.64 ns
     - 98 flavour swaps, 70 of them SLVT drivers for pins over the slew limit

Router violations by pass::

    [INFO DRT-0199]   Number of violations = 17395.
    [INFO DRT-0199]   Number of violations = 2176.
    [INFO DRT-0199]   Number of violations = 1632.
    [INFO DRT-0199]   Number of violations = 89.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.

The first sign-off run on this database was killed by the kernel for memory (the
sign-off process at 10.9 GB beside the partition's detailed route at 24 GB and two
of the project's checks); it was started again with three jobs and the project's
checks were run after it.

Sign-off
--------

The whole sign-off run did not complete on this database: two attempts were
killed for memory while the partition of build p was routed
(``xc_port_p_route.rst``), and a third was not started. The checks that the fixes aim at were run instead, with
``signoff run signoff/xc_top.toml --only slack,clocks,electrical,ir,macros,crossings,structure -j 6``
after the partition's detailed route had ended; DRC, LVS, equiv, gatesim, power and
the rest were not run on run p.

.. list-table::
   :header-rows: 1

   * - check
     - run o (full run)
     - run p (``--only``)
   * - ir
     - 4.53% VDD, 4.25% VSS
     - met, worst 1.68% (11.8 mV); the one failing item asks that the pending row go
   * - crossings
     - unlisted reg_clk to clk crossing
     - passes, 7 of 7 items (the pending row had been removed)
   * - clocks
     - clock-pin slew 130.4 ps at TT on 32 pins
     - 16 of 17 items pass, the 17th asks that the pending row go; clock-pin slew 34.0 ps
   * - macros
     - 12 LEF differences
     - 7 of 8 items pass, the 8th asks that the pending row go
   * - output setup at SS
     - -46.5 ps on 285 of 853
     - -22.8 ps on 107 of 853 (``u_port0/tx_data[21]`` to ``tx0_data[21]``)
   * - hold at FF
     - -15.5 ps on 188
     - -10.4 ps on 170 (``tx3_ready`` to ``u_port3/tx_ready``)
   * - hold at SS
     - met
     - -1.9 ps on 2 (a scan input in the assigner)
   * - shift hold
     - -222.6 ps at SS
     - -1.9 ps at SS and -10.4 ps at FF, the func paths above
   * - slew over 320 ps at SS
     - 11 pins, worst 353.3 ps
     - 11 pins, worst 365.1 ps (``place12502/Y``)

The clk mean arrival at SS is 592.6 ps. The output misses remain where the
partition's launch is measured through its Liberty view. ``make check-scan-xc_top``
passes on run p: all 16 chains of 3,073 to 3,076 flops, 0 wrong and 0 unknown bits.

.. image:: xc_top_route_p.png

Signal and clock wires by layer (``flow/xc_top/save_route_image.tcl`` on
``6_final``).
