xc_port: placement with registered band bounds
==============================================

Two placements of the partition on the 220 x 110 um trial outline, with the
flow's settings unchanged (SS libraries, scan flops and chains, clock gates, 5%
OCV, 30 ps setup uncertainty, ideal clocks). Figures are read by
``flow/report_place.tcl`` in ``func`` mode with the scan controls held low.

The first run took the adaptation loop of commit f67e941. Its timing repair
ended at -94 ps; the ten worst endpoints are the loop's pending and operand
registers, and the worst path starts at the output FIFO's credit counter::

    final | 12 | 3341 | 142 | 34 | 126 | +0.3% | -94.371 | -24224.2 | -64740.3 | 1458 | u_egress_adapt/pending\[118\]$_SDFF_PN0_/D
    u_egress_adapt/pending[118]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  855.84  953.58  -97.74 (VIOLATED)
    Startpoint: u_egress_adapt/u_output_fifo/credit_count[2]$_SDFF_PN1_

Timing the synthesized netlist of the same RTL showed two causes. The band
flags were computed as 14 x age + cycle and compared with each bound, about 74
multiply-adds fed by the fabric cycle counter, whose fanout buffers took the
first 190 ps of those paths, clock-to-output included. The issue decision came
from the credit counter through a compare, ahead of the fanout tree that
reaches every stage of the loop.

Commit 607926a registers, for each cycle, the least age that reaches each band
bound, so the loop compares ages only; the availability bounds are registered
the same way, and the credit flag is a flop of its own. The bench passes all
eight runs unchanged. Timing repair of the second run ended at -5.8 ps in the
flow's estimate::

    final | 36 | 5380 | 234 | 57 | 225 | +0.5% | -5.817 | -15445.1 | -63.5 | 38 | u_egress_adapt/operand\[105\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - item
     - f67e941
     - 607926a
   * - cells at synthesis
     - 69,660
     - 69,149
   * - setup WNS at SS before repair (flow)
     - -398 ps
     - -239 ps
   * - setup WNS at SS after repair
     - -97.7 ps
     - -9.6 ps
   * - setup TNS at SS
     - -69,122 ps
     - -339 ps
   * - hold WNS at FF, ideal clocks
     - -0.2 ps
     - -0.2 ps
   * - global route overflow (report's trial route)
     - 0
     - 0
   * - placed cells, scan flops, clock gates, lockups
     - 74,912, 6,457, 127, 8
     - 74,200, 6,502, 127, 8
   * - standard cell area, utilization of 23,538 um2
     - 9,117 um2, 50.4%
     - 9,078 um2, 50.5%
   * - LVT, RVT, SLVT share of cells
     - 37.2%, 59.1%, 3.7%
     - 35.6%, 58.6%, 5.8%

The worst path left starts at the partition's registered reset, which gates the
issue decision and fans out to every synchronous reset, and ends at a pending
register after the head and next-slot lookups (-9.6 ps). It is within the 5% of
the period that the trial allows, so the partition goes on to the clock tree.
Clocks are ideal here, and every path through an SRAM rests on its typical-only
timing model, so these figures are estimates.

A third run added commit c496cbf, which merges the class write of each edge into
the class bits ahead of the lookups (+13 ps in the unit's synthesis). Its repair
ended at -64.7 ps (-68.2 ps in the report, TNS -38.2 ns), so the change was
reverted in commit 35f78ac, and the partition goes on from the second run.

The clock tree of the second run's database then started its timing repair at
-352 ps on the enable of a clock gate of the output FIFO: the shifting FIFO
loaded its entries on pop, so each entry's enable waited for ``tx_ready``
(430 ps into the cycle) while the gate's clock arrives ahead of the leaves.
That run was stopped. Commit 3bc3fb5 makes the FIFO a ring with read and write
pointers, whose entries load only on push; the ports behave as before and the
bench passes. Its placement (fourth run) ended at -27.9 ps (TNS -4.2 ns,
50.6%, 74,930 cells, SLVT 5.6%), and that database goes on to the clock tree.

Not checked in this run: hold with a real clock tree, routing, and the
partition's size against the specification's plan (see the specification's
section on sizes).
