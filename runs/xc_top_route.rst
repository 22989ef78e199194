xc_top: detailed routing and final stage of run h
=================================================

Run h of ``xc_top_clock_trunk.rst`` (own partition trunk, root delay, placement on
the partition's ``4_cts`` abstract) was routed and finished to GDS. The final stage
read the abstract written from the routed partition (``6_final`` of commit 8750815),
and the GDS holds that partition's layout six times.

Routing
-------

The first detailed route, on four threads beside the partition's ECO, was killed by
the kernel for memory during its second pass. The second ran alone on eight threads
with its passes limited to five (``DETAILED_ROUTE_END_ITERATION=5``), to reach GDS
in the time left, and took 69 minutes at 18.4 GB::

    [INFO DRT-0199]   Number of violations = 17124.
    [INFO DRT-0199]   Number of violations = 2328.
    [INFO DRT-0199]   Number of violations = 1838.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 6.

Six violations are left in the routed top. The partition's RTL had changed since the
top's synthesis (commit f03140e), and make would have started the top again from
synthesis, so the routing and final stages were run with ORFS's ``do-`` targets,
which skip that dependency. The top's own netlist does not change with that fix.

Figures after routing
---------------------

From ``flow/xc_top/report_clock.tcl`` on ``6_final`` with extracted parasitics, in
sign-off's functional mode, with the routed partition's abstract:

.. list-table::
   :header-rows: 1

   * - item
     - target
     - SS
     - FF
   * - top pin to partition clock pin
     - 280 ps
     - 282 (middle column) to 341 ps
     - 189 to 240 ps
   * - partition's own insertion (abstract arcs)
     - 320 ps
     - 202 to 284 ps
     - 125 to 184 ps
   * - top registers, mean (min, max)
     -
     - 650.4 ps (608.9, 751.5)
     - 401.1 ps (361.9, 446.0)
   * - top register skew
     - 100 ps
     - 142.6 ps
     - 84.1 ps
   * - hierarchy, min to max sink
     - 600 ps, 100 ps skew
     - 483.9 to 751.5 ps (267.6 ps)
     - 313.9 to 446.0 ps (132.1 ps)
   * - port registers from the mean
     - 30 ps
     - 28.8 ps
     - 27.1 ps
   * - setup WNS, TNS
     -
     - -103.8 ps, -1.05 ns
     -
   * - hold WNS
     -
     - 7.6 ps
     - -38.1 ps

Global-route parasitics had overstated the trunk's wire delay: the partition pins
came out 100 to 170 ps earlier than at global route. The worst setup path is again
a scan path from a partition chain's exit lockup latch, launched on the falling
edge, into the plane register nearest the chain's exit in a spine column with few
registers of its own (-103.8 ps). The cell area is 153,155 um2 with the six
partitions, 71% of the core.

Not done
--------

- The ECO stage was not run on the top.
- The top's scan flush on the current stitching script, and a flat timing run on
  the routed databases, are listed under the project's own checks.

Sign-off
--------

``signoff run signoff/xc_top.toml -j 8`` on this database reported the checks up to
coverage (``xc_top_signoff.txt``) and was then killed by the kernel for memory at
14 GB, while the flat timing of the project's own checks and a gate-level run shared
the machine. Its results:

- pass: size, structure, placement, design, grid, parasitics, corners, macros, bench,
  power, coverage;
- crossings: 464 crossings without an entry. The register port's handshake, resets,
  held data and scan lockup latches are now listed, and the check passes when run
  alone;
- gate-level simulation: every run stopped from the all-ones start on the SRAM
  model's collision assertion at cycle 0, before the reset had reached the enables.
  The model now arms the check at the first edge with both enables low, and the
  check then passes 20 of 20 when run alone;
- electrical: 268 pins over the 320 ps slew limit at SS, worst 614 ps at a scan
  input of the assigner, and 4 scan ports without a buffer;
- slack: setup -103.8 ps at SS, hold -12.1 ps at FF, and in shift mode -548.1 ps of
  hold on the register port's request into its clk synchroniser.

DRC, LVS, equivalence, the RTL comparison, IR drop, clocks, the SDC checks, routing
and mutants were not reported by this run. All but DRC, routing and mutants were
then run alone (``--only``, eight threads):

- pass: clocks (16 of 16), SDC, exceptions, constrained, LVS;
- equivalence: 48 partition scan inputs differ from the synthesized netlist, because
  the stitching script rewires them; ``[[inserted]]`` now names them, not yet run;
- RTL comparison: 1,290 of 10,047 registers differ, led by the assigner's
  ``client_last_port`` and ``client_last_slot``; not yet examined;
- IR drop: 4.57% on VDD and 4.58% on VSS against 2%.

DRC and routing had not reported when the session ended; the top's mutants passed in
the clean-clone CI run. The top's scan flush on this database was still simulating.
