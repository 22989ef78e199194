bentonite-xc interface
======================

This is what is seen at the ports of ``xc_top`` and ``xc_port`` and in the
registers. Times are in cycles of the named clock. Behaviour behind the ports
is in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 914 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized at the top
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low, synchronized at the top
   * - ``rx<k>_data``
     - in
     - 132
     - clk
     - inbound lanes of port k (0 to 5); lane 0 in bits 65:0, lane 1 in 131:66
   * - ``rx<k>_valid``
     - in
     - 1
     - clk
     - both lanes carry a block: lane 0 slot 2j, lane 1 slot 2j+1
   * - ``rx<k>_round``
     - in
     - 1
     - clk
     - this transfer carries slots 0 and 1 (j = 0)
   * - ``tx<k>_data``
     - out
     - 132
     - clk
     - outbound lanes, same layout
   * - ``tx<k>_valid``
     - out
     - 1
     - clk
     - a transfer is offered
   * - ``tx<k>_round``
     - out
     - 1
     - clk
     - the offered transfer carries slots 0 and 1
   * - ``tx<k>_ready``
     - in
     - 1
     - clk
     - the shim takes the outbound lanes in this cycle
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write; held while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - word address; held while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data; held while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high (0 after a write)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - shift
     - one bit per top chain
   * - ``scan_out``
     - out
     - 16
     - shift
     - one bit per top chain (tied low in the RTL; chains are stitched in the
       layout)

Inbound link
------------

A transfer is a cycle with ``rx<k>_valid`` high; there is no back-pressure.
``rx<k>_round`` marks the transfer of slots 0 and 1. A round is ten transfers.
The shim must deliver one round per 14 cycles on average, place its round
markers within the jitter limit of the specification (section Ingress
interchanger), and deliver a round's ten transfers within 14 cycles of its
marker. Transfers before the first marker after reset are
ignored. An eleventh transfer before the next marker is ignored and makes its
round incomplete; an incomplete round is replaced by error blocks and counted as
a slip.

Outbound link
-------------

A transfer happens at a rising edge of ``clk`` with ``tx<k>_valid`` and
``tx<k>_ready`` both high. ``tx<k>_data`` and ``tx<k>_round`` hold while
``tx<k>_valid`` is high and ``tx<k>_ready`` low. Transfers come in calendar
order, ``tx<k>_round`` on every tenth. ``tx<k>_ready`` may follow any pattern.
The client streams keep within the band of the specification at a line within
100 ppm of 10 transfers in 14 cycles, for every ready pattern that repeats from
one outbound round to the next and for patterns that vary within the limits
given there (specification, section Egress adaptation, Range). Beyond them a
client drops two rounds (error block, overflow) or sends the error block inside
a packet (underflow), and adapts again.

Each outbound block is one of: a block of the client's stream in order, an idle
block inserted in the client's gap, the error block (slot without a client or
middle slot, an underflow inside a packet, an overflow drop). Deleted blocks are
idle blocks, and in the ECO revision also local and remote fault ordered sets
(below).

Register access
---------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, waits for ``reg_ack``, takes ``reg_rdata``, drops ``reg_req`` and waits
for ``reg_ack`` to fall before the next request. Requests are handled one at a
time, in order, and each gets exactly one ``reg_ack``, with the data of its own
access. ``reg_ack`` does not rise while the front end sees either domain in
reset, and once high it stays high until ``reg_req`` falls. A request whose
``reg_ack`` has not risen when the core enters reset is carried out after the
core leaves reset (specification, section Clocks and resets). A ``reg_ack``
that rises before the core leaves reset therefore comes from an access made
before the reset, whose effect the reset has cleared, and a later one from an
access made after it. A request made in the first ``reg_clk`` cycle after
``reg_rst_n`` is released is handled normally.

Latency from ``reg_req`` sampled high to ``reg_ack`` high is one ``reg_clk``
edge (input register) and two ``clk`` edges (synchronizer) to reach the core,
the access time in ``clk`` cycles (2 for a top register, 8 for a partition
register, 16 for a command, up to the swap for a commit), then two ``reg_clk``
edges (synchronizer) and the output register back. Addresses 0xE00 to 0xFFF are
unmapped and take the 2 cycles of a top register. ``reg_ack`` falls at the
first ``reg_clk`` edge that samples ``reg_req`` low. The front end passes the
next request to the core only once it sees the core acknowledge of the previous
one fallen, from the third or fourth ``reg_clk`` edge after ``reg_ack`` rose.

Registers
---------

Addresses are word addresses. The top's registers are at 0x000 to 0x1FF. Port
k's partition registers are in a window of 512 words at 0x200 x (k + 1), so port
0 is at 0x200 and port 5 at 0xC00. An unmapped address reads 0 and ignores
writes. A write to a read-only register is acknowledged and has no effect. Bits
that no field names are ignored when written and read as 0.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 32'h5843_0001
   * - 0x001
     - ``CONFIG``
     - RO
     - 3:0 ``ROUNDS``; 11:8 number of ports (6)
   * - 0x002
     - ``COMMAND``
     - WO
     - 31:30 op (1 connect, 2 disconnect, 0 and 3 refused); 26:24 ingress
       port; 20:16 ingress slot; 10:8 egress port; 4:0 egress slot. A
       disconnect looks only at its egress port and slot, and its ingress
       fields are ignored. A read returns 0 in 2 cycles and has no effect.
   * - 0x003
     - ``COMMIT``
     - WO
     - any write commits the shadow maps and client tables. A read returns 0
       in 2 cycles and has no effect.
   * - 0x004
     - ``STATUS``
     - RO
     - 3:0 code of the last command or commit (0 accepted); 13:8 middle slot
       m of the last accepted connect; 31:16 accepted commits (wrapping)

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - accepted
   * - 1
     - connect: ingress calendar slot in use
   * - 2
     - connect: egress calendar slot in use
   * - 3
     - disconnect: egress calendar slot not in use
   * - 4
     - port above 5, slot above 19, or an unknown op
   * - 5
     - commit refused: a client's slots come from more than one ingress port or
       out of ascending ingress slot order

.. list-table:: Partition registers (offset in the port's window)
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000 + s
     - ``CLIENT_SHADOW[s]``
     - RW
     - 4:0 client (0 to 19); 8 valid. Slots 0 to 19.
   * - 0x020 + s
     - ``CLIENT_ACTIVE[s]``
     - RO
     - as ``CLIENT_SHADOW``
   * - 0x040 + m
     - ``INGRESS_MAP_SHADOW[m]``
     - RO
     - 4:0 calendar slot; 8 valid. m = 14p + t, 0 to 41.
   * - 0x080 + m
     - ``INGRESS_MAP_ACTIVE[m]``
     - RO
     - as the shadow
   * - 0x0C0 + s
     - ``EGRESS_MAP_SHADOW[s]``
     - RO
     - 5:0 middle slot m; 8 valid
   * - 0x0E0 + s
     - ``EGRESS_MAP_ACTIVE[s]``
     - RO
     - as the shadow
   * - 0x100 + c
     - ``CLIENT_ADAPT[c]``
     - RW
     - 15:0 idles inserted; 31:16 blocks deleted; both saturate; any write
       clears both
   * - 0x120 + c
     - ``CLIENT_FAULT[c]``
     - RW
     - 7:0 underflows; 15:8 overflows; both saturate; any write clears both
   * - 0x140
     - ``PORT_STATUS``
     - RW
     - 15:0 slips (saturating); 16 aligned; any write clears the count

The maps are written only by the assigner; they read as registers for
diagnosis. A disconnect writes 0 to both of its map entries, the ingress map
entry of its middle slot and the egress map entry of its slot. All registers of
the core reset to 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - connect onto a calendar slot in use (either side)
     - refused with code 1 or 2, no map changes
   * - the same connect twice
     - the second is refused with code 1 (its ingress slot is in use)
   * - disconnect of an unused egress slot
     - refused with code 3
   * - connect and disconnect of one slot before a commit
     - both take effect in the shadow maps in order; the commit sees the result
   * - commit during a pending swap
     - cannot occur: the commit is acknowledged only after its swap has been
       taken by every stage, and requests are handled one at a time
   * - register write racing an assigner update
     - cannot occur: the assigner runs only inside a command's access
   * - counter incremented in the cycle a write clears it
     - the clear wins and the increment is lost
   * - counter read in the cycle it is incremented
     - the value before the increment is returned
   * - client table written for a live client
     - takes effect at the next commit; every client that owns, before or after
       the swap, a slot whose client-table or egress-map entry was written
       restarts, even when the value written is the one it held
   * - SRAM read and write of one word in one cycle
     - never occurs: the ingress reads a round only after it is complete and
       before its first word is written again, and the egress reads a block
       from three cycles after its write until one cycle before it is written
       again (the wrapper's model returns X for such a read)
   * - inbound transfer while the core is in reset
     - ignored; ``tx<k>_valid`` stays low
   * - register request while the front end is in reset
     - ignored; ``reg_ack`` stays low
   * - register request while only the core is in reset
     - held, and carried out after the core leaves reset; ``reg_ack`` stays low
       until then

ECO revision
------------

The ECO revision has the same ports, registers, addresses and reset values as
the base revision, and ``ID`` and ``CONFIG`` read the same in both, so the
revision cannot be told from a register. It differs only for a client whose
stream holds local or remote fault ordered sets (the rule is in the
specification), which in the ECO revision are deleted like idle blocks.

.. list-table:: A client in fault, at an egress line slower than the fabric
   :header-rows: 1

   * - seen at
     - base revision
     - ECO revision
   * - ``tx<k>_data``, the client's slots
     - the fault ordered sets in order, none deleted; at each overflow the
       error block in one slot, with the rest of the head round and the round
       after it missing
     - the fault ordered sets in order, some deleted; no error block
   * - ``CLIENT_ADAPT[c]`` 31:16, deleted
     - only idles; stays 0 for a client that sends fault ordered sets alone
     - idles and fault ordered sets
   * - ``CLIENT_ADAPT[c]`` 15:0, inserted
     - idles inserted after fault ordered sets below the band
     - the same
   * - ``CLIENT_FAULT[c]`` 15:8, overflows
     - one more each time the client drops a round
     - stays 0 (a restart by a stalled line still counts)
   * - ``CLIENT_FAULT[c]`` 7:0, underflows
     - stays 0, since an ordered set is a gap block
     - the same
   * - ``PORT_STATUS``
     - not affected
     - the same

At an egress line faster than the fabric both revisions show the same. When a
client's gaps hold idles as well, both keep it in the band with no overflow,
but the ECO revision may delete a fault ordered set where the base revision
waits for the next idle. Other clients of the port see no difference. Ordered
sets other than local and remote fault are deleted in neither revision.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``rx_data``, ``rx_valid``, ``rx_round``
     - in
     - 132, 1, 1
     - north
     - inbound lanes, as at the top
   * - ``tx_data``, ``tx_valid``, ``tx_round``
     - out
     - 132, 1, 1
     - north
     - outbound lanes, as at the top
   * - ``tx_ready``
     - in
     - 1
     - north
     - outbound ready
   * - ``fab_out``
     - out
     - 198
     - south
     - plane p in bits 66p+65:66p, register output (edge 1)
   * - ``fab_in``
     - in
     - 198
     - south
     - plane p in bits 66p+65:66p, from the top's plane output register
   * - ``fab_round``
     - in
     - 1
     - south
     - fabric cycle marker from the round timer
   * - ``fab_swap``
     - in
     - 1
     - south
     - new maps take effect with this round
   * - ``cfg_req``
     - in
     - 1
     - south
     - one-cycle request pulse for this partition (the partition select)
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - south
     - shared by all partitions, held from the request to the acknowledge
   * - ``cfg_ack``
     - out
     - 1
     - south
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - read data in the acknowledge cycle, 0 otherwise
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - core clock (middle of the edge); reset, synchronized by the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - one bit per partition chain
