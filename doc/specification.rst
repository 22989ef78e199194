bentonite-xc specification
==========================

bentonite-xc is the 600G cross-connect of the metro-aggregation switch. It
switches 66-bit blocks between six 100G MTN ports, each carrying a calendar of
20 slots of 5G, through a time-space-time Clos network. A port partition
(``xc_port``) holds the two time stages of one port and is placed six times.
The top (``xc_top``) holds three 6x6 space planes, the middle-slot assigner,
the register port, the round timer and the reset synchronizers.

The core clock ``clk`` runs at 1.09375 GHz, the 100GBASE-R block rate times
0.7, and is constrained at 914 ps. One round of 20 calendar slots takes 14
cycles on every link. Each plane gives every port one middle slot per cycle,
so a port has 3 x 14 = 42 middle slots per round against its 20 calendar
slots. A new connection finds at most 19 busy middle slots at its ingress port
and 19 at its egress port, so at least 4 of the 42 are free at both ends, and
the assigner never moves a live connection.

The port names, registers and the outcome of every conflict seen at the ports
are in the interface description. This document gives the behaviour behind
them, the sizes and margins, and the floorplan. The reference model follows
this document cycle for cycle.

Blocks and classes
------------------

A block is 66 bits: the sync header in bits 1:0 (2'b01 data, 2'b10 control)
and the 64-bit payload in bits 65:2. In a control block the block type field
is payload bits 7:0 (block bits 9:2). On a link of two lanes, lane 0 is in
bits 65:0 and lane 1 in bits 131:66. Block types follow IEEE 802.3 Clause 82.

.. list-table:: Blocks the design makes or recognizes
   :header-rows: 1

   * - block
     - header
     - payload
   * - idle
     - 2'b10
     - type 8'h1E, eight 7-bit control codes 7'h00
   * - error
     - 2'b10
     - type 8'h1E, eight 7-bit control codes 7'h1E
   * - ordered set
     - 2'b10
     - type 8'h4B, D1 to D3 in payload bits 31:8, O code in bits 35:32
   * - terminate
     - 2'b10
     - type 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1 or 8'hFF

The egress classifier gives every block two class bits:

- *deletable*: the block is an idle block, exactly as in the table.
- *gap*: the block is deletable, an ordered set, or a terminate block. An idle
  may be inserted after such a block.

The ECO revision also makes the local and remote fault ordered sets
deletable (section ECO revision). Everything else stays as above.

Sizing parameter
----------------

``ROUNDS`` is the number of rounds that each interchanger holds. It is a
package constant (``xc_pkg``), and elaboration stops with an error for any
value other than 3 or 4. It was set from the first synthesis of each level;
the chosen value and the cell counts are in the section on sizes. Where a
figure below depends on it, both values are given.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 914 ps
     - planes, assigner, round timer, partitions, the core half of the
       register port
   * - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - the register port's pins and its front end
   * - shift (both clocks)
     - 10 ns
     - scan shift with ``scan_en`` = 1

Each raw reset (``rst_n``, ``reg_rst_n``) enters a two-stage synchronizer in
its own domain at the top. The synchronizer's flip-flops sample the pin, so a
reset acts at clock edges. Registers in the logic use synchronous reset.
Datapath registers have no reset. In the following, edge A is the first
rising edge of the domain's clock at which the first synchronizer stage
captures the pin low, and edge R the first at which it captures it high
again.

``clk`` domain. The synchronizer's second stage feeds a top reset register.
The top's own control registers therefore take their reset value at edge A+3
and are held until edge R+3, at which they first leave it. A second top
register per partition drives the partition's ``rst_n`` pin, and the partition
registers it once more. Partition control registers take their reset value at
edge A+5 and first leave it at edge R+5.

.. list-table:: Core reset as seen at the ports
   :header-rows: 1

   * - item
     - edges after A or R
   * - ``tx<k>_valid`` low
     - from edge A+5 until edge R+6, with which the first transfer, issued at
       R+5, enters the output FIFO (the values after those edges)
   * - inbound transfers ignored
     - every transfer sampled at edges A+4 to R+3 inclusive
   * - first fabric round after reset
     - its ingress read of middle cycle 0 is at edge R+16
   * - register requests not acknowledged
     - while the core is in reset (below)

``reg_clk`` domain. The second synchronizer stage is the reset of the front
end. ``reg_ack``, ``reg_rdata`` and the front end's request to the core are
registers with reset, low from edge A+3 of ``reg_clk``.

Register handshake across a core reset. The front end keeps the state of the
handshake, since the core half keeps none across its reset. The core's reset
state (the top reset register, loaded at edges A+2 and R+2) passes to
``reg_clk`` through two stages as core ready. The front end takes the core acknowledge only at a ``reg_clk``
edge at which core ready is high. At that edge it raises ``reg_ack``, loads
``reg_rdata`` from the core's read data and drops its request to the core.
The read data has no reset and changes only when the core ends an access, so
``reg_rdata`` holds the data of the request's own access, even when the core
enters reset as the acknowledge is taken. Each request therefore gets exactly
one ``reg_ack``:

- No ``reg_ack`` rises from the second ``reg_clk`` edge after ``clk`` edge A+2
  (the third when the first stage resolves late) until the second or third
  ``reg_clk`` edge after ``clk`` edge R+2. A ``reg_ack`` that rose earlier stays
  high until ``reg_req`` falls.
- A request whose ``reg_ack`` has risen is never carried out again. Its request
  to the core fell within two ``reg_clk`` cycles (11 ``clk`` cycles) after A+2,
  so the synchronized request is low again before R+3.
- A request whose ``reg_ack`` has not risen by then stays open, and the core
  takes it up at R+3 (below, Register port). This holds also when the core had
  carried it out before the reset, whose effect the reset has cleared.
- A ``reg_ack`` that rises before the core leaves reset (edge R+3) thus comes
  from an access made before the reset, and a later one from an access made
  after it. This is how the host tells whether an access took effect before a
  core reset or after it.

Minimum reset lengths, which cover the synchronizers, the reset pipeline and
the register handshake:

- ``rst_n``: 16 ``clk`` cycles low. The partition needs A+5 to clear. The
  front end's request, dropped at most 11 ``clk`` cycles after A+2, must have
  passed the request synchronizer (up to 3 ``clk`` cycles) by edge R+2, whose
  value the core reads at R+3. 16 cycles leave 2 to spare at a ``reg_clk`` of
  5 ns.
- ``reg_rst_n``: 40 ``reg_clk`` cycles low, longer than the longest access (a
  commit, about 170 ``clk`` cycles or 155 ns). The core half sees the request
  fall within 3 ``clk`` cycles and ends the access in progress without raising
  its acknowledge, so the front end leaves reset with no access of the core
  still running.

Both resets may be asserted together, in any order, and from any state. A
request in progress when ``reg_rst_n`` falls is abandoned by the front end. The
core half completes the access without an acknowledge, so a write may or may
not have taken effect. A request that the host still holds when the front end
leaves reset is handled as a new one.

Fabric timing
-------------

All partitions and the planes run on one fabric time. Edge numbers below count
``clk`` rising edges, with fabric round F starting at edge E(F) = R + 16 + 14F
after the last core reset. Middle cycle t (0 to 13) of round F is edge
E(F) + t.

.. list-table:: Plane path of middle slot (p, t) of round F
   :header-rows: 1

   * - edge
     - level
     - stage
   * - E(F) + t
     - partition
     - ingress SRAM captures the read address
   * - + 1
     - partition
     - ``fab_out`` register, after the parity-bank select and header merge
   * - + 2
     - top
     - plane input register, beside the source partition
   * - + 3
     - top
     - column selection register
   * - + 4
     - top
     - plane output register, beside the destination partition
   * - + 5
     - partition
     - ``fab_in`` register
   * - + 6
     - partition
     - egress SRAM write, header and class flops written at the same address

The write edge of middle slot (p, t) of round F is therefore
W(F, t) = E(F) + t + 6. A middle slot is numbered m = 14p + t.

``fab_round`` and ``fab_swap`` leave the round timer through the same number of
registers for every partition. Each stage applies a map swap at the round
boundary as it sees it: the ingress read map at E(Fs), the plane maps for the
data of round Fs at the selection stage, and the egress adaptation at E(Fs)
(below), where Fs is the first round under the new maps.

Ingress interchanger
--------------------

Inbound link. A transfer is a cycle with ``rx_valid`` high. It carries
calendar slots 2j (lane 0) and 2j+1 (lane 1), j = 0 to 9, and ``rx_round``
marks j = 0. The partition registers the pins at the north edge at edge S and
writes the transfer into the ingress SRAMs at edge S+1.

Inbound round tracking. A transfer with ``rx_round`` starts inbound round r+1
(r counts modulo 4 x ``ROUNDS``, so that r mod ``ROUNDS`` steps through the ring
without a jump at the wrap) and sets j = 0. Each later transfer increments j. The
round is written to ring round r mod ``ROUNDS`` at word
(r mod ``ROUNDS``) x 10 + j: lane 0 into the even bank and lane 1 into the odd
bank of all three copies, the payload in the macro and the header in the
bank's header flops. With the transfer j = 0 the ring round records r and
clears its complete flag; with j = 9 it sets the flag. A transfer with j of 10
or more is not written and clears the complete flag. Transfers before the
first ``rx_round`` after reset are not written.

Ring. The word holds (r mod ``ROUNDS``) x 10 + slot / 2: 30 of 64 words at 3
rounds, 40 at 4.

Alignment. After reset and after every slip the port is unaligned. The next
inbound round start S (the edge at which the input register captures the
marked transfer) aligns it from edge S+1: the read boundary is the first fabric round
start E(F) with E(F) >= S + M, and fabric round F reads that inbound round.
Each later fabric round reads the next inbound round number. Fabric rounds
that start after S+1 and before the chosen boundary send error blocks without
counting a slip. A marker captured at E(F)-1 of a fabric round whose check
fails does not align the port; the next marker does. A marker captured at
E(F)-1 of a round in which the port is unaligned aligns it. That round still
sends error blocks and counts a slip.

.. list-table:: Read window (cycles from S to the read boundary)
   :header-rows: 1

   * - ``ROUNDS``
     - legal window
     - M
     - chosen boundary
     - jitter limit J
   * - 3
     - 15 to 29
     - 15
     - 15 to 28
     - 0
   * - 4
     - 15 to 43
     - 22
     - 22 to 35
     - 7

The window follows from the write and read edges. The last transfer of a round
(j = 9, at most 13 cycles after S) is written at S+14 at the latest, and a read
must capture its address after that edge, so E(F) >= S + 15. The next write of
the first word of that ring round is at S + 14 x ``ROUNDS`` + 1, and the last
read of the round is at E(F) + 13, so E(F) <= S + 14 x ``ROUNDS`` - 13. M puts
the chosen boundaries in the middle of that window. The shim must keep two
rules. Every round marker falls in the same J + 1 consecutive cycles of a
14-cycle grid, and the ten transfers of a round arrive within 14 cycles of its
marker. The marker of the n-th round after the aligning marker S then comes
within J cycles of S + 14n, so its read boundary stays M - J to M + 13 + J
cycles after it, inside the legal window. At 3 rounds the markers must be
exactly 14 cycles apart.

Reading. At each read boundary the port checks the ring round of the expected
inbound round e, as it stands after edge E(F) - 1: it must record e and be
complete. Then in middle cycle t plane p reads copy p at the calendar slot s of
ingress map entry m = 14p + t: bank s mod 2, word (e mod ``ROUNDS``) x 10 +
s / 2. ``fab_out`` of plane p carries that block. An entry that is unused sends
an idle block.

The aligned bit of the port's status is set at edge S+1 of the aligning
marker and cleared by a slip.

Slip. If the check fails, or while the port is unaligned, the fabric round
sends the error block in every used middle slot of the port, counts one slip
(saturating 16-bit count) and leaves the port unaligned. A stopped inbound link
therefore never replays a ring round.

Plane path
----------

Plane p has, for every output port o, a map of 14 entries (source port and
valid), with active and shadow copies. The column selection register of plane
p, output o, captures in cycle t the plane input of the source port of entry t.
An unused entry passes an idle block. The plane maps switch for the data of
round Fs, that is at the selection edge E(Fs) + 3.

Egress write
------------

Each plane's block from ``fab_in`` is written at W(F, t) into both copies of
plane p (one per outbound lane) at word (F mod ``ROUNDS``) x 14 + t: 42 of 64
words at 3 rounds, 56 at 4. The classifier of plane p (its own module) takes
the ``fab_in`` register and writes the header and the two class bits into the
plane's flops at the same word and edge. Every middle slot is written every
round, used or not.

Egress adaptation
-----------------

Outbound calendar. Transfer j (0 to 9) of the outbound link carries calendar
slots 2j (lane 0) and 2j+1 (lane 1), and ``tx_round`` marks j = 0. The
adaptation issues at most one transfer per cycle, in calendar order, and j
starts at 0 after reset.

Clients. The client table maps each outbound calendar slot to one of 20
clients or to none. A client's stream is, for each fabric round F, the blocks
of its calendar slots in ascending slot order. The block of slot s in round F
is the one written at W(F, t), where (p, t) is the middle slot that the egress
map gives slot s. A client with no slot that has a middle slot has an empty
stream and no lag, so it never restarts at LIMIT and counts nothing.

State. Each client has a head (the next unconsumed block of its stream, as a
round F and a slot), a lag, an in-gap flag, a pending adjustment (none,
deletion or insertion) and its counters. The lag is the
decision edge minus E(F) of the head's round, so it grows by one each cycle and
falls by 14 each time the head moves into the next round. It is the client's
fill: how long its blocks have waited, in cycles, independent of its number of
slots.

Availability. A block written at W is available to a decision registered at
edge x when x >= W + 3. Per block this is lag >= t + 9 for a head in its own
round. A decision never takes a block that has not been written, whatever the
order in which a client's blocks of one round were written.

Decision. The transfer decided in the cycle that ends at edge x is issued at x,
where the egress SRAMs capture its read addresses. Lane 0 is decided first and
lane 1 with the state that lane 0 left, so two slots of one client in one
transfer are handled in order. For each lane, with client c of the slot:

1. The slot has no client, or its egress map entry is unused: send the error
   block. A client's stream holds only its slots that have a middle slot.
2. The lag is at least DROP: the client drops the rest of its head round and
   the whole round after it, its head moves to the first slot of round F + 2,
   it counts an overflow, and the slot sends the error block. Dropping two
   rounds for one slot gives even a one-slot client a round of relief. The
   pending adjustment becomes none.
3. The head is not available: if the client is in gap, send an idle block and
   count an insertion; otherwise send the error block and count an underflow.
4. The head is deletable, the block after it is available, and the lag is
   above HIGH or the pending adjustment is a deletion: the head is deleted (a
   deletion is counted) and the block after it is sent. At most one block is
   deleted per slot.
5. The client is in gap, and the lag is below LOW or the pending adjustment is
   an insertion: send an idle block and count an insertion.
6. Otherwise send the head.

A decision by rules 3 to 6 then sets the pending adjustment. After an
insertion, an underflow or a deletion it is none, since each of them moves the
client's reads. Otherwise it becomes a deletion if the lag is above HIGH and an
insertion if the lag is below LOW, and it is kept if the lag is in band. A
restart also sets it to none.

A sent block sets the in-gap flag to its gap class. An inserted idle leaves it
set, and an error block leaves it as it was. This holds for the error blocks
that rules 1 to 3 send. A client block that is itself an error block (the
blocks of an ingress slip, for example) clears the flag, like every block that
is not a gap block. Every sent client block is taken
from the egress SRAM of its plane and lane at its word, with its header from
the header flops.

.. list-table:: Band constants (lag in cycles)
   :header-rows: 1

   * - ``ROUNDS``
     - LOW
     - HIGH
     - DROP
     - LIMIT
   * - 3
     - 25
     - 40
     - 47
     - 61
   * - 4
     - 28
     - 48
     - 61
     - 75

Derivation. A block of slot t is available from lag t + 9 (22 at t = 13), and
the first word of the head round is written again at lag 14 x ``ROUNDS`` + 6,
so a read at lag DROP - 1 = 14 x ``ROUNDS`` + 4 still captures its address one
edge before the next write of the earliest block of that round (case of a
two-slot client whose later block sits in an earlier middle cycle). Each read
of a client must therefore stand between lag 22 and DROP - 1.

The reads of one client do not share one lag. Those of the blocks of one
fabric round rise from its first block to its last, by up to 13 cycles when
the blocks sit at transfers 0 and 9, and the client's deletable blocks or gaps
may fall at any of them. The band is therefore judged at every read, and the
pending adjustment carries a lag above HIGH (or below LOW) seen at one read to
the client's next deletable block (or gap), wherever it falls in the round. A
deletion changes the lag of exactly one read per round: the read that took the
last block of a round now takes the first block of the next round, 14 cycles
lower, and every other read keeps its lag. An insertion raises exactly one
read, the one that took the first block of a round, by 14, and so does an
underflow, which leaves the head in place as an insertion does. Hence:

- Lags are whole cycles, and at 100 ppm a read's lag steps by one cycle every
  10,000 cycles. A 9,600-byte frame takes 1,200 rounds (16,800 cycles) of a
  one-slot client, fewer of a wider one, so the lag can step twice between two
  deletable blocks or two gaps.
- The largest lag of a client therefore stays at HIGH + 3 or below, which must
  be below DROP. DROP - HIGH - 4 leaves 3 cycles at 3 rounds and 9 at 4.
- The smallest lag stays at LOW - 3 or above, which must be at least the latest
  availability (22). LOW is 25 at 3 rounds, exactly enough, and 28 at 4, with 3
  cycles to spare.
- After a deletion, the read that fell by 14 stands at HIGH + 1 - 14 or more,
  and after an insertion the read that rose stands at LOW - 1 + 14 or less. With
  HIGH - LOW >= 13 neither leaves the band, so a client never inserts and
  deletes in turn. This also covers a one-slot client, whose only read moves
  by a whole round at each insertion or deletion.

Range. The band is therefore kept, with no overflow and no underflow, for every
client of any width and slot positions whose stream holds a deletable block
(at a slow line) or a gap (at a fast line) in every 9,600-byte frame, at an
egress line within 100 ppm of the fabric rate of 10 transfers in 14 cycles,
and for every ``tx_ready`` pattern that repeats from one outbound round to the
next. Such a pattern decides transfer 9 at most 13 cycles after transfer 0. A
pattern that varies keeps the band while it moves each read of a client, against
the reads that set its lag, by at most LOW - 25 cycles earlier and DROP - HIGH -
4 cycles later (0 and 3 at 3 rounds, 3 and 9 at 4). Beyond that range a client
whose largest lag reaches DROP drops two rounds by rule 2 (error block and
overflow), and a client whose head is not available outside a gap sends the
error block by rule 3 (underflow). Either then adapts again from its new lag.

Restart. A client restarts when its slots change at a swap (below) and when
its lag reaches LIMIT, which only happens while no transfer is issued for a
long time. A restart sets the head to the first slot of the client in round
F1, the first fabric round that starts after the restart, sets the lag to
x - E(F1) (negative) and sets in-gap. A restart by LIMIT counts an overflow.
The first blocks of F1 become available at least nine cycles later, which hides
the refill of the client's prefetched locations.

The lag is defined at every edge, whether a transfer is decided there or not.
When a client's lag at edge x is at least LIMIT, it restarts at x in place of
any decision for it: a slot of it in that transfer sends the error block, and
one overflow is counted.

Swap. At a swap the client table and the egress map take their shadow copies
at edge E(Fs). The transfer decided at E(Fs) still uses the old tables, and a
restart at E(Fs) replaces whatever that decision would have left in the
client's state (its counts still count). Every client that owned, before or after the swap, a calendar
slot whose client-table or egress-map entry was written since the previous
swap restarts then with F1 = Fs. Its old unread blocks are discarded and its
slots send idles until the first block of round Fs is in band. Other clients
keep their heads.

Output buffer. The payload of an issued transfer is registered at x+1 into the
output FIFO, which drives ``tx_data``, ``tx_valid`` and ``tx_round`` from
registers. ``tx_ready`` pops it: a transfer happens at an edge with both
``tx_valid`` and ``tx_ready`` high. The FIFO holds four transfers. The
adaptation issues only against a credit count that starts at 4, falls with each
issue and rises with each pop; a decision at edge x is issued if the count
before x is positive. A transfer holds its credit for 3 cycles at full rate
(issue, write, pop), so 4 credits sustain one transfer per cycle.

Overflow and the faulted client. A client in local fault sends only ordered
sets, which the base revision never deletes. At a slow egress line its lag
grows until it reaches DROP at one of its slots; it then drops one round and
counts an overflow. The read at lag DROP - 1 is the last that is safe for every
block of the round, so no word is read in the cycle it is written or after. In
the ECO revision such ordered sets are deletable, and the client adapts.

Configuration
-------------

Each partition holds the ingress map (42 entries: calendar slot or unused), the
egress map (20 entries, one per outbound calendar slot: middle slot or unused),
and the client table (20 entries: client or none), each with an active and a
shadow copy. The assigner writes both maps through the ``cfg`` bus; the client
table is written through the register port. Each partition also holds per
client the insertion, deletion, underflow and overflow counts, and the slip
count and alignment of its port.

Top
---

Round timer. A counter of 14 cycles gives the fabric time and sends
``fab_round`` (cycle 0) and ``fab_swap`` (first round under new maps) to every
partition through the same number of registers.

Assigner. For each port and side the assigner keeps a 42-bit busy map of middle
slots and an owner table of calendar slots. A connect names an ingress port and
slot and an egress port and slot. It is refused, with a status code and no
change, if either calendar slot is in use. Otherwise it takes the lowest m =
14p + t free at both ends, and writes the ingress map entry, the plane map entry
and the egress map entry into their shadow copies. A disconnect names an egress
port and slot, and is refused if that slot is unused. The register port handles
one request at a time, so a command never meets another command or a register
write.

Commit. A commit first checks the order of every client: for each egress port,
the connected slots of one client (by the shadow client table) must come from
one ingress port, in ascending ingress slot order. The check reads one egress
calendar slot per cycle (120 cycles) and registers its verdict at edge s+125
(s as in the register port below). A failed check refuses the commit with a
status code and no swap, acknowledged at s+126. Otherwise the swap round Fs is
the first round with E(Fs) at least s+133, and the commit is acknowledged at
edge E(Fs) + 28, when every stage has taken the new maps and all restarts are
done. Since the register port handles one request at a time, a command or write
can never find a swap pending.

Register port. The front end in ``reg_clk`` registers ``reg_req`` and raises
its request to the core, which passes to ``clk`` through two stages. The
stages have no reset, so a request that is still open across a core reset is
taken up at R+3, the first edge out of reset, as if s were R+2. The core half
captures ``reg_addr``, ``reg_write`` and ``reg_wdata`` (held stable by the
four-phase handshake while the request is high), performs the access, and
raises its acknowledge with the read data held. The acknowledge passes to
``reg_clk`` through two stages. At the next edge the front end raises
``reg_ack``, loads ``reg_rdata`` and drops its request. ``reg_ack`` falls at
the first ``reg_clk`` edge that samples ``reg_req`` low. The access times in
``clk`` cycles, from the edge s at which the second request synchronizer stage
first captures 1 to the edge that raises the core acknowledge, are fixed: 2
for a top register, 8 for a partition register, 16 for a connect or
disconnect, and as above for a commit (a refused commit is acknowledged at
s+126). A partition register is written at edge s+4, and a read returns its
value after edge s+4 (the partition captures ``cfg_req`` at s+3). The core
acknowledge falls at the first edge after the synchronized request is seen
low. The front end raises its next request only once the synchronized core
acknowledge is low, so no acknowledge is taken for a later request. An access
whose request falls while it runs, which only a reset of the front end can
cause, ends without raising the core acknowledge.

Timing budgets and margins
--------------------------

At SS (0.63 V, 100 C) the core clock leaves about 914 - 30 (uncertainty) - 46
(5% derate on a full path) = 838 ps per stage before clock-to-output and setup.

- Egress adaptation. The decision is a one-cycle loop with no multicycle
  exception. It reads only the prefetched locations of the two clients of the
  transfer, their class bits and their lag, never the maps or the SRAM. The
  payload is read one cycle after the decision.
- Plane buses. The 198-bit buses cross the top in the three top stages. Each
  column of the spine holds the input and output registers of its two
  partitions; the selection stage takes the other columns' buses as registered
  horizontal buses.
- Shim lanes: 365 ps input and output delay at the top, 410 ps for ready, and
  20 ps more at the partition pins for the wire across the channel.
- Ready. ``tx_ready`` is a path of the adaptation loop. It sets the output
  FIFO's ``pop``, which enters the next credit count (``credit_following``) and
  the next issue permission (``issue_next``) in the same cycle. ``issue_next``
  is registered as the issue permission and selects which of three candidate
  lookups ``info_after``, the loop's next-slot register in ``u_egress_adapt``,
  captures. From the partition pin the path has 914 - 30 - 430 = 454 ps for the
  wire and input buffer, the pop, the 3-bit credit sum and its zero test, the
  select into ``info_after`` and its setup, less the 5% derates on the path and
  on both clock latencies, since a port path gets no common-path credit. The
  pin, the credit logic and ``info_after`` must therefore stand close together,
  with the capture leaf at the mean arrival from which the port budget counts.
- Register port: 2.5 ns input and output delay in ``reg_clk``.

Transit
-------

The requirement's transit is read as the time a block spends in each
interchanger, at most ``ROUNDS`` rounds. End to end, from the edge at which the
input register captures the block's inbound transfer to the edge at which its
outbound transfer happens, a block takes at most:

- ingress: up to 28 + 13 = 41 cycles (``ROUNDS`` = 3) or 35 + 13 = 48 cycles
  (``ROUNDS`` = 4) from the edge S at which the input register captures the
  round's marked transfer, no later than the block's own, to its read,
- plane path: 6 cycles,
- egress: lag at most DROP - 1 at its read, less the 6 + t already counted, so
  at most DROP - 7 cycles,
- output: one cycle to the FIFO and up to 4 transfers queued at 10 in 14
  cycles, 7 cycles.

At 3 rounds that is 41 + 6 + 40 + 7 = 94 cycles (86 ns); at 4 rounds 48 + 6 +
54 + 7 = 115 cycles (105 ns). The testbench records the largest transit of
every block and compares it with these bounds.

Floorplan
---------

Partition. A 1:2 rectangle at 54% utilization, measured on the routed
partition (standard cells, buffers, taps and macros over the core; fill and
decap left out). The plan's 19,000 synthesized cells (about 2,700 um2) and
2,809 um2 of macros, with the 8 to 24% that scan, the tree and repair add, gave
150 x 75 um. At the corrected size (section on sizes) the partition is placed
in an outline of 220.104 x 110.16 um, which reaches 53% after the clock tree
and global routing. That outline is frozen since RTL freeze (section on RTL
freeze).

- The twelve macros stand in one row across the middle in three plane groups of
  four, R0 and MY only. In each group the two ingress banks face each other
  across one pin channel and the two egress copies across another. The macros
  take 100 um of the width; six channels of about 7 um take most of the rest.
- Plane p's ``fab_out`` and ``fab_in`` pins are on the south edge under group p,
  so the ingress read mux and the egress write stay local.
- The north band holds the inbound registers, the adaptation loop with its class
  and header flops, the output FIFO and the outbound registers. The class and
  header flops are written straight from the ``fab_in`` registers, in the cycle
  of the SRAM write.
- Shim pins are on the north edge, fabric, ``cfg``, reset and scan pins on the
  south edge, ``clk`` at its middle. M1 to M6 are used; supply pins are on M6.

Top. Two rows of three partitions around a spine that holds the planes. The
north row (``u_port0`` to ``u_port2``) is placed R0 and the south row
(``u_port3`` to ``u_port5``) MX, so every fabric edge faces the spine. Channels
between partitions and to the die edges are at most 12 um. Each column cut of
the spine carries up to 1,188 plane wires, plus the ``cfg`` bus (79 wires),
round, swap, reset and scan wires, on M4 (48 nm pitch) and M6 (64 nm pitch). At
about 70% use of those tracks after straps that needs about 85 um. With the
planned outline that gave a die of about 470 x 250 um. With the partition
outline of 220 x 110 um it is 680.4 x 320.5 um, frozen since RTL freeze. The register
port and ``reg_clk`` are on the west edge at the spine, with the register port
and the assigner at the spine's west end. ``clk`` is on the north edge above the
middle column (section on clock and power). The top uses M1 to M7.

Clock and power
---------------

Clock figures are taken at SS with extracted parasitics and without OCV derates.
A sink is a register, latch or SRAM clock pin. A clock gate's clock pin is a
node of the tree, not a sink. Insertion is the arrival at the latest sink, skew
the spread of arrivals over the sinks of one scope.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - top ``clk`` pin to a partition ``clk`` pin
     - 250 ps, the six pins within 10 ps of each other
   * - partition ``clk`` pin to its latest sink
     - 340 ps (at most 350 ps)
   * - top ``clk`` pin to the latest sink of the hierarchy
     - 600 ps
   * - skew inside a partition
     - 80 ps
   * - skew across the hierarchy (top and partition sinks)
     - 100 ps
   * - port register from its clock's mean arrival
     - 30 ps

Partition. The tree is built of SLVT BUFx16f with its wires estimated on M5.
With LVT buffers the partition's registers sat about 46 ps later at SS, and
the hierarchy's latest sink near 650 ps.
The tree builder balances by wire length, which on build p left the gated
``u_config`` registers 50 to 70 ps before the register mean and the north-east
leaves 40 ps after it. After the tree is built:

- Every group of registers on one driver that arrives more than 20 ps before
  the register mean gets an LVT BUFx8 between the driver and the group, up to
  four rounds. Late leaves are not moved, so insertion is set by the tree.
- Each SRAM is clocked through an LVT BUFx12 beside its clock pins from the tree
  net that gives the mean arrival of the registers driving its inputs. The
  SRAM inputs' 50 ps of hold is met by delay cells in the pin channels, which
  the placer may fill to 40% only. An SRAM clocked 40 ps early instead would
  spend half of the skew limit on the offset.
- Each chain's exit lockup latch, a port register, takes the leaf net within
  40 um whose arrival is nearest the register mean.

Top. ``clk`` enters on the north die edge above the middle column, on M7 midway
between two pairs of supply straps. From the west edge the east column was
565 um of trunk away: the routed top of run p reached its pins at 341 to 363 ps
and the middle column's at 299 ps, and no repeated wire on M5 to M7 reaches
565 um in 250 ps. From the middle every column is 225 um of trunk away.

- The partitions' clock pins leave the tree builder's net and get a trunk of
  their own: an SLVT BUFx16f under the pin in the north channel, a drop in
  three stages to a BUFx16f in the middle of the spine, then two BUFx16f stages
  to each column tap, all SLVT. The drop runs east along the north channel, down
  the channel between ``u_port1`` and ``u_port2`` and west along the spine, with
  a buffer at each end of that channel. Global route never took the direct
  155 um over ``u_port1`` on M7, and the unbuffered detour of 374 um gave 347.6 ps
  of slew at SS (run t). The outer columns' stages stand
  halfway and at the tap. The middle column's run 112 um east and back, so that
  every column has the same wire and the same cells at SS and at FF.
- Three trunk runs share the 110 um of spine east of the centre: the drop's last
  run, the centre's run towards the east column and the middle column's run
  back to its tap. Routed side by side they coupled, and the middle column's
  pins came up to 37 ps after the west column's. The drop's last run and the
  centre buffer therefore stand 20 um north of the spine's middle and the middle
  column's run 20 um south of it. The trunk's nets have double spacing.
- Each tap feeds a BUFx16f beside the clock pin of the partition above and of
  the one below.
- A column more than 5 ps before the latest gets SLVT BUFx4 stages between its
  tap and its two leaf buffers, sized from the measured delay of a stage. These
  trim what the construction leaves and are few.
- The top's own registers, latches and clock gates are clocked by the tree
  builder, and their tree takes its clock from the drop's last net, so that the
  port drives only the buffer under the pin. The entry lockup latches ahead of the
  partitions' scan inputs are sinks of this tree too. Clocked from a partition's
  pin instead, they stood about 150 ps before every other sink (run t).
- The earlier of the two trees, the top's registers or the partitions'
  registers (pin arrival plus the partition view's insertion arc), is delayed
  at its root by a chain of SLVT BUFx4 until the two means agree within half a
  stage (about 12 ps). The top's register tree may spread 80 ps around its mean,
  so that the hierarchy's skew stays within 100 ps. Port budgets count from that
  common mean.

- Static IR drop: 1% in the partition and 2% in the top, per rail, with 1.5 mW
  per macro and the power taken at the slow corner. The top's M7 straps cross
  the partitions' M6 straps.
- SLVT is at most 32% of cells: synthesis maps to RVT and LVT, repair may use
  SLVT, and the partition's clock tree and every clock cell of the top are SLVT,
  so that a balance set at SS between the two levels holds at FF.

Test
----

Every flip-flop is replaced by a scan flip-flop after synthesis. Each partition
has 8 chains and the top 16, with lockup latches where a chain changes clock or
crosses a level. Clock gates are ICG cells with ``scan_en`` on their test
enable. In ``func`` mode ``scan_en`` and ``scan_mode`` are 0; in ``shift`` mode
``scan_en`` is 1 and every clock runs at 10 ns.

Sizes
-----

The planned sizes were 19,000 cells per partition and 18,000 in the top,
132,000 in all, with 72 macros. Synthesis of the full RTL gives about 69,000
cells per partition at either value of ``ROUNDS`` (69,660 at 4 and 68,737 at 3,
same RTL), and about 40,000 in the top. The egress adaptation unit is about
51,000 of the partition's cells: per lane and cycle the loop resolves eight
block positions and their successors through 20-way slot lookups (about 8,800
cells for the operand build alone), and the per-client counters take about
4,700. Neither value of ``ROUNDS`` comes near the plan, so the plan is
corrected to about 70,000 cells per partition and 40,000 in the top, about
460,000 in all.

``ROUNDS`` is 4. The 923 cells that 3 would save are 1.3% of the partition,
while 4 leaves the shim 7 cycles of round-marker jitter at every phase and 3
leaves none.

The partition is placed in an outline of 220 x 110 um (1:2, 50.5% after
placement), and the top in a die of 680.4 x 320.5 um with the planned channels
and spine. The planned 150 x 75 um outline holds the present logic at 104%
before scan. Both outlines are frozen since RTL freeze.

RTL freeze
----------

The RTL is frozen at commit f03140e (``ROUNDS`` = 4), which connects the
class-merge ports between the egress write and the adaptation loop. Synthesis
gives 68,164 cells per partition and 40,059 in the top besides the partitions,
449,043 in all with the six copies. The first routed partition (RTL of the
commit before the fix, with the same cell count) holds 12,249 um2 of cells and
macros in its 23,538 um2 core (52.0%). At the 54% target that logic needs a core
of about 22,700 um2, a 1:2 core of about 213 x 106.5 um. The partition of the
frozen RTL, built again on the 220 x 110 um outline with 20 ps repair margins and
a routed threshold-voltage ECO, holds 12,631 um2 in the same core (53.7%), so the
220 x 110 um outline (core 217.9 x 108.0 um) is the corrected one and stays. From
here on an RTL change needs a reason from a report, a review or a failing test.

Changes after freeze:

- Commit 020ee42 moves the egress loop's selection of its next slot information
  one edge earlier. The pending operands took it through the output FIFO's issue
  permission, whose flop fanned out to the loop and led the partition's worst path
  (-47.45 ps at SS after the routed ECO of the frozen RTL). The three candidate
  lookups are now registered behind the permission's next value, and the loop
  reads one register. Ports and registers behave exactly as before. Synthesis
  gives 69,078 cells per partition (914 more), and placement repair ends at
  -4.7 ps against -57.9 ps on the frozen RTL.
- The register port's front end keeps the handshake's state across a core
  reset (section Clocks and resets), and the core's read data has no reset. Two
  faults led to it: an acknowledge raised just before a core reset reached
  ``reg_ack`` with the cleared read data, and a request whose acknowledge had
  already reached the host was carried out again at R+3. The register port
  synthesizes to 799 cells against 787.
- Each client of the egress adaptation keeps a pending adjustment (section
  Egress adaptation), and LOW at 3 rounds is 25. A multi-slot client whose
  deletable blocks or gaps fell only at its low-lag or high-lag reads left the
  band at 100 ppm, since rules 4 and 5 judged each read on its own lag.
- A block of the adaptation window that belongs to a round after the current
  one is looked up at the ring of its own round, (ring + rounds ahead) mod
  ``ROUNDS``. With the current round's ring, a block held in the window through
  a ``tx_ready`` stall kept the word of the head's round, and a deletion after
  the stall sent the deleted idle again in place of the next round's block.

ECO revision
------------

After netlist freeze the partition takes one functional change, which ships as
a second revision beside the base revision. In the ECO revision a sequence
ordered set that signals local or remote fault is deletable like an idle block,
so that a client in fault keeps adapting to its egress line. The base revision
deletes idle blocks only. It is the frozen RTL, and ``make`` builds it. The ECO
revision is the same RTL with the patches of the ``eco`` folder applied to a
copy (``make eco-source``).

Rule. In the ECO revision the classifier also sets *deletable* for a block
whose fields are exactly these. The fields and codes are those of the ordered
set block of IEEE 802.3 Clause 82.

.. list-table:: Fault ordered set
   :header-rows: 1

   * - field
     - block bits
     - value
   * - sync header
     - 1:0
     - 2'b10 (control)
   * - block type
     - 9:2
     - 8'h4B (ordered set)
   * - D1
     - 17:10
     - 8'h00
   * - D2
     - 25:18
     - 8'h00
   * - D3
     - 33:26
     - 8'h01 (local fault) or 8'h02 (remote fault)
   * - O code
     - 37:34
     - 4'h0 (sequence ordered set)

Bits 65:38, which Clause 82 fills with zeros, are not examined. Every other
block keeps its class from the base revision. An ordered set with another O
code or other values of D1 to D3 is a gap block and is never deleted, and a
block of another type is never deleted as a fault ordered set, whatever its
payload. The gap class is the same in both revisions, since every ordered set
was a gap block already.

What differs. Only the classifier changes (three instances per partition). The
class flops, the decision rules, the band constants, the ports and the
registers stay as they are. Rule 4 of the decision now also deletes a fault
ordered set at the head, under the conditions of an idle: the lag above
HIGH, the block after it available, and at most one deletion per slot. The
change may add at most 150 cells and move at most 400, with macros, clock tree,
top and pins frozen.

.. list-table:: A client whose stream holds only fault ordered sets
   :header-rows: 1

   * - egress line
     - base revision
     - ECO revision
   * - faster than the fabric
     - an idle inserted after an ordered set once a read finds the lag below
       LOW
     - the same
   * - slower than the fabric
     - the lag climbs to DROP, where the client drops the rest of its head
       round and the next round, sends the error block and counts an
       overflow, and then climbs again
     - an ordered set deleted once a read finds the lag above HIGH, so the lag
       stays in the band, with no error block and no overflow

A client whose gaps hold idles as well as fault ordered sets adapts in both
revisions over the range given under Egress adaptation, and the ECO revision
may delete either. A client whose stream has
neither (other ordered sets only, for example) still drops rounds at DROP in
the ECO revision. A restart at LIMIT, which takes a stalled line, is the same
in both.

Verification. The vectors of each revision come from the reference model with
that revision's classifier. Three runs of the testbench give different vectors in
the two revisions, so each has a second set with the suffix ``_eco``:

- ``fault``: clients in fault at a line 3% slow. The base revision overflows
  and the ECO revision deletes.
- ``fault_sets``: egress 2 and 3 run 100 ppm fast and then 100 ppm slow. When
  they turn slow, a pause of ``tx_ready`` lifts every client of the port by the
  pause (21 and 28 cycles), so that a client with no deletable block reaches
  DROP by the drift within the run.
- ``fault_plane2``: every egress line runs 3% slow, and each egress port has
  one client on plane 2. The base revision overflows and the ECO revision
  deletes.

Each plane of each port has its own classifier. Connections without a client,
made before the clients, steer the assigner's lowest free middle slot (m, with
plane m / 14), so that fault ordered sets and blocks one field away from them
reach every plane. ``fault_sets`` covers planes 0 and 1 of egress 3 and planes
0 and 2 of egress 2, and ``fault_plane2`` covers plane 2 of every egress port.
Planes 0 and 1 of egress 0, 1, 4 and 5, and plane 1 of egress 2, see no fault
ordered set in any run.

.. list-table:: Clients of the run ``fault_sets``
   :header-rows: 1

   * - egress port.client: slots (m)
     - stream
     - base revision
     - ECO revision
   * - 2.3: 5 (28)
     - local fault, and remote fault in every other run of 64 rounds
     - overflows, no deletion
     - deletes, no overflow or error block
   * - 3.6: 8, 9, 14 (0, 14, 15)
     - the same, two slots in one transfer
     - overflows, no deletion
     - deletes, no overflow or error block
   * - 2.11: 0, 17 (0, 1)
     - frames whose gaps mix idles and fault ordered sets
     - every fault ordered set sent, no overflow
     - no overflow
   * - 2.9: 11 (29), and 3.8: 10, 11, 12 (1, 16, 17)
     - blocks one field away from a fault ordered set: other O codes and D1 to
       D3 values, block types 8'h4A and 8'hCB, and a data block whose low
       payload reads as a fault ordered set
     - above HIGH from the pause on, no deletion, no overflow
     - the same

In both revisions the clean clients beside them (2.1 and 0.4) count no overflow
or underflow, and every client's tagged blocks arrive once, unchanged and in
order.

A one-slot client lands on plane 2 only when middle slots 0 to 27 are each busy
at its ingress port or at its egress port, while a port side holds at most 20
connections. Before each client of ``fault_plane2``, steering connections make
the egress port busy on 0 to 4, 14 to 19 and 20 to 27, and the client's ingress
port busy on 5 to 13. The connections on 14 to 27 come from ingress ports that
are themselves busy on 0 to 13 or 5 to 13 towards another egress port. They are
disconnected once the client is placed, and the next port reuses the ingress
ports' holdings. The run makes 175 connects and 122 disconnects, which take
about 20,000 cycles before the commit.

.. list-table:: Clients of the run ``fault_plane2``
   :header-rows: 1

   * - egress port.client: slot (m)
     - stream
     - base revision
     - ECO revision
   * - 0.1: 19 (29), 1.3: 19 (28), 2.5: 19 (28), 3.7: 19 (29), 4.9: 19 (30),
       5.11: 19 (28)
     - a local or remote fault ordered set in every fourth round, and in the
       others the blocks one field away that ``fault_sets`` sends
     - overflows, no deletion
     - deletes, no overflow or error block
