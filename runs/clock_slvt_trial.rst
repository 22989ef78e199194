Clock trees in SLVT: trials on the release build's placements
=============================================================

The latest sink of the hierarchy stood near 650 ps against 600 ps (runs h, o, p
and r, ``xc_top_route_r.rst``): about 325 ps from the top's ``clk`` pin to the
partition pins and 320 to 355 ps inside a partition. The trials below take the
placed databases of the release build (commit 8dfa95a, ``3_place.odb`` of both
levels) and build the trees again with other buffers, one thread each. Figures are
at SS with the sign-off derates and placement or global-route parasitics, so they
are estimates, and the SRAM has a typical view only.

Partition, the tree alone
-------------------------

The tree builder with the flow's settings, then the arrivals at every register
clock pin, split into registers on the ungated tree and registers behind a clock
gate:

.. list-table::
   :header-rows: 1

   * - buffers
     - ungated registers (4,397)
     - gated registers (2,092)
   * - LVT BUFx16f (the release build)
     - 318.0 to 342.2 ps, mean 330.3
     - 293.3 to 344.2 ps, mean 312.4
   * - SLVT BUFx16f
     - 272.2 to 295.1 ps, mean 283.8
     - 254.7 to 297.8 ps, mean 273.7

``-delay_buffer_derate 0`` changed nothing: the builder's latency balance still
put in its 22 delay buffers.

Partition, tree and global route
--------------------------------

The whole tree step (``flow/post_cts.tcl``: SRAM taps, balance, exit lockups,
repair) and global route, SLVT against the release build's LVT:

.. list-table::
   :header-rows: 1

   * - figure
     - LVT (release build)
     - SLVT (trial)
   * - register mean before and after the balance (FLW-0932, FLW-0934)
     - 327.1, 330.7 ps, 123 delay buffers
     - 283.9, 285.3 ps, 77 delay buffers
   * - hold buffers after the tree
     - about 5,060 (+4.9% area)
     - 3,544 (+4.6% area)
   * - setup at global route (repair's last line)
     - -14.46 ps, 162 endpoints
     - -12.77 ps, 27 endpoints
   * - hold buffers at global route
     - 461
     - 335

The repair prints the hold buffers of its last pass only (``Inserted 13 hold
buffers`` on the LVT build); the counts above are read from its iteration table.

Top trunk
---------

The top's tree step on the top placed on the LVT partition's tree views, stopped
after the hierarchy balance:

.. list-table::
   :header-rows: 1

   * - clock cells
     - partition pins
     - register mean before, after balance
     - partitions' mean
   * - LVT (release run, FLW-0957, FLW-0953)
     - 354.1 to 355.9 ps
     - 457.5, 647.7 ps (6 stages of 30.8 ps)
     - 652.1 ps
   * - SLVT trunk, LVT register tree
     - 304.8 to 306.5 ps
     - 457.6, 621.9 ps (5 stages of 32.4 ps)
     - 607.5 ps
   * - SLVT throughout
     - 304.7 to 306.4 ps
     - 415.4, 611.8 ps (8 stages of 25.1 ps)
     - 607.4 ps

The partitions' mean here adds the LVT partition view's insertion arc (about
306 ps) to the pins. With the SLVT partition tree that arc falls by about 46 ps,
which puts the partitions' mean near 560 ps and the latest sink under 600 ps at
SS with derates.

What changed
------------

The partition's tree and every clock cell of the top are SLVT (commits 91c722c
and 0286a1c). A review of the change (design review, rows C6 to C11) asked for the
top's register tree to be SLVT too, so that the balance between the levels holds
at FF. Not yet run: a routed SLVT partition, its IR drop and the top on its views.
