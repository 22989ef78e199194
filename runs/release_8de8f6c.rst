make signoff at commit 8de8f6c
==============================

``make signoff`` was started on a clean clone of commit 8de8f6c with an empty
build folder at 17:54:39 UTC, under ``/usr/bin/time -v``, with the machine's used
memory sampled every 20 s. It is the first release run of the RTL with both mends
of the register handshake and the egress adaptation, with the output FIFO's
handshake logic held under its pins through global placement (6f3a75d), the
buffer strings removed after placement repair (8739652) and the top's leaf split
(41ac6ea). Its partition is build aa and its top run aa.

.. list-table::
   :header-rows: 1

   * - step
     - start to end (UTC)
   * - partition synthesis (69,385 cells in sign-off's count), floorplan, placement
       with its second repair, clock tree and tree-stage views
     - 17:54 to 18:39
   * - partition global route (0 overflow)
     - 18:39 to 18:55
   * - partition detailed route (10 threads, 0 violations after 32 passes, 2 h 21 min,
       30.9 GB)
     - 18:55 to 21:17
   * - partition routed ECO (141 threshold-voltage swaps), final stage, GDS and views
     - 21:17 to 21:29
   * - partition sign-off run (``-j 4``)
     - 21:29 to 22:02
   * - top synthesis, placement and clock tree on the tree-stage views
     - 18:39 to 19:03
   * - top global route (0 overflow)
     - 19:03 to 19:16
   * - top detailed route (10 threads, 0 violations)
     - 21:17 to about 22:13
   * - top routed ECO (9 slew drivers made SLVT) and final stage on the routed views
     - to about 22:23
   * - top sign-off run (``-j 4``) and the project's checks
     - from about 22:23; the sign-off run was ended by the kernel's memory killer
       at about 22:40 (below)
   * - fault-deletion ECO of the partition (the stage of 8de8f6c)
     - from about 22:23, in its second round when the run was ended
   * - the run stopped at 23:26, to free the machine for a CI run, with the
       top's scan flush, flat timing at FF and in shift mode, the check figures
       across the hierarchy and the ECO stage unfinished
     - 23:26

Partition, build aa
-------------------

Placement repair left -33.2 ps in sign-off's func view at SS, the second repair
after removing 78 buffers whose only load is a buffer left +14.8 ps, as on build z.
The flow's global-route report read +0.85 ps and 0 TNS, also as on build z.

The detailed route came down to one violation in its 9th pass (44,097, 11,451, 10,181, 774, 175, 97, 11, 5, 5, then 1), a metal spacing on
M4 between ``VDD`` and the root net of a gated clock
(``clknet_0_u_egress_adapt/_50351_``, at 77.12, 88.78 um), which stood until its
32nd pass cleared it: 23 passes of about 2 minutes each, alternately stubborn
tiles and guides tiles. The route took 2 h 21 min against 1 h 49 min on build x.

Extracted, the routed partition read -26.0 ps of setup and -606.2 ps of TNS in the
threshold-voltage ECO's session, and -6.08 ps with 6.08 ps of TNS after its 141
swaps. ``signoff run signoff/xc_port.toml -j 4`` passed 27 checks and left slack
and record open::

    OPEN  slack        35 of 36 items passed, 382 s
            fail setup/func/SS: -0.006078 ns (at least 0), u_egress_adapt/operand[198]$_DFF_P_/QN to u_egress_adapt/operand[96]$_DFF_P_/D; 1 of 14105 endpoints miss, by 0.006078 ns in all
    SIGNOFF OPEN xc_port (not signed off): 27 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every path from ``tx_ready`` passes. The one miss runs inside ``u_egress_adapt``
through 25 cells, all SLVT but the capture register (``SDFHx1``, LVT, library
setup 20.5 ps), whose clock leaf (``clkbuf_leaf_82_clk_regs``) arrives 39.6 ps
before the launch register's. The run's figures: 69,385 synthesized cells, cell
area 9,887.6 um2, wire 614,980 um, power 110.01 mW at TT. ``record`` fails on the
bench figures of the twelve present runs (15,194 cycles against 19,537 recorded)
and on setup. That run's report folder was emptied by a later run into the same
folder, so only the lines above, kept in the make log, remain.

``make check-figures`` on build aa: utilization 54.3% (12,787 of 23,538 um2),
SLVT 12.7% of 81,605 cells, 6,553 clock sinks with insertion 303.8 ps (earliest
262.9 ps) and 40.8 ps of skew, at SS without derates, routed and extracted.
``make check-scan-xc_port``: all 8 chains of 816 and 817 flops shift a pattern
through, 0 wrong and 0 unknown bits. ``make check-reset-x``: PASS, 0 unknown
samples at each of three ``reg_clk`` phases.

The capture register and its leaf
---------------------------------

In a session of sign-off's func view at SS on build aa, the capture register in
its SLVT flavour read -2.70 ps; with its leaf buffer (``BUFx16f``, SLVT) in its
LVT flavour as well, the endpoint read +1.89 ps and the worst path of the
partition +0.03 ps. Paths launched by the leaf's 15 registers kept at least
30.0 ps, and paths into them at least 84.3 ps of hold at SS.

Since d4fc0ce the routed ECO (``flow/eco_vt.tcl``) makes both swaps itself when an
endpoint still misses after its repair, and keeps a leaf swap only if the paths
that the leaf's registers launch and capture keep 5 ps of setup and 10 ps of hold,
or no less than before. Build aa1 is build aa's routed database (``5_3_fillcell``)
taken again through that ECO, its final stage and GDS (commit 5547350's scripts,
in a build folder of its own):

    [INFO FLW-0976] capture register u_egress_adapt/operand[96]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, u_egress_adapt/operand[96]$_DFF_P_/D from -6.078360 to -2.698286 ps
    [INFO FLW-0977] clock leaf clkbuf_leaf_82_clk_regs over 15 registers: BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, u_egress_adapt/operand[96]$_DFF_P_/D from -2.698286 to 1.894596 ps
    [INFO FLW-0971] threshold-voltage ECO: 143 cells to swap

The flow's final report of build aa1 reads +0.03 ps and 0 TNS. Its pictures are
``runs/xc_port_aa1_route.png`` and ``runs/xc_port_aa1_clock.png``.

``signoff run signoff/xc_port.toml -j 4 -D build=FOLDER`` on build aa1, from the
release clone (8de8f6c's configuration and pending rows), 22:53 to 23:24
(``runs/xc_port_aa1_signoff.txt``)::

    FAIL  slack        36 of 37 items passed, 388 s
            fail pending/*: nothing fails under the pending row xc_port:slack: remove the row
    OPEN  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL xc_port (not signed off): 27 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every timing item passes: setup +0.026 ps at SS (func), hold +10.16 ps at FF and
+35.7 ps at SS, clock latency 276.7 ps at SS with 48.8 ps of skew, worst clock
slew 39.1 ps. IR drop 0.875% (6.13 mV), 0 drc and 0 router violations, power
110.0 mW at TT, mutants 93.3% and 95%, coverage 100% and 99.65%. ``record`` fails
on the bench figures of the twelve present runs and on setup, against the figures
of the frozen RTL's third build. Its figures were then written into
``runs/signoff.csv`` from that run's report, and the pending rows of slack and
record were removed, so the next run of the partition reads them again.

The top, run aa, was laid out and timed on build aa's views, not build aa1's.

Top, run aa
-----------

The flow's global-route report read -6.62 ps and -29.78 ps of TNS. The routed ECO
swapped 9 slew drivers to SLVT and no other cell, and the flow's final report read
-12.49 ps at ``tx1_data[32]``. The top's sign-off run, as far as it ran::

    FAIL  slack        29 of 30 items passed, 241 s
            fail output_setup/func/SS: -0.005888 ns (at least 0), u_port1/tx_data[32] to tx1_data[32]; 4 of 853 endpoints miss, by 0.01542 ns in all
    FAIL  clocks       16 of 17 items passed, 702 s
            fail pending/*: nothing fails under the pending row xc_top:clocks: remove the row

and lock, size, placement, design, structure, crossings, grid, equiv, macros,
parasitics, electrical, corners, constrained, exceptions, sdc, coverage and lvs
passed. The four misses are ``tx1_data[32]`` (-5.89 ps), ``tx3_data[32]``
(-4.60), ``tx0_data[32]`` (-4.03) and ``tx1_data[34]`` (-0.90), each through its
output buffer (``BUFx4``, LVT). In a session of sign-off's func view at SS, those
four buffers in their SLVT flavour left every output passing (worst +0.18 ps) and
the outputs' hold at least 437.9 ps. The routed ECO did not swap them: in its own
session the top's worst setup read +21.6 ps after its swaps (with build aa1's
views), so it saw no miss there. Why the flow's session and sign-off differ by
27 ps on these paths was not found. The leaf split leaves no clock slew miss: the
pending row of run x's miss is stale.

The top's sign-off run was ended by the kernel's memory killer at about 22:40,
with 12.6 GB resident, when a second sign-off run of the partition (build aa1),
two flat-timing sessions, the release run's ECO stage and a trial of the ECO stage
filled the machine; the killer ended the partition run and the trial's check
session first. The checks drc, ir, power, routing, gatesim, rtl and mutants of the
top did not run to their end, and the top has no verdict.

``make check-figures`` on run aa: the six partition clock pins at 257.0 to
264.9 ps, 7.8 ps apart (run x 267.8 to 270.6 ps); SLVT 4.5% of the top's 44,596
cells and 12.0% of 534,226 with six partitions. The figures across the hierarchy
from ``make check-figures`` and the top's scan flush had not ended when this was
recorded.

``make check-flat-timing`` (build aa and run aa, both netlists with their
extracted SPEF), func at SS: setup -9.64 ps at ``tx1_data[32]`` from
``u_port1/u_egress_adapt/u_output_fifo/read_pointer[1]``, the path that run aa's
own sign-off reads at -5.89 ps through the partition's view. Its clock lines: 542.2
ps to the latest of 49,412 sinks, earliest 471.1 ps, 71.1 ps of skew, 49.5 ps in
each partition in place. Hold, the fast corner and shift mode had not ended when
this was recorded, and the fast session's log already stopped on a syntax error
in ``xc_port.spef``: the flat-timing self-test, which ``make checks`` ran beside
the check, had begun to write its own copy of that file in the same folder. Since
the commit after 08bc8f6 the self-tests of ``flat_timing.py`` and
``design_figures.py`` work in folders of their own.

Fault-deletion ECO
------------------

The release run's ECO stage (the route of 8de8f6c) added 154 cells, removed 43 and
rerouted 408 nets on build aa, against 61, 0 and 200 on build t2. Its round 0 left
125 router violations after the third pass, kept all 82,111 other nets as they
were, and its check named 333 new markers in 27 tiles and 133 nets to mend (64 new
markers after round 0 on build t2). A trial of the
stage of 19273a2 on build aa, in a build folder of its own, routed round 0 with
156 router violations left after its third pass (973, 348, 277, 156) and no held
net changed (82,111 compared), and its check session was ended by the memory
killer. No ECO database exists, and the pin-access rule of 19273a2 has not run
in a repair round.
