xc_port: clock tree and global route on the trial outline
=========================================================

The partition's netlist of commit f67e941 (``1_2_yosys.v``, SHA-1 07348f0,
``ROUNDS`` = 4) was placed in the 220 x 110 um trial outline and taken through the
clock tree and global routing. Its placement is the first run of the record of the
placement with registered band bounds, with the same figures. Later commits change
the adaptation loop and the output FIFO, so this run judges the clock tree and
routing scripts rather than the present RTL. Detailed routing was not run, because
setup at SS stayed more than 46 ps short at global route.

All figures below are from ``flow/report_place.tcl`` (placement, ideal clocks) and
``flow/report_clock_tree.tcl`` (functional mode, clocks propagated, placement
parasitics at the clock tree and global-route parasitics after global routing).
None comes from extracted parasitics, and the SRAM has a typical view only, so
every figure is an estimate.

Placement
---------

The adaptation loop still sets the clock, 29 cells from the output FIFO's credit
count into the ``pending`` registers::

    final | 12 | 3341 | 142 | 34 | 126 | +0.3% | -94.371 | -24224.2 | -64740.3 | 1458 | u_egress_adapt/pending\[118\]$_SDFF_PN0_/D
    Startpoint: u_egress_adapt/u_output_fifo/credit_count[2]$_SDFF_PN1_
    Endpoint: u_egress_adapt/pending[118]$_SDFF_PN0_
    -97.7   slack (VIOLATED)

Clock tree
----------

The first tree (BUFx12 throughout) put every register between 300 and 367 ps at
SS, above the 320 ps budgeted inside the partition. The builder clocks the 127
clock gates from a tree of their own, and the longest gated branch (a gate on six
flops of the configuration maps, with a two-level tree below it) sets the latency.
The builder then adds 18 delay buffers to bring the two trees level. We compared
buffer sizes and gate sizes with the tree alone, before timing repair:

.. list-table::
   :header-rows: 1

   * - tree buffer, clock gate
     - ungated registers, min / mean / max at SS
     - gated registers, max
   * - BUFx12, ICGx1 RVT (first tree)
     - 335 / 352 / 364 ps
     - 364 ps
   * - BUFx12, ICGx2 LVT
     - 312 / 329 / 341 ps
     - 352 ps
   * - BUFx16f, ICGx1 RVT (taken)
     - 315 / 330 / 347 ps
     - 347 ps
   * - BUFx16f, ICGx2 LVT
     - 296 / 311 / 328 ps
     - 329 ps
   * - BUFx24, ICGx2 LVT
     - 336 / 350 / 368 ps
     - 372 ps

BUFx16f was taken. The LVT gate is not used, because the testbench has a model of
ICGx1 RVT only and the netlist runs would lose the gates' function. The macros'
clock pins leave the clock net before the tree is built and each macro then gets a
BUFx12 fed from the tree net that comes nearest to 40 ps ahead of the registers
that drive it. The tree nets that are within reach came out 17 to 53 ps ahead
(egress plane 2 is the worst, at 17 and 20 ps, because the east end of the core has
few ungated registers).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - placement (3_6)
     - clock tree (4_1)
     - global route (5_1)
   * - setup WNS, TNS at SS
     - -97.7 ps, -69,122 ps
     - -130.2 ps, -86,900 ps
     - -137.7 ps, -107,039 ps
   * - hold WNS at FF, at SS
     - -0.2 ps, 11.9 ps (ideal)
     - 9.2 ps, 23.3 ps
     - 0.4 ps, 23.7 ps
   * - register latency at SS, late (min / mean / max)
     -
     - 294 / 338 / 370 ps
     - 305 / 354 / 414 ps
   * - register latency at FF, early
     -
     - 143 / 175 / 201 ps
     - 150 / 185 / 234 ps
   * - macro clock at SS, late
     -
     - 285 / 304 / 319 ps
     - 292 / 320 / 349 ps
   * - worst clock pin slew
     -
     - 35.1 ps at TT
     - 55.2 ps at SS
   * - hold buffers
     - 64
     - 3,725
     - 592 more
   * - global route overflow
     - 0
     -
     - 0
   * - cells, utilization, SLVT
     - 74,912, 50.7%, 3.7%
     - 80,082, 53.3%, 5.4%
     - 80,783, 53.6%, 6.6%

Global routing met its capacity after four of its thirty extra iterations (M2 at
51%, M3 at 44%). The router found no antenna violation to repair, since the kit
has no antenna rules and no diode::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.

Diagnosis
---------

Two paths fail after the tree. The adaptation loop is as at placement, about
125 ps short. The worse one runs from ``tx_ready`` into the enables of the output
FIFO's four clock gates. Those gates sit near the top of the tree (141 ps), while
the input budget counts from the reference register near the mean arrival
(382 ps), so the gate loses 241 ps of the cycle::

    Startpoint: tx_ready (input port clocked by clk)
    Endpoint: u_egress_adapt/u_output_fifo/_3202_
              (rising clock gating-check end-point clocked by clk)
      382.4  382.4   clock network delay (propagated)
      141.1 1055.1   clock network delay (propagated)
     -137.7   slack (VIOLATED)

At global route the register latency widened from 76 to 109 ps between the
earliest and the latest register, above the 80 ps limit, and 407 of the 6,477
clock pins are above 380 ps. The latest (414 ps) are inbound lane registers along
the north edge, fed by a leaf buffer 35 um above its parent and behind three delay
buffers at the root.
The latency figures at global route rest on global-route parasitics. They are
estimates and need detailed routing and extraction before any conclusion.

Next steps
----------

- Commit 3bc3fb5 loads the FIFO's entries on push only, which takes ``tx_ready``
  off the gates' enables, and the later loop commits cut the loop's path. The
  clock tree and global route are to be repeated on that database.
- The inbound lane registers need leaf buffers near them, and the gated branches
  need fewer levels, so that the root's delay buffers can go.
- An LVT ICGx2 would take about 19 ps off the latency, once the testbench has a
  model for it.

Unchecked: detailed routing, extraction, fill, the final report, the sign-off
command on this database, and the hooks written for those stages
(``flow/pre_final_report.tcl``), which were read against the flow's scripts and
called once without a SPEF. The hold buffers were not split by kind (SRAM inputs,
shift paths and other paths).

.. image:: xc_port_cts.png
