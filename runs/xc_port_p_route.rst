xc_port: build p, the look-ahead RTL to routing
===============================================

Build p takes trial p of ``xc_port_lookahead.rst`` (RTL of commit 020ee42) from its
placement on through the clock tree and routing, with the flow of the frozen RTL's
builds. Eight threads to global route, twelve for detailed routing. The SRAM has a
typical view only, so every timing figure through it is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - build p
     - third build of the frozen RTL
     - note
   * - synthesis
     - 69,078 cells, 2 min 41 s
     - 68,164 cells
     -
   * - placement repair (flow's report, SS)
     - -4.7 ps, TNS -0.05 ns
     - -57.9 ps, TNS -32.0 ns
     - 12 min 42 s
   * - clock tree repair (repair log, placement RC)
     - -20.4 ps
     - -39.0 ps
     - 6,170 hold buffers to the 20 ps margin (5,523); 12 min 18 s
   * - global route with repair (stage report)
     - -3.99 ps, TNS -9.2 ps
     - -50.65 ps, TNS -5.32 ns
     - no overflow; 582 hold buffers; 20 min 30 s

At the clock tree and at global route the worst endpoint is an ``info_after``
register, no longer a pending operand. At global route its path starts at the
``tx_ready`` input (budget 430 ps) and runs through the credit count and
``issue_next``.

Detailed routing on twelve threads ended clean after eight passes in 2 h 03 min, at
up to 30.2 GB; for its first hour it shared the machine with the top's sign-off
runs and checks::

    [INFO DRT-0199]   Number of violations = 40227.
    [INFO DRT-0199]   Number of violations = 9207.
    [INFO DRT-0199]   Number of violations = 7589.
    [INFO DRT-0199]   Number of violations = 339.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The routed ECO (``flow/eco_vt.tcl``, eight threads) read extracted parasitics and
swapped flavours only::

    worst slack max -9.04
    tns max -308.20
    [INFO FLW-0975] threshold-voltage ECO: 28 pins over the slew limit, 2 drivers made SLVT
    worst slack max 0.52
    worst slack min 8.43
    tns max 0.00
    [INFO FLW-0974] threshold-voltage ECO: 12 cells swapped; 0 signal nets without wires before and after

The third build of the frozen RTL went from -76.3 ps to -47.45 ps by 814 swaps.

Sign-off
--------

No whole sign-off run of build p has been made. The checks that the
change bears on were run with
``signoff run signoff/xc_port.toml -D build=build/xc_port_p --only slack,clocks,electrical,ir,size -j 4``:

- ``slack`` passes every item: setup and hold at SS, TT and FF in both modes, and the
  port budgets. Its one failing item asks that the pending row go.
- ``electrical`` misses slew on 4 pins at SS (worst 328.3 ps, repair buffers at an
  ingress SRAM's outputs), 7 at TT and 23 at FF (worst 353.6 ps at
  ``u_egress_adapt/place12637/A``).
- ``size`` misses as before: 61,819 cells against 57,000.
- ``ir`` is met: VSS 0.99% (6.92 mV) and VDD 0.91% against 1%. Its one failing item
  asks that the pending row go. The third build read 1.005% on VSS.

``scripts/scan_flush.py --level xc_port`` on build p's ``6_final`` passes: all 8
chains of 810 to 811 flops, 0 wrong and 0 unknown bits.
- ``clocks`` misses one item: the exit lockup latch ``scan_lockup_6_810``, a port
  register, is clocked at 351 ps against the mean of 303.2 ps at SS, 47.8 ps off
  against 45.7 ps. The clock mean is 303.2 ps at SS and clock-pin slew 44.1 ps.
