xc_top: partition clock trunk and hierarchy balance
===================================================

The top was built again on an abstract written from the partition's clock tree
(``4_cts`` of commit 8750815 with placement density 0.75, ``make abstract-xc_port``
with ``XC_STAGE=4_cts``, one corner a session). Its clock pin now shows the tree's
root (17.4 fF) and its clock-tree-path arcs the partition's own insertion, 209.7 to
292.0 ps at the slow corner and 130.5 to 189.0 ps at the fast one. The run-time
copies of the views therefore pass unchanged. The partition has not been routed,
so every figure here is an estimate, and the routed partition's insertion can
differ by some tens of picoseconds.

Stock tree on the new abstract (run g)
--------------------------------------

With the partitions' clock pins on the clock net, the tree builder put them on its
macro tree together with the 156 clock gates, and then delayed the register tree
to match their insertion::

    [INFO CTS-0011]  Clock net "clk" for macros has 162 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 7926 sinks.
    [INFO CTS-0036]  inserted 108 delay buffers

The pin of ``u_port5`` was reached 607 ps after the clock port, through a last
wire with 359 ps of slew, and the top's registers 770 ps after it. Repair after
the tree inserted 7,937 hold buffers. At global route the worst setup path ran from
the exit lockup latch of a partition chain into a plane register (-247.9 ps).

Own trunk and root delay (run h)
--------------------------------

The partitions' clock pins now leave the clock net ahead of the tree
(``flow/xc_top/pre_cts.tcl``) and get a trunk of their own after it
(``flow/xc_top/post_cts.tcl``). It runs from a BUFx16f beside the west pin along
the middle of the spine to the die centre, and from there to each column with two
more stages, the middle column's two stages standing at the centre. Each column
tap feeds a BUFx16f beside the clock pin of the partition above and the one
below. The script then compares the mean arrival of the partitions' registers
(pin arrival and the mean of the abstract's two arcs) with that of the top's
registers, and puts a chain of BUFx4 at the root of the earlier tree.

The first form sized the chain at a nominal 18 ps a stage and overshot::

    [INFO FLW-0951] clock means before balance: partitions 630.8 ps, registers 420.1 ps
    [INFO FLW-0952] clock balance: 12 buffers ahead of the register tree
    [INFO FLW-0953] clock means after balance: partitions 621.4 ps, registers 727.6 ps

The script now builds a trial chain, measures the delay of one stage and builds
the chain again from that figure.

Figures of run h after global route, from ``flow/xc_top/report_clock.tcl`` in
sign-off's functional mode with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - target
     - run h, SS
     - run h, FF
   * - top pin to partition clock pin
     - 280 ps
     - 385 (middle column) to 512 ps
     - 283 to 394 ps
   * - top registers, mean (min, max)
     -
     - 752.6 ps (666.6, 948.7)
     - 493.2 ps (413.2, 630.8)
   * - top register skew
     - 100 ps
     - 282.1 ps
     - 217.6 ps
   * - hierarchy, min to max sink
     - 600 ps, 100 ps skew
     - 594.9 to 948.7 ps (353.8 ps)
     - 413.2 to 630.8 ps (217.6 ps)
   * - port registers from the mean
     - 30 ps
     - 73.0 ps (17 registers)
     - 66.6 ps
   * - setup WNS
     -
     - -197.0 ps
     -
   * - hold WNS
     -
     - -59.8 ps
     - -139.0 ps

The trunk stages take 40 to 50 ps each at the slow corner, and wire adds 20 to 30
ps over 112 um. The middle column's pins are 125 ps earlier than the outer ones,
since its two stages have no wire between them. The top's own register tree
spreads over 282 ps, which is most of the miss across the hierarchy.

The worst setup path at global route was again a scan path from a partition's exit
lockup latch, now -199.8 ps: the partition's chain left into a plane register more
than 100 um away, because the top's registers sat in the west and middle of the
spine. Repair after the tree had removed the buffers on that wire, which was left
at 724 ps of slew.

Column fences (runs i and j)
----------------------------

Fences were tried next: each plane's column logic (1,254 cells a column, names under
``g_column[k]``) in an inclusive region over the spine under its two partitions. In
run i the placer's overflow started below its timing-driven thresholds, so both
timing-driven rounds started at the first iteration on the unspread cells, and the
first had not ended after 25 minutes; the run was stopped. Run j placed without the
timing-driven rounds (global placement 8 minutes), but detailed placement failed
after 31 minutes::

    [INFO DPL-0035]  u_plane1/wire8660
    [ERROR DPL-0036] Detailed placement failed.

The repair buffers on the column nets belong to no group and could not be legalized
around the regions. The fences were withdrawn, and the routed top comes from run h.
The plane registers are therefore not yet placed per column.

Changes after run h
-------------------

These are committed but were not in run h, whose placement and tree came from the
scripts as they stood before:

- The balance chain is sized in two rounds, from a measured stage delay.
- Slew repair runs ahead of timing repair after the tree, with buffer removal off.
- The register port's flops follow the first partition chain's group of flops
  instead of leading the chain, where ``scan_in[0]`` met a synchronizer's first stage
  (-56.4 ps on a crossing's maximum delay in run h). Each scan port meets a buffer
  beside its pin.

Runs g and h already had the new chain order between partitions: each partition
chain is followed by the top's flops nearest its exit.
