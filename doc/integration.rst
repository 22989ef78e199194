bentonite-xc integration notes
==============================

bentonite-xc is delivered as one hard macro, ``xc_top``, a die of 680.4 x 320.49 um
that holds six placements of the hardened port partition ``xc_port`` (220.104 x
110.16 um). The chip places ``xc_top``, feeds its supply straps from above, brings
the six shim links to its north and south edges and the clocks, resets, register
port and scan ports to its west edge. The partition's own views are handed over
too, because the top's timing and layout refer to them.

These notes say how the chip uses the block. The behaviour at the ports is in the
interface description and the specification. Every figure names the run that made
it, as the run records name them (top run p, partition build p and so on). The
design is not signed off, and a figure that no run has measured is left out and
listed at the end.

Revisions and views
-------------------

Two revisions ship. The ECO revision keeps the pins, registers, outline, macros,
clock tree and top database of the base revision:

.. list-table::
   :header-rows: 1

   * - revision
     - egress classifier
     - views
   * - ``base``
     - deletes idle blocks only
     - ``build/views/base``
   * - ``eco``
     - also deletes a sequence ordered set carrying local or remote fault (the
       late change in the specification, section Blocks and classes)
     - ``build/views/eco``

The ECO revision changes the partition alone. Its top is the base top's database,
timed with the ECO partition's Liberty views, with a GDS merged again with the ECO
partition's GDS. No register tells the revisions apart (``ID`` reads 32'h5843_0001
in both), so the chip must record which GDS it took.

``make views`` writes, for each revision and level, the GDS, the LEF abstract, the
netlist, SPEF and Liberty views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C), and the SDC of each mode (``func``, ``shift``). The file
``manifest.csv`` in each revision's folder gives every file's size, SHA-256 and the
database it was written from. A missing database stops the target. We note the
following about the views:

- Each Liberty view is written in an OpenROAD session with only its own corner
  loaded, from the functional constraints without ``set_driving_cell``. The scan
  controls are left free, as in the flow, so ``scan_in`` and ``scan_out`` keep
  their arcs, while the setup arcs from ``scan_en`` and ``scan_mode`` are left out.
  The source latency is zero, and the chip adds its own latency up to the ``clk``
  pin.
- The top's Liberty views time the partitions through the partition's Liberty
  view of the same corner and revision, so they are no more exact than that view.
- The kit has a single set of extraction rules (OpenRCX, one model). The three
  SPEF files of a level therefore come from one extraction and differ only in the
  date of their header. The manifest names the rules for each corner.
- The SDC files are written after the committed constraints have been read on the
  routed database. Port delays are given against a reference clock pin at the mean
  register arrival, as sign-off times them. In ``func`` the scan controls are held
  at 0.

Placement
---------

The six partitions sit in two rows of three around the spine, which holds the
planes, the assigner and the register port. The north row is placed R0 and the
south row MX, so every partition's fabric edge faces the spine. Positions are the
lower left corners of the partitions in the routed top of run p (``xc_top_p_final``):

.. list-table::
   :header-rows: 1

   * - instance
     - port
     - orientation
     - x (um)
     - y (um)
   * - ``u_port0``
     - 0
     - R0
     - 5.04
     - 202.745
   * - ``u_port1``
     - 1
     - R0
     - 230.16
     - 202.745
   * - ``u_port2``
     - 2
     - R0
     - 455.28
     - 202.745
   * - ``u_port3``
     - 3
     - MX
     - 5.04
     - 7.585
   * - ``u_port4``
     - 4
     - MX
     - 230.16
     - 7.585
   * - ``u_port5``
     - 5
     - MX
     - 455.28
     - 7.585

Channels are about 5.0 um wide between partitions and to the west and east die
edges, and 7.585 um to the north and south die edges. The spine is 85 um high. The chip places
``xc_top`` whole and never the partitions alone.

Pins
----

The pins below were read from the routed databases of top run p and partition
build p (``xc_port_p_final``). Signal pins are 0.024 um wide on the die edge.

.. list-table:: ``xc_top``
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
   * - north
     - M5
     - shim links of ports 0 to 2 (269 each)
     - each pin straight above the partition pin it feeds, on the same track,
       between x = 6.5 and 673.9 um
   * - south
     - M5
     - shim links of ports 3 to 5 (269 each)
     - the mirror of the north edge
   * - west
     - M4
     - ``clk``, ``reg_clk``, resets, register port, scan (117)
     - at the spine: ``scan_out`` and ``scan_in`` from y = 118.1 um, then
       ``scan_mode``, ``scan_en``, ``rst_n``, ``reg_rst_n``, ``clk`` (y = 144.252
       um, moving to the north edge in the next build), ``reg_clk`` (144.972 um),
       then the register port up to y = 202.4 um
   * - over the die
     - M7
     - ``VDD``, ``VSS``
     - vertical straps, 0.544 um wide, pitch 10.72 um per net (63 full-height
       straps per net and 8 shorter ones in the channels)

.. list-table:: ``xc_port``
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
   * - north
     - M5
     - ``rx_data``, ``tx_data``, ``rx_valid``, ``rx_round``, ``tx_valid``,
       ``tx_round``, ``tx_ready`` (269)
     - inbound and outbound bits alternate along the edge, lane 0 to the west of
       the handshake pins and lane 1 to the east
   * - south
     - M5
     - ``fab_out``, ``fab_in`` (396)
     - plane p under macro group p: x = 5.8 to 69.0, 78.4 to 141.6 and 151.1 to
       214.3 um
   * - south
     - M5
     - ``clk``
     - x = 110.076 um, the middle of the edge
   * - south
     - M5
     - ``cfg_*``, ``fab_round``, ``fab_swap``, ``rst_n``, scan (100)
     - in the gaps beside and between the plane groups
   * - over the partition
     - M6
     - ``VDD``, ``VSS``
     - horizontal straps, 20 per net, pitch 5.4 um

Supply and IR drop
------------------

``xc_top`` has one supply pair, ``VDD`` and ``VSS``, with no power domains. Its pins
are the M7 straps, which cross the partitions' M6 straps and connect to them. The
chip feeds the M7 straps from its own M8. The static IR-drop limit of the
requirements, 3% per rail, is shared out between the levels because their drops
add:

.. list-table::
   :header-rows: 1

   * - level
     - share per rail
     - measured
     - run
   * - ``xc_port``
     - 1%
     - VSS 0.99% (6.92 mV), VDD 0.91%
     - build p, sign-off ``ir`` (``xc_port_p_final``)
   * - ``xc_top``
     - 2%
     - 1.68% (11.8 mV) at worst
     - run p, sign-off ``ir`` (``xc_top_p_final``)

Sign-off feeds each net over its M7 pins, with the power taken at the slow corner
and 1.5 mW per SRAM macro. The two levels use the whole 3%, so the drop of the
chip's own grid down to the M7 straps is not part of it and belongs to the chip's
budget. The figures assume that every M7 strap is fed, so each M8 strap should
connect to every M7 strap of its net that it crosses.

The partition takes 108.0 mW at TT on the testbench's sustained workload (third
build of the frozen RTL, sign-off ``power``). This is an estimate, because the SRAM
has a typical view only.

Clocks
------

``clk`` (914 ps) and ``reg_clk`` (5 ns, asynchronous to ``clk``) enter on the west
edge at the spine in run p. The top's ``clk`` trunk runs along the spine to the die
centre and branches to the three columns, each feeding the clock pins of two
partitions and the spine's registers. ``reg_clk`` only clocks the register port's
front end.

The clock plan of the specification (section Clock and power) moves ``clk`` to the
north edge above the middle column, on M7, so that every column is the same length
of trunk away. No database with that entry has been built yet, so the figures
below are those of the west entry.

The block presents the following insertion, from the ``clk`` pin of ``xc_top``
unless stated otherwise. The clock report of run p times the partitions' registers
through the Liberty view of partition build p, while run p's layout holds the
partition of the third build, so its hierarchy figures are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - SS
     - FF
     - run
   * - to the partition clock pins
     - 250 ps, the six within 10 ps
     - 295.0 ps (``u_port1``) to 358.1 ps (``u_port3``)
     - 198.7 to 254.0 ps
     - run p, clock report
   * - to the top's registers, mean
     -
     - 592.6 ps
     - 365.5 ps
     - run p, sign-off ``clocks`` and clock report
   * - to the top's registers, earliest and latest
     -
     - 391.8 to 667.3 ps
     - 274.4 to 410.7 ps
     - run p, clock report
   * - partition clock pin to its registers, mean
     -
     - 303.2 ps
     -
     - build p, sign-off ``clocks``
   * - partition clock pin to its registers, Liberty clock tree path
     - 340 ps to the latest sink (350 at most)
     - 204.7 to 318.8 ps
     - 128.6 to 214.5 ps
     - build p, ``make views``
   * - latest sink across the hierarchy
     - 600 ps
     - 676.9 ps
     - 468.5 ps
     - run p, clock report
   * - skew across the hierarchy
     - 100 ps
     - 285.0 ps
     - 194.1 ps
     - run p, clock report

The partitions of the middle column see their clock about 60 ps earlier than the
outer ones. The budgets to the partition pins and across the hierarchy are missed
and stand as open items. Clock pin slew is 34.0 ps at TT (run p, sign-off
``clocks``). ``reg_clk`` reaches its 87 registers 125.4 to 143.3 ps after its pin
at SS (run p, clock report).

Shim links
----------

Each port's shim exchanges lanes with the block in one cycle: a shim register
launches at one ``clk`` edge and the block's input register captures at the next,
and the same holds outbound. The port budgets of the top count from the mean
arrival of ``clk`` at the block's registers, so the shim's clock tree must be
built to place its registers at that arrival (592.6 ps at SS on run p). Sign-off's
``clocks`` check, which holds the block's port registers near that mean, passes on
run p.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - shim's share, max
     - shim's share, min
   * - ``rx<k>_data``, ``rx<k>_valid``, ``rx<k>_round``
     - into the block
     - 365 ps from the shim's edge to the pin
     - 0 ps
   * - ``tx<k>_ready``
     - into the block
     - 410 ps
     - 0 ps
   * - ``tx<k>_data``, ``tx<k>_valid``, ``tx<k>_round``
     - out of the block
     - 365 ps from the pin to the shim's setup
     - 0 ps

The setup uncertainty is 30 ps and the hold uncertainty 8 ps, with 5% derates on
cells and nets. On run p the block does not yet meet its own side:

- Output setup misses by 22.8 ps at SS on 107 of 853 outputs (``tx0_data[21]``
  at worst), so the shim keeps about 342 ps there instead of 365 ps.
- Hold misses by 10.4 ps at FF on 170 endpoints of the shim inputs
  (``tx3_ready`` into ``u_port3`` at worst), so the shim's minimum delay on those
  inputs must be at least 10.4 ps.

Both figures come from sign-off's ``slack`` on run p (``xc_top_p_final``), which
times the partitions by the Liberty views of the third build. The flat timing of
run p with the third partition build (``make check-flat-timing``) reads +4.0 ps at
worst on the outputs across the boundary and -47.1 ps of hold at FF on
``tx0_ready``. With the views of partition build p, as the base views pair them,
``tx1_ready`` and ``tx4_ready`` into the middle column miss setup by 47.9 ps at SS
(read back in ``sta``, run p's views record), so the shim keeps about 362 ps there
instead of 410 ps.

The inbound shim must also place its round markers within the jitter limit and
deliver a round's ten transfers within 14 cycles of its marker (specification,
section Ingress interchanger). The outbound ready may follow any
pattern.

Resets
------

``rst_n`` (``clk``) and ``reg_rst_n`` (``reg_clk``) are active low, asserted
asynchronously and released through a two-stage synchronizer of their own domain
inside the top. They may be asserted together or alone, in any order and from any
state.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ports after release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - inbound transfers are taken from edge R+4, ``tx<k>_valid`` is low until
       edge R+6, with which the first transfer, issued at R+5, enters the output
       FIFO, the first fabric round reads at edge R+16
   * - ``reg_rst_n``
     - 40 ``reg_clk`` cycles
     - ``reg_ack`` stays low until a request is acknowledged after edge R+3 of
       ``reg_clk``

Edge R is the first ``clk`` or ``reg_clk`` edge at which the synchronizer captures
the pin high again. The minimum lengths cover the synchronizers, the reset pipeline
to the partitions and the register handshake (specification, section Clocks and
resets). A register request is acknowledged only while both domains are out of
reset.

Scan
----

``xc_top`` has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west
edge. Each top chain passes through three of the 48 partition chains (eight per
partition), with lockup latches where a chain changes clock or crosses a level.
The flow writes the order of each chain, with the elements that invert, to
``scan_chains.txt`` beside the routed database.

To shift:

- hold ``scan_mode`` and ``scan_en`` at 1, and ``rst_n`` and ``reg_rst_n`` high,
- run ``clk`` and ``reg_clk`` together at 10 ns,
- drive ``scan_in`` at most 2.5 ns after a rising edge and sample ``scan_out`` in
  the last 2.5 ns before the next one, as the ``shift`` constraints assume,
- shift for the longest chain, 3,076 cycles on run p.

In functional mode ``scan_en`` and ``scan_mode`` must be 0. ``make
check-scan-xc_top`` on run p shifted a pattern through all 16 chains (3,073 to
3,076 flops, through the partitions of the third build) with no wrong or unknown
bit. Capture cycles and test patterns are not covered by any run.

Caveats
-------

- The design is not signed off. The open items are in the project's pending list.
- The SRAM macro has a typical view only, so every timing figure through it, at
  either level, is an estimate.
- The top's figures rest on the partition's Liberty and LEF abstract, so they are
  estimates too.
- The base views of the first ``make views`` pair top run p, whose GDS holds the
  partition of the third build of the frozen RTL, with partition build p (RTL of
  commit 020ee42). The top has not been built on build p.
- Not measured on run p or build p, and left out here: the top's power and any
  figure of the ECO revision. No run has derived the pitch of the chip's M8 straps
  over ``xc_top``.
