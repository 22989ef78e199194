xc_port: build s, the release run's partition
=============================================

Build s is the partition of ``make signoff`` at commit 8dfa95a, started on a clean
clone with an empty build folder at 17:11:36 UTC. It is the clock plan of build r
(``xc_port_r.rst``) with the port-latch filter that follows repair buffers, LVT
clock buffers, and 10 threads throughout. The SRAM has a typical view only, so
every timing figure through it is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis
     - 2 min 21 s
     - 69,078 cells
   * - global placement, placement repair
     - 6 min 41 s, 7 min 48 s
     - setup -4.5 ps at SS, hold -0.2 ps at FF
   * - clock tree
     - 32 min 25 s
     - 123 delay buffers, register mean 327.1 to 330.7 ps (flow's figure); all 8
       exit lockups placed, 0.5 to 3.5 ps from the mean; SRAM clocks -11.3 to
       +18.6 ps from their targets; about 5,060 hold buffers
   * - global route
     - 18 min 46 s
     - no overflow; setup -14.46 ps on 162 endpoints; 461 hold buffers
   * - detailed route
     - 1 h 50 min 30 s, 32.2 GB
     - 0 violations after 12 passes (47,009 in the first)
   * - routed ECO, extracted
     -
     - setup -52.55 ps on 88 endpoints before, -12.48 ps after 117 swaps; hold
       +6.43 ps; 20 pins over the slew limit, none with a driver left to swap
   * - final report
     - 4 min 50 s
     - setup -12.48 ps, TNS -68.4 ps, hold +6.43 ps; 54.7% utilization

All eight exit lockup latches found their leaf this time; on build r four had
been missed. Detailed routing lost 38 ps of setup against global route, where
earlier builds gained.

Views
-----

The clock-tree arcs of the partition's views, one corner a session:

.. list-table::
   :header-rows: 1

   * - views
     - slow, min and max
     - fast, min and max
   * - tree stage (``abstract_cts``)
     - 231.1, 301.7 ps
     - 146.6, 200.9 ps
   * - routed (``abstract``)
     - 230.0, 303.0 ps
     - 145.4, 202.1 ps

The top placed on the tree-stage views therefore sees the routed partition's
latency within 1.3 ps.

Sign-off
--------

``signoff run signoff/xc_port.toml -j 8`` on the final database, from the
release clone at commit 8dfa95a, took 21 min 36 s at up to 9.9 GB
(``xc_port_s_signoff.txt``)::

    SIGNOFF FAIL xc_port (not signed off): 24 passed; failed: size, slack, record;
    open: clocks, electrical

- ``size`` failed only on its pending row, which no longer covers a miss (the
  limit is now 140,000 cells); the row is removed.
- ``slack``: func setup at SS -9.9 ps on 7 endpoints (``tx_ready`` to
  ``u_egress_adapt/info_after[11]``), output setup -2.0 ps at ``tx_data[106]``;
  hold met.
- ``clocks``: the exit lockup ``scan_lockup_6_810`` 46.5 ps off the port
  registers' mean (45.7 ps allowed) and 83.3 ps of clock slew at TT. The latch
  stays where it was placed, up to 40 um from the leaf buffer chosen for it.
- ``electrical``: 17 to 20 pins over 320 ps of slew, in the adaptation loop.
- ``record``: the recorded figures are the third build's.
- ``ir`` passes at 0.87% (VDD) and 0.88% (VSS), against 0.99% on build p, after
  the M5 straps over the pin channel went to a 2.7 um pitch.
- DRC (56 of 276 windows), LVS, equivalence, gate-level simulation, crossings,
  routing, coverage and mutants pass.

The scan flush (``make check-scan-xc_port``) passes: 8 chains of 810 to 811
flops, 0 wrong and 0 unknown bits.

Exit lockups after the run
--------------------------

On build s's tree-stage database, the latches' own clock pins read -10.2 to +30.2
ps from the register mean at SS (derated, placement parasitics), since each latch
stayed where it was placed while its leaf was chosen from a register up to 40 um
away. The tree step now moves the latch beside that register. Placed again on
the same database and legalized, the eight latches read -4.0 to +1.7 ps from
the mean.

Project checks
--------------

``make check-figures`` on build s's final database with its SPEF, at SS without
derates; the top was the release run's tree-stage database with placement
parasitics, so the flat figures are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - build s
     - limit
   * - partition insertion (latest sink), earliest sink
     - 338.9 ps, 284.1 ps
     - 340 ps (350 ps at most)
   * - partition skew, 6,501 sinks
     - 54.8 ps
     - 80 ps
   * - utilization
     - 54.7%
     - 54% (fails)
   * - SLVT share
     - 10.2%
     - 32%
   * - flat, each partition's sinks from the top's clk pin (LVT top, estimate)
     - 626.5 to 628.3 ps
     - 600 ps (fails)
   * - flat, skew over the hierarchy (estimate)
     - 257.7 ps, top registers from 384.0 ps
     - 100 ps (fails)

The flat figures belong to the release run's LVT top, whose register tree hung on
the port net; the trials of ``clock_slvt_trial.rst`` change both.
