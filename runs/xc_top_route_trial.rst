xc_top: clock tree and routing on the placed partition's abstract
=================================================================

The top was synthesized, placed, given its clock tree and globally routed, and its
detailed routing started, with six copies of the partition abstract written from the
partition's placement (``3_6_place_repair_timing``). That partition has no clock
tree yet, so every figure below rests on an abstract without one and is an estimate.
The die is the trial's 680.4 x 320.5 um, with the 220.1 x 110.2 um partition
outline.

Placement
---------

Synthesis gave 40,004 cells besides the partitions. Placement met setup at ideal
clocks with 9.7 ps to spare, the worst path ending on ``u_port5/tx_ready``, where
the partition's own setup arc takes 404 of the 914 ps. Global routing at placement
showed no overflow. A later stage target synthesized and placed the top again,
because a partition RTL file had changed in the meantime (40,003 cells), and the
clock tree starts from that second placement. The layout picture
(``xc_top_place.png``, first placement) still shows the planes in the west and
middle thirds of the spine and the east third empty.

Clock tree, run 1
-----------------

The stock tree builder, given the partitions and the top's registers on one clock,
chained 2,940 delay buffers (13.8 ns) ahead of the register tree, and repair after
the tree started at -13.5 ns::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 2940 delay buffers
    4963.16         network latency u_port2/clk

The abstract gives the partition's clock pin its whole clock net, 2,883 fF at the
slow corner and 3,265 fF at the fast one, because the placed partition has no tree
to isolate it. Its clock-tree-path arcs give 0 ps (min) and 1,522 ps (max) at the
slow corner, which describe that unbuffered net rather than an insertion delay. The builder balanced
the register tree against a macro tree that spent about 5 ns charging those pins.
No top can clock such a pin, so the run was stopped.

Clock tree, run 2
-----------------

The partitions' clock pins were taken off the clock net before the tree and each
driven afterwards by a BUFx16f from the tree net nearest in arrival to the target.
With the east third of the spine empty, the tree did not reach ``u_port2`` and
``u_port5``, and the pins landed 129 to 517 ps after the clock port, a spread of
389 ps between partitions. An earlier form of the hook that also offered the clock
port's own net put the pins at 455 to 1,063 ps, since the wires from the west edge
loaded the whole tree. Both runs were stopped and the hook withdrawn.

Clock tree, run 3
-----------------

From the tree on, the flow now reads run-time copies of the corner views
(``flow/xc_top/clock_pin_view.py``) in which a clock pin above 100 fF is set to 5 fF
(a BUFx16f input and its wire) and the clock-tree-path arcs to zero. A view written
after the partition's tree passes unchanged. The stock builder then added 36 delay
buffers. The trunk runs from the west pin to a root buffer at the centre of the
registers, and the partitions sit on the macro tree, balanced against the registers
because the patched view gives no insertion.

Figures at the slow corner. Run 1 was read in a session of its own after the tree,
run 2 from the hook's own lines, run 3 from ``flow/xc_top/report_clock.tcl`` on
``4_1_cts`` in functional mode, all with placement parasitics.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - run 1
     - run 2
     - run 3
   * - delay buffers from the tree builder
     -
     - 2,941
     - 11
     - 37
   * - top pin to partition clock pin
     - 280 ps
     - up to 4,963 ps
     - 129 to 517 ps
     - 534 to 573 ps
   * - top registers, mean (min, max)
     -
     - up to 14,350 ps
     - 391 ps (mean)
     - 524 ps (482, 616)
   * - skew, top registers
     - 100 ps
     -
     -
     - 134 ps (119 at FF)
   * - port registers from their clock's mean
     - 30 ps
     -
     -
     - clk 51.4 ps (17 registers), reg_clk 9.7 ps
   * - setup WNS, SS, after repair
     -
     - -13,545 ps (stopped)
     - (stopped)
     - -358.4 ps (the flow's -335.9 ps on 47 endpoints)
   * - hold WNS, FF, after repair
     -
     -
     -
     - -77.8 ps
   * - hold buffers after the tree
     -
     -
     -
     - 6,584

The clock port's net alone costs 224 ps before the first branch, because the root
buffer stands among the registers, away from the west pin, and repair split the
wire with two SLVT buffers. The register tree below it is seven to eight levels deep. Balanced to an
insertion of zero, the partitions' pins follow the register mean, so the 280 ps
target for the pins can not be judged on this abstract. The top's own registers
already reach 616 ps, above the 600 ps that must cover every sink, before any
insertion inside the partition is added.

Routing
-------

Global routing after the tree had no overflow (M2 at 23%, M6 at 12%, M7 at 0.02%) with
869 mm of wire. Repair at global routing left setup at -308.9 ps on 40 endpoints,
led by ``u_port1/scan_in[7]`` (below), and inserted 1,079 hold buffers, leaving hold
at -32.3 ps on ``u_port5/tx_ready`` in the flow's own mode. Global routing took 18
minutes. The kit's technology LEF has no antenna rules, so the antenna repair after
global routing found nothing::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Detailed routing was started at 23:45 on four threads. The process ended during
its third pass at about 01:20, killed before it finished, and was not restarted,
since setup at global route was 309 ps short. Its first pass left 18,308 violations after 41 minutes
(peak 16 GB), most of them end-of-line keep-out, shorts and spacing on M2 and M3.
The second pass took 46 minutes and left 2,416, with M1 and M3 spacing the largest
group::

    [INFO DRT-0199]   Number of violations = 18308.
    eolKeepOut           0   3948      0    623      0    307      0     15      0      3      0      0
    Short                0   1859     82    366      9    141     22     26     18    131      2      0
    [INFO DRT-0199]   Number of violations = 2416.
    Metal Spacing      415     43      0    374      0     22      0      5      0

Failing paths
-------------

Every setup miss after the tree is a scan path in functional mode. The worst runs
from the exit lockup latch of ``u_port2``'s chain 0, launched on the falling edge,
through 371 ps of buffered wire into ``u_port1/scan_in[7]``. That leaves half a
cycle for a path that the chain order takes from one partition to the next. The
partition's views keep their scan inputs' arcs whatever ``scan_en`` is, so the top's
functional mode times this half-cycle path as well. The chain order
(one partition's chain feeding a top flop near it rather than another partition)
is the fix, in the stitching script.

Hold at FF in functional mode fails by up to 77.8 ps on ``u_port0``'s shim inputs
(``rx0_data``, ``rx0_valid``, ``rx0_round``, ``tx0_ready``). The flow times its
own constraints with the scan controls free, and there the mean arrival is taken at
``u_plane1/g_column[1].select_block[0][120]``, while the functional mode takes it at
``u_assigner/free1[0]`` (572 ps at SS). The input budgets therefore start at
different times in the flow and at sign-off, and the flow did not repair these
inputs. Why the two modes pick registers that far apart is not settled.

Next run
--------

- A partition abstract written after the partition's tree, so that its clock pin
  shows the tree's root and its clock-tree-path arcs the real insertion. The
  run-time copies then pass unchanged and the builder balances against it.
- A trunk of its own from the west pin along the spine, so that the 224 ps before
  the first branch goes, and column regions for the plane registers, so that the
  tree covers all three columns.
- The chain order between partitions, above.

Not done
--------

Detailed routing, the finished database, the GDS and the routed picture do not
exist yet, so no sign-off run was made on this top. The clock figures above rest on
placement parasitics and on a partition abstract without a tree, and are
estimates. Flat timing across the hierarchy was not run.
