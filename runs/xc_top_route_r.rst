xc_top: run r, clock entry on the north edge
============================================

Run r is the first top built with ``clk`` on the north die edge above the middle
column (flow/xc_top/pins.tcl, commit 34b95fd) and the trunk of the specification
(Clock and power). It was placed on build p's routed partition views, with eight
threads. The partition view's SRAM timing is typical-only, so every figure is an
estimate.

Placement and trunk
-------------------

Synthesis gave 39k cells, and placement repair ended at +59.5 ps of setup at SS.
After the tree, the six partition clock pins read 353 to 355 ps at SS with the
sign-off derates, and about 325 ps without them, within 2 ps of each other. On
run p, with ``clk`` on the west edge, they had read 299 ps for the middle column
and 341 to 363 ps for the outer columns, routed. The hierarchy balance put seven
buffers of 30.8 ps ahead of the register tree, which left the partitions' mean at
667.9 ps and the top registers' mean at 678.4 ps.

Stage delays of the trunk, read at the tree stage:

.. list-table::
   :header-rows: 1

   * - stage
     - delay at SS
   * - buffer under the pin
     - 38 ps
   * - 155 um drop over ``u_port1``
     - 77 ps
   * - 112 um branch stage
     - 60 to 72 ps
   * - leaf buffer
     - 43 ps
   * - leaf buffer to partition pin
     - 36 ps

Global route
------------

The first global route overflowed::

    23 gcells overflowed, at u_port1's fabric pins

The hierarchy balance chain started at the spine's north edge, where ``u_port1``'s
fabric pins leave the partition, and its buffers took their pin access. The chain
now starts in the middle of the spine (commit db2f98e). The tree and global
route were started again on that commit and were ended when the machine was
replaced, so the fix has no global route yet.

What this tells
---------------

From the top's pin, about 325 ps reach the partition pins, and a partition adds
its own insertion (about 300 ps mean, 320 to 355 ps latest on builds p and r),
so the latest sink of the hierarchy stands near 650 ps. The 600 ps of the
specification needs either a shorter drop to the spine or a partition insertion
under 280 ps. Runs h, o and p entered from the west, run r from the north; none
reached 600 ps.
