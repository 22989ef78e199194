# bentonite-xc

bentonite-xc is the 600G MTN 66b block cross-connect of the metro-aggregation
switch: a time-space-time Clos switch for six 100G MTN ports, each a 20-slot
calendar of 5G slots, in ASAP7 at 1.09375 GHz (914 ps). A port partition
(`xc_port`, hardened once and placed six times) holds the ingress and egress
interchangers of one port with twelve 64x64 SRAM macros; the top (`xc_top`)
holds three 6x6 space planes, the middle-slot assigner, the register port and
the round timer.

![xc_port, first placement](runs/xc_port_place_trial.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the design review with the test covering each finding
is `doc/design_review.rst`.

## Status

The design is **not signed off**. The flow places the partition in a 220 x 110 um trial outline, since the present logic does not fit the planned one. This revision is the trial netlist: full RTL
of both levels, a reference model, a self-checking top-level testbench that
passes all its runs on the RTL, constraints by mode and level, and a flow
through placement at both levels. Routing, the clock trees, GDS and the full
`signoff run` are not done yet. `ROUNDS` is 4.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| throughput, sustained workload | 8.57 blocks per cycle (locked goal 8.55) | 8.571 | `signoff run signoff/xc_top.toml --only lock,design,bench`, run `workload`, commit 5b50538 | met at RTL |
| testbench runs on the RTL | all pass | 8 of 8 | `.ci/run` in a clean clone at commits d448ea1 and f67e941 (`signoff run --only lock,design,bench`, both levels) | met at RTL |
| core clock, setup at SS after placement | WNS no worse than -46 ps (5% of 914) | xc_port -236 ps; xc_top +8.8 ps on that partition's abstract | `runs/xc_port_place_trial.rst`, `runs/xc_top_place_trial.rst` (RTL before commit 5b50538) | open: egress adaptation loop too deep (-261 ps at synthesis of the unit alone, commit f67e941) |
| partition size | 19,000 cells planned; locked 38,000 x 1.5 | 74,549 to 76,096 cells at synthesis (egress adaptation 56,718) | same runs | open: the restructured loop of commit f67e941 is 48,626 cells alone (`runs/egress_adapt_trial_synthesis.rst`), still far above its share |
| top size | 18,000 cells planned; locked 36,000 x 1.5 | 40,211 cells at synthesis | `runs/xc_top_place_trial.rst` | open |
| partition outline | 1:2, 54% routed, about 150 x 75 um | 150 x 75 um does not fit the present logic (104% before scan); trial at 220 x 110 um placed at 51% | `runs/xc_port_planned_outline.rst` | open |
| mutants | 85% of 30, 70% of 20 in control | 63% and 60% | `runs/mutants_first.rst`, commit aeb3845 | open: 16 survivors need better tests; not yet in CI |
| hold at FF, insertion delay, skew | 8 ps uncertainty; 600/350 ps; 100/80 ps | not measured (no clock tree yet) | | open |
| SLVT share | at most 32% of cells | 9.8% after placement repair (xc_port) | `runs/xc_port_place_trial.rst` | met at placement |
| static IR drop | 1% partition, 2% top | not measured | | open |
| DRC, LVS, antenna | clean | not run | | open |

Figures from placement rest on ideal clocks and, at the top, on an abstract of
the placed partition, and every figure through the SRAM rests on its
typical-only timing model: they are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xc_pkg.sv` holds `ROUNDS` and the band constants |
| `tb/` | the top-level testbench and the simulation models of the SRAM macro and the clock gate cell |
| `model/` | the reference model (Python), cycle-exact at the top's ports, and its self-check |
| `tests/` | `gen_cases.py`, which writes the testbench's vectors in `tests/cases/` from the model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts per level |
| `scripts/` | the project's own checks (floorplan and scan rules) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are locked |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, OpenROAD and
Python 3.11.

## Testing

The test command is `make ci` (run by `.ci/run`). It runs the model's
self-check, checks that the committed vectors equal freshly generated ones,
runs `signoff run --only lock,design,bench` at both levels, takes the partition
through global placement, runs `signoff run --early` on both levels, and holds
the placed partition to the floorplan and scan rules.

`make place-xc_port`, `make place-xc_top` and the other stage targets build the
layout; `make signoff` is meant to rebuild every level to GDS and run the
sign-off, and does not reach GDS yet.
