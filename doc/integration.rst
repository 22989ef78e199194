bentonite-xc integration notes
==============================

bentonite-xc is delivered as one hard macro, ``xc_top``, a die of 680.4 x 320.49 um
that holds six placements of the hardened port partition ``xc_port`` (220.104 x
110.16 um). The chip places ``xc_top``, feeds its supply straps from above, brings
the six shim links to its north and south edges, ``clk`` to its north edge above
the middle column, and ``reg_clk``, the resets, the register port and the scan
ports to its west edge. The partition's own views are handed over too, because
the top's timing and layout refer to them.

These notes say how the chip uses the block. The behaviour at the ports is in the
interface description and the specification. Every figure names the run that made
it, as the run records name them (top run ab, partition build ab and so on). The
base revision is partition build ab and top run ab of the release run of commit
ed5f33a, built on build ab's views, and both read SIGNOFF PASS. The timing,
clock, supply and scan figures below come from them. Pin and strap positions
were read on earlier runs (p, x) that share the pin and grid scripts with run ab,
as their rows say. A figure that the run of a table did not measure or record is
marked so in the table and listed at the end.

Revisions and views
-------------------

Two revisions ship. The ECO revision keeps the pins, registers, outline, macros,
every cell's place, the clock tree's cells and the top database of the base
revision. Its partition is routed again as a whole:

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
lower left corners of the partitions, read on the routed top of run p
(``xc_top_p_final``). The floorplan script, the die and the partition outline of
run x are those of run p, so run x holds the same positions:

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

The pin scripts of both levels place every pin. Run x and build x share them
with top run p and partition build p, except for the top's ``clk``, which run p
had among the west edge's pins. Elsewhere the positions read on run p and build p
(``xc_port_p_final``) hold for the databases handed over. Signal pins are
0.024 um wide on the die edge, and the top's ``clk`` is 0.032 um wide.

.. list-table:: ``xc_top``
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
     - run
   * - north
     - M5
     - shim links of ports 0 to 2 (269 each)
     - each pin straight above the partition pin it feeds, on the same track,
       between x = 6.5 and 673.9 um
     - run p
   * - south
     - M5
     - shim links of ports 3 to 5 (269 each)
     - the mirror of the north edge
     - run p
   * - north
     - M7
     - ``clk``
     - above the middle column, midway between two pairs of supply straps
     - run x, by its pin script; the coordinate was not read on run x
   * - west
     - M4
     - ``reg_clk``, resets, register port, scan (116)
     - spread evenly over the spine's height, from the bottom ``scan_out``,
       ``scan_in``, ``scan_mode``, ``scan_en``, ``rst_n``, ``reg_rst_n``,
       ``reg_clk``, then the register port
     - run x, by its pin script; coordinates not read on run x (on run p, with
       ``clk`` among them, y = 118.1 to 202.4 um)
   * - over the die
     - M7
     - ``VDD``, ``VSS``
     - vertical straps, 0.544 um wide, pitch 10.72 um per net (63 full-height
       straps per net and 8 shorter ones in the channels)
     - run p; sign-off ``ir`` of run x feeds each net over its 71 M7 pin shapes

.. list-table:: ``xc_port``
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
     - run
   * - north
     - M5
     - ``rx_data``, ``tx_data``, ``rx_valid``, ``rx_round``, ``tx_valid``,
       ``tx_round``, ``tx_ready`` (269)
     - inbound and outbound bits alternate along the edge, lane 0 to the west of
       the handshake pins and lane 1 to the east; ``tx_ready`` at x = 111.7 um
     - build p; ``tx_ready`` on build x
   * - south
     - M5
     - ``fab_out``, ``fab_in`` (396)
     - plane p under macro group p: x = 5.8 to 69.0, 78.4 to 141.6 and 151.1 to
       214.3 um
     - build p
   * - south
     - M5
     - ``clk``
     - x = 110.076 um, the middle of the edge
     - build p
   * - south
     - M5
     - ``cfg_*``, ``fab_round``, ``fab_swap``, ``rst_n``, scan (100)
     - in the gaps beside and between the plane groups
     - build p
   * - over the partition
     - M6
     - ``VDD``, ``VSS``
     - horizontal straps, 20 per net, pitch 5.4 um
     - build p; sign-off ``ir`` of build x feeds each net over its 20 M6 pin
       shapes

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
     - 0.875% (6.13 mV), the split by rail not recorded
     - build ab, sign-off ``ir``
   * - ``xc_top``
     - 2%
     - 1.713% (11.99 mV), the split by rail not recorded
     - run ab, sign-off ``ir``

Sign-off feeds each net over its M7 pins, with the power taken at the slow corner
and 1.5 mW per SRAM macro. The two levels use the whole 3%, so the drop of the
chip's own grid down to the M7 straps is not part of it and belongs to the chip's
budget. The figures assume that every M7 strap is fed, so each M8 strap should
connect to every M7 strap of its net that it crosses.

The partition takes 110.0 mW at TT on the testbench's sustained workload, 83.5 mW
of it internal power (build ab, sign-off ``power``), and the block 684.8 mW with
its six partitions (run ab). These are estimates, because the SRAM has a typical
view only.

Clocks
------

``clk`` (914 ps) enters on the north edge above the middle column, on M7, and
``reg_clk`` (5 ns, asynchronous to ``clk``) on the west edge at the spine. The
partitions' clock pins have a trunk of their own: a buffer under the ``clk`` pin,
a drop east along the north channel, down the channel between ``u_port1`` and
``u_port2`` and west along the spine to its centre, then two stages to each
column's tap, which feeds the clock pins of the partition above and the one
below. The top's own registers are clocked by a tree taken from the drop.
``reg_clk`` only clocks the register port's front end.

The trunk of run ab differs from the clock plan of the specification (section Clock
and power) in two points. Its three runs along the spine east of the centre stand
at the spine's middle, and its nets have single spacing.

The block presents the following insertion, from the ``clk`` pin of ``xc_top``
unless stated otherwise. The figures of ``make check-figures`` are routed and
extracted, at SS without derates, and those across the hierarchy come from one
timing session of run ab with build ab in place. ``make check-figures`` does not
measure the FF corner.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - SS
     - run
   * - to the partition clock pins
     - 250 ps, the six within 10 ps
     - 255.0 to 266.5 ps, 11.5 ps apart
     - run ab, ``make check-figures``
   * - to the top's registers, mean
     -
     - 512.8 ps (344.8 ps at FF), earliest and latest not recorded
     - run ab, sign-off ``clocks``
   * - partition clock pin to its latest and earliest sink
     - 340 ps to the latest sink (350 at most)
     - 315.0 ps and 257.9 ps
     - build ab, ``make check-figures``
   * - skew inside the partition
     - 80 ps
     - 57.1 ps over 6,553 sinks
     - build ab, ``make check-figures``
   * - partition clock latency and skew, as sign-off reads them
     -
     - 276.1 ps, 56.3 ps of skew
     - build ab, sign-off ``clocks``
   * - partition clock pin to its registers, Liberty clock tree path
     -
     - not read on build ab
     - build ab
   * - latest and earliest sink across the hierarchy
     - 600 ps to the latest sink
     - 551.4 ps and 466.1 ps
     - run ab with build ab, ``make check-figures``
   * - skew across the hierarchy
     - 100 ps
     - 85.2 ps
     - run ab with build ab, ``make check-figures``
   * - skew of each partition in place
     - 80 ps
     - 63.5 ps
     - run ab with build ab, ``make check-figures``

The six partition pins lie 11.5 ps apart and 5.0 to 16.5 ps over 250 ps, and
both stand as open items. The budgets across the hierarchy are met. Clock pin
slew at TT is at most 47.8 ps, within 60 ps (run ab, sign-off ``clocks``).
``reg_clk`` reaches its 87 sinks at 133.7 to 157.1 ps, 23.4 ps of skew (run ab,
``make check-flat-timing``, SS without derates).

Shim links
----------

Each port's shim exchanges lanes with the block in one cycle: a shim register
launches at one ``clk`` edge and the block's input register captures at the next,
and the same holds outbound. The port budgets of the top count from the mean
arrival of ``clk`` at the block's registers, so the shim's clock tree must be
built to place its registers at that arrival, 512.8 ps at SS on run ab.
Sign-off's ``clocks`` check, which holds the block's port registers near that
mean, passes that item on run ab.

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
cells and nets. On run ab the block meets its own side. Every slack item of
sign-off passes in func and shift mode at SS, TT and FF, with setup +11.7 ps at
SS and hold +4.23 ps at FF and +15.3 ps at SS, so the shim keeps the whole of
each share. Sign-off times the partitions by build ab's Liberty views, and build
ab by itself meets its ready budget at the partition pin (430 ps, the top's
410 ps and 20 ps for the channel).Flat timing of run ab with
build ab in place (``make check-flat-timing``, extracted) misses setup at SS by
-13.8 ps on the paths from ``tx<k>_ready`` into the partitions, so the shim
should not count on the last 14 ps of its ready share until that item closes.
Hold in place is +15.3 ps at SS and +4.2 ps at FF.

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
resets). ``reg_ack`` does not rise while the front end sees either domain in
reset. A register request whose ``reg_ack`` has not risen when the core enters
reset is carried out after the core leaves reset, and one whose ``reg_ack`` has
risen is never carried out again (interface, section Register access).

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
- shift for the longest chain, 3,086 flops on run ab.

In functional mode ``scan_en`` and ``scan_mode`` must be 0. On build ab all 8
partition chains of 816 and 817 flops shift a pattern through (``make
check-scan-xc_port``), and on run ab all 16 top chains of 3,083 to 3,086 flops do
(``make check-scan-xc_top``). Capture cycles and test patterns are not
covered by any run.

Caveats
-------

- The base revision is signed off at both levels. The open items beside
  sign-off (the partition clock pins and flat timing) are in the project's
  pending list.
- The SRAM macro has a typical view only, so every timing figure through it, at
  either level, is an estimate.
- The top's figures rest on the partition's Liberty and LEF abstract, so they are
  estimates too.
- The ECO revision's partition is build ab's fault ECO, routed again as a whole,
  and reads SIGNOFF PASS (setup +0.454 ps at SS, hold +3.41 ps at FF). Its
  figures are in the ECO's run record, and the tables above give the base's.
- The partition's Liberty views carry no OCV derate. The setup arc from
  ``tx_ready`` is 127.1 ps on build ab, where the flat path with the 5% derates
  needs about 160 ps, so the top's timing through the views is about 30 ps
  better than flat timing on those paths. Flat timing at SS misses setup by
  -13.8 ps there in the base revision and by -17.2 ps in the ECO revision.
- The views were written by ``make views-base`` from build ab and run ab and by
  ``make views-eco`` from the ECO partition and the ECO top: 22 files each in
  ``build/views/base`` and ``build/views/eco``, with ``manifest.csv``, which
  gives each file's source and hash.
- Not measured or not recorded on run ab or build ab, and marked so above: the
  top's earliest and latest register arrivals, the partition's Liberty clock
  tree path, and the ECO revision's clock and supply figures. No run has derived the pitch
  of the chip's M8 straps over ``xc_top``.
