xc_top: partition clock pins, routed against estimated
=====================================================

The partitions' clock pins are driven by a trunk of its own, built after the
tree by ``flow/xc_top/post_cts.tcl``: a BUFx16f under the ``clk`` pin, a drop of
three stages east along the north channel, down the channel between ``u_port1``
and ``u_port2`` and back west to a centre buffer in the spine, then two stages to
each column tap and a leaf buffer beside each pin, all SLVT. The middle column's
two stages run 112 um east and back, so that every column has the same wire.

On run w the six pins read 261.3 to 280.5 ps routed and extracted (SS, no
derates), 19.1 ps apart with the middle column latest, against the
specification's 250 ps and 10 ps. At global route the same pins had read 163.2 to
180.1 ps, and on trial pb1 144.3 to 150.4 ps. Run w's routed database was gone, so
we routed pb1's trunk on its own.

Trunk routed alone
------------------

``scripts/trunk_route.tcl`` takes a copy of a global-route database, removes every
signal net but the trunk's, routes the trunk in detail on the flow's own guides,
extracts it with OpenRCX and the platform's rules as the flow's final report does,
and times it in OpenSTA at SS without derates, with ``clk`` driven ideally as in
``scripts/clock_report.tcl``. It reports each net's length by layer, vias,
resistance and capacitance, and each stage's cell delay, wire delay and slew. On
two threads it takes about 10 minutes and 4 GB. The trunk then meets no wire but
its own, so its figures come out somewhat early against a full route (see the last
section). Routed twice on pb1, once by hand and once by the script, the pins
differed by at most 0.6 ps. On a tree-stage database, which has no guides, the
script stops (``FLW-0970 trunk net clk has no global-route guides``).

The same trunk read five ways, all on pb1's tree stage with build w's tree-stage
partition view:

.. list-table::
   :header-rows: 1

   * - parasitics
     - partition clock pins
   * - placement, ``set_wire_rc -clock -layer M5`` (as in the tree step)
     - 331.4 to 333.1 ps
   * - ``estimate_parasitics -global_routing``, routes from the database
     - 303.9 to 306.1 ps
   * - the same after ``read_guides route.guide``
     - 128.1 to 133.9 ps
   * - routed alone on pb1's guides, OpenRCX
     - 242.9 to 279.8 ps (middle column latest, 36.9 ps apart)
   * - run w, routed with the whole design (release record)
     - 261.3 to 280.5 ps (middle column latest, 19.1 ps apart)

Cause
-----

**The global-route figures left out the trunk's wires.** The 144.3 to 150.4 ps of
pb1 and the 163.2 to 180.1 ps of run w came from a session that read the
global-route database, then ``read_guides`` on the flow's ``route.guide``, then
``estimate_parasitics -global_routing``. Its path report on pb1 shows most trunk
buffers driving their next input only (columns: fanout, load in fF, slew, delay,
arrival, with derates)::

     2    2.2    8.9   16.9  975.2 ^ clock_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
     3    5.2   10.6   15.9  991.0 ^ clock_trunk_centre/Y (BUFx16f_ASAP7_75t_SL)
     1    1.7    8.2   15.1 1006.1 ^ clock_branch_0_1/Y (BUFx16f_ASAP7_75t_SL)

Repeated here without derates, that session gave every trunk net no wire: each
wire delay read 0.0 ps, and the pins 128.1 to 133.9 ps. Estimated from the routes
stored in the database, as the flow's own global-route step and ORFS's
``open.tcl`` do, the pins read 303.9 to 306.1 ps. The flow's own estimates lie
above the routed trunk, not 100 ps below it, and nothing in the flow had held
them to the 250 ps limit: the tree step of pb1 logged the pins at 385.9 to
387.4 ps with derates.

**The middle column's run coupled with two other trunk runs.** Three runs share
the 110 um of spine between the centre buffer and the east column's first branch
buffer: the drop's last run (``clock_trunk_2`` west to the centre), the centre's
run east and the middle column's run back west to its tap. All three stood at the
spine's middle and were routed on neighbouring M6 tracks. Routed alone, the
middle column's return net carried 27.0 fF, 22.3 fF of it coupling to the other
two, against 11.0 to 11.6 fF for an outer column's run of the same length. No
estimate sees coupling, so the pin equalization, which runs on placement
estimates, found the columns within 1.5 ps. The path to ``u_port1/clk`` (pb1, ps,
ohm/um and fF/um; each stage's wire is its output net):

.. list-table::
   :header-rows: 1

   * - stage
     - output net
     - placement: cell, wire, slew
     - global route: cell, wire, slew
     - routed: cell, wire, slew
     - R, C per um: global route
     - R, C per um: routed
   * - ``clock_trunk_0``
     - 107 um M6, 10 vias
     - 17.0, 19.3, 64.1
     - 17.3, 13.7, 47.9
     - 15.8, 8.9, 31.9
     - 13.8, 0.178
     - 13.4, 0.101
   * - ``clock_trunk_1``
     - 156 um M5, 10 vias
     - 28.5, 36.8, 119.0
     - 26.5, 38.6, 124.2
     - 22.0, 19.6, 63.8
     - 20.9, 0.174
     - 19.9, 0.077
   * - ``clock_trunk_2``
     - 116 um M6, 16 um M5, 18 vias
     - 31.6, 27.1, 90.0
     - 32.4, 19.5, 68.2
     - 26.2, 19.7, 67.2
     - 15.6, 0.176
     - 14.7, 0.147
   * - ``clock_trunk_centre``
     - 225 um M6, 28 vias
     - 34.3, 25.9, 90.8
     - 33.1, 19.3, 73.6
     - 30.0, 23.0, 80.1
     - 14.1, 0.177
     - 13.6, 0.138
   * - ``clock_branch_1_1``
     - 112 um M6, 12 vias
     - 29.9, 21.2, 71.3
     - 28.4, 15.8, 55.9
     - 28.1, 27.9, 92.9
     - 14.2, 0.178
     - 13.6, 0.239
   * - ``clock_branch_1_2``
     - 81 um M5, 12 vias
     - 29.1, 5.7, 29.3
     - 27.1, 6.8, 31.2
     - 29.1, 3.9, 23.4
     - 23.5, 0.175
     - 21.7, 0.090
   * - ``clock_leaf_u_port1``
     - 2 um, 4 vias
     - 24.1, 2.0, 21.2
     - 24.2, 2.8, 22.3
     - 23.0, 2.0, 20.7
     -
     -
   * - pin
     -
     - 332.9
     - 305.7
     - 279.5
     -
     -

The router kept the layers of the global route, M5 for vertical runs and M6 for
horizontal ones, with no detour: no routed net is longer than its global route,
and none is more than 6 um shorter. The stubs to the buffer pins took about 1 um
of M2 to M4 a net at most, and M7 carried only the 4 um from the ``clk`` pin.
Resistance per um agrees between the estimate and the extraction. The estimates'
capacitance (0.17 to 0.18 fF/um, the platform's averaged layer values) is about
twice the extracted capacitance of a lone wire and below that of the middle
column's coupled run. The trunk nets had no non-default rule; only the port net
carries the tree builder's.

Fix
---

``flow/xc_top/post_cts.tcl`` now places the drop's last run and the centre
buffer 20 um north of the spine's middle and the middle column's run and tap
20 um south of it, so that the three runs lie in separate gcell rows. The
placements leave each Steiner tree one shape: the centre net drops 20 um at the
centre and runs along the spine's middle, and the middle column's run is straight
at its own height. In v2 below no trunk net carried more than 0.1 fF of
coupling. The trunk's nets also get double spacing, as the tree builder gives its
root nets.

Runs v0 and v2 take pb1's tree stage, v2 with the new placements applied by
script, and route the trunk alone, globally and then in detail (two passes, both
clean):

.. list-table::
   :header-rows: 1

   * - run
     - u_port0
     - u_port1
     - u_port2
     - u_port3
     - u_port4
     - u_port5
     - spread
   * - v0, as built
     - 249.4
     - 291.6
     - 275.5
     - 249.6
     - 291.8
     - 275.6
     - 42.4
   * - v2, runs apart
     - 236.4
     - 243.6
     - 239.3
     - 236.7
     - 238.5
     - 239.5
     - 7.2

Tried and left out:

- Double width on the trunk's nets. The platform's extraction rules hold one
  width a layer, and a double-width M6 run extracted at the resistance of a
  single one (pins 236.0 to 242.8 ps with the runs apart, as v2). At double width on M2 to M5 too,
  the router left 136 RECTONLY violations at vias and pin stubs after two passes.
- A centre buffer for each column. The east column gained 10 ps and the west
  2 ps, but the middle column's outgoing run, now a net of its own, was routed
  beside its return run and the coupling came back (268.6 and 273.5 ps against
  229.2 to 235.0 ps).
- The direct drop over ``u_port1``. With ``clock_trunk_1`` and ``clock_trunk_2``
  removed on pb1's tree stage, global route of the whole design took the drop
  round by the channel again (378 um on M5 and M6, none on M7), with 471.9 ps of
  slew at the centre buffer on the global-route estimate.

Trial v_ce1
-----------

Trial v_ce1 ran the flow's tree and global-route steps with this change on the
placement of trial pb1, on the release's tree-stage partition views (written at
20:44 UTC), with two threads. The tree step::

    [INFO FLW-0957] pin equalization: clock_branch_2_2_net pins at 391.6 ps after 0 stages
    [INFO FLW-0957] pin equalization: clock_branch_1_2_net pins at 395.0 ps after 0 stages
    [INFO FLW-0957] pin equalization: clock_branch_0_2_net pins at 386.1 ps after 0 stages
    [INFO FLW-0951] clock means before balance: partitions 640.9 ps, registers 520.2 ps
    [INFO FLW-0952] clock balance: 5 buffers ahead of the register tree
    [INFO FLW-0953] clock means after balance: partitions 618.0 ps, registers 630.2 ps

On pb1 the same lines read 385.9 to 387.4 ps for the pins and 635.4 and 645.3 ps
after a balance of 5 buffers as well. Global route ended without overflow on any
layer, as on pb1.

.. list-table::
   :header-rows: 1

   * - figure
     - pb1
     - v_ce1
   * - global route wire length
     - 854,714 um
     - 875,042 um
   * - the flow's worst setup and TNS at global route (its own margins)
     - -80.4 ps, -601.5 ps
     - -38.8 ps, -214.0 ps
   * - the flow's worst hold at global route
     - +10.0 ps
     - +9.9 ps
   * - partition clock pins, placement estimate
     - 331.4 to 333.1 ps
     - 334.8 to 347.2 ps
   * - partition clock pins, global-route estimate
     - 303.9 to 306.1 ps
     - 307.0 to 318.6 ps
   * - partition clock pins, trunk routed alone on the run's own guides
     - 242.9 to 279.8 ps (36.9 ps apart)
     - 235.1 to 242.4 ps (7.3 ps apart)
   * - latest pin
     - ``u_port4``
     - ``u_port1``

The two runs read different partition views, so the setup figures do not measure
the trunk alone. The path to ``u_port1/clk`` routed alone, before (pb1) and after
(v_ce1), in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - pb1: cell, wire, slew
     - v_ce1: cell, wire, slew
     - v_ce1 output net
   * - ``clock_trunk_0``
     - 15.8, 8.9, 31.9
     - 15.8, 8.9, 31.9
     - 107 um M6, 10 vias, 10.8 fF
   * - ``clock_trunk_1``
     - 22.0, 19.6, 63.8
     - 21.9, 15.7, 51.9
     - 136 um M5, 10 vias, 10.6 fF
   * - ``clock_trunk_2``
     - 26.2, 19.7, 67.2
     - 24.9, 11.3, 40.6
     - 116 um M6 and 5 um M5, 18 vias, 12.3 fF
   * - ``clock_trunk_centre``
     - 30.0, 23.0, 80.1
     - 24.8, 25.3, 84.0
     - 225 um M6 and 40 um M5, 20 vias, 25.9 fF
   * - ``clock_branch_1_1``
     - 28.1, 27.9, 92.9
     - 28.3, 10.0, 36.6
     - 112 um M6, 10 vias, 11.4 fF
   * - ``clock_branch_1_2``
     - 29.1, 3.9, 23.4
     - 23.4, 6.5, 25.6
     - 81 um M5, 17 vias, 7.5 fF
   * - ``clock_leaf_u_port1``
     - 23.0, 2.0, 20.7
     - 23.4, 2.0, 20.8
     - 2 um
   * - pin
     - 279.5
     - 242.4
     -

The middle column's tap now stands 20 um south of the spine's middle, so its
north leaf is 60 um away and its south leaf 21 um: ``u_port1`` reads 5.4 ps after
``u_port4``, most of what is left of the spread.

What was not checked
--------------------

- The top was not routed in detail with the fix. The trunk was routed without
  signal neighbours, and coupling to them will add delay. The only full route of
  this trunk, run w, read 261.3 ps at its earliest pin where pb1's trunk routed
  alone read 242.9 ps, but the two differ in placement, so that gap is only a
  guide. With 7.6 ps between the latest pin and 250 ps, the next routed top may
  still miss the limit, and double spacing, which keeps signal wires a track
  away, was not measured on its own. Two tries to measure the neighbours were
  stopped without a result: the flow's detailed route of v_ce1 (two threads, 30%
  through its first pass after 11 minutes at 12 GB) and a route of the trunk
  with the 1,840 signal nets that global route put into its gcells (an hour,
  14 GB).
- The hierarchy's 600 ps and 100 ps, and the port budgets, need the routed top.
  The balance chain kept its 5 buffers, while the routed pins came 8 to 43 ps
  earlier than pb1's routed alone, the middle column most.
- The FF corner was not read, nor sign-off's own extraction.
- Pin equalization, on placement estimates, saw the columns 8.9 ps apart and
  added no stage; it adds one from a gap of 12.5 ps. The estimates put the middle
  column 8 to 12 ps after the west column, the trunk routed alone 7 ps, so a
  placement that widens the estimated gap could add a stage that the routed
  trunk does not need.
