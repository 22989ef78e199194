xc_port: the handshake logic under its pins (trial f1)
======================================================

Build x missed setup at SS by -10.1 ps on 8 endpoints, every one from the input
``tx_ready`` into ``u_egress_adapt/info_after``. We built the partition again
from the RTL of afdc17c (69,078 synthesized cells) with that commit's flow on six
threads, as variant ``base`` of ``build/xc_port``. Its figures match build x's:
-38.2 ps after placement repair, -10.1 ps and -21.2 ps of TNS in the flow's
global-route report, 81,195 cells at global route. Trial f1 starts from base's
floorplan and trial f2 from its synthesis, both on six threads.

Cause
-----

``tx_ready`` sets the FIFO's pop, which enters ``credit_following`` and
``issue_next`` in the same cycle, and ``issue_next`` picks one of three
``info_after`` candidates in the adapter. The handshake pins stand in the middle
of the north edge (``tx_ready`` at x = 111.7 um), right above the ``info_after``
registers (x = 88 to 114 um, y = 21 to 55 um). The FIFO's handshake logic (the
read pointer, the fill and credit counts, the round marks and the pop cone, 64
cells) was placed at
x = 40 um, y = 102 um among the lane 0 entries. Its other nets give it no place
of its own: the four write enables and the read selects reach 528 entries from
x = 28 to 198 um. The port buffer followed it. After placement repair the port's
driver took 41.2 ps into 14.6 fF over 70 um, and a BUFx24 then drove 117 um back
to the select logic (96.3 ps in the next buffer). At global route, base::

    tx_ready (in)                                        48.5    775.9 ^
    input1208/Y (BUFx12f_ASAP7_75t_SL)                   25.6    801.4 ^
    ...
    u_egress_adapt/place18000/Y (BUFx24_ASAP7_75t_SL)    27.8    938.8 v
    rebuffer25971/Y (BUFx12f_ASAP7_75t_SL)               51.6    990.4 v
    ...
    u_egress_adapt/info_after[22]$_DFF_P_/D             1137.4 data arrival
                                                          -8.7 slack (VIOLATED)

Fix
---

``flow/xc_port/pre_global_place.tcl`` finds the handshake logic from the netlist
(the fanout of ``tx_ready`` and the fanin of ``tx_valid`` and ``tx_round`` inside
``u_egress_adapt/u_output_fifo``, buffers left out), places it in rows 12 um wide
under the handshake pins, four rows below the core edge, and holds it FIRM through
global placement. ``flow/post_global_place.tcl`` releases it for repair and
detailed placement. The placer then puts the port buffers at their pins and the
rest of the loop around the held cells. A placement region (``dbRegion`` and
``dbGroup``) was tried first and stopped global placement at once: the region
placer found no free area (GPL-0302) and diverged (GPL-0304), for regions of
12 x 5.4 um and 24 x 10.8 um, inclusive or exclusive.

Trial f2 moved the pins to the logic instead: ``tx_valid``, ``tx_round`` and
``tx_ready`` after ``rx_data[23]``/``tx_data[23]`` in lane 0, at x = 40.4 to
42.0 um, with nothing held. The rules allow it. The specification puts the shim
pins on the north edge and fixes no order, ``scripts/check_floorplan.py`` checks
the side only, and ``flow/xc_top/pins.tcl`` places each shim pin of the top above
the x of the partition pin in the abstract. The logic stayed at x = 39 um and
``tx_ready`` passed, but the rest of the partition came out worse than base, so f2
is not kept.

Figures are OpenSTA at SS in sign-off's func mode (scan controls held low): at
placement ``flow/report_place.tcl`` with ideal clocks, after the tree and at global
route with propagated clocks (clock wires as M5 before global route), and the
flow's global-route report where named. Its hold figures carry the flow's 30 ps
margin on inputs.

.. list-table::
   :header-rows: 1

   * - stage, figure
     - base
     - f1 (held)
     - f2 (pins moved)
   * - 3_5 before repair: worst ``tx_ready`` path
     - -142.6 ps
     - -64.5 ps
     - -73.1 ps
   * - 3_5: WNS, TNS
     - -259.1 ps, -186,130 ps
     - -204.8 ps, -178,740 ps
     - -219.7 ps, -205,389 ps
   * - 3_6 after repair: worst ``tx_ready`` path
     - -7.7 ps
     - +49.2 ps
     - +1.6 ps
   * - 3_6: WNS, TNS
     - -38.2 ps, -6,772.0 ps
     - -5.0 ps, -111.9 ps
     - -41.4 ps, -9,863.7 ps
   * - 4_cts: worst ``tx_ready`` path
     - -14.8 ps
     - +27.6 ps
     - not run
   * - 4_cts: WNS, TNS
     - -19.4 ps, -418.1 ps
     - -16.8 ps, -73.6 ps
     - not run
   * - 5_1 global route: worst ``tx_ready`` path
     - -8.7 ps
     - +17.0 ps
     - not run
   * - 5_1: WNS, TNS
     - -8.7 ps, -16.4 ps
     - +9.5 ps, 0
     - not run
   * - 5_1, flow's report: worst slack, TNS, hold
     - -10.10 ps, -21.22 ps, -9.64 ps
     - +9.51 ps, 0, -6.80 ps
     - not run
   * - 5_1: hold at FF, overflow
     - +19.9 ps, 0
     - +19.6 ps, 0
     - not run
   * - 5_1: cells, utilization, wire
     - 81,195, 54.2%, 753,598 um
     - 80,593, 53.9%, 736,593 um
     - not run

In f1 the logic sits at x = 105 to 116 um, y = 107 um, the port buffer at its pin,
and the path runs about 6 um to the logic and about 90 um down to the select logic.
The capture leaf still arrives early: at global route f1's capture register was
clocked at 251.9 ps against 302.9 ps at the reference register (base 262.5 ps
against 297.4 ps), derates included. f1's worst paths at global route are
internal (``u_egress_adapt/forward`` into ``operand``, +9.5 ps), and after the
tree they were the overflow counters (-16.8 ps). The whole partition gains more
than the one path, and part of that may be the placement's spread from run to
run, which this trial cannot separate.

Not run: detailed routing, extraction and sign-off of f1, and anything on the new
RTL. The floorplan check passed on f1's global placement (timing-driven, not CI's
placement). CI itself was not run.

Top: clock leaf spread (trial c)
--------------------------------

Run x missed clock slew at TT on one pin (63.1 ps against 60 ps) behind a BUFx8 leaf
over four registers 129 um apart. We placed the top on f1's tree-stage views
(``make abstract-cts-xc_port``) and built its tree four ways from one placement.
Slew is OpenSTA at TT on placement parasitics. This trial's placement had no wide
``clk_regs`` leaf, but it had the same fault on ``reg_clk``, where two BUFx8 level
buffers of the register port drove ten registers each over 141 and 153 um.

.. list-table::
   :header-rows: 1

   * - tree
     - widest leaf
     - leaves over 50 um
     - worst clock-pin slew at TT
     - pins over 60 ps
   * - builder's own clustering (c0)
     - 152.9 um
     - 6
     - 101.0 ps
     - 4
   * - ``CTS_CLUSTER_DIAMETER`` = 40 (c1)
     - 152.9 um
     - 19
     - 101.0 ps
     - 51
   * - ``CTS_CLUSTER_SIZE`` = 40, ``CTS_CLUSTER_DIAMETER`` = 50 (c2)
     - 187.6 um
     - 22
     - 243.8 ps
     - 124
   * - c0 and leaves over 60 um split (c3, 41ac6ea)
     - 56.4 um
     - 2
     - 44.0 ps
     - 0

The builder's diameter is no bound. Fixed at the values of its own best solution
(size 40, diameter 50) it spread one leaf over 40 registers to 187.6 um. The flow
therefore splits leaves itself after the tree (``flow/xc_top/post_cts.tcl``,
``XC_LEAF_SPREAD_UM`` = 60). On c3 that took 11 buffers. The ``clk`` registers'
arrivals stayed at 373.1 to 674.6 ps at SS, and ``reg_clk``'s went from 180.1 to
215.1 ps to 185.6 to 215.1 ps. The tree stage read -12.0 ps of setup against -11.7
ps and +9.8 ps of hold, both in the flow's view. The top was not routed, and the
split has not been seen on a leaf like run x's.
