make signoff at commit ed5f33a
==============================

``make signoff`` was started on a clean clone of commit c9ee005 with an empty
build folder at 00:57 UTC, under ``/usr/bin/time -v``, with the machine's used
memory sampled every 20 s. The clone was brought to ed5f33a at 01:03, while the
partition was in its floorplan, so that the top's flow would read the boundary
uncertainty of 40f6509 (below); the partition reads neither of the two files that
changed. It was brought to ee044f1 at 02:19, which changes only the vectors of run
``adapt_span``, the generator and the README, so that the sign-off runs read the
present bench, and to 5ed2c08 and 75f34c4 after the partition's sign-off run for
the pending rows that the top's run reads (below). It is the first release run of the RTL with the ring of a later
round in the egress adaptation (bcf07a0). Its partition is build ab and its top
run ab.

.. list-table::
   :header-rows: 1

   * - step
     - start to end (UTC)
   * - partition synthesis (70,249 cells in sign-off's count), floorplan,
       placement with its second repair, clock tree and tree-stage views
     - 00:57 to 01:44
   * - partition global route (0 overflow)
     - 01:44 to 02:00
   * - partition detailed route (10 threads, 0 violations after 9 passes,
       1 h 23 min, 31.6 GB)
     - 02:00 to 03:24
   * - partition routed ECO (31 threshold-voltage swaps), final stage, GDS and
       views
     - 03:24 to 03:37
   * - partition sign-off run (``--record -j 4``), SIGNOFF PASS
     - 03:37 to 04:08
   * - top synthesis, placement and clock tree on the tree-stage views
     - 01:45 to 02:10
   * - top global route (0 overflow)
     - 02:10 to 02:25
   * - top detailed route (10 threads, 0 violations after 7 passes, 56 min)
     - 03:24 to 04:21
   * - top routed ECO (15 slew drivers made SLVT) and final stage on the routed
       views
     - 04:21 to 04:31
   * - top sign-off run (``--record -j 6``), SIGNOFF PASS
     - 04:31 to 05:38
   * - the project's checks (``make checks``); the release run ended with exit
       status 2 after 5 h 07 min (below)
     - 04:31 to 06:04
   * - fault-deletion ECO of the partition
     - from about 04:21, stopped at 05:48 in its third round (below)

Partition, build ab
-------------------

Synthesis gave 70,249 cells in sign-off's count (69,385 on build aa, 864 more
for the ring of a later round). The flow's global-route report read +5.12 ps of
setup with 0 TNS, hold -5.94 ps on one endpoint of the flow's own view, and 0
overflow. The detailed route ended clean in its 9th pass (49,670, 14,015,
11,966, 792, 105, 36, 3, 3, then 0) in 1 h 23 min on ten threads, at 31.6 GB;
build aa took 2 h 21 min, with one VDD spacing on M4 that stood for 23 passes.

Extracted, the routed partition read -28.63 ps of setup and -337.0 ps of TNS in
the routed ECO's session, and +0.10 ps with 0 TNS after 31 threshold-voltage
swaps; no capture register or clock leaf was changed.

The release run's own sign-off run of the partition was stopped at its start
(03:36:52), and ``signoff run signoff/xc_port.toml --record -j 4`` was run in its
place from the release clone (ee044f1), 03:36:57 to 04:08:16, since the new
layout moves the recorded figures (wire length by 2.2%, against 2% allowed)::

    PASS  slack        36 of 36 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1765 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/xc_port_ab_signoff.txt``): setup +0.096 ps at SS, +70.6 ps
at TT and +96.3 ps at FF in func mode; hold +4.81 ps at FF, +22.7 ps at TT and
+30.2 ps at SS; clock latency 276.1 ps at SS with 56.3 ps of skew and a worst
clock slew of 31.6 ps; IR drop 0.875% (6.13 mV); 0 drc and 0 router
violations; power 110.0 mW at TT on the workload (an estimate, on the SRAM's
typical-only model); utilization 54.5%; 81,822 placed cells; mutants 93.3% and
95%, coverage 100% and 99.65%. Its pictures are ``runs/xc_port_ab_route.png``
and ``runs/xc_port_ab_clock.png``.

The partition's hold at FF, +4.81 ps, is the thinnest margin of the hand-off;
flat timing across the hierarchy (below) gives the figure in place.

Top, run ab
-----------

Run aa's outputs read 27 ps apart between the flow and sign-off, and the cause
is the boundary hold margin. The top's flow gives the registers that capture a partition output
(1,213 clock pins) 48 ps of hold uncertainty on the pin, for the flow alone. A
pin's own uncertainty replaces the clock's for setup as well, so OpenSTA took
0 ps of setup uncertainty at those pins, and every setup check at them and every
port budget that counts from one of them read 30 ps better in the flow. On run
aa's final database, in a flow session with both corners::

    report_checks -to tx1_data[32]    +23.81 ps  (no clock uncertainty line)
    with set_clock_uncertainty -setup 30 on the reference register's pin:
                                      -6.19 ps
    sign-off (func, SS)               -5.89 ps

Since 40f6509 the top's post-tree hook gives those pins the clock's 30 ps of
setup uncertainty beside the 48 ps of hold. (The commit message says 1,217 pins:
that is the count of uncertainty lines in run aa's SDC, four of them the clocks'.)

The tree-stage repair of run ab took its 8 setup misses (the partitions'
``tx_ready`` and ``rst_n`` inputs, from -65.7 ps) to +1.14 ps with 16 resized
cells, and inserted 3,658 hold buffers. The flow's global-route report read -6.18 ps and -18.2 ps of TNS at
``u_port2/tx_ready`` on the tree-stage views, hold +10.0 ps, 0 overflow. The
detailed route ended clean in its 7th pass (17,095, 2,349, 1,753, 55, 7, 7, then
0). On the routed views, the routed ECO read +11.75 ps of setup before and after
its 15 slew swaps, and the flow's final report +13.94 ps.

The release run's own top sign-off run was stopped at its start (04:31:26), and
``signoff run signoff/xc_top.toml --record -j 6`` was run in its place from the
release clone at 75f34c4, which removes the pending rows xc_top:levels and
xc_top:slack (the partition had passed, and the flow read the top at +11.75 ps)::

    PASS  slack        30 of 30 items passed, 173 s
    PASS  clocks       16 of 16 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 2919 s
    PASS  drc          3 of 3 items passed, 3958 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/xc_top_ab_signoff.txt``): setup +11.7 ps at SS, hold
+4.23 ps at FF and +15.3 ps at SS, clock latency 512.8 ps at SS with 111.6 ps
of skew over the top's own registers and a worst clock slew of 47.8 ps, IR drop
1.713% (11.99 mV), 0 drc and 0 router violations, 684.8 mW at TT with the six
partitions (an estimate), mutants 90% and 95%, coverage 100% and 99.59%. Its
pictures are ``runs/xc_top_ab_route.png`` and ``runs/xc_top_ab_clock.png``.

Project checks
--------------

``make checks`` ran beside the top's sign-off run:

- ``check-scan-xc_port``: all 8 chains of 816 and 817 flops shift a pattern
  through, 0 wrong and 0 unknown bits.
- ``check-scan-xc_top``: all 16 chains of 3,083 to 3,086 flops shift a pattern
  through, 0 wrong and 0 unknown bits (1 h 34 min, most of it pinned to one
  core beside the other checks).
- ``check-reset-x``: PASS, 0 unknown samples at each of three ``reg_clk``
  phases.
- ``check-figures``: FAIL on the top's clock entry alone. The partition: 54.5%
  utilization (12,820 of 23,538 um2), SLVT 10.6% of 81,822 cells, 6,553 clock
  sinks with insertion 315.0 ps (earliest 257.9 ps) and 57.1 ps of skew. The
  top: SLVT 4.4% of 44,808 cells, 10.1% of 535,740 with six partitions; channels
  of 5.02 um between partitions and 7.6 um at the die edges. The six partition
  clock pins at 255.0 to 266.5 ps, 11.5 ps apart (run aa 257.0 to 264.9 ps), so
  neither the 250 ps nor the spread of 10 ps of the specification is met. Across
  the hierarchy, flat at SS without derates: 551.4 ps to the latest of 49,412
  sinks (earliest 466.1 ps), 85.2 ps of skew, 63.5 ps in each partition in place.
- ``check-flat-timing``: FAIL in the release run. Its func slow session stopped
  on a syntax error in its copy of ``xc_port.spef`` (line 2,412,460), because
  ``check-figures``, running beside it, prepared its own flat clock session in
  the same folder and wrote that copy again while sta read it. Since 7561bdb that
  session works in a folder of its own. The other sessions gave func fast hold
  +4.2 ps, shift slow setup +4,188.4 ps and hold +17.3 ps, and shift fast hold
  +4.8 ps.
  ``make check-flat-timing`` alone in the release clone from 05:56 (with the
  release run's scripts) gave in its func slow session::

      FLAT func slow setup wns -13.8 tns -395.7
      FLAT func slow hold wns 15.3 tns 0.0
      FLAT func slow setup boundary -13.8 tx2_ready u_port2/u_egress_adapt/info_after[14]$_DFF_P_/D

  So flat, the ``tx_ready`` paths into the partitions miss setup at SS by up to
  -13.8 ps, while the top's sign-off, which times them through build ab's view,
  passes them and build ab alone meets its budget of 430 ps at the pin. Its
  remaining sessions had not ended when this was recorded.

The release run ended at 06:04 with exit status 2 after 5 h 07 min, its largest
process at 31.6 GB, and the machine's used memory at most 47.4 GB (04:43, with
the top's sign-off run, the checks and the ECO stage side by side; nothing was
killed). Its failed targets are the two sign-off runs stopped at their start
(error 143), the ECO stage stopped in round 2 and the targets that wait for it,
``check-figures`` on the clock entry, and ``check-flat-timing`` on the race
above.

Fault-deletion ECO
------------------

On build ab the patch adds 68 cells, removes none and reroutes 234 nets (154, 43
and 408 on build aa). Round 0 left 142 router violations after its third pass,
kept every one of 82,469 other nets unchanged, and its check named 264 new
markers in 18 tiles and 84 nets to mend. Round 1 routed 185 nets with 89
blockages at earlier markers and left 227 router violations; its check named 391
new markers in 21 tiles and 101 nets to mend. The rounds were not converging, so
the stage was stopped at 05:48 in round 2. No ECO database exists, and the ECO
revision has no layout sign-off and no views.

Views
-----

The release run's ``make views`` waits for the ECO revision and did not run.
``make views-base NUM_CORES=4`` was run in the release clone after the top's
sign-off run, 05:40 to 05:49, each Liberty view in a session of its own corner::

    views: 22 of 22 views of revision base in build/views/base/manifest.csv

The partition's GDS has the hash 0e36c7f8...e8c6 and the top's 796665ab...be10,
equal to those of the routed databases that sign-off read.
