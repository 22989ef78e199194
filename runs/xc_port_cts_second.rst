xc_port: clock tree and global route of the ring FIFO netlist
=============================================================

The partition of commit 3bc3fb5 (69,494 cells at synthesis) was placed on the
220 x 110 um trial outline (fourth run of the placement record, -27.9 ps with
ideal clocks) and taken through the clock tree with the scripts of commit
142533d and through global routing. Figures are from ``flow/report_clock_tree.tcl``
in ``func`` mode with clocks propagated, global-route parasitics after global
routing. The SRAM has a typical view only, so all are estimates.

The clock tree started from ``3_place.odb``, which the flow copies from the
unrepaired detailed placement, so its timing repair began at -285 ps and did
the placement's repair again with the clocks propagated (36 minutes at four
threads). The Makefile now copies the repaired placement over ``3_place.odb``.
Global routing ran without the flow's incremental repair, which had taken
54 minutes for 8 ps on the earlier netlist::

    final | 11 | 4981 | 144 | 24 | 115 | +0.3% | -54.996 | -32348.0 | -33109.1 | 1400 | u_egress_adapt/operand\[231\]$_DFF_P_/D
    final |  1 | 2808 |   0 | +2.6% | 10.005 | 0.000 | u_egress_adapt/count_overflow[42]$_SDFF_PP0_/SI
    Total          2826089       1073174           37.97%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - item
     - clock tree (repair log, placement RC)
     - global route (report)
   * - setup WNS at SS
     - -55.0 ps
     - -160.5 ps (TNS -90.4 ns)
   * - hold WNS at SS, at FF
     - +10.0 ps (repair target)
     - -23.2 ps, -16.5 ps (TNS -0.76 ns at FF)
   * - register latency at SS, late (min / mean / max)
     -
     - 311 / 366 / 425 ps
   * - clock gate latency at SS, late (mean)
     -
     - 249 ps
   * - macro clock at SS, late
     -
     - 325 / 336 / 361 ps
   * - worst clock pin slew (SS and FF)
     -
     - 79.6 ps
   * - overflow
     -
     - 0 (M2 to M6 at 38%)
   * - cells, clock buffers, hold buffers
     -
     - 80,360, 1,173, 4,158
   * - utilization, SLVT share
     -
     - 53.3%, 5.4%

The worst path at global route starts at the partition's registered reset,
which gates the loop's issue decision, and ends at a pending register::

    372.8  372.8   clock network delay (propagated)
      3   17.9   56.7   61.1  433.9 v reset_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     17   15.7   62.4  174.5 1028.3 v u_egress_adapt/place19207/Y (BUFx3_ASAP7_75t_L)
      1   13.4  152.6   99.2 1341.7 v u_egress_adapt/_68414_/Y (AO21x1_ASAP7_75t_R)
    307.6 1221.6   clock network delay (propagated)
    -160.5   slack (VIOLATED)

Three causes add up on it: 65 ps of clock skew between the reset register and
the pending register; five levels of fanout buffers on the issue decision; and
single wires of 90 to 175 ps, since the loop's logic is spread across the
north band of a 220 um wide outline. The global-route parasitics cost the loop
about 100 ps over the placement estimate.

Detailed routing was not started: setup is 160 ps short, far from the 5% of
the period at which routing is worth its hour. Next steps, in the order of
their expected gain: compute the issue decision as one flop from the partition's
reset pin and the credit count, so that it no longer waits for the reset
register; keep the adaptation loop in a region of its own near the output pins;
and bring the register latency spread back under 80 ps (the inbound lane
registers and the reset register are the latest).

A second netlist, commit 8221be5 with the issue permission as one flop, went the
same way (its clock tree now started from the repaired placement). Its placement
repair ended at -82.6 ps in the flow's log, the clock tree's at -87.0 ps, and global
route reads -141.2 ps (TNS -88.1 ns), with register latency 310 to 386 ps at SS and
hold -10.7 ps at FF. The worst path no longer starts at the reset register; it runs
from the state carried from the decision two edges back into the operand, with 60 ps
of clock skew against it and a 170 ps wire behind a fanout of 47::

    365.3  365.3   clock network delay (propagated)
      4    6.8   29.4   52.2  417.5 v u_egress_adapt/forward[428]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      1    0.8   26.4  170.2  985.5 v u_egress_adapt/_59329_/Y (OA211x2_ASAP7_75t_R)
    305.6 1219.6   clock network delay (propagated)
    -141.2   slack (VIOLATED)

The placements of the same logic vary by 50 ps and more from run to run, so no
single RTL change reads clearly at placement; the loop's registers need a region of
their own and a tree that clocks them within a few ps of each other.

A third run took the RTL of commit 8750815 with one change in the flow, a
placement density of 0.75 in place of 0.62, to test the long-wire cause directly.
Placement repair ended at -2.0 ps, the clock tree's at -0.2 ps, and global route
reads -56.2 ps at SS (TNS -14.5 ns) with no overflow, register latency 294 to
360 ps at SS (67 ps of spread), hold -16.8 ps at FF, 77,299 cells at 52.0%:

.. list-table::
   :header-rows: 1

   * - at global route
     - 3bc3fb5, 0.62
     - 8221be5, 0.62
     - 8750815, 0.75
   * - setup WNS, TNS at SS
     - -160.5 ps, -90.4 ns
     - -141.2 ps, -88.1 ns
     - -56.2 ps, -14.5 ns
   * - hold WNS at FF
     - -16.5 ps
     - -10.7 ps
     - -16.8 ps
   * - register latency at SS, late
     - 311 to 425 ps
     - 310 to 386 ps
     - 294 to 360 ps
   * - cells, utilization
     - 80,360, 53.3%
     - 79,850, 53.0%
     - 77,299, 52.0%

The density is now 0.75 in the partition's settings. Setup is still 10 ps beyond
the 5% at which detailed routing is started, so that is the next run's first
step, after another look at the worst paths.

Not done: detailed routing, extraction, the partition's sign-off run, and the
hold repair at global route (hold is -16.5 ps at FF on global-route
parasitics).
