xc_port: build r, the revised clock plan to global route
=========================================================

Build r is the first partition built with the clock plan of the specification
(Clock and power): delay buffers ahead of early register groups, each SRAM
clocked from the tree net at its drivers' mean arrival, exit lockup latches on
the leaf nearest the mean, and M5 straps at a 2.7 um pitch over the pin channel.
Flow of commit 6c76ccb with the top's slew margin change, 12 threads. The SRAM
has a typical view only, so every figure through it is an estimate.

The build reached global route. Its detailed route was started and was ended
with every other process when the machine was replaced, and its databases were
lost with it. The figures below were read from the stage logs and from the
scratch reports of that session, not from a database that still exists.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - note
   * - synthesis
     - 2 min 35 s
     -
   * - placement repair
     - setup -4.52 ps at SS
     - 8 minutes
   * - clock tree
     - setup -22.1 ps, TNS -92 ps (``tx_ready`` to ``info_after``)
     - 44 minutes, most of it in repair; 7,941 hold buffers
   * - global route
     - setup -15.2 ps on 26 endpoints
     - no overflow, M5 at 21%; 33 minutes

Clock tree
----------

The balance step put 32 delay buffers ahead of early register groups, and moved
the register mean from 311.9 to 312.2 ps. Four exit lockup latches were placed on
leaves within 3.3 ps of the mean. The other four were missed, because the latch
filter took only latches that drive the ``scan_out`` port directly, and chains 0
to 3 reach the port through a repair buffer. The filter now follows repair
buffers (commit 4726594).

Arrivals at the tree stage, from placement parasitics without derates (an
estimate):

.. list-table::
   :header-rows: 1

   * - sinks
     - build p, routed
     - build r, tree stage
   * - registers
     - 261 to 355 ps (94 ps)
     - 278 to 323 ps (44 ps, mean 297 ps)
   * - SRAM clock pins
     - 247 to 305 ps
     - 266 to 310 ps (targets 304 to 313 ps)

The SRAMs' own targets are the mean arrivals of their drivers. The buffer beside
each SRAM reached them only within 35 ps, since its tap is chosen among the
existing leaf nets.

What was not run
----------------

Detailed route, the threshold-voltage ECO, the final stage, the views and every
sign-off check of build r. Its figures are to be read again on the next build.
