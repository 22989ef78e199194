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

The design is **not signed off**. Both levels were routed to GDS on the frozen
RTL. The partition of commit f03140e (flow of 31a383d) was routed clean in ten
router passes and repaired by a routed threshold-voltage ECO
(`runs/xc_port_route_freeze.rst`). Its full sign-off run (`runs/xc_port_signoff.txt`)
passes 20 checks, LVS and DRC among them, and misses setup (-34.2 ps), slew and
size. The top kept the routing of run h and took the new partition's abstract and
GDS and the same ECO (run k, `runs/xc_top_eco.rst`). Its full sign-off run fails
`routing` on run h's six router violations and leaves `slack`, `ir`, `rtl`,
`equiv` and `electrical` open; its `drc` and `mutants` had not ended when that
build machine was replaced, and its report was lost with it
(`runs/xc_top_eco.rst`, last section).

The replaced machine held every database, so both levels are being built again.
The partition (`runs/xc_port_rebuild.rst`) reached global route at -50.7 ps
with no overflow; its detailed route had not finished when this was written.
The top's run n (`runs/xc_top_route_n.rst`) carries the fixes since run k. These
are the M7 straps over the partitions' supply pins (IR), one named register per
array element (RTL comparison), the nearest flop after each partition chain
(scan exit), and hold margin at the registers that capture partition outputs
(flat hold). Run n reached global route with no overflow. None of these fixes
is yet measured by sign-off: the figures below for the top are those of run k.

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
| gate-level simulation | every run from three random starts and all ones | partition: every run passes from zero, three random starts and all ones (layout of f03140e); top: all 20 pass (run h, before the partition was rebuilt) | partition sign-off run; `signoff run signoff/xc_top.toml --only gatesim` on run h | met on the partition |
| RTL against final netlist | every register | partition: every register matches (78 of 21,895 points rest on random cycles, layout of f03140e); top: 1,290 not proved on run k, from synthesis naming and merging registers (`runs/xc_top_rtl_check.rst`); synthesis now keeps one named register per array element (commit f570853), not yet measured on a routed top | sign-off runs of both levels | open at the top |
| setup at SS, routed, extracted | WNS 0 | xc_port -47.45 ps, 111 endpoints, 2.14 ns in all (issue permission into the loop's pending logic); before the ECO -76.3 ps; output setup met | partition sign-off run, third build of f03140e (`runs/xc_port_rebuild.rst`) | open |
| hold, routed | WNS 0 | xc_port met at SS, TT and FF (10.7 ps) | same run | met in the partition |
| setup at SS, top | WNS 0 | -92.6 ps, 35 endpoints (scan inputs after a partition exit lockup, a 200 um wire); run n, which follows each chain with its nearest flop, still shows -203.6 ps there in the flow's mode at global route (`runs/xc_top_route_n.rst`) | top sign-off run on run k | open |
| hold at FF, top | WNS 0 | -13.5 ps, 49 endpoints (partition fab_out into plane registers); shift hold at SS -6.9 ps (was -548.1 ps before the shift SDC's crossing exceptions) | same run | open |
| insertion delay in the partition | 320 ps (350 at most) | 286.4 ps mean at SS (sign-off); 315.3 ps to the latest sink (`make check-figures`) | partition sign-off run; routed database | met |
| skew in the partition | 80 ps | 56.8 ps (sign-off); 103.1 ps from the earliest sink (212.1 ps) to the latest (`make check-figures`) | same | met at sign-off; the own check counts from the clock gates and SRAMs (212.1 ps) and misses |
| top clock: pin to partition clock pins | 280 ps | 282 to 341 ps at SS, routed | `flow/xc_top/report_clock.tcl` on run h's `6_final` | open (review row S8) |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 696.0 ps, 250.9 ps at SS, routed; outer-column partitions 604 to 616 ps | `make check-figures` on both routed databases (partition of f03140e, top run k) | open |
| partition size | locked 38,000 x 1.5 | 61,097 without buffers and ties (68,164 synthesized) | partition sign-off run | open: plan corrected in the specification |
| top size | locked 36,000 x 1.5 | 40,059 synthesized | top synthesis, run h | within the locked limit |
| partition outline | 1:2, 54% routed | 220 x 110 um, 53.7% routed | `make check-figures`, layout of f03140e | met |
| SLVT share | at most 32% of cells | 10.1% in the partition after the ECO, 9.2% with the top | `make check-figures` on the routed databases | met |
| scan chains | 8 per partition, 16 in the top, every chain shifts | partition: all 8 shift a pattern through, 0 wrong and 0 unknown bits | `make check-scan-xc_port` on `6_final` of f03140e | met on the partition; the top's flush on its routed database has not finished a run |
| no control output unknown after reset | none | 0 unknown samples of 1,703 to 1,707 clk and 275 reg_clk samples at each of three reg_clk phases | `make check-reset-x` (label `elaborated`: the RTL of both levels as Yosys elaborates it, simulated in Icarus), commit of this row | met on the elaborated RTL; Icarus cannot parse the RTL source itself, and the elaborated form differs from it in X at unknown array indices (`scripts/reset_x.py`, ELABORATION) |
| static IR drop | 1% partition, 2% top | partition VSS 1.005% (7.03 mV), VDD 0.87% on the third build (the earlier build read 0.925%); top: TOPIR | sign-off runs of both levels | open |
| DRC, LVS | clean | partition: DRC pass on 56 of 276 windows, 0 router violations; partition LVS pass; top: LVS pass, `routing` fails on 6 router violations left after five passes (run k on run h's routing), DRC not ended | sign-off runs | open |
| flat timing across the hierarchy | met | func setup at SS -110.0 ps (a scan entry path; -24.9 ps off scan paths), func hold -51.1 ps at SS and -49.9 ps at FF (tx3_ready into the output FIFO, fab_out into planes), shift setup met, shift hold -51.1 ps at SS and -40.5 ps at FF; all on run k with the partition of f03140e | `make check-flat-timing` on both routed databases (log lost with the build machine, `runs/xc_top_eco.rst`) | open |
| power | | partition 108.0 mW at TT on the workload, 82.2 mW of it internal power | partition sign-off run, third build | estimate |

No open item rests on the sign-off command itself. An earlier 'tool:' row held that
`[[inserted]]` in `equiv` names ports only, so that the partitions' `scan_in` pins,
which scan stitching rewires after synthesis, could not be excepted. Its `hold`
takes instance pins too: `signoff/xc_top.toml` holds `u_port*/scan_in` at 0, since a
partition reads that pin only with `scan_en` at 1, as the partition's own `equiv`
proves. With that entry, `signoff run --only equiv` passes on the stitched, globally
placed top of run o (`3_3_place_gp`, commit of the configuration change); the full
run on the routed top is listed below.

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
