xc_port: fault-deletion ECO on build s
======================================

``make eco-fault-xc_port NUM_CORES=2`` of commit 6705ec6 ran as one command on a
copy of build s, the routed partition of the release run (RTL of commit 8dfa95a,
the base revision). The stage took 49 minutes, 29 of them in the detailed route.
The SRAM has a typical view only, so every timing figure through it is an
estimate.

Patch and edits
---------------

The patched RTL synthesized to 70,001 cells. ``flow/eco_patch.py`` found the same
three changed classifier outputs as on build p, and two copies of
``class_deletable[1]`` this time::

    netlists: synthesized 70001 cells, routed 84633 cells
    points compared: 1651, changed: 15
    copies of changed nets: 2; points still changed: 3
    patch: 82 cells added (20 nets reused), 43 removed, 5 pins moved

``flow/eco_fault.tcl`` placed the new cells with every other cell locked, with
4.6 um of largest displacement::

    [INFO FLW-0985] ECO: cells added 82, removed 43, moved 0; pins moved 4
    [INFO FLW-0986] ECO: nets rerouted 316

The 43 removed cells include six repair buffers (``place*``), so
``signoff/xc_port_eco.toml`` now lists the names of this patch under
``frozen.except``.

Detailed route from the DEF
---------------------------

The route session held 85,117 nets as special nets with 1,867,501 special shapes
and routed the changed nets on two threads.

.. list-table::
   :header-rows: 1

   * - try
     - changed nets
     - passes
     - violations left
     - peak memory
     - time
   * - without a pass limit (stopped)
     - 316
     - 13
     - 7 shorts against held nets from the 11th pass on
     - 22.6 GB from the 8th pass (stubborn tiles)
     - 31 min
   * - 1
     - 316
     - 8
     - 12 shorts, 11 of them against 10 held signal nets
     - 9.1 GB
     - 13 min 44 s
   * - 2 (those 10 nets unrouted too)
     - 326
     - 8
     - 0
     - 9.2 GB
     - 15 min 19 s

The first run had no pass limit and was stopped by hand. Its 7 shorts (6 on M2, 1
on M3) are of the kind that build p left, between a new cell's net and a held net
over it. The stage now stops every try but the last after eight passes, and lists
the held signal nets that a violation names for the next try. The second try ended
clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0993] ECO: detailed route violations 0
    [INFO FLW-0998] ECO: wires spliced 326 of 326 changed nets
    [INFO FLW-0999] ECO: unchanged nets compared 85107, different 0

Sign-off
--------

``signoff run signoff/xc_port_eco.toml --only frozen,equiv,routing,drc -j 2``::

    PASS  equiv        6 of 6 items passed, 88 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  frozen       7 of 7 items passed, 154 s
            note: placement: frozen.except allows 43 changes
    FAIL  routing      5 of 12 items passed, 1176 s
            fail rules/Corner_Spacing/M2: 19 ...
            fail rules/Corner_Spacing/M3: 43 ...
            fail rules/Corner_Spacing/M4: 3 ...
            fail rules/Corner_Spacing/M6: 1 ...
            fail rules/Lef58EolKeepOut/M4: 6 ...
            fail rules/Lef58EolKeepOut/M5: 6 ...
            fail rules/Lef58SpacingEndOfLine/M4: 2 ...
    FAIL  drc          3 of 5 items passed, 1800 s
            fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
            fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
            note: the deck ran on 56 of the die's 276 windows; --seed draws others

Every one of the 80 routing violations is between a rerouted net and a held one,
for example::

    Corner Spacing/M3: clknet_5_16__leaf_clk_regs and u_egress_write/eco_net28 at 111.411 8.539 um
    Lef58EolKeepOut/M5: net27222 and u_egress_write/_0663_ at 126.096 4.577 um

The router counted none of them, because it does not apply these rules against
special wires, which the held nets were during the route. ``drt::check_drc`` on a
4 um square around the first example gave no marker on the route session's
database, where the held nets are special, and 4 corner-spacing markers on the
final database, where they are ordinary nets again. The retry on the router's own
violations cannot see these, and each try routes the changed nets anew, so more
tries would not clear them. The deck's corner-to-corner failures in the drc check
are the same fault seen in the GDS.

Timing
------

The flow's final report (slow and fast corners in one session) against the base's:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup WNS, SS
     - -12.48 ps
     - -234.65 ps
   * - setup TNS, SS
     - -68.40 ps
     - -12,303.87 ps
   * - setup endpoints failing
     - 11
     - 123
   * - hold WNS, FF
     - +6.43 ps
     - +5.27 ps

The worst path runs from ``u_egress_write/block_in[71]`` through the new cone
(``eco_cell49`` AND4x1, ``eco_cell53`` AND3x1, then five more new cells) to
``class_deletable[1]`` and on into ``u_egress_adapt/operand[337]``. The new cells
come from synthesis as mapped, with RVT AND gates of x1 drive, and nothing sizes
them for the loads of the routed design::

    546.60 ^ u_egress_write/eco_cell49/B (AND4x1_ASAP7_75t_R)
    651.25 ^ u_egress_write/eco_cell49/Y (AND4x1_ASAP7_75t_R)
    ...
    943.22 ^ u_egress_write/eco_cell26/Y (BUFx2_ASAP7_75t_L)

Sizing the new cells
--------------------

``flow/eco_fault.tcl`` now runs ``repair_timing -setup`` on placement parasitics
after the new cells are placed, with every other cell and every net that reaches
no new cell set dont-touch. On build s it resized 71 new cells (55 of them to a
faster threshold voltage) and added 4 buffers::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    | Viol
       0*|       0 |       0 |        0 | ... | -215.073 |   -32486.9 |  174
    final|       0 |      71 |        4 | ... |  -90.070 |   -26485.0 |  105

The whole stage ran again from commit 3b55891, in 61 minutes::

    [INFO FLW-0985] ECO: cells added 86, removed 43, moved 0; pins moved 4
    [INFO FLW-0986] ECO: nets rerouted 320

Its first try left 12 violations after eight passes (peak 19.3 GB, in a
stubborn-tiles pass), 7 held nets were routed again, and the second try ended with
0 in 16 min 33 s (peak 12.4 GB). 327 nets were spliced and the 85,110 others kept
their wires exactly. The flow's final report after it:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO without sizing
     - ECO with sizing
   * - setup WNS, SS
     - -12.48 ps
     - -234.65 ps
     - -101.39 ps
   * - setup TNS, SS
     - -68.40 ps
     - -12,303.87 ps
     - -1,636.09 ps
   * - setup endpoints failing
     - 11
     - 123
     - 52
   * - hold WNS, FF
     - +6.43 ps
     - +5.27 ps
     - +5.20 ps

The worst path is the same cone, from ``u_egress_write/block_in[72]`` to
``u_egress_adapt/operand[144]``, now in SLVT cells. The existing cells that
drive the cone were kept out of the repair. Sign-off on this run
(``--only frozen,slack`` and ``--only equiv``)::

    PASS  frozen       7 of 7 items passed, 109 s
    OPEN  slack        34 of 36 items passed, 322 s
            fail setup/func/SS: -0.10139 ns (at least 0), u_egress_write/block_in[72]$_DFF_P_/QN
              to u_egress_adapt/operand[144]$_DFF_P_/D; 47 of 14001 endpoints miss, by 1.601 ns in all
            fail output_setup/func/SS: -0.001463 ns (at least 0), u_egress_adapt/u_output_fifo/
              read_pointer[1]$_SDFF_PN0_/QN to tx_data[106]; 1 of 373 endpoints miss
    figures: period_ns=0.914 setup_slack_ns=-0.10139 hold_slack_ns=0.005198
    PASS  equiv        6 of 6 items passed, 33 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value (first run, without sizing)
   * - cells added, removed, moved
     - 82, 43, 0 (goals: at most 150 added, 400 moved)
   * - nets routed again
     - 326 (316 changed, 10 held nets in a short)
   * - detailed route violations (router)
     - 0
   * - unchanged nets with their wires exactly as before
     - 85,107 of 85,107
   * - sign-off equiv, frozen
     - pass
   * - sign-off routing
     - fail, 80 rule violations against held nets
   * - sign-off drc
     - fail, 21 corner-to-corner markers on M2 and M3 in 56 of 276 windows

What failed and what was not run
--------------------------------

- The routing and drc checks fail, as above. The route stage needs the held nets'
  corner and end-of-line rules in the router's view, which special wires do not
  give.
- Setup fails by 234.65 ps at SS without sizing (flow's final report) and by
  101.39 ps with it (flow's report and sign-off alike). Sizing the new cells alone
  does not close the loop path.
- The routing check on the second run finds 80 violations of the same kinds
  again (corner spacing 16 on M2, 45 on M3, 5 on M4; end-of-line 14 on M4 and
  M5). Its drc check and sign-off's ``goals`` check were not run.
- The top's ECO configuration and ``make eco-fault-xc_top`` were not run.
