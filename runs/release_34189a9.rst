make signoff at commit 34189a9
==============================

``make signoff`` was started on a clean clone of commit 34189a9 with an empty
build folder at 19:47:29 UTC, under ``/usr/bin/time -v``, with the machine's used
memory sampled every 20 s. It is the first release run with BUFx4 port buffers at
both levels (2f8a354, 575268f), the func-mode setup cut into the partitions'
``scan_in`` (becc813) and the fault-deletion ECO in rounds (eco-db). We call its
partition build x and its top run x.

.. list-table::
   :header-rows: 1

   * - step
     - start to end (UTC)
   * - partition synthesis, placement, clock tree and its tree-stage views
     - 19:47 to 20:44
   * - partition global route (0 overflow)
     - 20:44 to 21:08
   * - partition detailed route (10 threads, 0 violations, 30.4 GB)
     - 21:08 to 22:57
   * - partition routed ECO (19 threshold-voltage swaps), final stage and views
     - 22:57 to 23:15
   * - partition sign-off run (``-j 4``)
     - 23:15 to 00:01
   * - top synthesis, placement and clock tree on the tree-stage views
     - 20:44 to 21:11
   * - top global route (0 overflow)
     - 21:11 to 21:30
   * - top detailed route (10 threads, 18.0 GB)
     - 22:57 to 00:09
   * - top routed ECO (11 threshold-voltage swaps, 9 slew drivers made SLVT) and
       final stage on the routed views
     - 00:09 to about 00:20
   * - fault-deletion ECO of the partition (the stage of 34189a9)
     - 00:09 to 01:07, ended by the kernel's memory killer in round 1
   * - top sign-off run (``-j 4``) and the project's checks
     - from about 00:20, not ended at 01:15

Build x
-------

``signoff run signoff/xc_port.toml -j 4`` (``runs/xc_port_x_signoff.txt``)
passes 27 checks and leaves slack and record open::

    OPEN  slack        35 of 36 items passed, 432 s
            fail setup/func/SS: -0.010098 ns (at least 0), tx_ready to u_egress_adapt/info_after[22]$_DFF_P_/D; 8 of 14001 endpoints miss, by 0.02555 ns in all

Every internal path passes, among them the operand paths inside
``u_egress_adapt`` that failed build w by -15.7 ps. The eight misses all start at
the input ``tx_ready``. Hold is +4.6 ps at worst (FF, an SRAM input), IR drop
0.875%, sign-off's clock latency 259.4 ps with 48.9 ps of skew, mutants 96.7% and
95%, power 109.1 mW at TT, utilization 54.2%.

Run x
-----

The flow read the routed top at -0.87 ps of setup and -1.51 ps of TNS before its
threshold-voltage ECO and +1.02 ps after it, with hold at +2.42 ps (run w: -49.1
ps at ``tx4_data[105]``). The top's sign-off run had not ended when this was
recorded (``runs/xc_top_x_signoff.txt``):

- every slack item passes, in func and shift mode at SS, TT and FF, and the run
  fails the item only because nothing fails under the pending row of run w's
  setup misses any more; the row is removed. Hold is +7.2 ps at FF. The BUFx4
  port buffers and the cut into ``scan_in`` were the two fixes of that row;
- clocks misses on one of 10,181 clock pins at TT: 63.1 ps of slew against
  60 ps at ``u_assigner/client_table[1][27]``. Its leaf buffer
  ``clkbuf_leaf_707_clk_regs`` (BUFx8) drives four registers spread 129 um
  apart along the spine, this one 85 um east of the buffer. Run w did not miss
  it;
- equiv, LVS, electrical, power, coverage, IR, routing, gatesim and rtl pass;
  drc and mutants had not ended at 01:15.

The project's checks on build x and run x, as far as they had run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-xc_port``
     - PASS, all 8 chains of 810 and 811 flops
   * - ``check-figures``, partition part
     - insertion 282.4 ps (earliest 237.8 ps), 44.6 ps of skew over 6,501
       sinks, utilization 54.2%, SLVT 11.6%
   * - ``check-reset-x``
     - PASS, 0 unknown samples at each of three ``reg_clk`` phases
   * - ``check-figures``, top part
     - FAIL on the partition clock pins alone: 267.8 to 270.6 ps, 2.8 ps apart,
       against 250 ps; across the hierarchy 541.2 ps to the latest sink
       (earliest 459.7 ps) and 81.5 ps of skew, each partition in place 51.4 ps;
       SLVT 4.5% of the top's cells and 11.0% with six partitions
   * - ``check-scan-xc_top``, ``check-flat-timing``
     - not ended at 01:15

The six pins now lie within 2.8 ps of each other but still 18 to 21 ps over
250 ps.

The fault-deletion ECO of 34189a9 routed its first round on build x (201 nets, no
router violation, 0 of 81,838 other nets changed) and its check named 52 new
markers. Its second round, which keeps 43 held nets ordinary, was ended by the
kernel's memory killer at 9.9 GB while the top's sign-off run and two flat-timing
sessions filled the machine. The stage of 270ca7e, which bounds the router, has
not run on build x. This run has the trunk of 34189a9; the trunk whose spine runs stand apart
(a793693) has been routed only alone.

Global route against extraction
-------------------------------

The flow's slack at global route was -10.1 ps, -21.2 ps of TNS. We timed the
routed database before the threshold-voltage ECO (``5_3_fillcell.odb``) two ways
in one OpenROAD session at SS with the func constraints
(``scripts/parasitics_compare.tcl``), once on ``estimate_parasitics
-global_routing`` from the routes stored in the database and once on the flow's
OpenRCX extraction (``5_route_eco_vt.spef``). The script stops with FLW-0980 on a
database without global routes, and stopped with FLW-0981 while its path report
parser read nothing:

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate
     - extracted
   * - worst setup
     - -10.1 ps
     - -11.8 ps
   * - TNS
     - -21.2 ps
     - -116.1 ps
   * - total wire capacitance, 81,007 signal nets
     - 116.8 pF
     - 116.1 pF
   * - total wire capacitance, 974 clock nets
     - 3.55 pF
     - 3.13 pF
   * - arrival at the 6,616 ``CLK`` pins, extracted minus estimate
     - 
     - -27.7 to -7.5 ps, median -18.0 ps

The estimate's total capacitance matches extraction, so the flow's layer values
are not the cause. The clock arrives about 18 ps earlier once extracted, but not
uniformly: the spread of 20 ps between leaves moves launch against capture. Of the
300 worst routed endpoints, the 208 also among the 300 worst at global route lost
11.6 ps on average; single nets lost up to 15 ps of delay at a cell output
(``u_egress_adapt/_54744_``, OAI21x1, 56.7 to 72.1 ps). The ECO's 19 swaps took
the TNS from -116.1 to -25.1 ps and left the worst path at -10.0 ps, the
``tx_ready`` path, where no cell had a faster flavour left.

The ``tx_ready`` path
---------------------

``tx_ready`` reaches its pin on the north edge at x = 111.7 um, among the
handshake pins in the middle of the shim lanes. Its input buffer and the output
FIFO logic that reads it were placed at x = 40 um just under the edge, and the
logic then runs down to the adapter's ``info_after`` registers at y = 21 um,
about 220 um of wire in all. The port's driving cell alone takes 46.0 ps into
17.7 fF. The capture leaf also arrives at 247.6 ps, 31.5 ps before the register
at the mean arrival (279.1 ps) that the budget counts from::

     1   17.7233    0.0710    0.0460    0.7550 v tx_ready (in)
     4    6.4828    0.0182    0.0349    0.7899 v input1208/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1   24.0729    0.0175    0.0271    0.9195 v u_egress_adapt/place18000/Y (BUFx24_ASAP7_75t_SL)
     5   12.5198    0.0193    0.0557    0.9752 v rebuffer25971/Y (BUFx12f_ASAP7_75t_SL)
     ...
                                        -0.0101   slack (VIOLATED)

Build t missed on the same path by -2.1 ps and builds u and w passed it. The fix
belongs to the floorplan: the logic that reads ``tx_ready`` placed by the pin, or
the pin moved to that logic, and the capture leaf kept at the mean arrival. Neither
has been tried.

Moving the input buffer of ``tx_ready`` alone to its pin on build x's global-route
database, followed by detailed placement, took the worst ``tx_ready`` path from
-14.0 to -2.9 ps on placement parasitics: the port's own delay fell from 41.2 to
6.7 ps. Trial v_pin then moved every one of the partition's 721 port buffers to
its pin after global placement, from build x's floorplan. That made placement far
worse. After the placement repair, on placement parasitics with the 25 ps margin
of the constraints before the tree, it read -260.9 ps and -187,615 ps of TNS
against build x's -38.2 ps and -7,079 ps at the same stage, and the ``tx_ready``
paths -132.4 ps against -32.7 ps. Why was not read. The trial was stopped after
placement and the change was not kept. A narrower change (the buffers of the
handshake ports only, or those placed far from their pins) has not been tried.
