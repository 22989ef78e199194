xc_port: fault-deletion ECO on build ab, routed again as a whole
==================================================================

The ECO revision is built on build ab, the signed-off base partition of the
release run of ed5f33a. The patch session of that release run (68 cells added,
0 moved, 234 nets with changed pins) was kept, and only the route changed. The
SRAM has a typical view only, so every timing figure through it is an estimate.

Cause
-----

Until 17556fd the stage routed the changed nets alone, in rounds, in a scratch
session with every other net held as a special net, and checked each round with
``drt::check_drc`` against the base. The router applies no corner-spacing or
end-of-line rule against special wires, so every round left new markers along
the new paths and at pin access, where a blockage cannot move a via. On build ab
the new markers grew from 264 after round 0 to 391 after round 1, and the stage
was stopped in round 2 (release record of ed5f33a).

Fix
---

``flow/eco_fault_reroute.tcl`` starts from the patched placement, removes the
wires and guides of every signal and clock net, and global-routes the partition
again. The flow's own detailed route, fill and threshold-voltage ECO then follow
(``make eco-fault-route``). Every rule is then applied between every pair of
nets, as in the base's route. The frozen items stay as they were, since no start
cell moves and the clock tree keeps its cells.

The global route showed that every setup miss ran through the new cone::

    worst slack max -83.46
    tns max -1212.72

    u_egress_write/block_in[99]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   102.10
    u_egress_write/eco_cell24/Y (AND4x1_ASAP7_75t_R)                89.39
    u_egress_write/eco_cell22/Y (AND3x1_ASAP7_75t_L)                56.56
    u_egress_write/eco_cell18/Y (AND5x1_ASAP7_75t_L)                79.67
    ...
    u_egress_adapt/operand[97]$_DFF_P_/D                 -83.46 slack

The patch session had sized the new cells on placement estimates (-80.1 to
-27.0 ps with the 20 ps margin, by 32 threshold-voltage swaps). The reroute
script now repairs in two steps on the global routes. The new cells may first be
resized and swapped with every start cell held (``-sequence sizeup,vt_swap``,
since buffering and pin swaps would rewire start cells' pins). Any cell outside
the clock tree and the hold cells may then change threshold voltage only, which
keeps its outline and pins. The new cells are legalized with every start cell
locked, and the script fails if a start cell moved::

    [INFO RSZ-0051] Resized 25 instances: 9 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0051] Resized 207 instances: 9 up, 0 up match, 0 down, 198 VT
    [INFO FLW-1013] ECO: cells added 68 after the repair
    worst slack max 19.59

The first try ran the repair with every move and stopped on
``[ERROR ODB-0370] Attempt to disconnect term A1 of dont_touch instance
u_egress_adapt/_095444_``, hence the move list.

Results
-------

The detailed route took 10 passes (49,301, 13,492, 11,593, 1,024, 130, 31, 22,
6, 6, 0 violations) in 1 h 33 min at 10 threads and 31.1 GB peak. Build ab's own
route took 1 h 23 min and 31.6 GB. The threshold-voltage ECO made 28 swaps in
the flow's extracted session (-17.28 to +0.45 ps, hold -3.98 ps in that session
and +3.4 ps in sign-off).

``signoff run signoff/xc_port_eco.toml --record -j 6`` reads SIGNOFF PASS, 29
checks pass (``runs/xc_port_eco_ab_signoff.txt``)::

    PASS  frozen       6 of 6 items passed, 174 s
    PASS  slack        36 of 36 items passed, 598 s
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 1108 s
    SIGNOFF PASS xc_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, build ab
     - ECO, build ab routed again
   * - cells added, moved, resized
     - (start)
     - 68, 0, 226 (limits 150 and 400)
   * - nets routed again
     - (start)
     - 54,273 by sign-off's count
   * - setup at SS, sign-off
     - +0.096 ps
     - +0.454 ps (``pending[326]`` to ``operand[281]``)
   * - hold at FF, sign-off
     - +4.81 ps
     - +3.41 ps
   * - router violations
     - 0
     - 0
   * - wire length
     - 628,492 um
     - 630,642 um
   * - IR drop
     - 0.875%
     - 0.875%
   * - power at TT, workload
     - 110.0 mW
     - 110.0 mW
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 95%

The run wrote its figures to ``runs/signoff.csv``. The route picture is
``runs/xc_port_eco_ab_route.png`` and the clock tree
``runs/xc_port_eco_ab_clock.png``.

What failed and what was not run
--------------------------------

- Flat timing of the ECO revision (``make VARIANT=eco check-flat-timing``)
  fails. Func at SS misses setup by -17.2 ps (TNS -204.1 ps) on the same
  ``tx_ready`` paths as the base (-13.8 ps), and func at FF misses hold by
  -1.9 ps from ``scan_in[5]`` to ``u_port3/u_egress_adapt/count_delete[189]``
  (SI pin), where the base read +4.2 ps. Shift mode passes.
- The first scan flush of the ECO partition failed because its results folder
  had no ``scan_chains.txt``. The ECO adds no flop, so the stage now copies the
  base's. With it, ``make VARIANT=eco check-scan-xc_port`` passes: all 8 chains
  of 816 to 817 flops shift a pattern through.
- The whole ``make eco-fault-xc_port`` did not run as one command here. The
  patch session came from the release run of ed5f33a, the route from ``make
  eco-fault-route``, and finish, GDS and abstracts from a script with the
  target's commands.
- ``signoff run signoff/xc_top_eco.toml --record -j 4`` on the base top with the
  ECO partition's views and merged GDS reads SIGNOFF FAIL, 28 checks pass (setup
  +3.3 ps at SS, hold +4.23 ps at FF). ``frozen`` stops with ``frozen.start is
  the final layout itself``, since the ECO top's database is a copy of the
  base's, and ``levels`` with ``no run of its own has judged this GDS`` for
  ``xc_port``. The first run of it was ended by the kernel's memory killer at
  09:40 beside the partition's sign-off, flat timing and views.
- ``make VARIANT=eco check-scan-xc_top`` passes after the ECO top got the base's
  ``scan_chains.txt``: all 16 chains of 3,083 to 3,086 flops.
