make signoff at commit 864486b
==============================

``make signoff`` was started on a clean clone of commit 864486b with an empty
build folder at 07:29:30 UTC, under ``/usr/bin/time -v``, with used memory
sampled every 20 s. It was the first run of the graph that routes the two levels
one after the other at 10 threads. It stopped at 4 h 17 min 56 s with exit status
2: the partition's final stage failed in the routed threshold-voltage ECO, so the
graph made neither level's final database nor any sign-off run. The top's
detailed route, which did not depend on that stage, ended. The remaining steps
were then run by hand in the same clone with the ECO's fix (fd8e0f4)
cherry-picked, so this is not a release run of one commit.

.. list-table::
   :header-rows: 1

   * - step
     - start to end (UTC)
   * - partition synthesis, placement, clock tree and its tree-stage views
     - 07:29 to 08:31
   * - partition global route (0 overflow)
     - 08:31 to 09:01
   * - partition detailed route (10 threads, 0 violations, 30.0 GB)
     - 09:01 to 10:42
   * - partition routed ECO (stopped, see below)
     - 10:42 to 10:45
   * - top synthesis, placement and clock tree on the tree-stage views
     - 08:31 to 09:01
   * - top global route (0 overflow)
     - 09:01 to 09:33
   * - top detailed route (10 threads, 0 violations, 17.9 GB)
     - 10:42 to 11:46
   * - by hand: partition routed ECO, final stage and routed views
     - 10:49 to 11:06
   * - by hand: partition sign-off run (``-j 4``)
     - 11:08 to 11:55
   * - by hand: top routed ECO and final stage on the routed views
     - 11:48 to 11:58
   * - by hand: top sign-off run (``-j 8``) and the project's checks
     - from 11:59

The partition's route took 1 h 41 min, against 1 h 44 min in the release run of
829ff3a, and the top's 1 h 4 min at 10 threads, against 2 h 21 min at 4. The
largest process was the partition's route at 30.0 GB (``/usr/bin/time``). The
machine's used memory reached 48.1 GB at 09:11 and 47.6 GB during the top's
route, each time with a trial ECO route of the partition (up to 27 GB) beside the
release run, which the kernel's memory killer ended both times. The release run
alone stayed near 30 GB during the partition's route.

The failing stage
-----------------

With the HB delay cells freed for hold repair (e863dda), the swap sequence of
``repair_timing`` offered a BUFx4 for an HB4xp67 hold cell, and the ECO's own
check stopped the stage::

    [ERROR FLW-0970] hold26182: HB4xp67_ASAP7_75t_R became BUFx4_ASAP7_75t_SL, which is not a flavour swap

Hold cells now keep their master in that ECO (fd8e0f4). With that, the
partition's ECO made 20 swaps and the top's 15.

Build u, whole sign-off run
---------------------------

``signoff run signoff/xc_port.toml -j 4`` (``runs/xc_port_u_signoff.txt``)
passes 27 checks and leaves slack and record open::

    OPEN  slack        35 of 36 items passed, 1018 s
            fail setup/func/SS: -0.008138 ns (at least 0), cfg_addr[7] to u_config/address[7]$_DFF_P_/D; 1 of 14001 endpoints miss

The miss is again an input port path, this time on the configuration bus (550 ps
budget), while build t's was ``tx_ready``. The ``tx_ready`` path passes here.
Hold is +3.6 ps at worst, IR drop 0.875%, DRC passes on 56 of 276 windows,
mutants 96.7% and 95%, power 109.1 mW. The port margins that the flow now keeps
until the tree is built (bb353ad) were not in this run.

Top run u
---------

The flow's final report, on the routed partition's views with both corners in
one session, read setup -24.68 ps and hold -15.85 ps, the hold miss from
``u_port1`` into ``u_plane0/g_column[1].input_block[0][32]``. The top's trunk and
lockups are those of 864486b, so the slew and skew fixes of 4809add are not in
this run.

``signoff run signoff/xc_top.toml -j 8`` had not ended when this was recorded
(``runs/xc_top_u_signoff.txt``). Of what it had printed, slack and electrical are
open and every other check passes (structure, crossings, grid, parasitics,
corners, bench, macros, equiv, gatesim, coverage, power)::

    OPEN  electrical   7 of 13 items passed, 191 s
            fail slew/func/SS: 2 pins over; worst clock_trunk_centre/A 0.3413 ns (at most 0.32), clock_balance_1/A 0.3395 ns
    OPEN  slack        29 of 30 items passed, 195 s
            fail setup/func/SS: -0.025175 ns (at least 0), tx2_ready to u_port2/tx_ready; 6 of 22609 endpoints miss

The project's checks on build u and run u:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-figures``
     - partition insertion 321.3 ps (earliest 259.8 ps), skew 61.5 ps,
       utilization 53.9%, SLVT 9.5%; top SLVT 4.5%, 9.0% with the partitions;
       channels 5.02 um between partitions; across the hierarchy 582.9 ps to the
       latest sink and 258.8 ps of skew from the entry lockups at 324.1 ps (FAIL)
   * - ``check-flat-timing``
     - func setup at SS -6.7 ps (``tx2_ready`` into ``u_port2``); func hold -6.1
       ps at SS and -13.0 ps at FF from ``u_port1``'s ``fab_out`` into
       ``u_plane0`` input registers, shift the same; shift setup met (FAIL)
   * - ``check-scan-xc_port``, ``check-scan-xc_top``
     - PASS, every chain of both levels
   * - ``check-reset-x``
     - PASS, 0 unknown samples at each of three ``reg_clk`` phases
   * - ``check-self-tests``
     - not run

The partition's insertion rose from 287.3 ps (build t) to 321.3 ps, within the
350 ps allowed; the cause is not yet read.
