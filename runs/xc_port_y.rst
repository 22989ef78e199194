xc_port: build y, the RTL with both mends
=========================================

Build y is the first layout of the present RTL: the register handshake kept by
the front end and the egress adaptation's pending adjustment (specification, RTL
freeze). It was built in ``build/xc_port`` (variant ``base``) from commit
5495522, with the output FIFO's handshake logic held under its pins through
global placement (trial f1, ``runs/xc_port_f1.rst``). Synthesis, placement, the
clock tree and global route ran on eight threads, detailed route on twelve.
Synthesis gave 69,705 cells (69,078 before the mends, so the pending
adjustment costs about 630).

Figures
-------

OpenSTA at SS. The placement figures are sign-off's func view on placement
parasitics (``flow/report_place.tcl``), the global-route ones the flow's own
stage report.

.. list-table::
   :header-rows: 1

   * - stage
     - build y
     - trial f1 (RTL before the mends, six threads)
     - build x (release run of 34189a9)
   * - 3_6 placement repair, WNS / TNS
     - -33.2 / -320.4 ps
     - -5.0 / -111.9 ps
     - -38.2 / -7,079.3 ps
   * - 5_1 global route, worst setup / TNS (flow report)
     - -37.2 / -740.6 ps
     - +9.5 / 0 ps
     - not recorded
   * - 5_1 global route, overflow
     - 0
     - 0
     - 0

Worst path
----------

From global route on, the worst endpoints are inside ``u_egress_adapt``: lane 0's
drop flag (``operand[198]``) into the next operand's window (``operand[121]``
and ``operand[316]``). Global route's report::

    u_egress_adapt/operand[198]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   47.6   358.6 v
    ...
    u_egress_adapt/place17608/Y (BUFx10_ASAP7_75t_SL)            41.8   670.0 v
    u_egress_adapt/rebuffer24916/Y (BUFx6f_ASAP7_75t_SL)         20.9   698.5 v
    ... (six more BUFx6f, each with one load, 15 ps each)
    u_egress_adapt/rebuffer24844/Y (BUFx12f_ASAP7_75t_SL)        18.5   810.7 v
    ...
    u_egress_adapt/operand[121]$_DFF_P_/D                               1212.0
                                                                        -37.22 slack (VIOLATED)

Placement repair left seven single-load buffers in series on this path. On a
copy of the global-route database, with placement parasitics, removing those
seven took the worst slack from -27.0 to -16.9 ps and TNS from -317.7 to
-280.9 ps. The database holds 240 buffers whose only load is another buffer,
142 of them named ``rebuffer``.

The strings come from placement repair: its own database (3_6) already holds 78
buffers whose only load is a buffer. ``flow/collapse_buffers.tcl`` removes them
and runs the repair again, and the partition's placement stage now ends with it
(commit 8739652). On build y's repaired placement it took sign-off's func view at
SS from -33.2 ps and -320.4 ps of TNS to +14.8 ps and 0, with hold at FF
unchanged at +4.5 ps (placement parasitics). Build z took that placement on
through the clock tree and global route on four threads (variant ``z`` beside
build y, from its synthesis and floorplan).

.. list-table::
   :header-rows: 1

   * - stage
     - build y
     - build z (strings removed)
   * - 3 placement, sign-off's func view, WNS / TNS
     - -33.2 / -320.4 ps
     - +14.8 / 0 ps
   * - 5_1 global route, flow report, worst setup / TNS
     - -37.2 / -740.6 ps
     - +0.85 / 0 ps
   * - 5_1 global route, overflow
     - 0
     - 0

The flow's global-route report of both builds shows hold -11.1 ps at the input
``cfg_wdata[5]``, with the 30 ps input margin that only the flow applies (build
x's stage report showed the same kind of figure).

Trial f1, on the RTL before the mends, read +9.5 ps at the same stage. The
pending adjustment adds an OR ahead of rules 4 and 5 and a state pair beside the
in-gap flag, and this path starts at the drop flag rather than at the new state,
so part of the difference may be ordinary spread between placements; one pair of
runs does not tell the two apart.

Not run
-------

Detailed route started at 15:50 UTC on twelve threads. Its passes left 36,938,
11,541, 10,127, 852 and 94 violations, then 51 after each of the stubborn-tiles
passes. The kernel's memory killer ended it at 17:12 in the seventh
stubborn-tiles pass, at 32.1 GB, after a CI run had started beside it::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    Command terminated by signal 9
    Elapsed time: 1:25:55[h:]min:sec. ... Peak memory: 32111656KB.

Build y therefore has no routed database. Extraction, the threshold-voltage ECO,
the final stage and the sign-off run have not run, nor has the top on its
views. A detailed route of the partition on twelve threads needs about 32 GB and
must not share the machine with CI, whose mutant proofs hold about 5 GB each.
