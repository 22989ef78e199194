xc_port: detailed routing, final stage and first sign-off run
=============================================================

The partition of commit 8750815 (flow of 8413d33, placement density 0.75) went from
its global route (-56.2 ps at SS on global-route parasitics, ``xc_port_cts_second.rst``)
through detailed routing, fill and the final stage to GDS, and the abstract was written
from ``6_final`` one corner a session. Eight threads throughout.

Detailed routing
----------------

The router needed eight passes and 2 hours (7,179 s in ``detailed_route``, 27.6 GB at
its peak). Most of the violations of the first passes were end-of-line keep-outs and
shorts on M2::

    [INFO DRT-0199]   Number of violations = 39040.
    eolKeepOut           0      0  13416      0   2003      0   1583      0     84      0      6
    [INFO DRT-0199]   Number of violations = 9072.
    [INFO DRT-0199]   Number of violations = 7865.
    [INFO DRT-0199]   Number of violations = 484.
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.

The routed partition holds 12,249 um2 of cells and macros in its 23,538 um2 core,
52.0% (54% is the target).

Timing after routing
--------------------

Setup at SS on extracted parasitics came out worse than at global route, -86.2 ps
against -56.2 ps, with 1,037 endpoints failing. The worst path starts at the issue
permission flop of the output FIFO (``issue_allowed``), which fans out through a
tree of placement buffers into every lane's pending logic. One BUFx2 in that tree
drives four loads at 123 ps of slew, and the last gate, an AO21x1, drives the
``pending`` flop through 143 ps of slew::

    u_egress_adapt/place18656/Y (BUFx2_ASAP7_75t_SL)       52.66   528.96 ^
    u_egress_adapt/place16801/Y (BUFx10_ASAP7_75t_L)       67.23   873.73 v
    u_egress_adapt/_68353_/Y (AO21x1_ASAP7_75t_R)          94.24  1235.82 v
    -86.16   slack (VIOLATED)

Sign-off (``signoff run signoff/xc_port.toml -j 4``, on this database):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - -86.2 ps, 1,037 of 14,049 endpoints, -19.57 ns in all
   * - hold, func, FF
     - -13.1 ps, 15 endpoints (``u_config/client_id`` into the client table's scan input)
   * - hold, func, TT
     - -1.5 ps, 2 endpoints (``rx_data[0]``)
   * - slew
     - 8 pins over 320 ps at SS (repair buffers at an ingress SRAM), 23 at FF (``u_config``)
   * - structure
     - lockup latches and 36 unread ``cfg`` inputs not listed; 21 undriven pins (below)
   * - grid
     - 24 supply pins of the SRAM clock buffers on no net (below)
   * - LVS, equivalence, crossings, macros, parasitics, placement, corners
     - pass

Two faults came from the flow's own scripts. The SRAM clock buffers that
``flow/post_cts.tcl`` creates are dont_touch, and ``global_connect`` left their
supply pins open. The scan chains' first nets kept the names that the stitching
script gave them, and the netlist writer gives an input port no assignment to a net
of another name, so the hold buffers on those nets read as undriven. The final stage
now ties such supply pins and renames such nets (``flow/pre_final_report.tcl``), and
the stitching script names the first net after its port and puts a buffer at every
scan port, which also answers sign-off's port buffer check.

Routed ECO
----------

A setup repair on the routed database (``flow/eco.tcl``) was tried on a copy. Its
first form, with buffering, stopped with RSZ-0074 (no global-route tree for a net
that the repair had split). Its second form, sizing only, crashed in the global
router's callback as the first cell changed master, because no incremental global
route was open. The third form opens one and reached, on its own estimate::

    final |       0 |    1746 |        0 |      0 |   162 |    +0.1% |   -0.003 |   -23906.5 |       -0.0 |      1 | u_egress_adapt/operand[314]/D

1,746 cells resized and 162 pin swaps took setup from -86.2 ps to -0.003 ps. The
global router then reported congestion for the changed nets against the routed
wires of all others (GRT-0116), which the fourth form allows. Its detailed route
grew to 25.6 GB and was killed by the kernel with the top's router, which ran beside
it::

    Out of memory: Killed process 14559 (openroad.bin) ... anon-rss:16235684kB ... oom_score_adj:500
    Out of memory: Killed process 22310 (openroad.bin) ... anon-rss:25670104kB ... oom_score_adj:0

The ECO's detailed route on this partition needs as much memory as the first route,
so it must run alone. The delivered partition is the database without the ECO.

Faults found by sign-off
------------------------

The gate-level simulation failed ``assign`` from all three random starts and
``rates`` from one, and the ``rtl`` check found 35 registers (the class fields of
the loop's ``carried`` and ``operand`` windows) whose next states differ from the
RTL. Both come from one RTL fault: the five class-merge ports between the egress
write and the adaptation loop were declared on both units but never connected in
``xc_port``. Every bench run starts from zero, where the merge never acts. The fix
(commit f03140e) connects them; the bench passes from zero and from three random
starts, and ``make lint`` now stops on such a port. The routed partition is of the
RTL before the fix, so both checks stay open until it is built again, and its timing
did not include the paths that the fix adds into the loop.

The final stage was run again with the supply and net-name fixes: 12 SRAM clock
buffers' supply pins tied and the eight scan input nets renamed.

Second sign-off run
-------------------

``signoff run signoff/xc_port.toml -j 4`` on the final stage run again, with the
lockup latches and unread ``cfg`` bits listed. Its output, without notes, is in
``xc_port_signoff.txt``. The grid and supply faults are gone; the undriven pins left
are the 13 class-merge inputs. The verdict was FAIL, with gate-level simulation,
RTL comparison, structure, IR drop, slack, electrical and record failing, since
``signoff/pending`` did not list them yet. The IR check now runs: the VSS drop is
1.022% against 1%, at an SRAM clock buffer beside the macro row. Clock insertion at
SS is 281 ps (mean) with 62 ps of skew, and the DRC deck, run on 56 of the die's
276 windows, found no violation outside the rules that stock blocks break.
