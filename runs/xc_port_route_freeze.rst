xc_port: the frozen RTL routed, with a threshold-voltage ECO
============================================================

The partition of the frozen RTL (commit f03140e, 68,164 cells at synthesis) on the
220 x 110 um outline, flow of commit 31a383d (setup and hold margins of 20 ps),
eight threads throughout. The SRAM has a typical view only, so every timing figure
through it is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - note
   * - placement repair (placement RC)
     - -61.5 ps
     - -20.3 ns, 1,038 endpoints
     - 6 minutes
   * - clock tree repair (placement RC)
     - -46.8 ps
     - -8.0 ns, 999 endpoints
     - 39 minutes; hold repair added 5,095 buffers (+4.6% area) to a 20 ps margin
   * - global route (global-route RC)
     - -112.7 ps
     - -39.1 ns
     - no overflow; register latency 250 to 355 ps at SS
   * - detailed route (extracted)
     - -111.7 ps
     - -42.8 ns, 1,436 endpoints
     - 10 passes, 2 h 13 min, 28.6 GB; 0 violations
   * - threshold-voltage ECO (extracted)
     - -34.2 ps
     - -0.96 ns
     - 1,959 cells swapped, no wire changed

The worst path at global route runs from the configuration's address register
through its placement buffer tree (fan-out 11, 13, 48, 44) and the write decode
into the enable of a configuration clock gate, whose clock arrives about 150 ps
before the registers' (the gated branch follows it)::

    u_config/address[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)      437.55 ^
    u_config/place23124/Y (BUFx5_ASAP7_75t_L)   fan-out 48    580.31 ^
    u_config/g_middle[13].u_ingress_gate.u_cell/ENA (ICGx1)  1110.92 ^
    -71.27  998.23   library setup time
    -112.69   slack (VIOLATED)

Detailed routing::

    [INFO DRT-0199]   Number of violations = 40704.
    [INFO DRT-0199]   Number of violations = 9412.
    [INFO DRT-0199]   Number of violations = 8549.
    [INFO DRT-0199]   Number of violations = 489.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Threshold-voltage ECO
---------------------

The routed ECO that resizes and routes again does not work (``xc_top_eco.rst``).
ASAP7's LVT, RVT and SLVT flavours of a cell share outline, pins and metal, so a
flavour swap keeps every wire valid. ``flow/eco_vt.tcl`` chooses the swaps with
``repair_timing -sequence vt_swap`` on extracted parasitics at both corners, and
``flow/eco_vt_apply.tcl`` makes them on the routed database in a session without
the global router::

    [INFO FLW-0971] threshold-voltage ECO: 1959 cells to swap
    worst slack max -34.16
    tns max -956.21
    [INFO FLW-0974] threshold-voltage ECO: 1959 cells swapped; 0 signal nets without wires before and after

The first form made the swaps in the choosing session, where the router's
incremental mode must be open (without it the swap crashes in
``GlobalRouter::addDirtyNet``). Closing that mode removed the routed wires of
the swapped cells' nets: the sign-off run on that database found 5,349 of 82,907
nets open, four wires missing from the GDS and thousands of spacing markers. That
database was dropped; the apply session now counts unwired signal nets before and
after and stops if they differ.

After the ECO the final stage reports 12,631 um2 of cells and macros in the
23,538 um2 core, 54% (53.7%). The scan flush (``make check-scan-xc_port``) passes on
``6_final``: all eight chains shift a pattern through, 0 wrong and 0 unknown bits.

Sign-off
--------

``signoff run signoff/xc_port.toml -j 4`` on this database (``xc_port_signoff.txt``):
20 checks pass, among them LVS, DRC (on 56 of the die's 276 windows), routing
(0 violations), equivalence, crossings, clocks (286.4 ps mean at SS, 56.8 ps of
skew), coverage (100% of lines, 99.65% of branches), mutants (96.7% and 95%), IR
drop (0.925%), gate-level simulation and the comparison with the RTL, which failed
on the layout of 8750815. The checks that fail name pending rows that no longer
miss (gatesim, rtl, structure, ir); those rows are removed. Still open: size
(61,097 cells against 57,000), setup (-34.2 ps on 89 endpoints, -9.6 ps at
``tx_data[89]``), slew (53 pins over 320 ps at SS) and the record. Hold is met at
every corner.
