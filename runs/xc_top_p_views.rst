Hand-off views and clock report of top run p and partition build p
==================================================================

The first ``make views-base`` ran on copies of the routed databases of partition
build p (``xc_port_p_final``) and top run p (``xc_top_p_final``), laid out as the
flow leaves them, on one thread. It took 10 min 19 s, and 10 min 41 s when run
again on the committed Makefile and scripts: per level one session for the
netlist, LEF and extraction, one per corner for the Liberty views and one per mode
for the SDC. Extraction of the partition reported::

    [INFO RCX-0045] Extract 80790 nets, 838061 rsegs, 838061 caps, 1397397 ccs

and of the top::

    [INFO RCX-0045] Extract 53495 nets, 496817 rsegs, 496817 caps, 644813 ccs

The kit's rules file holds one model, so each level's three SPEF files differ only
in their ``*DATE`` line. The partition's SPEF has the size of the flow's own
``6_final.spef`` (161,606,261 bytes).

.. list-table:: Manifest, base revision
   :header-rows: 1

   * - view
     - ``xc_port`` bytes
     - ``xc_top`` bytes
   * - GDS
     - 132,553,210
     - 230,924,708
   * - LEF
     - 116,848
     - 271,503
   * - netlist
     - 14,898,360
     - 8,281,295
   * - SPEF, each corner
     - 161,606,261
     - 86,474,122
   * - Liberty SS, TT, FF
     - 616,055, 614,883, 614,428
     - 1,435,398, 1,426,487, 1,425,407
   * - SDC func, shift
     - 322,988, 322,225
     - 736,761, 670,742

The Liberty views differ by corner as they should. The clock tree path arcs of the
partition's ``clk`` read 204.7 to 318.8 ps at SS, 156.7 to 251.5 ps at TT and
128.6 to 214.5 ps at FF, and the rising clock-to-output of ``tx_valid`` at 1.44 fF
436.2, 325.8 and 264.5 ps.

Failures
--------

These were seen to fail, each with its message:

- ``make views-eco``, with no ECO databases::

      views: revision eco has no 6_final.odb of xc_port in .../build/xc_port/results/asap7/xc_port/eco

- ``make views-base`` with the top's ``6_final.odb`` moved aside::

      views: revision base has no 6_final.odb of xc_top in .../build/xc_top/results/asap7/xc_top/base

  The views already written stayed in place.
- A session with an unknown view stopped OpenROAD, and make with it::

      Error: write_views.tcl, 80 unknown view bogus

- The manifest over a copy of the views without ``xc_top_tt.lib`` exited 1::

      views: build/test_manifest/xc_top/xc_top_tt.lib was not written

Read back
---------

The views were read back in ``sta`` at SS: Liberty of the kit and the SRAM, the
netlist, the ``func`` SDC and the SS SPEF, with no warning beyond the kit's own
Liberty notes. The partition's timing equals the flow's after its routed ECO::

    u_egress_adapt/operand[341]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1188.21 1187.69    0.52 (MET)
    worst slack min 43.36

The top, with the partition's SS view of build p, reads::

    u_port1/tx_ready (xc_port)           1069.43 1117.35  -47.92 (VIOLATED)
    u_port4/tx_ready (xc_port)           1071.06 1117.61  -46.55 (VIOLATED)
    wns max -47.92
    tns max -194.57
    worst slack min -1.94

Sign-off timed run p with the third build's views, in which setup inside the top
was met. Build p's ``tx_ready`` input needs more time than the third build's, so the
top's ``tx<k>_ready`` into the middle column misses by 47.9 ps at SS with the views
as handed over.

Clock report
------------

``flow/xc_top/report_clock.tcl`` ran on run p's ``6_final`` with its own extraction,
in sign-off's functional mode, with build p's SS and FF Liberty views in place of
the abstract. Run p's layout holds the third build's partition, so the figures
inside the partitions are estimates::

    clk slow registers 10094 mean 592.6 min 391.8 max 667.3 skew 275.5
    clk slow u_port1 pin 295.0 registers 613.7 offset from top mean 21.1
    clk slow u_port3 pin 358.1 registers 676.9 offset from top mean 84.2
    clk slow hierarchy min 391.8 max 676.9 skew 285.0
    clk fast registers 10094 mean 365.5 min 274.4 max 410.7 skew 136.3
    clk fast hierarchy min 274.4 max 468.5 skew 194.1

The partition pins are reached 295.0 to 358.1 ps after the top's ``clk`` pin at SS
(280 ps budget), and the hierarchy spans 391.8 to 676.9 ps (600 ps and 100 ps
budgets). The mean over the top's registers equals sign-off's 592.6 ps.

Not checked
-----------

- No ECO revision exists yet, so ``make views`` as a whole fails at ``views-eco``.
- The views were not read by sign-off, the TT and FF views were not read back, and
  the top's Liberty views were not compared with flat timing.
- Without a partition abstract in ``build/xc_port/abstract``, every ORFS call on
  the top prints a Python traceback from ``flow/xc_top/clock_pin_view.py`` while
  make reads the top's configuration. The views do not read those files.
