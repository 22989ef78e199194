Mutants: the partition's draw and the tables run
================================================

The partition's configuration (``signoff/xc_port.toml``) draws its mutants over the
partition's own modules. At 8221be5 its general draw caught 76.7 % (23 of 30) against the
85 % it needs, and the control draw passed at 85 % (17 of 20). We traced each of the ten
survivors to the behaviour that it changes at the ports or registers, added one run for the
eight that change such behaviour, and wrote down why the other two change nothing.

What was missing
----------------

- No client had its first slot at slot 4 with client id 2, so a first-slot table entry of
  that pair could point one slot too far. The head of a restarting or reloading client is
  taken from that table.
- No client wrapped from slot 10 back to slot 0, so the next-slot table entry of slot 10 was
  never used for a wrap.
- The used flag of client 3 could stay low when all its slots lie at 7 or above, and
  without it the client never restarts by LIMIT. Only the stalled line of ``fault`` drove
  clients to LIMIT, and client 3 was not among them.
- No client underflowed in any run. The long-frame client of ``rates`` at a 3 % fast line
  never drained to a block that was not yet available, so the availability bound of blocks
  of the previous fabric round could be stuck at "all available".
- No swap took slot 11 from client 7 or slot 12 from client 4 while the client kept other
  slots, and none gave slot 10 alone to client 4. Each of these restarts then comes from one
  term of the restart mask, and that term could be lost.
- No map entry was read after a core reset, and every run connected its slots again before
  traffic used them. An egress map shadow entry whose clock gate ignores the reset keeps its
  old value, and the active copy loads it.

What was added
--------------

The new run ``tables`` (tests/gen_cases.py, about 11,000 cycles) has these steps:

- Egress 0 takes all 20 slots from ingress 1, slot for slot, so its middle slots equal its
  calendar slots. Client 9 holds slots 0 and 10, client 2 slots 4 and 5, client 7 slots 11
  and 13, and client 4 slots 12 and 14.
- Ingress 2 first connects ten slots to egress 2, so the client on egress 3 gets middle
  slots 10 to 12, whose blocks become available only from lag 19 to 21. That line runs 8 %
  fast and the client sends frames of 30 to 60 blocks, so it drains below its band in frames
  and underflows. The model counts 27 underflows with the head in the previous fabric round.
  Its insert count and underflow count must be nonzero.
- A second commit gives slots 11 and 12 of egress 0 to client 15 and connects slot 10 of
  egress 1 to client 4 of that port. Clients 7 and 4 of egress 0 then restart through their
  old slots alone, and client 4 of egress 1 through its new slot alone.
- The line of egress 2 stalls for 130 cycles. Its three clients, client 3 among them on slots
  8, 9 and 16, reach LIMIT twice, and their overflow counts must be nonzero.
- A core reset of minimum length follows, with the active egress map entry 14 of port 0 read
  in the first cycle after it. Then every client and egress map shadow entry of port 0, the
  20 ingress map shadow entries of port 1 that were in use, and one active entry of each
  table must read 0.

The testbench itself was not changed, because it already compares every register read and
every outbound cycle with the reference model.

We checked each new step on a copy of the RTL with the survivor's change made by hand, built
outside the repository, and on the draw's own mutated netlist. Every such copy fails the new
run, and the unchanged RTL passes all ten runs. The first lines of the failing runs::

    11  ERROR test=tables cycle 4684 tx0_data: expected d52501468eaa7f9d490051b56590745e2, got d5240147de848cb575494051a3aa9fe75
    16  %Error: fakeregfile_64x64.sv:38: Assertion failed in xc_top_tb.dut.u_port3.u_egress_write.g_plane[0].g_lane[1].u_ram.u_macro: fakeregfile_64x64: read and write of word 11 at one edge
    25  ERROR test=tables cycle 6298 tx0_data: expected 000000000000001eb548006ea6bc25e3d, got 2b01bac9d75cd64bb548006ea6bc25e3d
    27  ERROR test=tables cycle 6298 tx1_data: expected 3c78f1e3c78f1e1e8000000000000007a, got 3c78f1e3c78f1e1e8f1e3c78f1e3c787a
    31  ERROR test=tables cycle 7188 tx2_data: expected 3c78f1e3c78f1e1e8000000000000007a, got 3c78f1e3c78f1e1e8f1e3c78f1e3c787a
    32  ERROR test=tables cycle 6329 tx0_data: expected 000000000000001e8b806f30c65b67b4a, got 000000000000001e8b006efc07d4302aa
    91  ERROR test=tables reg cycle 1385 reg_rdata: expected 00000000, got 0000010e
    98  ERROR test=tables cycle 4688 tx0_data: expected 2b0147bfdfd2d5d2880051e6fcff7b5e2, got 2b0147bfdfd2d5d28000000000000007a

Survivors without a test
------------------------

- ``xc_egress_write.sv:101``, ``header[249]`` inverted. The flop holds the high header bit
  of plane 2, word 12, which is middle slot 40 of ring round 0. The assigner takes the lowest
  middle slot free at both ends, and each end holds at most 19 other middle slots, so it
  never assigns 39 or above, and the host cannot write the maps. No block is ever read from
  plane 2 at middle cycles 11 to 13. A copy of the RTL with an assertion on both facts (no
  block read of plane 2 at those cycles, no egress map entry above 38 once out of reset)
  passed all ten runs, and so did the hand-made mutant. The tool's proof found no difference
  within 6 frames and ended without a verdict.
- ``xc_egress_adapt.sv:608`` (601 before commit 020ee42), ``offset == 4'd1`` stuck at 0 in the second lane's band test.
  The test is used only when lane 0 has just taken a block of the same client, so lane 0's
  lag is below DROP (61 at 4 rounds). A deletion one round on needs a lag of at least HIGH +
  15 (63), and two rounds on HIGH + 29 (77), so both bits are 0 there and the mutant changes
  nothing. At 3 rounds the same holds (55 against 47). A copy of the RTL with an assertion on
  this saw 87,649 such second-lane decisions in the ten runs with neither bit set, and the
  hand-made mutant passed all ten runs. The tool's proof ended the same way as for the
  header flop.

Draws
-----

``taskset -c 12-14 signoff run signoff/xc_port.toml --only bench,mutants -j 3`` with the
``tables`` run::

    PASS  bench        13 of 13 items passed, 140 s
    FAIL  mutants      2 of 3 items passed, 484 s
            fail pending/*: nothing fails under the pending row xc_port:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - draw
     - revision, tests
     - all
     - control
     - survivors
     - time
   * - before
     - 8221be5, nine runs
     - 76.7 % (23 of 30)
     - 85 % (17 of 20)
     - 10
     - 687 s
   * - with ``tables``
     - 8413d33 and the ``tables`` run, ten runs
     - 96.7 % (29 of 30)
     - 95 % (19 of 20)
     - 2
     - 484 s at 3 threads

Both draws hold the same 53 mutants, and three of them are proved equivalent in each. Only
the output FIFO changed in the RTL between the two revisions. Both bars are now met. The
check still fails because the pending row for the partition's mutants has nothing left under
it, so that row must be removed.

The bench check of the top (``signoff/xc_top.toml --only bench -j 3``) passes with the new
run, 14 of 14 items in 86 s. The tool gives 24.7 s of RTL simulation for the ten runs at the
partition and 24.3 s at the top. Run one after another on one core each, the ten runs took
23.2 to 27.1 s in three measurements on the loaded machine, and the ``tables`` run 1.6 to
2.2 s of that. Coverage and the top's own mutant draw were not run again.
