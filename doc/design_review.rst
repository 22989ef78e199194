Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second review of the plan found five more cases
(S1 to S5). Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Runs are those of the
top-level testbench (``tb/xc_top_tb.sv``, listed in ``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two output entries serve 2 transfers in 3 cycles (0.667 per cycle)
       against the line's 10 in 14 (0.714), so the throughput tops out at 8.0
       blocks per cycle.
     - serious
     - The loop issues against credits that count transfers in flight; the
       output FIFO holds 4 transfers (decision to FIFO write is 1 cycle, a
       transfer holds its credit 3 cycles).
     - run ``workload``: ``FIGURE blocks_per_cycle``; FIFO assertion in the
       bench
   * - R2
     - The decision through client select, position increment, map lookup and
       a 126-word class read is about 22 gate levels (880 ps) against about
       730 ps.
     - serious
     - Each client keeps the locations of its next blocks in flops, refilled
       outside the loop; the loop reads only those and the class bits.
     - trial synthesis of the adaptation unit at SS (runs/); the paired-slot
       deletion case in run ``rates``
   * - R3
     - At 2 rounds the ingress window is one cycle wide; at 3 a marker 13 then
       15 cycles apart slips.
     - serious
     - ``ROUNDS`` is 3 or 4 (elaboration refuses other values); the boundary
       is chosen in the middle of the window at alignment and kept until a
       slip; the jitter limit is stated for each value.
     - run ``inbound``: phase sweep over all 14 phases with no slip
   * - R4
     - A stopped inbound link makes the planes replay the ring rounds, so
       frames repeat with good FCS.
     - serious
     - Each ring round records its inbound round number and a complete flag;
       a missing or incomplete round sends error blocks and counts a slip.
     - run ``inbound``: link stopped for 10 rounds, rounds delivered late
   * - R5
     - A client in local fault never has idles; at -100 ppm its fill reaches
       the top of the ring and old headers go out with new payloads.
     - serious
     - A client whose lag reaches DROP drops one round and counts an
       overflow, in both revisions.
     - run ``fault``: fault-only client at a slow line beside clean clients;
       ``fault_eco``, the same run on the ECO revision
       (``designs/xc_top_eco.json``), shows deletions and no overflow;
       ``fault_sets`` and ``fault_sets_eco`` at 100 ppm; ``fault_plane2`` and
       ``fault_plane2_eco`` on plane 2 of every egress port
   * - R6
     - Class flops written a cycle after the SRAM let a drained client delete
       a data block as idle.
     - moderate
     - Class and header flops are written from the ``fab_in`` register at the
       SRAM's address and edge; a block is available from 3 cycles after its
       write.
     - model check of reads against writes; run ``rates``
   * - R7
     - A connect onto a live egress slot is accepted, and repeated commands
       push a port past 19 busy middle slots.
     - moderate
     - Owner tables per calendar slot and side; a connect to a used slot or a
       disconnect of an unused one is refused with a status code.
     - run ``connect``: connects onto used slots, repeated connect, random
       connect and disconnect
   * - R8
     - End-to-end transit is about 4.3 rounds at 3 rounds, above the stated
       transit.
     - moderate
     - The transit requirement is read per interchanger; the end-to-end bound
       is derived in cycles in the specification.
     - every run: ``FIGURE max_transit_cycles`` against the bound
   * - R9
     - A 60 um spine cannot carry 1,188 plane wires plus four ``cfg`` buses.
     - moderate
     - One shared ``cfg`` bus with a partition select; a spine of about 85 um.
     - top global route (open until the top is routed)
   * - R10
     - An outline sized on synthesized area lands near 57 to 61% after scan,
       the tree and repair.
     - moderate
     - Utilization is measured on the routed partition; 150 x 75 um first,
       corrected from the first routed run.
     - floorplan check in CI; utilization of the routed partition
   * - R11
     - Ports keep working for some cycles after a reset pin falls, and
       ``reg_ack`` can rise inside ``reg_rst_n``.
     - moderate
     - Assertion and release latencies are stated per clock; "in reset" is
       defined by them; minimum lengths cover them.
     - runs ``reset_core`` and ``reset_transfer``: each reset alone, at minimum length, in each cycle of
       a transfer, and an access in the first cycle after release; run
       ``reset_access``: a read and a connect met by a core reset of minimum
       length around their acknowledge
   * - R12
     - The client table had no shadow copy, so a slot moved between clients
       would not switch with the maps.
     - moderate
     - The client table has active and shadow copies and swaps with the maps.
     - run ``connect``: a slot moved between two live clients
   * - R13
     - A client's blocks of one round are written in middle-slot order, so a
       count can take in its second block before its first is written.
     - serious
     - Availability is judged per block from its own write edge (lag at least
       t + 9); no count covers an unwritten block.
     - run ``rates``: the connect order of the finding with a fast line
   * - S1
     - One commit disconnects two clients and gives the freed middle slot to a
       new source; the new client's refills point at old rounds that hold the
       other client's traffic.
     - serious
     - Every client whose slots' client-table or egress-map entries were
       written since the previous swap restarts at the swap round; old unread
       blocks are discarded and its slots send idles until round Fs is in
       band.
     - run ``connect``: the reuse case of the finding
   * - S2
     - The overflow check guarded the oldest block, but a later block of the
       same round in an earlier middle cycle is overwritten first.
     - serious
     - The drop is judged on the lag of the head's round against the first
       write of that round (middle cycle 0), so every block of the round is
       read before any is written again.
     - run ``fault``: two-slot fault-only client with its first block at
       t = 13 and its second at t = 0
   * - S3
     - At 3 rounds, counting a round's blocks only after its last write leaves
       a one-slot client no working fill band.
     - serious
     - Each block counts from its own write; the band is on the lag, the same
       for every client, with constants derived for a one-slot client.
     - run ``rates``: one-slot clients at a slow and a fast line; run
       ``adapt_span``: a two-slot client whose reads stand 13 cycles of lag
       apart, with its idles or gaps at one of them, at lines 100 ppm slow
       and fast
   * - S4
     - A command that waited for a swap could clear a shadow entry before
       every stage had taken the swap.
     - moderate
     - The commit is acknowledged only when every stage has taken the swap
       (E(Fs) + 28), and requests are handled one at a time, so no command
       meets a pending swap.
     - run ``connect``: commands issued right after a commit
   * - S5
     - A client paired out of order (ingress 2 to egress 5, 7 to 3) is
       accepted and every frame is reordered.
     - serious
     - The commit checks that each client's slots come from one ingress port
       in ascending order, and refuses the commit with code 5 otherwise.
     - run ``connect``: the pairing of the finding is refused

Review of the corrected sizes
-----------------------------

The corrected plan puts about 70,000 cells in each partition, places the
partition in a trial outline of 220 x 110 um and the top in a die of 680 x 320
um, and keeps ``ROUNDS`` at 4. A review of that plan found five more cases (S6
to S10). Its wire and clock figures are hand estimates from the ASAP7 SS
Liberty tables (0.63 V, 100 C) and the kit's layer RC, and its cell areas
follow from the trial placement's 50.5% (0.135 um2 per synthesized cell), so
all of them are estimates. No flow was run for it. The plane path across the
wider die, the spine's tracks, the channel widths, the edge pin counts and the
output FIFO's credits were worked through and gave no case. The static IR drop
shares (1% and 2%) add up to the 3% allowed, and the plan gives no strap pitch
from which more could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S6
     - The specification (section Sizes) corrects the partition to about 70,000
       cells, but the specification's size limit for the partition is 1.5 x
       38,000 = 57,000 synthesized cells. At ``ROUNDS`` = 4 the 69,660 cells
       are 12,660 (22%) over it and at 3 the 68,737 are 11,737 over, so the
       partition fails sign-off at either value. The top's 40,000 cells are
       within its 54,000.
     - serious
     - None is known that is shown to fit. The adaptation unit must come down
       from about 51,000 to about 38,200 cells (57,000 less the other 18,660
       and the 150 of the late change). A first candidate is the structure that
       section Timing budgets and margins describes, with positions and
       successors resolved at refill outside the loop, in place of the eight
       20-way slot lookups per lane and cycle that section Sizes describes
       (about 8,800 cells). Trial synthesis decides it, and the outline and die
       are then derived again (about 200 x 100 um at 54%).
     - check ``size`` of the partition's sign-off; trial synthesis of the
       restructured unit (runs/)
   * - S7
     - The macro row (8.36 x 28 um macros) across the middle of 220 x 110 um
       leaves two bands of 220 x 41 um (9,020 um2 each). The north band must
       hold the adaptation unit, about 51,000 cells or 6,900 um2, which is 76%
       of the band and 80% with the FIFO and port registers (64% even with both
       free ends of the macro row). The other 18,660 cells leave the south band
       at most 28% full. Placement evens out the density, so the unit spills
       through the 7 um channels into the south band and the loop crosses the
       macro row.
     - moderate
     - Set the macro row's height from the cell area of each band, not the
       middle. At the present size a north band of about 62 um and a south band
       of about 20 um put them near 53% and 51%. Derive it again after S6 and
       check each band's density at global placement.
     - trial placement of the partition (runs/); floorplan check in CI
   * - S8
     - The top's ``clk`` pin is on the west edge at the spine, and the clock
       pins of ``u_port2`` and ``u_port5`` are about 565 um east along the
       spine and 42 um across it. M6 is the top's highest horizontal layer, and
       its best repeated single-width wire at SS is 0.42 to 0.47 ps/um (INVx13
       to BUFx12f). The bare route then takes 240 to 265 ps, and 283 to 308 ps
       with the pin's driving cell (about 25 ps) and the leg across the spine,
       against 280 ps from the top pin to a partition pin and before any
       branching. The partitions are left less than their 320 ps of the 600 ps.
       In the earlier die of 470 x 250 um the same route was about 210 ps.
     - serious
     - Put ``clk`` on the north edge over the middle of ``u_port1``, take it
       down on M7 (which the partitions leave free) to the middle of the spine
       and branch east and west on M6. The farthest partition pin is then about
       430 um away (about 210 ps), with the first buffer in the north channel
       since no repeater can stand over ``u_port1``. A double-width trunk from
       the west pin gives about 250 ps and leaves only 30 ps for branching. The
       six partition pins must match within 20 ps, because each copy may spread
       its sinks over 80 of the 100 ps allowed across the hierarchy.
     - top clock tree run: insertion at every partition ``clk`` pin against 280
       ps and their spread against 20 ps (runs/); flat insertion against 600 ps
   * - S9
     - The loop's budget (838 ps before clock-to-output and setup) leaves out
       the partition's skew limit (80 ps), the derate on the unshared clock
       branches (about 20 ps) and wire. At 6,900 um2 in a 41 um band the unit
       is 170 to 220 um long, so a path from one client's state through both
       lanes' decisions to another client's state at the far end runs 170 to
       300 um, or 70 to 210 ps at 0.42 ps/um (M6) to 0.70 ps/um (the kit's mean
       signal RC). With a scan flop's 115 ps clock-to-output and 30 ps setup at
       SS, the logic gets 380 to 520 ps, or 9 to 13 levels at the 40 ps a level
       of R2. Paths into the egress read addresses also lose the 40 ps by which
       the macros are clocked early and the macro's 50 ps setup (an estimate on
       the typical-only model). The plan gives no level count for the
       restructured loop.
     - moderate
     - State the loop's budget with these terms and its level count. Keep the
       loop compact, with the client state and both lanes' decisions in the
       middle of the north band and the six egress copies in the middle of the
       macro row. The egress write from ``fab_in`` keeps over 500 ps of slack
       when it crosses the row.
     - trial placement of the partition: the loop's worst path at SS with its
       levels, wire length and slack (runs/); setup at SS in sign-off
   * - S10
     - The specification (section Floorplan) still gives a die of about 470 x
       250 um, which cannot hold three partitions 220 um wide (660 um), and at
       220 um its macro row of 100 um and six 7 um channels leaves 78 um
       unplaced. Section Sizes gives 680 x 320 um.
     - minor
     - Derive the die in section Floorplan from the corrected outline (3 x 220
       um and four 5 um channels, 2 x 110 um with the 85 um spine and two 7.5
       um channels) and place the macro groups along the wider row.
     - floorplan check in CI

Review of the clock plan
------------------------

The clock plan changed after the routed databases of build p and run p: sinks
are defined, early partition registers are delayed after the tree, the SRAMs are
clocked at the mean of their drivers, the exit lockups sit at the mean, and the
top's pins are equalized. A review of that plan, given the requirements and the
specification only, found five cases (C1 to C5). Its delay figures are hand
estimates from the ASAP7 LVT Liberty tables at SS and FF and the platform's layer
RC, with wire delay taken as equal at both corners.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With ``clk`` on the west edge the east pins are about 605 um of route
       away and arrive at 315 to 325 ps at SS with the trunk on M7 (410 to 420
       ps on M5), so with 340 ps inside a partition the hierarchy reaches 610 to
       760 ps against 600 ps. The routed top of run p read 341 to 363 ps at the
       outer pins.
     - serious
     - ``clk`` moves to the north edge above the middle column and the trunk
       reaches each column in 225 um (estimated 246 ps on M7).
     - ``make check-figures`` on the routed top: pin arrivals and insertion
       across the hierarchy
   * - C2
     - The west and middle taps were to be matched to the east by delay cells,
       whose delay at FF is 0.55 to 0.65 of that at SS, while the east path is
       a third wire. Within 10 ps at SS, the west pins would be 14 to 34 ps early
       at FF.
     - moderate
     - The columns are balanced by construction: the same two stages and 225
       um of wire to each tap, the middle column's run out and back. Delay cells
       only trim the few picoseconds left.
     - top clock tree log (FLW-0957) at SS; pin arrivals at FF from the
       routed top's clock report
   * - C3
     - Hold from a top plane register into ``fab_in`` at FF: about 27 ps of
       margin at zero skew, less up to 45 ps of derate on two unshared clock
       paths, 19 ps for a port register 30 ps off the mean and 7 to 27 ps of
       column offset, so -18 to -64 ps before repair.
     - moderate
     - Hold on the fabric paths is repaired at the top, with 40 ps more hold
       uncertainty at the registers that capture a partition output (flow only),
       and the column offset is removed by C2. Clocking each column's plane
       registers from its tap is not taken.
     - sign-off hold at FF in both modes; flat timing at FF
   * - C4
     - An egress SRAM clocked at the mean of its drivers follows the 64
       ``fab_in`` write-data registers, not the 7 read-address registers of the
       loop. With ``fab_in`` 30 ps early the loop's read address loses about
       27 ps at SS, and about 64 ps if the loop sits on late leaves.
     - moderate
     - After the tree every register group more than 20 ps before the mean is
       delayed, so the write-data registers stand within about 20 ps of the
       loop's. The remaining offset is left to timing repair.
     - sign-off setup at SS into the SRAM read addresses
   * - C5
     - The hierarchy balance stopped "within one buffer" (about 30 ps). With
       the top's mean 30 ps late and its tree spreading 40 ps on the late side,
       the latest top sink reaches 620 ps, and no skew limit was set for the
       top's register tree.
     - minor
     - The chain is sized to half a stage (about 12 ps), and the top's register
       tree is given 80 ps of spread around its mean.
     - top clock tree log (FLW-0953); ``make check-figures``

The clock cells then changed to SLVT: the partition's tree first, from a trial
in which LVT left the hierarchy near 650 ps (run record of the SLVT clock trial).
A second review of that change, given the requirements, the specification and
the trial's figures, found C6 to C11. Its figures are hand estimates from the
ASAP7 buffer tables at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C6
     - With SLVT on the partition side only, the balance between the levels is
       set at SS, but an SLVT BUFx16f keeps 0.56 to 0.58 of its SS delay at FF
       and an LVT stage 0.52 to 0.56. The partition registers then land 20 to
       23 ps later against the top's mean at FF, and hold at the shim inputs,
       already -10.4 ps at FF on run p, reaches about -31 ps.
     - serious
     - Every clock cell of the top is SLVT as well (register tree, balance
       chain, column pads, entry-lockup buffers). The partition's balance delay
       buffers and SRAM clock buffers stay LVT, one stage each.
     - top clock tree log at SS; sign-off and flat hold at FF
   * - C7
     - Without derates the partition pins reach about 280 ps and the latest
       partition sink about 564 ps, but the top's registers may spread 40 ps
       above a common mean of about 550 ps, which reaches 602 ps. The pins also
       exceed the 250 ps pin budget of the specification.
     - serious
     - Open: the top's register tree spread is to be read on the next routed
       top before a limit on its late side is set.
     - ``make check-figures`` on the routed top
   * - C8
     - The top is balanced on the views of the partition's clock tree and
       finished on the routed partition's views with threshold-voltage swaps
       only. A latency gap of about 40 ps between the two views moves the
       latest sink to about 604 ps or costs about 23 ps of hold at FF.
     - serious
     - Measured on the release build (commit 8dfa95a): the clock-tree arcs of
       the tree-stage views and the routed views differ by at most 1.3 ps
       (slow 231.1 and 301.7 ps against 230.0 and 303.0 ps; fast 146.6 and
       200.9 ps against 145.4 and 202.1 ps), so the top's balance on the
       tree-stage views stands on this build. No script compares them yet.
     - comparison of the two views' arcs; hold at FF on the final views
   * - C9
     - The SLVT trial seemed to add 3,544 hold buffers against 13 with LVT.
     - moderate
     - Not a fault: the repair prints only its last pass. Its iteration table
       gives about 5,060 hold buffers for LVT and 3,544 for SLVT, and global
       route read -12.77 ps (27 endpoints) against -14.46 ps (162).
     - the trial's tree and global-route logs
   * - C10
     - An SLVT BUFx16f leaks 616 nW against 97 nW at SS and switches 4.9 fJ a
       cycle against 3.2 fJ, about 2.7 mW more over some 1,170 clock buffers.
       The partition's VSS drop was 0.99% at a clock buffer cluster on build p.
     - serious
     - Closed: with SLVT clock cells throughout, build t reads 0.875% of
       static drop (6.13 mV) and 7.98 mW of clock power at TT, so the leaves
       stay SLVT.
     - sign-off ``ir`` and ``power`` on build t (release run of 829ff3a)
   * - C11
     - The trial's figures carry the sign-off derates, while the
       specification's clock limits are without derates, and no run record
       named them.
     - minor
     - The run record of the SLVT clock trial states the basis of each figure;
       the specification's figures are to be read from routed databases.
     - run record
