# bentonite-xc

bentonite-xc is the 600G MTN 66b block cross-connect of the metro-aggregation
switch: a time-space-time Clos switch for six 100G MTN ports, each a 20-slot
calendar of 5G slots, in ASAP7 at 1.09375 GHz (914 ps). A port partition
(`xc_port`, hardened once and placed six times) holds the ingress and egress
interchangers of one port with twelve 64x64 SRAM macros; the top (`xc_top`)
holds three 6x6 space planes, the middle-slot assigner, the register port and
the round timer.

![xc_port after global routing](runs/xc_port_grt.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the design review with the test covering each finding
is `doc/design_review.rst`.

## Status

The design is **not signed off**, and neither level has reached GDS. The RTL of
both levels passes all nine runs of the top-level testbench. The partition
(commits 3bc3fb5 to 8750815) has been placed, given its clock tree and globally routed in a
220 x 110 um trial outline; with a denser placement it is 56 ps short of the
clock at global route (commit 8750815), so detailed routing was not started. The top has been placed, given its clock
tree and globally routed on an abstract of an earlier partition placement, and
its detailed routing had not finished when this revision was written. `ROUNDS` is 4. RTL
freeze is not declared: the partition's timing still calls for RTL changes, and
its size is 3.6 times the plan (`signoff/pending`).

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| throughput, sustained workload | 8.57 blocks per cycle (locked goal 8.55) | 8.571 | `signoff run signoff/xc_top.toml --only lock,design,bench,mutants,coverage`, run `workload`, commit fa48b3d with 6033843 | met at RTL |
| testbench runs on the RTL | all pass | 9 of 9 | same run | met at RTL |
| coverage | 90% of lines and branches | top 99.723% and 99.174%; partition 99.677% and 99.286% | same run, and `signoff/xc_port.toml` at 8221be5 | met, nothing excluded |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 85%; partition 76.7% and 85% | same runs (`runs/mutants_second.rst`) | top met; partition open |
| setup at SS, placed (ideal clocks) | WNS no worse than -46 ps | xc_port -27.9 ps; xc_top +9.7 ps on the abstract of f67e941's placed partition | `runs/xc_port_place_second.rst` (fourth run, commit 3bc3fb5), `runs/xc_top_route_trial.rst` | met at placement |
| setup at SS, clock tree and global route | WNS 0 | xc_port -56.2 ps on global-route parasitics with placement density 0.75 (-160.5 ps at 0.62); xc_top -358.4 ps after the tree, -308.9 ps at global route | `runs/xc_port_cts_second.rst` (third run, commit 8750815), `runs/xc_top_route_trial.rst` | open: the loop's carried-state path in the partition; scan paths between partitions in half a cycle at the top |
| hold at FF | 8 ps uncertainty, WNS 0 | xc_port -16.8 ps at global route; xc_top -77.8 ps after the tree | `runs/xc_port_cts_second.rst`, `runs/xc_top_route_trial.rst` | open |
| insertion delay in the partition | 350 ps (320 budgeted) | 294 to 360 ps at SS on global-route parasitics | `runs/xc_port_cts_second.rst`, third run | open |
| skew in the partition | 80 ps | 67 ps between registers (estimate) | same run | met at global route |
| top clock: pin to partition clock pins, skew of top registers | 280 ps, 100 ps | 534 to 573 ps; 134 ps (estimate on an abstract without a tree) | `runs/xc_top_route_trial.rst` | open |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 785.1 ps and 346.4 ps (estimate, both levels at their clock trees) | `make check-figures` (`scripts/design_figures.py`), databases of f67e941's partition and the top's trial | open |
| partition size | 19,000 cells planned; locked 38,000 x 1.5 | 69,494 cells at synthesis (ROUNDS = 3 gives 68,737) | `runs/xc_port_rounds.rst`, commit 3bc3fb5 | open: plan corrected in the specification, locked limit missed |
| top size | 18,000 cells planned; locked 36,000 x 1.5 | 40,004 cells at synthesis | `runs/xc_top_route_trial.rst` | within the locked limit |
| partition outline | 1:2, 54% routed | 220 x 110 um trial, 52.0% at global route | `runs/xc_port_cts_second.rst` | open: not routed |
| SLVT share | at most 32% of cells | xc_port 5.2% at global route; top 6.4% at its clock tree | same runs, `make check-figures` | met before routing |
| scan chains | 8 per partition, 16 in the top, every chain shifts | all 24 shift a pattern through in Icarus | `make check-scan-xc_port`, `make check-scan-xc_top` on the clock tree databases | met before routing |
| no control output unknown after reset | none | 0 unknown samples of 1,703 at each of three reg_clk phases | `scripts/reset_x.py` on the synthesized netlists (partition at commit 8750815, top at its trial synthesis) | met on netlists; open on the RTL, which Icarus cannot read |
| static IR drop | 1% partition, 2% top | not measured | | open |
| DRC, LVS, antenna | clean | not run | | open |

Every figure through an SRAM rests on its typical-only timing model, figures
before extraction rest on estimated parasitics, and the top's rest on an
abstract of the partition: all of them are estimates. Every open item stands
in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xc_pkg.sv` holds `ROUNDS` and the band constants |
| `tb/` | the top-level testbench, the four-state reset bench and the simulation models of the SRAM macro and the clock gate cell |
| `model/` | the reference model (Python), cycle-exact at the top's ports, and its self-check |
| `tests/` | `gen_cases.py`, which writes the testbench's vectors in `tests/cases/` from the model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts per level and stage |
| `scripts/` | the project's own checks: floorplan and scan rules, scan flush, four-state reset, flat timing, design figures |
| `signoff/` | sign-off configurations, the open items (`pending`); the `*.limits.toml` files are locked |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD with `sta`, and Python 3.11.

## Testing

The test command is `make ci` (run by `.ci/run`). It runs the model's
self-check, checks that the committed vectors equal freshly generated ones,
runs `signoff run --only lock,design,bench,mutants` at both levels, takes the
partition through global placement with the flow's own checks, runs
`signoff run --early` on both levels, and holds the placed partition to the
floorplan and scan rules. A check whose miss stands in `signoff/pending`
leaves the run open rather than failed.

`make place-xc_port`, `make cts-xc_port`, `make grt-xc_port` and the other
stage targets build the layout; `make checks` runs the project's own checks on
the latest database of each level; `make signoff` rebuilds both levels to GDS,
runs `signoff run` on both configurations and then the own checks.
