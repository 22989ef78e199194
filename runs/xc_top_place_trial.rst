xc_top: first placement with the partition abstract
===================================================

The top's RTL was synthesized with the partition as a black box and placed with six
copies of the abstract of the partition's first placement (LEF and one Liberty view
per corner, each written in a session of its own, ideal clocks, so the figures are
estimates). That partition was placed in a 220 x 110 um trial outline, so the top
used a 680 x 320 um die, with the channels and the 85 um spine as planned.

Synthesis gave 40,211 cells at the top besides the six partitions, against 18,000
planned: the assigner is 13,830 cells and each plane about 8,340.

Run 1
-----

Setup missed by 903 ps at one endpoint and 3,979 ps in all; everything else met::

    final | 0 | 8 | 0 | 0 | 0 | +0.0% | -902.741 | -27.6 | -3976.8 | 9 | scan_out[13]
    Startpoint: u_port5 (falling edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[13] (output port clocked by clk)
      1  123.4 1681.8 -437.3   19.7 ^ u_port5/scan_out[4] (xc_port)
              3997.4 1217.1 1236.7 ^ scan_out[13] (out)

Nine top chains ended on a partition chain, so a partition's exit lockup latch
drove a top scan_out pin on the west edge directly, across up to 500 um of
unbuffered wire (124 fF, 1.7 ns slew): the resizer left this net, driven by
a hardened block's pin, as it was. The chain order was changed so that each top chain takes
its three partition chains first, straight from scan_in, and ends on a top flop.
The entry lockup latches then fall away, since each partition chain already ends on
one. The scan ports' functional budget was cut from 550 to 200 ps, which leaves
684 ps for the spine wires.

.. list-table::
   :header-rows: 1

   * - item
     - run 1
   * - setup WNS, TNS at SS
     - -902.7 ps, -3,979 ps (9 endpoints, all scan)
   * - hold WNS at FF (ideal clocks)
     - 0.0 ps
   * - global route overflow
     - 0 (M2 at 22%, M7 unused)
   * - top cells, scan flops, clock gates, lockups
     - 39,824, 10,088, 158, 17
   * - utilization (cells, taps and partitions)
     - 70.6% of 215,904 um2
   * - runtime, 4 threads
     - 24 minutes from synthesis

Unchecked: the clock tree (the partitions' clock pins are ideal), and whether the
M7 straps reach every partition's M6 pins.

Run 2
-----

With the new order the top needs one lockup latch (where a chain leaves the
``reg_clk`` flops), and the scan_out paths met. Setup then missed by 454 ps at six
endpoints, the mirror case of run 1::

    final | 0 | 0 | 0 | 0 | 0 | +0.0% | -454.426 | -1353.8 | -1353.8 | 6 | u_port2/scan_in[6]
    Startpoint: scan_in[14] (input port clocked by clk)
      1  118.0  217.7 1042.6 1242.6 ^ scan_in[14] (in)
              2888.0    0.0 1242.6 ^ u_port2/scan_in[6] (xc_port)

Again a net with a partition pin on it stayed unbuffered, here from the west edge
to ``u_port2``. The stitching script now puts a buffer of its own beside every
partition chain pin (96 buffers), so that the long wire runs between standard
cells. Run 3, from global placement on, met setup with 8.8 ps to spare.

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
     - run 3
   * - setup WNS at SS
     - -902.7 ps
     - -454.4 ps
     - +8.8 ps
   * - setup TNS at SS
     - -3,979 ps
     - -1,354 ps
     - 0
   * - failing endpoints (all scan)
     - 9
     - 6
     - 0
   * - lockup latches
     - 17
     - 1
     - 1
   * - hold WNS at FF (ideal clocks)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - global route overflow
     - 0
     - 0
     - 0

The layout picture (``xc_top_place_trial.png``, run 2, cells coloured by module) shows a
second fault that timing at ideal clocks does not: the placer gathered the three
planes in the west and middle thirds of the spine and left the east third empty,
whereas each column of the spine should hold the input and output registers of its
own two partitions. Column regions for those registers are still to be written.
