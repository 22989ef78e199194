xc_port: fault-deletion ECO on the routed partition of build p
==============================================================

The ECO stage (``make eco-fault-xc_port``) was taken by hand, step by step, on a
copy of build p's routed partition (RTL of commit 020ee42, ``xc_port_p_route.rst``).
Synthesis and the patch ran on one core, placement and routing on one or two. The
SRAM has a typical view only, so every timing figure through it is an estimate.

Patched synthesis and the patch
-------------------------------

The patched RTL synthesized to 70,001 cells, against 69,054 in build p's netlist.
The difference is not the classifier's: the adaptation unit, whose RTL is
unchanged, came out 960 cells larger, and no cone of either netlist matches the
other gate for gate. ``flow/eco_patch.py`` therefore compares functions. Inside
the egress write unit it proves each register input, macro input and output net
of the new netlist against the routed netlist with a SAT solver, on registers,
ports, macros and the unit's input nets as shared cut points::

    netlists: synthesized 70001 cells, routed 79978 cells
    scope boundary: 727 nets, 727 of them in the routed netlist
    points compared: 1651, changed: 15
      changed net class_deletable\[0\]
      changed net class_deletable\[1\]
      changed net class_deletable\[2\]
    copies of changed nets: 1; points still changed: 3
      u_egress_write/_1306_ copies class_deletable\[1\]
    patch: 84 cells added (18 nets reused), 37 removed, 4 pins moved

The three ``class_deletable`` nets are the classifiers' outputs. They keep their
names and sinks and get new drivers, so the slot class registers and the
adaptation unit's class flops behind them stay as they are. Twelve slot class
registers of one plane read a second copy of the old function (``_1306_``); its
four sinks move to ``class_deletable[1]``, after which none of the 1,651 points
differs. The new cone reuses 18 nets of the old logic (the ordered-set and
control decodes, for example).

Earlier versions of the planner went wrong in three ways. One that compared every
point on the unit's output nets as free variables reported 295 changed points.
One that took buffered nets for copies added 132 cells. The next added 55 cells
but reused the copy ``_1306_`` as the new function of ``class_deletable[1]``,
although the copy kept its old driver. The script's own check passed it, since it
read the copy with its new function; sign-off's ``equiv`` on the placed database
did not::

    FAIL  equiv        5 of 6 items passed, 103 s
            fail registers: 195 of 6481 registers' next states differ from the
            synthesised netlist: u_egress_adapt.carried[120], ...

A copy is now no candidate for reuse. The routing tries below were made on that
55-cell patch, the last route on the corrected one.

Edits and placement
-------------------

``flow/eco_fault.tcl`` made the edits on ``6_final.odb`` and legalized the new
cells with every other cell locked::

    [INFO FLW-0985] ECO: cells added 84, removed 37, moved 0; pins moved 4
    [INFO FLW-0986] ECO: nets rerouted 302

The largest displacement in legalization was 4.5 um. Sign-off on this placed
database, before detailed routing (``signoff run signoff/xc_port_eco.toml -D
build=... --only frozen,equiv``, the placed database in place of ``6_final.odb``)::

    PASS  equiv        6 of 6 items passed, 62 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  frozen       7 of 7 items passed, 90 s
            note: placement: frozen.except allows 37 changes

Detailed routing
----------------

The incremental global route gave guides to the changed nets (208 of the 55-cell
patch). The detailed
router then took four tries:

.. list-table::
   :header-rows: 1

   * - try
     - unchanged nets
     - result
   * - 1
     - keep wires and guides
     - track assignment of 375,180 vertical wires, a whole route; stopped at
       7.9 GB in its first pass
   * - 2
     - keep wires, lose guides
     - 6 GB two minutes into the first pass, no progress line; stopped
   * - 3
     - held as special nets (``flow/eco_fault_hold.py``), two threads
     - 129, 38, 17, 5, 3, 3 violations; peak 6,051 MB in the second pass; stopped
   * - 4
     - held, one thread
     - the same counts; stopped above 6 GB in the seventh pass (stubborn tiles)

The held nets kept their own wires while the router saw their shapes as special
wires, and became ordinary nets again after the route. The stage then stopped the
router after its sixth pass. That fifth try, on one thread, routed the changed nets
of the 55-cell patch in 14 min 18 s at up to 5,712 MB and ended with 3 violations::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 3600 um.
    Total number of vias = 3433.

All three are M2 shorts between a changed net and a held one, one of them a
clock leaf::

    srcs: net:net18503 net:u_egress_write/eco_net48
    srcs: net:u_egress_write/_0721_ net:clknet_leaf_18_clk_regs
    srcs: net:u_ingress/net14982 net:u_egress_write/_0720_

The router then crashed while it wrote its result to the database, so no routed
database came out of it::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)

Route from the DEF
------------------

The backtrace points at the router's write-back of pin access into a database read
from an .odb, and the sign-off command's closing notes (ECOs) report the same crash
for held wires routed from an .odb. The stage no longer routes that database:

- ``flow/eco_fault.tcl`` writes the patched database also as DEF, with the changed
  nets and their global-route guides in files of their own.
- ``flow/eco_fault_route.py`` reads LEF and DEF in a session of its own, makes every
  other routed net a special net whose shapes are special wires, and routes the
  changed nets alone. It has no pass limit.
- ``flow/eco_fault_splice.py`` copies the changed nets' wires into the patched
  database and stops if any unchanged net's wire differs from the base database.
- A route that stops on DRT-1231 lists the pin's net, and the edits run again with
  that net unrouted as well, up to three tries.
- ``flow/eco_fault_fill.tcl`` checks antennas and places the fill. The technology
  LEF has no antenna rules and the kit no diode, so there is no repair round.

On ORFS's own gcd for ASAP7, a trial patch of three added gates on an existing net
and one removed buffer routed with 0 violations, all 428 unchanged nets kept their
wires exactly, and KLayout gave the same 41 markers as on the stock gcd.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (build p)
     - ECO
   * - cells added, removed, moved
     -
     - 84, 37, 0 (goals: at most 150 added, 400 moved)
   * - nets routed again
     -
     - 302
   * - setup, hold (flow's final report, func, slow and fast)
     - +0.52 ps, +10.34 ps
     - not measured
   * - equiv, frozen (sign-off)
     -
     - pass on the placed database

What failed and what was not run
--------------------------------

- The ECO's detailed route on build p: the crash above, after 3 shorts that six
  passes did not clear. Its cause is not found. The route from the DEF was not run
  on build p.
- Because of it, the finish stage, the GDS, the abstracts and the flow's final
  timing report were not run on the ECO, and there is no timing after the change
  at either corner or in either mode. Before it, build p's final report reads
  +0.52 ps of setup and +10.34 ps of hold (func, slow and fast corners in one
  session).
- ``signoff run signoff/xc_port_eco.toml --only frozen,equiv,slack`` was not run
  on a routed ECO. ``--only frozen,equiv`` ran on the placed database before
  detailed routing (above), so ``cells_added`` and ``cells_moved`` were not
  judged as goals either. The stage's own count is 84 added, 0 moved.
- The top's configuration (``signoff/xc_top_eco.toml``) and ``make
  eco-fault-xc_top`` were not run: no top is built in this build folder.
- ``make eco-fault-xc_port`` was not run as one command. Its steps were run one
  by one as above.

