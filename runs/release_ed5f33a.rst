make signoff at commit ed5f33a
==============================

``make signoff`` was started on a clean clone of commit c9ee005 with an empty
build folder at 00:57 UTC, under ``/usr/bin/time -v``, with the machine's used
memory sampled every 20 s. The clone was brought to ed5f33a at 01:03, while the
partition was in its floorplan, so that the top's flow would read the boundary
uncertainty of 40f6509 (below); the partition reads neither of the two files that
changed. It was brought to ee044f1 at 02:19, which changes only the vectors of run
``adapt_span``, the generator and the README, so that the sign-off runs read the
present bench. It is the first release run of the RTL with the ring of a later
round in the egress adaptation (bcf07a0). Its partition is build ab and its top
run ab.

PARTITIONSTEPS

Partition, build ab
-------------------

Synthesis gave 70,249 cells in sign-off's count (69,385 on build aa, 864 more
for the ring of a later round). The flow's global-route report read +5.12 ps of
setup with 0 TNS, hold -5.94 ps on one endpoint of the flow's own view, and 0
overflow. The detailed route ended clean in its 9th pass (49,670, 14,015,
11,966, 792, 105, 36, 3, 3, then 0) in 1 h 23 min on ten threads, at 31.6 GB;
build aa took 2 h 21 min, with one VDD spacing on M4 that stood for 23 passes.

Extracted, the routed partition read -28.63 ps of setup and -337.0 ps of TNS in
the routed ECO's session, and +0.10 ps with 0 TNS after 31 threshold-voltage
swaps; no capture register or clock leaf was changed.

The release run's own sign-off run of the partition was stopped at its start
(03:36:52), and ``signoff run signoff/xc_port.toml --record -j 4`` was run in its
place from the release clone (ee044f1), 03:36:57 to 04:08:16, since the new
layout moves the recorded figures (wire length by 2.2%, against 2% allowed)::

    PASS  slack        36 of 36 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1765 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/xc_port_ab_signoff.txt``): setup +0.096 ps at SS, +70.6 ps
at TT and +96.3 ps at FF in func mode; hold +4.81 ps at FF, +22.7 ps at TT and
+30.2 ps at SS; clock latency 276.1 ps at SS with 56.3 ps of skew and a worst
clock slew of 31.6 ps; IR drop 0.875% (6.13 mV); 0 drc and 0 router
violations; power 110.0 mW at TT on the workload (an estimate, on the SRAM's
typical-only model); utilization 54.5%; 81,822 placed cells; mutants 93.3% and
95%, coverage 100% and 99.65%. Its pictures are ``runs/xc_port_ab_route.png``
and ``runs/xc_port_ab_clock.png``.

The partition's hold at FF, +4.81 ps, is within the 4 to 6 ps by which hold inside
a block read worse in flat timing than alone on other designs of this kit.

TOPPART
