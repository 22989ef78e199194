# bentonite-xc

bentonite-xc is the 600G MTN 66b block cross-connect of the metro-aggregation
switch: a time-space-time Clos switch for six 100G MTN ports, each a 20-slot
calendar of 5G slots, in ASAP7 at 1.09375 GHz (914 ps). A port partition
(`xc_port`, hardened once and placed six times) holds the ingress and egress
interchangers of one port with twelve 64x64 SRAM macros; the top (`xc_top`)
holds three 6x6 space planes, the middle-slot assigner, the register port and
the round timer.

![xc_port routed](runs/xc_port_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the design review with the test covering each finding
is `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels have reached GDS. The partition
has had two full sign-off runs (verdict FAIL, `runs/xc_port_signoff.txt`); the
top's full run reported the checks up to coverage and was then killed for memory
(`runs/xc_top_route.rst`); its layout and equivalence checks were run again on
their own at the end of the session, as far as the record says.

![xc_top routed](runs/xc_top_final.png)

The RTL is frozen at commit f03140e, `ROUNDS` = 4: 68,164 synthesized cells per
partition, 40,059 in the top besides the partitions, 449,043 in all. The routed
partition holds 12,249 um2 of cells and macros in a 23,538 um2 core (52.0%),
so a 1:2 core of about 213 x 106.5 um reaches the 54% target; the 220 x 110 um
outline stays until the partition's timing is closed. The fix of f03140e
connects the class-merge ports between the egress write and the adaptation loop,
which sign-off's gate-level simulation and RTL comparison found unconnected. The
routed partition is of commit 8750815, before that fix, so its timing leaves out
the paths that the fix adds, and the partition must be built again.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| throughput, sustained workload | 8.57 blocks per cycle (locked goal 8.55) | 8.571 | `signoff run signoff/xc_top.toml --only design,bench`, run `workload`, commit f03140e | met at RTL |
| testbench runs on the RTL | all pass | 10 of 10 | same run | met at RTL |
| coverage | 90% of lines and branches | partition 99.68% and 99.29% | `signoff run signoff/xc_port.toml` at 8750815 with `tables` (`runs/xc_port_route.rst`) | met, nothing excluded |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95% (6d7b539, `runs/mutants_partition.rst`); both levels pass again at cdc45de, after the RTL fix | `signoff run --only mutants` in a clean-clone run of `.ci/run` at cdc45de (46 min, passed) | met |
| gate-level simulation | every run from three random starts and all ones | partition: `assign` fails from 3 starts, `rates` from 1; top: all 20 pass once the SRAM model's collision check waits for the reset | partition sign-off run (layout of 8750815); `signoff run signoff/xc_top.toml --only gatesim` on run h | partition open: fixed in the RTL (f03140e), layout not rebuilt |
| RTL against final netlist | every register | partition: 35 registers differ (loop class fields); top: 1,290 differ (assigner), not yet examined | sign-off runs of both levels | open |
| setup at SS, routed, extracted | WNS 0 | xc_port -86.2 ps, 1,037 endpoints | same run (`runs/xc_port_route.rst`) | open: issue permission fan-out into the loop; a sizing ECO reached -0.003 ps on its own estimate but was not routed |
| hold at FF, routed | WNS 0 | xc_port -13.1 ps, 15 endpoints | same run | open |
| setup at SS, top | WNS 0 | -103.8 ps routed, 35 endpoints (scan inputs after a partition exit) | top sign-off run on run h (`runs/xc_top_route.rst`) | open |
| insertion delay in the partition | 320 ps (350 at most) | 281 ps mean (sign-off), 317.7 ps to the latest sink (`make check-figures`) | partition sign-off run; routed database | met |
| skew in the partition | 80 ps | 62 ps (sign-off), 71.4 ps (`make check-figures`) | same | met |
| top clock: pin to partition clock pins | 280 ps | 282 to 341 ps at SS, routed | `flow/xc_top/report_clock.tcl` on run h's `6_final` | open (review row S8) |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 696.0 ps, 213.4 ps at SS, routed | `make check-figures` on both routed databases | open: outer-column partitions and the top's register tree |
| partition size | locked 38,000 x 1.5 | 68,152 synthesized, 61,097 without buffers and ties | partition sign-off run | open: plan corrected in the specification |
| top size | locked 36,000 x 1.5 | 40,059 synthesized | top synthesis, run h | within the locked limit |
| partition outline | 1:2, 54% routed | 220 x 110 um, 52.0% routed | `runs/xc_port_route.rst` | open |
| SLVT share | at most 32% of cells | 5.2% in the partition, 4.8% with the top | `make check-figures` on the routed databases | met |
| scan chains | 8 per partition, 16 in the top, every chain shifts | partition: all 8 shift a pattern through on the routed database | `make check-scan-xc_port` (`scripts/scan_flush.py`) on `6_final` of 8750815 | met on the partition; the top's current stitching script not yet flushed (a trial stopped at its 40-minute limit) |
| no control output unknown after reset | none | 0 unknown samples of 1,703 at each of three reg_clk phases | `scripts/reset_x.py` on the synthesized netlists | met on netlists; open on the RTL, which Icarus cannot read |
| static IR drop | 1% partition, 2% top | partition VSS 1.022%; top 4.57% VDD, 4.58% VSS | sign-off runs of both levels | open |
| DRC, LVS | clean | partition: DRC clean on 56 of 276 windows, LVS pass; top: LVS pass, DRC not run, 6 router violations left after five passes | sign-off runs, `runs/xc_top_route.rst` | open at the top |
| flat timing across the hierarchy | met | func setup -93.9 ps (scan inputs), hold -55.1 ps at FF on shim inputs | `make check-flat-timing` on both routed databases | open |
| power | | partition 107.5 mW at TT, 90.2 mW of it in the SRAM models | partition sign-off run | estimate |

Every figure through an SRAM rests on its typical-only timing model, and the
top's rest on an abstract of the partition: all of them are estimates. Every
open item stands in `signoff/pending` with its figure. A check that the
signoff command makes is not repeated by the project's scripts.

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

The test command is `make ci` (run by `.ci/run`). It runs Verilator's lint on
the RTL (`make lint`), the model's self-check, checks that the committed vectors equal freshly generated ones,
runs `signoff run --only lock,design,bench,mutants` at both levels, takes the
partition through global placement with the flow's own checks, runs
`signoff run --early` on both levels, and holds the placed partition to the
floorplan and scan rules. A check whose miss stands in `signoff/pending`
leaves the run open rather than failed.

`make place-xc_port`, `make cts-xc_port`, `make grt-xc_port` and the other
stage targets build the layout; `make checks` runs the project's own checks on
the latest database of each level; `make signoff` rebuilds both levels to GDS,
runs `signoff run` on both configurations and then the own checks. The routed
ECO (`flow/eco.tcl`) is a separate step, `make eco-LEVEL final-LEVEL`: its
sizing was seen to work on the partition, but its detailed route has not yet
finished a run (it was killed for memory beside the top's router). The top's
stages after global routing were run with ORFS's `do-` targets, since the RTL
of the partition changed after the top's synthesis.
