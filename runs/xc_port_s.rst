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
