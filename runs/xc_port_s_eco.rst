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

Why the cone misses
-------------------

We timed the path on the base with build s's sign-off parasitics at SS and on the
sized ECO with the flow's SPEF (both OpenSTA, slow corner). The base reaches
``u_egress_write/_4336_`` (OR2x4, the lane's gap class) from
``block_in[72]`` at 688 ps and ends at ``operand[144]`` with +46.80 ps. The ECO
reaches the same gate at 837.5 ps through two existing AND gates, six new cells
and ``_4335_``, and ends at -101.39 ps::

    608.84 v u_egress_write/_4316_/Y (AND3x1_ASAP7_75t_R)      existing, 75.8 ps slew
    779.67 v u_egress_write/eco_cell26/Y (BUFx12f_ASAP7_75t_SL) class_deletable[1]
    837.52 v u_egress_write/_4335_/Y (AO21x2_ASAP7_75t_L)
    891.50 v u_egress_write/_4336_/Y (OR2x4_ASAP7_75t_SL)

The patched RTL is not deeper by itself. Counted in cells from the block register,
the synthesized ECO netlist computes ``class_deletable`` in 7, 9 and 8 cells for
the three lanes, the routed base in 7, 8 and 5. Synthesis folds the fault term
into the idle cone (one factor common to both, then an AO32), so the new net has
no part that equals the old class. The patch copied that cone and removed the old
one, and it moved the sinks of the base's two copies of ``class_deletable[1]``
(``u_egress_write/_1306_`` and ``net17267``, which fed ``_4335_`` from a short
cone of their own) onto the one new net. Placement was not the cause (4.6 um of
largest displacement), nor were the sizes of the new cells, which were SLVT
after the repair. The loads that the copied cone put on existing gates such as
``_4316_`` added to it.

The old class kept behind an OR
-------------------------------

``flow/eco_patch.py`` now looks, for each changed net, for a term with
new = old + term, proved by SAT against the routed cone. It tries single nets of
the new cone, shallowest first, and an AND of the nets that are 1 wherever the
new function adds to the old one, cut down while it still implies the new
function. Where one is found, the net and each copy keep their old driver and
cone, the driver's output moves to a new net, and an OR of that net and the term
drives the old net with all its sinks. On build s::

    class_deletable\[0\] = old value + _1277_ & _1271_ & _1276_ (depth 4 of 7)
    class_deletable\[1\] = old value + _1314_ & _1307_ & _1309_ & _1315_ & _1297_ (depth 5 of 9)
    class_deletable\[2\] = old value + _1262_ (depth 5 of 8)
    patch: 52 cells added (12 nets reused), 0 removed, 0 pins moved, 5 drivers kept behind an OR

On placement parasitics, the repair in ``flow/eco_fault.tcl`` started from
-144.0 ps instead of -215.1 ps and ended at -25.66 ps with 11 buffers and 30
resized cells. That is the base's own figure on the same estimate (-25.66 ps at
``u_egress_adapt/info_after[11]``, base database alone), so the new cone is no
longer the worst path there. With no cell removed, ``signoff/xc_port_eco.toml``
lists no ``frozen.except`` any more.

We also let ``repair_timing -sequence vt_swap`` change the threshold voltage of
existing logic cells (53 on build s, no gain on the worst path). Resizing took the
wires off the 143 nets of those cells, the splice found them missing, and the stage
stopped::

    [INFO FLW-0999] ECO: unchanged nets compared 85250, different 143
    [ERROR FLW-1000] ECO: unchanged nets lost or changed their wires: egress_valid\[12\] ...

That step is out of the stage again.

A rule check of the splice
--------------------------

``flow/eco_fault_check.py`` runs ``drt::check_drc`` on the spliced database, in
36 um tiles that hold metal of a routed net, and keeps the markers that name one.
A marker that the base database also has (same rule, layer and box) is counted
apart. On the second run's database it found the routing check's violations
exactly, which is the failing input it was tried on::

    [INFO FLW-1005] ECO check: 14 tiles, 80 markers on routed nets, 59 nets named

The named nets then go through a repair round: ``flow/eco_fault_route.py`` reads
the spliced DEF, routes only those nets, and keeps every held net with metal
within 1 um of their old wires as an ordinary net, so the router applies corner
spacing and end-of-line rules against it. The other held nets stay special. The
splice copies the new wires in, the check runs again on the repaired nets, and the
stage stops with an error if markers remain after four checks.

Keeping every held net within 1 um of all changed nets' guides as an ordinary net
in the first route (27,312 nets) did not serve on the partition: pin access took
13 min 40 s instead of 3 min, and the first pass stood at 1,015 violations and
20.6 GB at 40% after 12 min 39 s, when we stopped it.

The gcd design of the platform, with the same three-cell patch and 40 more nets
routed again, shows the sequence:

.. list-table::
   :header-rows: 1

   * - route
     - markers of ``drt::check_drc`` on the whole database
   * - base
     - 5 (one corner spacing, four on ``net124``)
   * - ECO, held nets special (previous stage)
     - 10, the base's 5 and 5 corner spacings between a rerouted and a held net
   * - ECO, every held net ordinary
     - 5, the base's
   * - ECO stage with check and repair
     - 5, the base's: the first check named 3 nets (5 markers, 1 more as in the
       base), and one repair round left none

Runs of the new stage on build s
--------------------------------

The third run (``make eco-fault-xc_port NUM_CORES=2`` of commit f733bc2, with the
threshold-voltage step) placed 63 new cells and routed 202 nets. Its first try
left 5 shorts against held nets after eight passes (16 min 42 s, peak 11.6 GB),
and the second, with those 5 nets routed again too, ended clean::

    [INFO FLW-0985] ECO: cells added 63, removed 0, moved 0; pins moved 5
    [INFO FLW-0986] ECO: nets rerouted 207
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0998] ECO: wires spliced 207 of 207 changed nets

The splice's comparison then stopped it on the 143 nets that the threshold-voltage
step had left without wires. The fourth run (commit ae0a255, without that step)
was ended in ``flow/eco_fault.tcl`` of its first try, while the machine's other
routes held 42 of 47 GB. The fifth (commit 48b355d) started once 30 GB were free,
made the same edits (63 cells added, 0 removed, 202 nets rerouted, 85,255 nets
held), and its first route stood at 11 violations in the eighth pass, at 8.1 GB,
when the kernel's OOM killer ended it (its score was set to go first) as the
other sessions grew again.

To try the check and a repair round on the partition all the same, the third
run's 207 routed nets were spliced into the fifth run's placed database (the same
edits, with the 143 nets' wires in place), by hand with the stage's scripts. The
splice kept every other net's wire, and the check named 59 nets, now with shorts
against the 143 nets that the third run's route had not seen::

    [INFO FLW-0999] ECO: unchanged nets compared 85250, different 0
    [INFO FLW-1005] ECO check: 14 tiles, 121 markers on routed nets, 59 nets named; 5 markers as in the start database

The repair round on 57 of them (two of the third run's retry nets had no guide in
the fifth run's file) kept 13,781 held nets as ordinary nets. Pin access took
14 min 53 s, and the first pass stood at 832 violations and 19.6 GB at 30% after
6 min 36 s, when it was stopped for lack of time and memory. The router reads the
ordinary held nets' own markers as violations that it cannot repair:
``drt::check_drc`` reads 69 markers in a 20 um square of the second run's
database, most of them between nets that the ECO did not touch, while sign-off
passes the base. So the repair round works on gcd and not yet on the partition.
Its ordinary nets must be cut down, to the neighbourhood of each marker say, and
tried again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run (no sizing)
     - second run (sized)
     - third run (OR patch)
   * - cells added, removed, moved (goals: 150 added, 400 moved)
     - 82, 43, 0
     - 86, 43, 0
     - 63, 0, 0
   * - nets routed again
     - 326 (10 held nets in a short)
     - 327 (7 held nets)
     - 207 (5 held nets)
   * - router violations at the end
     - 0
     - 0
     - 0
   * - unchanged nets with their wires exactly as before
     - 85,107 of 85,107
     - 85,110 of 85,110
     - stopped: 143 without wires
   * - setup WNS at SS
     - -234.65 ps (flow)
     - -101.39 ps (flow and sign-off)
     - -25.66 ps on placement parasitics, as the base there
   * - sign-off equiv, frozen
     - pass
     - pass
     - not run
   * - sign-off routing
     - fail, 80 violations against held nets
     - fail, 80
     - not run
   * - sign-off drc
     - fail, 21 markers on M2 and M3 in 56 of 276 windows
     - not run
     - not run

What failed and what was not run
--------------------------------

- The routing and drc checks fail on the first and second runs (80 violations of
  corner spacing and end of line against held nets, 21 corner-to-corner markers).
  The check finds the same 80 on the second run's database. Its repair round
  works on gcd, and on the partition it did not end a first pass (832 violations
  and 19.6 GB at 30%) with 13,781 held nets kept ordinary. No run of the whole
  stage has ended on build s, so sign-off has not judged it.
- Setup fails by 101.39 ps at SS on the second run (flow's report and sign-off).
  The OR patch brings the new cone's estimate on placement parasitics to the
  base's own worst path (-25.66 ps on both), which is not a routed or signed-off
  figure. The base's own misses (-9.9 ps at ``info_after[11]``, -2.0 ps at
  ``tx_data[106]`` in build s's sign-off) are not touched by the ECO.
- Threshold-voltage swaps of existing cells in the stage take the wires off their
  nets, and are left out.
- The top's ECO configuration and ``make eco-fault-xc_top`` were not run.
