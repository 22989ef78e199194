xc_top: run o, the top on the scan-exit exception and a slew margin
==================================================================

Run o builds the top again on a new machine, which started without databases, from
the flow of run n (``xc_top_route_n.rst``) with two changes. The functional
constraints no longer check setup through a partition's ``scan_out`` (commit
c851598), and every repair of the top aims 20% under the slew limit (commit
f2fc796). Synthesis read an abstract of the globally placed partition (third build
of ``xc_port_rebuild.rst``); floorplan to global route read the abstract of that
partition's clock tree, one corner a session. Four threads to global route, three
after it. Every figure here rests on that abstract and on the SRAM's typical-only
model, so all are estimates, in the flow's mode (scan controls free).

First try, without the slew margin
----------------------------------

Synthesis (39,861 cells), placement repair (-13.9 ps, ``tx0_data[66]``) and the
clock tree (9,401 hold buffers, clock means 624.5 ps at the partitions and 631.8 ps
at the registers after balance) repeated run n exactly. With the scan exits out of
the setup check, the worst path at global route is now a partition output to its
shim port::

    423.90 ^ u_port5/clk (xc_port)
   1228.26 v u_port5/tx_data[66] (xc_port)
   1250.03 v tx5_data[66] (out)
    -74.91   slack (VIOLATED)

Global route had no overflow, setup WNS -74.91 ps and TNS -9.33 ns on 376
endpoints (run n: -203.6 ps and -9.0 ns). The partition's clock-to-output in the
clock-tree view is 804 ps, which the routed view is expected to shorten.

The repair at global route found 353 slew violations and left 235 over the
320 ps limit, all of them plane cell outputs::

    u_plane1/_07134_/Y                    320.00  370.58  -50.58 (VIOLATED)

The four looked at are INVx2 cells driving a fabric input of a partition across the
spine. The detailed route of this try was stopped, and the top placed again from
its floorplan with ``SLEW_MARGIN`` = 20.

Second try, with the slew margin
--------------------------------

The margin took the placement repair from 160 to 555 slew violations to mend (224
buffers in 155 nets); its setup figure stayed at -13.8 ps (``tx4_data[66]``). The
tree needed 9,386 hold buffers (clock means 624.5 ps at the partitions, 632.3 ps at
the registers). Global route:

.. list-table::
   :header-rows: 1

   * - try
     - overflow
     - setup WNS at SS
     - TNS
     - failing endpoints
     - slew over 320 ps
   * - first
     - 0
     - -74.91 ps
     - -9.33 ns
     - 376
     - 235
   * - second (``SLEW_MARGIN`` = 20)
     - 0
     - -70.43 ps
     - -5.36 ns
     - 233
     - 0

The worst path is still ``u_port5`` to ``tx5_data[66]``. Detailed route started on
three threads beside the partition's.

Detailed route, ECO and final stage
-----------------------------------

The first start of the detailed route, on three threads beside the partition's, was
stopped in its first pass once the partition had finished, and the route was
started again on eleven threads. It ended clean after eight passes in 1 h 02 min,
at up to 19.4 GB::

    [INFO DRT-0199]   Number of violations = 16920.
    [INFO DRT-0199]   Number of violations = 2256.
    [INFO DRT-0199]   Number of violations = 1588.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The routed ECO read the routed partition's views (third build of
``xc_port_rebuild.rst``) and extracted parasitics::

    worst slack max -2.86
    worst slack min -4.18
    [INFO FLW-0975] threshold-voltage ECO: 91 pins over the slew limit, 83 drivers made SLVT
    [INFO FLW-0974] threshold-voltage ECO: 84 cells swapped; 0 signal nets without wires before and after
    worst slack max 0.00
    worst slack min -4.18

The final stage's own report shows -46.17 ps at ``tx3_data[38]``. It reads the
constraints as the flow wrote them out, where the output budget's reference pin is
the one chosen under ideal clocks (``u_plane2/g_column[2].output_block[1][3]``),
not a register at the tree's mean arrival. The ECO session and sign-off read the
constraints afresh.

.. image:: xc_top_final.png

Signal and clock wires by layer (``flow/xc_top/save_route_image.tcl`` on
``6_final``).

Sign-off and own checks
-----------------------

``signoff run signoff/xc_top.toml -j 8 --record`` on run o (``xc_top_signoff.txt``)
passes routing, LVS, equiv (with the partitions' ``scan_in`` pins held at 0), rtl,
gatesim, bench, coverage and mutants. Setup inside the top is met in both modes,
so the scan-exit exception and the exit flops closed run k's worst path. The misses
are listed in ``signoff/pending``. The largest is output setup at the shim ports
(-46.5 ps on 285 of 853 outputs), where a partition's registers launch later than
the top registers that set the budget's reference. The rest are hold at the shim
inputs into partitions (-15.5 ps at FF), one reg_clk chain that leaves through a
clk lockup latch (-222.6 ps in shift), and IR (4.53% on VDD, worst in the spine).

.. list-table::
   :header-rows: 1

   * - figure
     - run k
     - run o
   * - setup at SS, worst
     - -92.6 ps (scan exit)
     - -46.5 ps (output port)
   * - hold at FF
     - -13.5 ps
     - -15.5 ps
   * - slew over 320 ps at SS
     - 265 pins
     - 11 pins
   * - router violations
     - 6
     - 0
   * - registers not proved by rtl
     - 1,290
     - 0
   * - IR drop, VDD
     - 4.56%
     - 4.53%

``make check-scan-xc_top`` passes: all 16 chains of 3,073 to 3,076 flops shift a
pattern through the top and the partitions, with 0 wrong and 0 unknown bits.
``make check-flat-timing`` and ``make check-figures`` results are in the README's
table.
