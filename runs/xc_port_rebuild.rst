xc_port: the frozen RTL built again on a new machine
====================================================

The partition of the frozen RTL (commit f03140e, ``ROUNDS`` = 4) was built again
from synthesis, because the build machine that held the routed partition of
``xc_port_route_freeze.rst`` was replaced and no database survived it. The flow is
that of this record's commit; of its changes since the earlier build, only the
Makefile's (dates kept on the repaired placement, the ECO run once per routing)
touch the partition, and neither changes a database. Eight threads to the clock
tree, twelve for routing, eight for the ECO and the final stage. The SRAM has a
typical view only, so every timing figure through it is an estimate.

The earlier build did not repeat exactly: synthesis gave the same 68,164 cells, but
placement repair ended at -56.5 ps against -61.5 ps, and the later stages differ
with it. The cause (machine, tool build or thread scheduling) was not looked into.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - note
   * - synthesis
     -
     -
     - 68,164 cells, 4 min 36 s
   * - placement repair (placement RC, repair log)
     - -56.5 ps
     - -20.4 ns, 1,219 endpoints
     - 9 min; earlier build -61.5 ps
   * - clock tree repair (placement RC, repair log)
     - -39.0 ps
     - -27.1 ns, 1,133 endpoints
     - 34 min; hold repair added 5,523 buffers (+4.8% area) to the 20 ps margin;
       earlier build -46.8 ps and 5,095 buffers
   * - global route with repair (global-route RC)
     - -50.7 ps
     - -5.3 ns
     - stage report after the hold repair (481 buffers) and the incremental
       route; the setup repair itself ended at -39.5 ps. No overflow. The stage
       took about 75 minutes, most of it in setup repair on total slack while
       the worst endpoint stayed at -47.4 ps

The worst endpoints at every stage lie in the egress adaptation loop
(``u_egress_adapt/pending`` and ``operand`` registers), as in the earlier build.

The worst path at global route is the one of the earlier build: from the output
FIFO's ``issue_allowed`` register (fan-out through an inverter and buffer tree to
41 loads) through about 25 levels of the loop's pending logic into
``u_egress_adapt/pending[86]``, with its launch clock 42 ps later than the capture
clock. Replicating ``issue_allowed`` per consumer group, or taking the pending
update apart, is an RTL change that this build does not make.

Detailed route, ECO, final stage and sign-off
---------------------------------------------

Detailed routing on twelve threads, at up to 30.9 GB::

    [INFO DRT-0199]   Number of violations = 42067.    (26 min)
    [INFO DRT-0199]   Number of violations = 9995.     (43 min)
    [INFO DRT-0199]   Number of violations = 8236.     (41 min)

The earlier build's first three passes left 40,704, 9,412 and 8,549 violations,
and its ten passes took 2 h 13 min on eight threads on the replaced machine; here
a pass takes two to three times as long. The route had not finished when that
machine was replaced in turn.

Third build
-----------

The next machine again started without databases, and the partition was built a
third time from the same commits, on twelve threads to global route. This time every
figure repeated the second build: 68,164 cells, placement repair -56.548 ps with
TNS -20.4 ns, clock tree -39.017 ps with 5,523 hold buffers, and global route
-50.65 ps, TNS -5.32 ns, 481 hold buffers, no overflow. Stage times were
synthesis 3 min, global placement 7 min, placement repair 5 min, clock tree 19 min
and global route 46 min.

Detailed routing on twelve threads ended clean after eight passes in 1 h 30 min, at
up to 31.2 GB::

    [INFO DRT-0199]   Number of violations = 42067.
    [INFO DRT-0199]   Number of violations = 9995.
    [INFO DRT-0199]   Number of violations = 8236.
    [INFO DRT-0199]   Number of violations = 395.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

The routed ECO (``flow/eco_vt.tcl``, eight threads) read extracted parasitics and
swapped flavours only, so no wire changed::

    worst slack max -76.30
    tns max -8063.75
    [INFO RSZ-0051] Resized 810 instances: 0 up, 0 up match, 0 down, 810 VT
    [INFO FLW-0975] threshold-voltage ECO: 15 pins over the slew limit, 4 drivers made SLVT
    worst slack max -47.45
    tns max -2142.33
    [INFO FLW-0974] threshold-voltage ECO: 814 cells swapped; 0 signal nets without wires before and after

Of the 15 slew misses, 11 got no swap. The script skips SRAM outputs, dont_touch
cells and cells already SLVT, and counts a driver of several such pins once; which
of these applied was not looked into. The final stage's report
reads -47.45 ps, TNS -2.14 ns. The earlier routed partition (``xc_port_route_freeze.rst``)
went from -111.7 ps to -34.2 ps by the same ECO, so this build is 13 ps worse after
it despite starting 35 ps better.

.. image:: xc_port_final.png

Signal and clock wires by layer over the placed cells (``flow/xc_top/save_route_image.tcl``
on ``6_final``).
