make signoff at commit 829ff3a
==============================

``make signoff`` was started on a clean clone of commit 829ff3a with an empty
build folder at 01:15:17 UTC, under ``/usr/bin/time -v``, with used memory
sampled every 20 s. Its make graph took the partition (build t) to GDS and
views, the top (run t) to GDS on the partition's clock-tree views, and made
both levels' sign-off runs and the project's checks. The functional ECO did not
finish, so the ECO revisions' sign-off runs and ``make views`` were not made.

.. list-table::
   :header-rows: 1

   * - step
     - start to end (UTC)
   * - partition synthesis, placement, clock tree and its tree-stage views
     - 01:15 to 02:08
   * - partition global route
     - 02:08 to 02:37
   * - partition detailed route (10 threads, 0 violations)
     - 02:37 to 04:21
   * - partition routed ECO, final stage and routed views
     - 04:21 to 04:35
   * - partition sign-off run
     - 04:35 to 05:14
   * - top synthesis, placement and clock tree on the tree-stage views
     - 02:08 to 02:41
   * - top global route (0 overflow)
     - 02:41 to 03:11
   * - top detailed route (4 threads)
     - 03:11 to 05:32
   * - top routed ECO and final stage on the routed views
     - 05:32 to 05:44
   * - top sign-off run and ``make checks``
     - from 05:44

Memory
------

The partition's detailed route held 30 GB and the top's grew to 16.5 GB beside
it, so the machine's free memory stayed between 3 and 6 GB from 03:20 to 04:20.
Once the partition was routed, its sign-off run (about 10 GB) and the ECO's
route started beside the top's route, and at 05:03 the kernel ended the ECO's
route (``Killed ... eco_fault_route.py``, ``make[1]: *** [Makefile:273:
signoff-eco-port] Error 2``), which had been marked to go first. The largest
sample of used memory was 47.8 GB of 48, with other sessions' jobs included.

Fix: the two detailed routes now run one after the other with 10 threads each,
the top's placement, tree and global route still beside the partition's route,
and the functional ECO waits for the top's route (commit 9d4b261). On this run's
figures that puts the top's GDS near 4 h 20 min, not yet measured.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - build t (partition)
     - run t (top)
   * - sign-off verdict
     - FAIL: 25 pass, clocks and electrical fail on stale pending rows only, slack open
     - not written when recorded: drc and mutants still running at 06:58; every other check passes but slack and electrical (``xc_top_t_signoff.txt``)
   * - setup at SS
     - -2.1 ps on 1 of 14,001 endpoints (``tx_ready`` into ``u_egress_adapt/info_after[22]``)
     - -9.4 ps on 4 of 22,609 (``tx2_ready`` into ``u_port2``)
   * - hold, worst corner
     - +7.2 ps at FF
     - +3.9 ps at FF
   * - slew over 320 ps
     - none
     - 2 pins on the clock trunk (347.6 ps at ``clock_trunk_centre/A``)
   * - utilization
     - 54.4% (12,809 of 23,538 um2)
     -
   * - clock insertion and skew (own check, SS, no derates)
     - 287.3 ps, earliest 242.6 ps, skew 44.7 ps
     - sign-off's clocks check passes
   * - SLVT cells
     - 8.7%
     - 4.2% (8.4% with six partitions)

The partition's flow report read -13.63 ps before the routed threshold-voltage
ECO and +0.15 ps after its 23 swaps, where sign-off reads -2.1 ps. The session
read its constraints before the parasitics, so the port budgets counted from a
register picked on arrivals without wires; read after them (commit 0f26744) the
same database reads +2.87 ps. Every cell on the failing path is SLVT, so more
swaps cannot close it: a second routed ECO at a 5 ps margin (build t2, 25 swaps)
left it at -2.1 ps, and every other check of build t2 passes
(``xc_port_t2_signoff.txt``). The top's miss is the same path seen from the
top: the partition's view asks 153.9 ps of setup at ``tx_ready``.

The top's two slew misses are on the trunk from the west clock pin: the
trunk's first buffer (BUFx16f) drives 43 fF over the wire to the die's centre,
and the balance chain's first buffer then adds 166.5 ps. The trunk needs
repeaters on that wire.

Not run: the ECO revisions (their route was killed), ``make views``, and the
parts of ``make checks`` still running when this record was written.
