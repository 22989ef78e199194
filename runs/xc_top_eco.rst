xc_top: routed ECO attempt, shift constraints and IR drop diagnosis
=================================================================

All on the routed top of run h (``xc_top_route.rst``), with the abstract of the
routed partition of commit 8750815.

Entry lockups and the routed ECO (failed)
-----------------------------------------

Sign-off's func setup at SS lists, after the exit paths of ``xc_top_route.rst``,
paths from a top lockup latch into a partition scan input::

    Startpoint: scan_lockup_6_425 (negative level-sensitive latch clocked by clk)
    Endpoint: u_port4 (rising edge-triggered flip-flop clocked by clk)
      1.2397 v scan_lockup_6_425/CLK (DLLx1_ASAP7_75t_SL)      (register tree)
      1.1770 ^ u_port4/clk (xc_port)                            (partition trunk)
      -0.0632   slack (VIOLATED)

The latch sits on the top's register tree (about 650 ps at SS), while the
partition's clock pin is at about 300 ps: the half period of a lockup path loses
the difference. ``flow/xc_top/lockup_clock.tcl`` moves each such latch to its
partition's clock leaf; the clock tree stage of a new build does it, and
``flow/xc_top/eco_edit.tcl`` does it in the routed ECO. On run h it moved 14
latches (``FLW-0961``), and the ECO's sizing then took the worst setup from
-103.3 to -97.5 ps on its own estimate (10 cells resized).

The ECO's detailed route did not work as an incremental route. With the guides of
every net kept it counted violations as for a whole route against the old wires::

    Completing 10% with 240738 violations.
    Completing 20% with 624263 violations.
    Completing 30% with 740449 violations.

It was stopped. With the guides of every unchanged net cleared
(``Number of guides: 469``, 30 nets), it counted the same 240,738 violations at
10% of its first pass and was stopped again. The cause is not found: the routed
database alone, reloaded, reads as violating to the router's first pass. The
routed ECO stays unproven, and the lockup move is not in any routed top yet.

Shift-mode hold at the register port (fixed in the constraints)
----------------------------------------------------------------

Shift hold missed by 548.1 ps at SS on the register port's request into its
clk synchroniser, and on the held address and data into the core's registers
(85 endpoints at SS, 131 at FF). In shift mode every scan flop takes its scan
input, so these D pins capture nothing; the func SDC already drops their hold.
``constraints/xc_top.shift.sdc`` now drops hold from the request and held
registers to clk, and from the reset pins, with the reason beside it.
``signoff run signoff/xc_top.toml --only sdc,exceptions,slack`` on run h:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - hold, shift, SS
     - -548.1 ps, 85 endpoints
     - met
   * - hold, shift, FF
     - -365.1 ps, 131 endpoints
     - -12.1 ps, 46 endpoints (partition ``fab_out`` into plane registers, as in func)
   * - sdc, exceptions
     - pass
     - pass (14 exceptions, 327 endpoints)

A first form dropped hold through every D pin between the two clocks. It gave the
same slack, but the sign-off timer then spent over an hour listing paths in shift
mode, so the drop now names its start registers.

IR drop (open, diagnosed)
-------------------------

Sign-off's ``ir`` on run h: VDD 4.57%, VSS 4.58% against 2%. From its
``VDD.voltage.csv`` and ``VDD.current.csv``: the solver puts each partition's
current (about 150 mA) at the middle of each of its M6 supply pins (x = 115.092 um
in ``u_port3``), and from there it flows along the pin to the nearest M7 straps of
the top and up through their vias::

    M6,110.7520,13.1680,M6,115.0920,13.1680,4.479e-03
    M6,110.7520,13.1680,M7,110.7520,12.9110,4.117e-03

The pin stripe is 0.288 um wide, so its 4.34 um to the strap at x = 110.752 are
about 5.7 ohm at 0.38 ohm a square: 4.48 mA there is about 26 mV. The M6-M7 via
of the grid has six cuts (``via6_7_544_288_3_2_340_80``, 3,645 of them), about
1.4 ohm, which adds about 6 mV. Together that is the 32 mV found at ``u_port3``;
the worst top cell, ``clkbuf_4_5_0_clk_regs``, is on the rail just outside
``u_port0``'s middle. The figure measures the partitions' own pin stripes between
the top's straps under that model of their current, rather than the top's grid.

What would answer it: M7 straps of both rails over each partition's middle, so that
the current leaves the pins where the model puts it. The core grid's 10.8 um pitch
cannot meet all three partition columns (their middles are 225.12 um apart), so
this needs straps in the ``partition`` macro grid of ``flow/xc_top/pdn.tcl``. It
needs the top's grid and routing built again and is not yet done.

Full sign-off run and flat timing on run k
------------------------------------------

``signoff run signoff/xc_top.toml -j 4`` on run k, with the synthesized netlist of
run h in place, ran every check. Its report folder and the flat-timing log were on
the build machine, which was replaced before they were copied; the figures below
were read off the report as the checks ended, and ``drc`` and ``mutants`` had not
ended when the machine went. A top built again on the flow of this record's
fixes gives the next full report.

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - pass
     - lock, size, design, structure, grid, placement, parasitics, corners,
       crossings, bench (14 of 14 items), power, clocks, exceptions, constrained,
       sdc, lvs, coverage, macros, gatesim (20 of 20 runs)
   * - open
     - electrical, slack (as above), equiv (5 of 6: partition scan inputs), ir
       (VDD 4.56%), rtl (4 of 6: ``xc_top_rtl_check.rst``)
   * - fail
     - routing: the six violations that run h's five router passes left (an M2
       end-of-line space at ``u_assigner``, M3 spacing to VSS)
   * - not ended
     - drc, mutants

``make check-flat-timing`` (both routed netlists, each level's extracted SPEF,
partition of f03140e), all four sessions:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst slack
     - where
   * - func, SS, setup
     - -110.0 ps
     - a top entry lockup latch into a partition chain's scan input; off scan
       paths -24.9 ps (``u_port3`` read pointer to ``tx3_data[89]``)
   * - func, SS, hold
     - -51.1 ps
     - partition boundary
   * - func, FF, hold
     - -49.9 ps
     - ``tx3_ready`` into the output FIFO; ``fab_out`` into plane registers -40 ps
   * - shift, SS, setup
     - met (+4,433 ps)
     -
   * - shift, SS, hold
     - -51.1 ps
     - as in func
   * - shift, FF, hold
     - -40.5 ps
     - as in func

The hold figures are 36 to 44 ps worse than sign-off's on the partition views
(-13.5 ps at FF), on paths that cross a partition's boundary. A view holds one
clock-to-output figure per corner, between the partition's early and late
arrivals (``fab_out[44]`` at FF: 224 ps in the view, 208 ps early and 242 ps late
in the partition), which is why. The top's flow now repairs hold at those
boundary registers with 40 ps more uncertainty (``flow/xc_top/post_cts.tcl``).
