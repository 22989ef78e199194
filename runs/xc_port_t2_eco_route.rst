xc_port: fault-deletion ECO on build t2, routed in rounds with a rule check
===========================================================================

The ECO stage routes the changed nets of the fault-deletion patch on build t2 of
the partition, which passed every sign-off check but setup. The patch, its sizing
and the OR of the old class with the fault term are those of the ECO records of
builds s and t2. The synthesis, patch and edit steps of ``make eco-fault-xc_port
NUM_CORES=4`` (``flow/eco_fault.tcl`` as in commit b91fa73) made the same edits
again, in about 3 minutes after synthesis::

    [INFO FLW-0985] ECO: cells added 61, removed 0, moved 0; pins moved 5
    [INFO FLW-0986] ECO: nets rerouted 200

The SRAM has a typical view only, so every timing figure through it is an
estimate.

The route
---------

The route in the patch session, on the base's own database, takes every ordinary
net into the router's first pass and needs about as much memory as a whole route
of the partition (27 GB). The scratch route from the DEF, with every held net a
special net, routed build s's changed nets in 9 GB, but left 80 corner-spacing and
end-of-line violations against held nets, since the router applies neither rule
against special wires. The stage keeps the scratch route and checks its result
with the router's own checker, with every net ordinary again:

- ``flow/eco_fault.tcl`` makes the edits, global-routes the changed nets and
  writes the patched database, its DEF and the guides of every net.
- ``flow/eco_fault_route.py`` reads the DEF, holds every other net as a special
  net and routes the round's list. Up to commit 0bb8146 a try that stopped on
  DRT-1231, or ended with violations against held nets, listed those nets for the
  next try (three tries a round), and tries stopped after pass 5, the last one
  after pass 8. Since commit 0e0cc3d the router stops after pass 3, ahead of its
  stubborn-tiles passes, and only DRT-1231 leads to another try.
- ``flow/eco_fault_splice.py`` copies the routed wires into the patched database
  and compares every other net with the base, shape for shape.
- ``flow/eco_fault_check.py`` runs ``drt::check_drc`` in 24 um tiles around the
  round's nets, and keeps the markers that name a rerouted net and that the base
  lacks at the same place in the same tile. The base's markers are found in a
  session of their own and kept for later runs on the same base.
- In the next round the rerouted nets of new markers are routed again, on their
  guides widened by 1 um. Up to commit 0bb8146 the held nets of new markers then
  stayed ordinary nets. Since commit 0e0cc3d every corner-spacing and end-of-line
  marker of the earlier checks becomes a routing blockage 10 nm larger on each
  side, and since commit c69d340 the held signal nets of short and spacing
  markers are routed again too.

The stage fails when the last try of a round or the last of its four rounds
(``ECO_ROUNDS``) is not clean.

On gcd with the three-cell test patch the stage of commit 0bb8146 ends clean in
round 0 (5 nets routed, 428 held nets unchanged, no new marker). With 40 more
nets routed again it takes three rounds (5, then 1 new marker), and no held net
is moved. Capped at two rounds the same case fails::

    [INFO FLW-1005] ECO check: 2 tiles, 1 new markers on rerouted nets, 1 nets to route again, 6 held nets kept ordinary; 1 markers as in the start database
    ECO: new rule markers after round 1

Rounds on build t2
------------------

The stage's route ran from the patched database of that make run, round by round
with the stage's own commands (commits b91fa73 to 0bb8146, the code changing
between rounds as below), from a script that waited for 14 GB of available memory
before each session, since the release run's routes held up to 30 GB beside it.

.. list-table::
   :header-rows: 1

   * - round, try
     - nets routed (held nets ordinary)
     - router violations by pass
     - end
     - peak
   * - 0, 1
     - 200 (0)
     - 236, 52, 48, 18, 17, 17
     - 17 (11 shorts) against 11 held nets, listed
     - 8.3 GB
   * - 0, 2
     - 211 (0)
     - 288, 47, 31, 5, 3, 1
     - 1 metal spacing against VSS
     - 9.0 GB
   * - 0, 3
     - 211 (0)
     - as try 2, then 1, 0
     - clean in pass 7
     - 9.0 GB
   * - 1, 1
     - 42 (51)
     - 139, 33, 32, 24, 22, 22
     - 14 on routed nets, 4 held nets listed
     - 6.9 GB
   * - 1, 2
     - 46 (51)
     - 181, 50, 33, 10, 8, 8
     - 0 on routed nets, 8 between held nets alone; 14 ordinary held nets moved
     - 6.9 GB
   * - 2, 1
     - 24 (68)
     - 197, 70, 54, 23, 23
     - stubborn-tiles pass 5 at 17.5 GB, ended at 1.9 GB available
     - 17.5 GB

Every splice kept the other nets' wires exactly (84,482 compared after round 0,
84,464 after round 1, 0 different). The checks found:

.. list-table::
   :header-rows: 1

   * - check after
     - tiles
     - new markers
     - by rule
     - next round
   * - round 0
     - 24
     - 64
     - corner spacing 49, end-of-line keep-out 12, end-of-line spacing 3 (M2 16, M3 35, M4 13)
     - 42 nets again, 51 held nets ordinary
   * - round 1
     - 25
     - 32
     - corner spacing 22, end-of-line keep-out 7, end-of-line spacing 2, minimum width 1 (M2 8, M3 14, M4 9, M5 1)
     - 24 nets again, 72 held nets ordinary

For example, after round 0::

    violation type: Corner Spacing
    srcs: net:net26485 net:u_egress_write/eco_net3
    bbox = (37.9980, 15.7190) - (38.0160, 15.7220) on Layer M3

Each round halved the new markers, at about 15 minutes a round, so the six rounds
of the stage would not have reached zero from 64. Round 0's first two tries ran
under commit 2a1d78b, where every try stopped after pass 5 and a violation that
named no held net ended the stage. Its third try ran under 4a98518, and rounds 1
and 2 under 0bb8146.

The database after round 1 (32 new markers) went through the stage's fill and
finish steps (``flow/eco_fault_fill.tcl``, ``do-finish do-gds``) to be judged by
sign-off. 29 unchanged nets were routed again in it: 11 held nets of round 0's
first try, 4 of round 1's first try, and 14 ordinary held nets that the router
moved in round 1. The flow's final report reads setup -27.39 ps (TNS
-197.42 ps), from ``u_egress_write/block_in[72]`` to
``u_egress_adapt/operand[144]`` through the new cone, where build t2's sign-off
read -2.1 ps at ``tx_ready``.

Approaches that did not serve
-----------------------------

The first run routed again, in each repair round, every net that a new marker
named, held nets included, on their base guides. It went from 65 new markers
after round 0 to 24 after round 1 and 26 after round 2, where two held nets first
routed in round 2 (``u_ingress/net18557`` and ``u_ingress/_0805_``) were named in
16 of the 26. On gcd the same rule swung one changed net between two held
neighbours until the sixth round failed, and routing every earlier round's nets
again, which ended gcd in four rounds, makes each round's list grow.

With the held nets of round 0's markers kept ordinary and the rerouted nets on
their own guides, round 1 stood at 28 violations from pass 3 on, and the stubborn-tiles pass after them grew
to 16.4 GB before we ended it at 3 GB available. With the guides widened by 1 um
the same round left 22 violations after pass 5, all of them end-of-line rules
between an ordinary held net and a special one. The router had moved the
ordinary net of 14 of them. The other 8 stand on held wires as the base has them,
and the check against the base judges those, so a try now lists nets only for
violations that name a routed or moved net.

The router's own passes set the memory. Its stubborn-tiles passes, which it takes
when the count of violations stops falling, grew to 18.0 GB (10 violations left,
first run) and 17.6 GB (17 left, commit b91fa73) on the first try of round 0,
against 8.3 to 10.4 GB for the other passes. The second took the machine to 61 MB
available beside the release run's detailed route (29.5 GB), and we ended it.

A router option
---------------

The router of this OpenROAD (26Q2) has no option that routes only some nets.
Its single-step mode (``detailed_route -single_step_dr``, then ``drt::step_dr``
and ``drt::step_end``) takes a rip-up mode for each pass, and mode 3 left every
held wire in place. On gcd, routing 43 nets in the patch session, it ended clean
in four passes with no held wire changed and no new marker of
``drt::check_drc``. On build t2 (the same 200 nets, every held net ordinary
without guides) its first pass grew as a whole route does, 10.7 GB at 10% and
20.9 GB at 20% after 2 min 28 s, and we stopped it.

Memory
------

.. list-table::
   :header-rows: 1

   * - session
     - peak
   * - edits, sizing and global route (``flow/eco_fault.tcl``)
     - not measured
   * - route of round 0 (211 nets), passes 0 to 7
     - 9.0 GB
   * - route of round 1 (46 nets, 51 held nets ordinary)
     - 6.9 GB
   * - rule check after round 0 (24 tiles and the base's tiles)
     - 10.2 GB
   * - stubborn-tiles passes with 10 to 28 violations left
     - 16.4 to 18.0 GB
   * - in-session route, rip-up mode 3, at 20% of pass 0
     - 20.9 GB

The stage stays within 12 GB as long as the router takes no stubborn-tiles pass
with many violations left. Four threads were used throughout.

Sign-off
--------

``signoff run signoff/xc_port_eco.toml --only frozen,equiv,routing,drc -j 2`` on
the database after round 1::

    PASS  equiv        6 of 6 items passed, 82 s
    PASS  frozen       6 of 6 items passed, 162 s
    OPEN  routing      5 of 11 items passed, 1344 s
            fail rules/Corner_Spacing/M2: 6 ... net31108 and u_egress_write/_0661_ at 47.221 25.983 um ...
            fail rules/Corner_Spacing/M3: 14 ... class_gap[0] and u_egress_write/_0722_ at 48.267 37.867 um ...
            fail rules/Corner_Spacing/M4: 1 ...
            fail rules/Corner_Spacing/M5: 1 ...
            fail rules/Lef58EolKeepOut/M4: 6 ... net30046 and u_egress_write/_0243_ at 119.065 2.544 um ...
            fail rules/Lef58SpacingEndOfLine/M4: 2 ...
    OPEN  drc          3 of 6 items passed, 2048 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (101.53, 26.05) ...
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (99.28, 27.82) ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (119.05, 2.56) ...
            note: the deck ran on 56 of the die's 276 windows; --seed draws others

Every routing violation lies between a net that a round routed and a held net
or another routed net, and the deck's markers sit at the same places (the
end-of-line pair of ``net30046`` and ``u_egress_write/_0243_`` at 119.07, 2.56 um
is M4.S.2 there).

.. list-table::
   :header-rows: 1

   * - figure
     - build s, second run
     - build t2, after round 1
   * - cells added, removed, moved
     - 86, 43, 0
     - 61, 0, 0
   * - nets routed again (unchanged nets among them)
     - 327 (7)
     - 229 (29)
   * - sign-off routing violations
     - 80
     - 30
   * - sign-off drc markers, 56 of 276 windows
     - 21 (first run)
     - 6
   * - setup WNS at SS, flow's final report
     - -101.39 ps
     - -27.39 ps
   * - largest route session
     - 12.4 GB
     - 9.0 GB (17.5 GB in the stopped round 2)

What failed and what was not run
--------------------------------

- The route did not end clean on build t2. Round 2 was ended in a stubborn-tiles
  pass at 17.5 GB, so the stage as committed has not run to its end there, and
  at the rate seen (each round halving the new markers) six rounds are too few.
  Sign-off's routing check reads 30 violations on the database after round 1,
  where the stage's own check read 32 new markers, and the deck 6 markers in the
  56 windows that it drew.
- The router's stubborn-tiles passes are the one step above 12 GB. Tries stop
  after pass 5 except the last, and a round whose count of violations stops
  falling in pass 4 still takes one (round 1 with base guides, round 2).
- The abstracts of the ECO partition and ``make eco-fault-xc_top`` were not run,
  nor sign-off's slack. Setup reads -27.39 ps in the flow's final report, on the
  new cone.
- The whole target did not run as one command on build t2: synthesis, patch and
  edits ran from it, the rounds from a script with its commands and a memory
  wait, and fill and finish by hand on round 1's database.

Bounded memory on two threads
-----------------------------

The later work held every session to 10 GB and two threads (``NUM_CORES=2``),
beside a release run that left 2 to 18 GB available. We first read where the
memory of the earlier rounds went. The scratch session's whole-chip data is
small: 1.3 GB after pin access and 1.8 GB after track assignment in round 2, with
969 guides. The router's passes set the rest. Its first passes took 4 to 7 GB on
four threads, and the stubborn-tiles pass of round 2 went to 12.0 GB at 10% and
17.5 GB before it was ended, with 23 violations left::

    [INFO DRT-0195] Start 5th stubborn tiles iteration.
        Completing 10% with 23 violations.
        elapsed time = 00:01:10, memory = 12039.89 (MB).

The rule check after round 0 reached 10.2 GB because it read the base for the
missing tiles in a nested session while the spliced database stayed loaded.

Trials that did not serve
~~~~~~~~~~~~~~~~~~~~~~~~~

Each was stopped by process id once it passed 10 GB or clearly did not converge.

- Held nets near the round's guides kept as ordinary nets, so that the router
  applies every rule against them (7,942 nets within 0.5 um of the guides of
  round 0). Pin access took 15 min 25 s, and the first pass grew to 16.5 GB at 20%.
- Held nets near the markers of round 1 kept as ordinary nets (612 within 0.5 um),
  with the rerouted nets keeping their wires and the router in single steps. Pin
  access took 10 min. The first step, which routes only unrouted nets, read 274
  violations among the ordinary nets, which the base has too (its own check finds
  513 markers of the router's rules in 22 tiles around round 0). A step in rip-up
  mode 0 only brought them to 261, at 7.4 GB.
- Single steps for round 0 (200 nets, held nets special): the first step peaked at
  7.7 GB with 236 violations, and the next one, in rip-up mode 0, grew to 17.6 GB
  at 10%.
- The router's own passes 0 to 3 (``-droute_end_iter 3``) with held nets special,
  and every marker of earlier checks as a routing blockage 10 nm larger on each
  side. Routes stayed under 7.7 GB, but the new markers went 81, 43, 52 over rounds
  0 to 2, and in round 2 the router read 96 violations after pass 3, 52 of them
  against the blockages (commit 0e0cc3d).
- Held nets as routing blockages of their own wire and via shapes (3.9 million
  blockages), against which the router applies corner spacing and end-of-line
  rules too. Pin access was quick, but the first pass of round 0 grew to 13.1 GB
  at 40% with 226 violations (commit c69d340). ``XC_ECO_HELD_BLOCKAGES=1`` keeps
  this mode.

.. list-table::
   :header-rows: 1

   * - session (blockage trial, commit 0e0cc3d)
     - time
     - peak
   * - synthesis, patch and edits
     - 4 min 40 s
     - 2.4 GB
   * - route of round 0 (200 nets), passes 0 to 3
     - 12 min
     - 7.7 GB
   * - splice and tile list
     - 24 s
     - 0.6 GB
   * - base check of 22 tiles, then check of the spliced database
     - 7 min, 7 min
     - 5.3 GB, 5.0 GB
   * - route of round 1 (44 nets, 81 blockages)
     - 8 min 40 s
     - 4.7 GB
   * - route of round 2 (30 nets, 123 blockages)
     - 9 min 15 s
     - 4.6 GB

The stage as committed
~~~~~~~~~~~~~~~~~~~~~~

``make eco-fault-xc_port NUM_CORES=2`` at commit c69d340 made the same edits
(61 cells added, 5 pins moved, 200 nets) and was ended in its first route as
above. The route stage of commit 79bcebd then ran from those edits with ``make
eco-fault-route NUM_CORES=2``, with the base's markers kept from the blockage
trial, so each base check took seconds. Every session waited for 12 GB of
available memory before it started, and the edit step waited 41 minutes for it.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed (held nets among them), blockages
     - router violations, passes 0 to 3
     - new check markers
     - route time, peak
   * - 0
     - 200 (0), 0
     - 236, 52, 48, 18 (12 shorts)
     - 81: corner spacing 37, end-of-line 28, short 13, spacing 3
     - 14 min, 7.7 GB
   * - 1
     - 55 (11), 65
     - 146, 25, 23, 6
     - 36: corner spacing 24, end-of-line 9, short 2, spacing 1
     - 12 min, 5.0 GB
   * - 2
     - 29 (2), 98
     - 117, 49, 47, 23
     - 17: corner spacing 8, end-of-line 4, short 5
     - 11 min, 5.1 GB
   * - 3
     - 17 (3), 110
     - 85, 45, 39, 33
     - 11: corner spacing 7, end-of-line 4
     - 5 min 40 s, 3.8 GB

The checks took 7 to 9 minutes at 5.0 to 5.3 GB, and the splice and tile list
under a minute at 2.6 GB at most. Every splice kept the other nets' wires exactly
(84,493 compared after round 0, 84,482 after round 1, 84,480 after round 2, 0
different). The unchanged nets rerouted so far are the held signal nets routed
again for short and spacing markers: 11 after round 1 and 13 after round 2::

    [INFO FLW-1005] ECO check: 18 tiles, 17 new markers on rerouted nets, 14 nets to mend; 0 markers as in the start database
    [INFO FLW-1006] ECO: unchanged nets rerouted so far 13

Round 3 (17 nets, 110 blockages) was started and then stopped by process id
before its router passes ended, to leave time for this record. It ran to its end
later (below).

Every session of the stage stayed under 8 GB on two threads: the router's passes
0 to 3 at 7.7 GB for the 200 changed nets and 5.1 GB at most for a repair round,
the checks at 5.3 GB. The blockages and the held nets routed again halved the new
markers in each round (81, 36, 17, against 64 and 32 of the earlier stage), but the
router still applies no corner-spacing or end-of-line rule against the special
wires next to a new path, so each round finds such markers along the new paths
of its nets.

Round 3
~~~~~~~

Round 3 ran again from the files that round 2 left (its spliced database, DEF and
list of 14 nets), with ``make eco-fault-route ECO_ROUNDS=3 NUM_CORES=2`` under
``nice -n 10``. The target clears the stage's files only when its rounds start at
0, so a later round resumes on them. The route took the 14 nets and the 3 held
signal nets of round 2's shorts (``net1251``, ``u_egress_adapt/net21161`` and
``u_egress_write/net19875``), with 84,676 held nets and 110 blockages. All 33
violations left after pass 3 lie between a routed net and a blockage (end-of-line
keep-out 21, short 9, metal spacing 3). The splice kept every other net exactly
(84,477 compared, 0 different), and the check then ended the stage::

    [INFO FLW-1005] ECO check: 11 tiles, 11 new markers on rerouted nets, 7 nets to mend; 0 markers as in the start database
    [INFO FLW-1006] ECO: unchanged nets rerouted so far 16
    ECO: new rule markers after round 3

.. list-table::
   :header-rows: 1

   * - session of round 3
     - time
     - peak
   * - route of 17 nets, passes 0 to 3
     - 5 min 40 s
     - 3.8 GB
   * - splice and tile list
     - 25 s
     - 0.6 GB
   * - base check of the tiles not yet known
     - 26 s
     - 2.9 GB
   * - check of the spliced database
     - 3 min 27 s
     - 4.8 GB

The peaks are resident sizes sampled every 5 s. The round took 10 minutes, with
21 to 46 GB available beside the release run.

The 11 markers stand at 8 places. Held nets are the nets that round 3 kept as
special wires.

.. list-table::
   :header-rows: 1

   * - place (um), layer
     - rule
     - routed net, shape
     - other net
     - checks
   * - 47.219 25.974, M2
     - corner spacing
     - ``u_egress_write/_0661_`` (changed), via on ``eco_cell1/A``
     - ``net31108`` (held), wire end
     - rounds 1 to 3
   * - 114.364 19.260, M2
     - corner spacing
     - ``u_egress_adapt/net23180`` (unchanged, rerouted), via on ``_65748_/B``
     - ``u_egress_adapt/net19145`` (held), via on ``_65748_/C``
     - rounds 1 to 3
   * - 98.591 28.746, M2
     - corner spacing
     - ``u_egress_adapt/net15142`` (unchanged, rerouted), via on ``_75360_/A``
     - ``u_egress_adapt/net23284`` (held), wire end
     - rounds 1 and 3, 36 nm lower in round 2
   * - 98.885 24.336, M4
     - end-of-line spacing 1, keep-out 3
     - ``u_egress_adapt/net15142``, M4 wire end
     - ``u_egress_adapt/net15141`` (held)
     - round 3
   * - 102.749 27.702, M2
     - corner spacing
     - ``u_egress_adapt/net21161`` (unchanged, routed again for a short), via on ``_74444_/A1``
     - ``u_egress_adapt/_28916_`` (held), via on ``_74444_/B``
     - round 3
   * - 106.588 32.022, M2
     - corner spacing
     - ``u_egress_adapt/net21161``, via on ``_52147_/A1``
     - ``u_egress_adapt/_07342_`` (held), via on ``_52147_/B``
     - round 3
   * - 190.630 27.936, M2
     - corner spacing
     - ``u_egress_write/_0697_`` (changed), via on ``_4422_/C``
     - ``u_egress_write/_0714_`` (changed, held in round 3), via on ``_4422_/D``
     - round 3
   * - 190.602 29.255, M3
     - corner spacing
     - ``u_egress_write/_0654_`` (changed), via stack on ``_4475_/B``
     - ``u_egress_write/net19926`` (held), wire end
     - round 3

Seven of the eight places are at pin access. The routed net's via from M1 sits
on its pin, and the other net's via or wire end lies diagonally within the
corner spacing, four times on the next pin of the same cell. The router chooses
its access points with the other net as a special wire, against which it applies
no corner-spacing rule, and a blockage cannot move an access via. In round 3 it
kept the vias of ``_0661_``, ``net23180``, ``net15142`` and ``_0697_`` on their
pins and reported shorts with the blockages there instead, and the first two
markers have stood at the same place since round 1. Sign-off's routing check read the
first one on round 1 of commit 0bb8146 as well. A further round of blockages
would not clear them.

We judge that these would clear if the other net of a pin-access marker were
routed again in the same session (the 6 held signal nets above and
``_0714_``), as the stage already does for shorts, so that the router chooses
both accesses as ordinary nets and keeps the corner spacing between them. The
shorts of round 2 went that way: their 3 held nets were routed again in round 3
and no short is left, although ``net21161`` met two held neighbours at its own
pins. This should stay limited to pin-access markers, since routing the held
nets of every marker again moved the markers on in the first run. The M4
end-of-line place lies on a wire end along a new path, which a blockage moves in
the next round as in rounds 1 and 2. The code was not changed, so neither was
tried.

What still fails
~~~~~~~~~~~~~~~~

- The stage has not ended clean on build t2. Round 3, its last, left 11 new
  markers and the stage failed with ``ECO: new rule markers after round 3``.
  Seven of their eight places are pin-access conflicts that blockages do not
  move. No way was found to make the router apply corner-spacing and
  end-of-line rules against held wires without the memory of ordinary nets or of
  blockages for every held shape.
- No sign-off ran on a database of this work, since no round ended clean, so the
  rows of ``xc_port_eco:routing`` and ``xc_port_eco:drc`` in ``signoff/pending``
  still give round 1 of commit 0bb8146 (30 routing violations, 6 DRC markers).
- ``make eco-fault-xc_port`` ran as one command up to the first route of commit
  c69d340, which was ended at 13.1 GB; the route stage of commit 79bcebd ran on
  its edits with ``make eco-fault-route``. Fill, finish, GDS and the abstracts
  did not run on this work.
- The gcd cases of the stage were not run again on this code.
