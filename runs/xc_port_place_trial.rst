xc_port: first placement of the RTL
=====================================

The partition's RTL (``ROUNDS`` = 4) was synthesized with the flow's own settings
(SS libraries, RVT and LVT, inferred clock gates, stock adder map off) and placed
through timing repair with scan flops, chains, clock gates, 5% OCV, 10% on the SRAM
and 30 ps of setup uncertainty. Clocks are ideal at this stage.

Synthesis gave 74,549 cells and 8,074 um2 of standard cells, four times the planned
19,000 cells and 2,700 um2. The egress adaptation alone is 56,718 cells (5,910 um2).
With the 2,809 um2 of macros this does not fit the planned 150 x 75 um outline
(10,786 um2 of core), so the run used a 220 x 110 um outline of the same 1:2 shape,
given on make's command line. The macro row, pins and grid scripts took the larger
outline unchanged; the channels grew to 20 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - after repair (3_6)
   * - setup WNS, SS
     - -236.1 ps
   * - setup TNS, SS
     - -159,381 ps
   * - hold WNS, FF (ideal clocks)
     - -0.2 ps
   * - global route overflow
     - 0 (M2 at 55%)
   * - cells, scan flops, clock gates, lockups
     - 79,437, 5,296, 89, 8
   * - standard cell area, utilization
     - 9,198 um2, 51.0% of 23,538 um2
   * - Vt mix (LVT, RVT, SLVT)
     - 30.6%, 59.7%, 9.8%
   * - runtime, 4 threads
     - 29 minutes from synthesis

The tool's own lines::

    final | 4 | 4304 | 179 | 52 | 188 | +0.3% | -233.615 | -129907.4 | -378508.5 | 6202 | u_egress_adapt/operand\[0\]$_DFF_P_/D
    Startpoint: u_egress_adapt/u_output_fifo/credit_count[1]$_SDFF_PN0_
    Endpoint: u_egress_adapt/operand[98]$_DFF_P_
    1097.0   data arrival time
    -236.1   slack (VIOLATED)

Diagnosis
---------

The worst paths all run from the output FIFO's credit count through the adaptation
decision into the ``operand`` registers: 33 cell levels, most of them already SLVT,
with short wires (the largest net delay on the path is under 5 ps). Placement can
not recover this; the loop needs fewer levels in the RTL. The layout picture
(``xc_port_place_trial.png``, cells coloured by module) shows the adaptation logic
filling the north band, most channels and half of the south band, so the north
band of the floorplan can not hold it at this size either.

Fix
---

Not in the flow. The adaptation loop and the partition's size go back to the RTL:
the outline is held at the planned 150 x 75 um until the RTL is within reach of it.
Unchecked: clock tree, routing, and the RTL changes made after this snapshot.
