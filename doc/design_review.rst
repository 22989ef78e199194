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
     - run ``fault``: fault-only client at a slow line beside clean clients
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
       a transfer, and an access in the first cycle after release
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
     - run ``rates``: one-slot clients at a slow and a fast line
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
