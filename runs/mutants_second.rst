Mutants: second draw with the assigner and adaptation tests
===========================================================

The first draw left 16 survivors at aeb3845. Before adding tests we drew again at afefc81
with the old testbench, because the adaptation loop had been restructured since, and got 19
survivors. We traced most of them to the behaviour they change, and extended the runs where
the specification defines that behaviour at the ports or registers.

``signoff run signoff/xc_top.toml --only mutants -j 3`` at 3bc3fb5, nine runs, before the
last three changes to ``assign`` (below)::

    FAIL  mutants      1 of 2 items passed, 1969 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            (control: 80 % (at least 70), 16 of 20 caught)

.. list-table::
   :header-rows: 1

   * - draw
     - revision, tests
     - all
     - control
     - survivors
     - time
   * - first
     - aeb3845, eight runs
     - 63.3 % (19 of 30)
     - 60 % (12 of 20)
     - 16
     - 1339 s at 6 threads
   * - again before the new tests
     - afefc81, eight runs
     - 60 % (18 of 30)
     - 65 % (13 of 20)
     - 19
     - 2702 s at 3 threads
   * - second
     - 3bc3fb5, nine runs
     - 80 % (24 of 30)
     - 80 % (16 of 20)
     - 10
     - 1969 s at 3 threads

The adaptation loop changed between these revisions, so its mutants differ from draw to
draw. The assigner, plane, classifier, configuration and register port mutants are the same.

What was missing
----------------

- No client ever read plane 2. Lowest-free allocation with 120 connections stops near middle
  slot 20, so plane 2 map entries, header flops and class flops were written but never read.
  Coverage showed the same hole (the plane 2 arm of the header and payload read select).
- The busy maps and in-use flags were only checked where a connect depended on them by
  chance. A stuck busy bit of one port and middle slot, or an in-use flag of one ingress slot,
  changed nothing that a run observed.
- The assigner's copy of the client table was never checked after a core reset.
- No run inserted idles on a port whose clients send control blocks of neither class, so the
  ordered-set compare of the classifier could be stuck at 1.
- Counts were read only for a few clients, so a count kept for the wrong client id went
  unseen, and some ids never had a client on some ports.

What was added
--------------

The new run ``assign`` (tests/gen_cases.py, about 69,000 cycles) has these steps:

- It connects all 120 slots in an order that gives egress 1 the middle slots 28 to 33 on
  plane 2, and later frees and reconnects slots so that egress 1 also takes 34 and 35. No
  connect can take 39 or above, because each end holds at most 19 other middle slots. STATUS
  is read after every connect to egress 1.
- Egress 1's plane 2 map holds sources 2 and 4, so a selection that reads two map entries at
  once gives a third port.
- Connects from all 119 ingress slots in use, and from a free ingress slot onto 40 egress slots
  in use, must all be refused (codes 1 and 2).
- Ingress 3 keeps middle slot 23 while egress 2 frees slot 0, so the next connect between
  them must pass over 23 on the ingress side alone.
- A disconnected slot keeps its client and must send the error block. Its egress map is read
  back from the shadow and the active copy.
- Every client slot is set to client 7 before a core reset. After the reset, slot 0 of every
  port is client 7 from ingress slot 19, ahead of lower ingress slots, which a stale copy
  refuses. The last slot of egress 0 to 4 comes from an ingress port with no connection yet,
  so its middle slot shows the egress busy map.
- The egress lines run at +3 %, -3 % and -8 % of the fabric rate, and turn to the other side
  at the reset. Half the clients send frames whose bodies are mostly control blocks of
  neither class.
- After the reset, every port gets the client ids that it had no client for before, spread
  over the calendar, with one client on slots 1 and 12 alone. Insert and delete counts are read
  for all 20 ids of all six ports, and fault counts on the two ports that drop rounds.

Three of these came after the second draw: the plane 2 sources 2 and 4, the turned lines with
every id on every port and the final count reads, and the client on slots 1 and 12.

The ``rates`` run also reads the insert and delete counts of all 20 ids on ports 0 to 3. The
testbench itself was not changed, because it already compares every register read and every
outbound cycle with the reference model.

Survivors of the second draw
----------------------------

- ``xc_clock_gate.sv:9``, test enable of an ingress map clock gate stuck at 0. This shows only
  with ``scan_en`` high, and the specification defines no port behaviour in shift mode. The
  testbench holds ``scan_en`` and ``scan_mode`` at 0. No test.
- ``xc_assigner.sv:642``, bit 14 of the commit count stuck at 0. This needs 16,384 accepted
  commits, about 2.8 million cycles, far above the 40 s limit of the runs. No test.
- ``xc_reg_front.sv:35``, held address loaded while a request is open. This differs only
  when ``reg_addr``, ``reg_write`` or ``reg_wdata`` change while ``reg_req`` is high, which
  the host must never do, so the specification gives no outcome. No test.
- ``xc_assigner.sv:544``, last ingress slot of a client updated outside the order check. The
  stored slot is read only for a client already seen in the same check, and seeing it writes
  the slot, so no input sequence reaches a difference. The tool's proof ended without a
  verdict within its 20 s limit.
- ``xc_plane.sv:28``, plane 2 map entry counter bit 11 inverted. This is caught by the final
  ``assign`` run (egress 1 plane 2 sources 2 and 4).
- ``xc_egress_adapt.sv:991``, client compare of the delete count, port 3. This is caught by the
  final ``assign`` run (every id on every port, lines turned at the reset).
- ``xc_egress_adapt.sv:246``, slot 1 not matched with slot 12 as one client, port 2. This is
  caught by the final ``assign`` run (client on slots 1 and 12 alone).
- ``xc_egress_adapt.sv:934``, ``head[31]`` stuck at 0, port 0. This is caught by the final
  ``assign`` run.
- ``xc_egress_adapt.sv:960``, ``reload[3]`` inverted as the condition of a head reload,
  port 2. The ``assign`` run caught it with the spread layout before the client on slots 1
  and 12 was added, and no longer does.
- ``xc_egress_adapt.sv:197``, ``dp == 0`` (a block of the head's own round) stuck at 0 in the
  forwarded operand, port 2. Not caught, and no test targets it yet.

We checked "caught by the final run" by running each survivor's mutant from the second draw's
own build on the final vectors, counting only errors before the failing read below. Counted
that way, the final vectors would catch 27 of 30 in the general draw and 17 of 20 in control
logic. These are not figures of a draw.

The failing read, and the third draw
------------------------------------

The final ``assign`` run failed on the RTL at one register read::

    ERROR test=assign reg cycle 12446 reg_rdata: expected 0000002f, got 00000030

This read is ``CLIENT_ADAPT[1]`` of port 5, and client 1 inserts an idle at edge s+5 of
the read. The reference model returns the count after edge s+4, as the specification's
register port section gives it; the RTL returned the count with that insertion. The
register port put a partition access on the cfg bus one edge after the capture edge,
so the partition took the request at s+4 and read after s+5. Commit 6033843 launches the
access at the capture edge and registers the return once more, so that the acknowledge
stays at s+8; all nine runs then pass.

``signoff run signoff/xc_top.toml --only lock,design,bench,mutants,coverage -j 3`` on
that RTL (the run started at fa48b3d; commit 8221be5, an equivalent change of the
output FIFO's issue flag, landed while it ran)::

    PASS  mutants      2 of 2 items passed, 1693 s
    PASS  coverage     3 of 3 items passed, 301 s

The general draw caught 86.7% (26 of 30) and the control draw 85% (17 of 20). Its
survivors are the own-round availability of the forwarded operand and a next-slot table
bit of the adaptation loop, the head reload of port 2, the clock gate's test enable, bit
14 of the commit count, the held register address and the order check's slot store.

The partition's configuration draws over its own modules (``signoff/xc_port.toml``,
same command at 8221be5): 76.7% (23 of 30) in the general draw, which fails, and a
passing control draw (85%, 17 of 20). Its survivors are a header flop of the egress write, the
first-slot table and an availability bound of the adaptation loop, and the restart
mask of the configuration. They stand in ``signoff/pending`` until tests answer them.

On the same runs coverage is 99.723% of lines (1442 of 1446) and 99.174% of branches
(480 of 484) at the top, and 99.677% and 99.286% in the partition's own modules, with
nothing excluded; every miss is in the adaptation loop.

An earlier attempt at this draw started on c496cbf, and 35f78ac reverted part of the
adaptation loop while it ran, so its result was set aside.

Coverage on the second draw's vectors at 3bc3fb5 was 99.792 % of lines (1438 of 1441) and
99.379 % of branches (480 of 483). Both checks pass, and nothing is excluded. The misses are
the 16-bit count saturation (65,536 events on one client), a class-bit bypass of the
adaptation loop for a word written in the same cycle, and a partition read that ends without
the partition's acknowledge. Before the new tests (afefc81) branches were at 99.177 %, and
the plane 2 arms of the header and payload read select were among the misses.
