Across the hierarchy: run t findings, trials u1 and v1
======================================================

Build t and top run t are the routed databases of the release run of 829ff3a.
Three of the top's open items come from the clock trunk and the port budgets
rather than from either level alone: the trunk's slew, the skew across the
hierarchy, and flat timing. We read them on those databases and tried the fixes
at the tree stage and global route, on the placements of the release run of
864486b (build u and top run u, still running at the time).

Flat timing of build t and run t
--------------------------------

``scripts/flat_timing.py`` on both final databases and their SPEF ended this time
(42.6 min on one core, 9.4 GB)::

    func  slow setup WNS      -0.2 ps  TNS        -0.5 ps
    func  slow hold  WNS      14.1 ps  TNS         0.0 ps
    func  fast hold  WNS     -19.5 ps  TNS      -766.6 ps
    shift slow setup WNS    4129.1 ps  TNS         0.0 ps
    shift slow hold  WNS      27.9 ps  TNS         0.0 ps
    shift fast hold  WNS      -8.3 ps  TNS       -63.3 ps

The setup miss is the partition's own ``tx_ready`` path (-2.1 ps in build t's
sign-off). Every hold miss is a top input into a partition register, worst
``rx4_data[67]`` into ``u_port4/u_inbound/write_lanes[67]``, where sign-off's
Liberty view of the partition read the top's hold at FF as met (+3.9 ps). In the
flat session the input budget counts from the flat mean register, a register of
``u_port2`` at 342.2 ps (early), and the capture register in ``u_port4`` sits at
397.7 ps (late). Both latencies run through the trunk, whose drop alone takes
125 to 141 ps at FF, and OpenSTA gives an input's reference pin no common-path
credit, so each carries its whole OCV derate::

     124.60  138.77 ^ clock_trunk_centre/Y (BUFx16f_ASAP7_75t_SL)     launch reference
     140.90  157.35 ^ clock_trunk_centre/Y (BUFx16f_ASAP7_75t_SL)     capture
     -19.46   slack (VIOLATED)

The trunk's drop
----------------

The drop from the buffer under the ``clk`` pin to the spine was planned as one
stage of about 155 um on M7 over ``u_port1``. Global route never took it: the
routed net (``clock_trunk_0_net``) is 374 um long, 217 um on M6 and 156 um on M5,
east along the north channel, down the channel between ``u_port1`` and
``u_port2`` and back west along the spine. From run t's SPEF its path resistance
is 5.76 kOhm and its Elmore delay 99 ps, which gives the 347.6 ps of slew at
``clock_trunk_centre/A``. Routed alone on the tree-stage database of run s,
global route takes the same path with the clock layers set to M5-M7, M6-M7 or
M2-M7, so it sees no vertical capacity over the partition on any layer.

With the same SPEF at SS, without derates and with the clock port driven
ideally, the six partition ``clk`` pins read 290.0 to 303.1 ps, the west column
(``u_port0``, ``u_port3``) 12 to 13 ps after the east one, against the
specification's 250 ps and 10 ps.

The drop now follows that path in three stages, with an SLVT BUFx16f at each end
of the channel (``clock_trunk_1``, ``clock_trunk_2``).

Entry lockups
-------------

The earliest sinks of the hierarchy in run t are the 32 entry lockup latches
ahead of the partitions' scan inputs, which ``flow/xc_top/lockup_clock.tcl`` had
moved onto a buffer on their partition's clock leaf. With run t's SPEF at SS
and without derates they stand at 343 to 358 ps, the next top sink at 504.5 ps.
That move was made for run h, whose register tree was 350 ps after the
partition pins. The register tree is now balanced to the partitions' registers,
and the partition's own sign-off reads its scan inputs with 80 ps of slack at
their 550 ps budget, so the latches stay on the register tree and the move is
gone.

Port margins in the partition
-----------------------------

After placement of build u (ideal clocks) the ``tx_ready`` path met by +0.2 ps,
with RVT and LVT cells still on it. A port budget counts from one register at the
mean arrival, so once the tree is built the path loses the OCV derate of both
latencies and the capture register's offset from the mean, about 36 ps. The
flow's constraints now ask 25 ps more of every port budget until the tree is
built, and 30 ps more hold of every input throughout (the flat misses above).
Sign-off reads the constraints without either.

Results at global route
-----------------------

Trial v1 placed build u's floorplan with the new constraints and ran the tree
and global route at 4 threads; trial u1 ran the tree and global route on run u's
placement with the new trunk and the lockups left on the register tree. Slack
figures are OpenSTA's at SS with global-route parasitics, from the same script
for both columns.

.. list-table::
   :header-rows: 1

   * - figure
     - build u
     - trial v1
   * - ``tx_ready`` path after placement (ideal clocks)
     - +0.2 ps
     - +6.6 ps (-18.4 ps against the 25 ps margin)
   * - ``tx_ready`` path at global route
     - +0.8 ps
     - +25.1 ps
   * - worst setup at global route
     - -32.5 ps
     - -35.5 ps
   * - flow's repair at global route: WNS, TNS, endpoints
     - -20.0 ps, -53.5 ps, 19
     - -20.5 ps, -148.7 ps, 390
   * - worst hold after the repair, with the flow's margins
     - +20.0 ps
     - +3.8 ps (inputs carry 30 ps more)
   * - utilization, overflow
     - 54%, 0
     - 54%, 0

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics, SS, no derates)
     - run u
     - trial u1
   * - partition ``clk`` pins
     - 360.9 to 366.2 ps
     - 314.5 to 317.3 ps
   * - worst trunk slew
     - not read
     - 122.7 ps (``clock_trunk_2/A``)
   * - top registers
     - 610.8 to 663.0 ps
     - 564.2 to 616.4 ps
   * - entry lockups
     - 428.4 to 648.8 ps
     - 602.0 to 632.9 ps
   * - flow's repair at global route: WNS
     - -36.4 ps (``u_port2/tx_ready``)
     - -32.9 ps (the same)
   * - overflow
     - 0
     - 0

The top's figures are read on the partition's tree-stage view, and global-route
parasitics put run u's pins about 55 ps after what run t's routed SPEF gave for the
same trunk, so they compare the two trunks and do not forecast the routed
insertion. In trial u1 the entry lockups are the latest top sinks, up to 17 ps
after the latest register.

Entry lockups on a leaf at the mean (trial u3, reverted)
--------------------------------------------------------

Trial u3 gave each entry lockup the leaf of the clk flop within 80 um whose
arrival was nearest the register mean, and moved the latch beside that flop. It
found such a flop for 22 of the 32 latches (22 of 32 within 40 um too). The ten
latches at the spine's west end have none, and they stay the latest top sinks at
617 and 633 ps. The moved latches read 601 to 608 ps, as before, and the longer
wire from a moved latch to its partition's scan input took setup at global route
to -49.6 ps (``u_port4/scan_in[4]``). The step was taken out again.

Not yet known
-------------

Neither change has been routed. The hierarchy's insertion (600 ps at most) has
no margin to spare: in u1 the latest top sink reads 632.9 ps at global route,
on estimates that read run u's pins about 55 ps late. v1's internal setup (TNS
-148.7 ps at global route, against -53.5 ps) is left to the routed
threshold-voltage ECO, as before.
