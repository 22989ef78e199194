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

The design is **not signed off**. Both levels were built again from committed
files on a new machine, routed clean to GDS on the frozen RTL and signed off in
full runs.

- The partition (third build of commit f03140e, `runs/xc_port_rebuild.rst`)
  routed clean in eight passes, and the routed threshold-voltage ECO took setup
  from -76.3 ps to -47.45 ps. Its full, recorded sign-off run
  (`runs/xc_port_signoff.txt`, commit d5b4d92) passes 23 checks, LVS, DRC,
  routing, equiv, rtl, gatesim, coverage and mutants among them. It misses setup
  (-47.45 ps, the `issue_allowed` path), slew on 2 pins, IR on VSS (1.005%
  against 1%) and size.
- The top (run o, `runs/xc_top_route_o.rst`) was synthesized on an abstract of
  the placed partition, built to detailed route on the abstract of its clock tree,
  and finished on the routed partition's views. It routed clean in eight passes.
  Its full, recorded sign-off run (`runs/xc_top_signoff.txt`) passes DRC, routing,
  LVS, equiv, rtl, gatesim, bench, coverage and mutants. It misses output setup (-46.5 ps), hold at
  the partition inputs (-15.5 ps at FF) and one shift crossing (-222.6 ps), IR
  (4.53%), clock-pin slew at 32 lockup latches, one unlisted crossing, and the
  partition LEF it was built with.

![xc_top routed](runs/xc_top_final.png)

The RTL is frozen at commit f03140e, `ROUNDS` = 4: 68,164 synthesized cells per
partition, 40,059 in the top besides the partitions, 449,043 in all. The routed
partition of the frozen RTL holds 12,631 um2 of cells and macros in its
23,538 um2 core (53.7%, 54% as the flow reports it); the 220 x 110 um outline
therefore stays.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| throughput, sustained workload | 8.57 blocks per cycle (locked goal 8.55) | 8.571 | `signoff run signoff/xc_top.toml --only design,bench`, run `workload`, commit f03140e | met at RTL |
| testbench runs on the RTL | all pass | 10 of 10 | same run | met at RTL |
| coverage | 90% of lines and branches | partition 100% of lines (934), 99.65% of branches (282 of 283) | partition sign-off run, third build of f03140e (`runs/xc_port_signoff.txt`) | met, nothing excluded |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95% | partition sign-off run, third build of f03140e | met |
| gate-level simulation | every run from three random starts and all ones | partition and top: all 20 pass | sign-off runs, third partition build and top run o | met |
| RTL against final netlist | every register | both levels: every register matches (`rtl` passes; at the top since one named register per array element, commit f570853) | sign-off runs, third partition build and top run o | met |
| setup at SS, routed, extracted | WNS 0 | xc_port -47.45 ps, 111 endpoints, 2.14 ns in all (issue permission into the loop's pending logic); before the ECO -76.3 ps; output setup met | partition sign-off run, third build of f03140e (`runs/xc_port_rebuild.rst`) | open |
| hold, routed | WNS 0 | xc_port met at SS, TT and FF (10.7 ps) | same run | met in the partition |
| setup at SS, top | WNS 0 | inside the top met in both modes; output setup -46.5 ps on 285 of 853 outputs (`u_port3/tx_data[38]` to `tx3_data[38]`) | top sign-off run, run o | open |
| hold at FF, top | WNS 0 | func -15.5 ps at FF on 188 endpoints (shim inputs into partition pins); shift -222.6 ps at SS on one reg_clk to clk lockup latch, 189 endpoints at FF | same run | open |
| insertion delay in the partition | 320 ps (350 at most) | 302.4 ps mean at SS (sign-off); 339.9 ps to the latest sink (`make check-figures`) | partition sign-off run and routed database, third build | met at sign-off; the latest sink is within 350 ps |
| skew in the partition | 80 ps | 79.9 ps (sign-off); 96.7 ps from the earliest sink (243.2 ps) to the latest (`make check-figures`) | same | met at sign-off; the own check counts from the clock gates and SRAMs and misses |
| top clock: pin to partition clock pins | 280 ps | 282 to 341 ps at SS on run h; not measured on run o (the flow's final report reads 358 ps at `u_port3`) | `flow/xc_top/report_clock.tcl` on run h's `6_final` | open (review row S8) |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 638.0 ps, 312.2 ps at SS, routed (top registers from 325.9 ps); partitions 592 to 638 ps | `make check-figures` on both routed databases (third partition build, top run o) | open |
| partition size | locked 38,000 x 1.5 | 61,097 without buffers and ties (68,164 synthesized) | partition sign-off run | open: plan corrected in the specification |
| top size | locked 36,000 x 1.5 | 39,861 synthesized | top sign-off run, run o (`size` passes) | met |
| partition outline | 1:2, 54% routed | 220 x 110 um, 54.0% routed (12,712 of 23,538 um2) | `make check-figures`, third build | met |
| SLVT share | at most 32% of cells | 11.4% in the partition after the ECO, 10.4% with the top | `make check-figures`, third build and run o | met |
| scan chains | 8 per partition, 16 in the top, every chain shifts | partition: all 8 shift a pattern through; top: all 16 chains of 3,073 to 3,076 flops, through the partitions, shift a pattern through; 0 wrong and 0 unknown bits at both levels | `make check-scan-xc_port`, `make check-scan-xc_top` on `6_final` of the third partition build and top run o | met |
| no control output unknown after reset | none | 0 unknown samples of 1,703 to 1,707 clk and 275 reg_clk samples at each of three reg_clk phases | `make check-reset-x` (label `elaborated`: the RTL of both levels as Yosys elaborates it, simulated in Icarus), commit 1acaa6b | met on the elaborated RTL; Icarus cannot parse the RTL source itself, and the elaborated form differs from it in X at unknown array indices (`scripts/reset_x.py`, ELABORATION) |
| static IR drop | 1% partition, 2% top | partition VSS 1.005% (7.03 mV), VDD 0.87% on the third build (the earlier build read 0.925%); top VDD 4.53%, VSS 4.25%, worst in the spine next to the partitions (run o) | sign-off runs of both levels | open |
| DRC, LVS | clean | partition: DRC pass on 56 of 276 windows, routing pass (0 router violations), LVS pass; top: DRC pass on 456 of 2,277 windows, routing pass (0 router violations), LVS pass | sign-off runs, third partition build and top run o | met on the windows drawn |
| flat timing across the hierarchy | met | func setup at SS -47.5 ps (inside the partition; -12.4 ps across the boundary, `u_port0` read pointer to `tx0_data[21]`), func hold met at SS, -10.7 ps at FF (`cfg_req` into a partition's configuration port, plane outputs into `block_in`); shift setup met, shift hold -214.8 ps at SS and -190.0 ps at FF, inside the top, where sign-off names the reg_clk to clk lockup latch at -222.6 ps | `make check-flat-timing` on the third partition build and top run o | open |
| power | | partition 108.0 mW at TT on the workload, 82.2 mW of it internal power | partition sign-off run, third build | estimate |

No open item rests on the sign-off command itself. An earlier 'tool:' row held that
`[[inserted]]` in `equiv` names ports only, so that the partitions' `scan_in` pins,
which scan stitching rewires after synthesis, could not be excepted. Its `hold`
takes instance pins too: `signoff/xc_top.toml` holds `u_port*/scan_in` at 0, since a
partition reads that pin only with `scan_en` at 1, as the partition's own `equiv`
proves. With that entry, `signoff run --only equiv` passes on the stitched, globally
placed top of run o (`3_3_place_gp`, commit fdf88b4); the full
run on the routed top passes `equiv` too.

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
runs `signoff run` on both configurations and then the own checks. The final
stage (`make final-LEVEL`) starts with the routed ECO (`make eco-LEVEL`, run once
per routing): threshold-voltage swaps chosen on extracted parasitics
(`flow/eco_vt.tcl`) and made without routing (`flow/eco_vt_apply.tcl`). The ECO
that resizes and routes again (`flow/eco.tcl`) is not used, since its detailed
route re-routed the whole design.

ORFS rebuilds a stage when a file it reads is newer, and the partition's abstract
is one of the top's synthesis inputs. So `make final-xc_top` after the partition's
abstract is written again starts the top from synthesis. Run n of the top
(`runs/xc_top_route_n.rst`) was instead synthesized on an abstract of the placed
partition and taken on with ORFS's `do-` targets on the abstract of the
partition's clock tree (`XC_ABSTRACT_DIR`), which skip that dependency; its final
stage reads the routed partition's abstract.
