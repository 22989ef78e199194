# bentonite-xc

bentonite-xc is the 600G MTN 66b block cross-connect of the metro-aggregation
switch: a time-space-time Clos switch for six 100G MTN ports, each a 20-slot
calendar of 5G slots, in ASAP7 at 1.09375 GHz (914 ps). A port partition
(`xc_port`, hardened once and placed six times) holds the ingress and egress
interchangers of one port with twelve 64x64 SRAM macros; the top (`xc_top`)
holds three 6x6 space planes, the middle-slot assigner, the register port and
the round timer.

![xc_port routed, build ab](runs/xc_port_ab_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the design review with the test covering each finding
is `doc/design_review.rst`.

## Status

The design is **not signed off**. The base revision reads SIGNOFF PASS at both
levels, and so does the ECO revision's partition, but the project's own checks
fail on the top's clock entry and on flat timing across the hierarchy in both
revisions.

- The RTL carries three mends after freeze. The register port's front end keeps
  the handshake's state across a core reset, so a core reset can neither clear
  the data of a taken acknowledge nor repeat an access whose `reg_ack` has
  risen. Each client of the egress adaptation keeps a pending adjustment, so a
  multi-slot client whose deletable blocks or gaps fall at only one of its reads
  keeps the band at 100 ppm. A block of the adaptation window that belongs to a
  round after the current one is looked up at its own round's ring, so a
  deletion after a `tx_ready` stall sends the next round's block (specification,
  RTL freeze, Clocks and resets and Egress adaptation). Runs `reset_access` and
  `adapt_span` show each case: they fail on the RTL before the mends and pass on
  the present RTL at both values of `ROUNDS` and in both revisions (`make
  eco-bench-extra` for the ECO). The stalls of `adapt_span` (client 3 of egress
  1) gave 14 errors at 4 rounds and 26 at 3 on the RTL before the last mend, at
  both levels.
- `make signoff` of commit ed5f33a (`runs/release_ed5f33a.rst`) laid out the
  present RTL: partition build ab and top run ab, both routed with 0 router
  violations. **Build ab is signed off**: `signoff run signoff/xc_port.toml
  --record` reads SIGNOFF PASS, 28 checks pass (`runs/xc_port_ab_signoff.txt`).
  Setup +0.096 ps at SS, hold +4.81 ps at FF, IR drop 0.875%, drc, routing and
  LVS clean, mutants 93.3% and 95%, 110.0 mW at TT. The run wrote its figures
  to `runs/signoff.csv`.
- The top's flow gave the registers that capture a partition output a pin
  uncertainty of 48 ps for hold alone, which OpenSTA also applies to setup in
  place of the clock's 30 ps. The flow therefore read every setup check and port
  budget at those 1,213 pins 30 ps better than sign-off, which is why run aa
  missed four outputs by up to -5.89 ps that its routed ECO read as passing.
  Since 40f6509 those pins carry the clock's setup uncertainty as well.
- **Run ab is signed off**: `signoff run signoff/xc_top.toml --record` on run ab
  with build ab's views reads SIGNOFF PASS, 29 checks pass
  (`runs/xc_top_ab_signoff.txt`). Setup +11.7 ps at SS, hold +4.23 ps at FF,
  IR drop 1.713%, drc, routing and LVS clean, `levels` passes on build ab's
  run, mutants 90% and 95%. The base revision is therefore signed off at both
  levels. Open beside sign-off: the partition clock pins arrive at 255.0 to
  266.5 ps (250 ps and a spread of 10 ps required), and flat timing across the
  hierarchy misses setup at SS by -13.8 ps on the `tx_ready` paths into the
  partitions.
- The fault-deletion ECO is built on build ab by routing the patched partition
  again as a whole (`runs/xc_port_eco_ab.rst`). The patch adds 68 cells and
  moves none. Routing the changed nets alone against the base's held wires had
  gone from 264 to 391 new rule markers in two rounds. The new cone's repair on
  the global routes took setup from -83.5 to +19.6 ps, and the detailed route
  ended clean in 10 passes. **The ECO partition is signed off**: `signoff run
  signoff/xc_port_eco.toml --record` reads SIGNOFF PASS, 29 checks pass
  (`runs/xc_port_eco_ab_signoff.txt`). Frozen passes (68 cells added, 0 moved),
  setup +0.454 ps at SS, hold +3.41 ps at FF, IR drop 0.875%, 110.0 mW at TT.
  Its scan chains shift (`make VARIANT=eco check-scan-xc_port`). Flat timing of
  the ECO revision misses setup at SS by -17.2 ps on the same `tx_ready` paths
  and hold at FF by -1.9 ps at one partition scan input.
- The ECO top is not signed off. `signoff run signoff/xc_top_eco.toml --record`
  on the base top with the ECO partition's views reads SIGNOFF FAIL: 28 checks
  pass (setup +3.3 ps at SS, hold +4.23 ps at FF), `frozen` stops with
  "frozen.start is the final layout itself" (the ECO top's database is a copy of
  the base's, as the ECO changes the partition alone), and `levels` reads "no run
  of its own has judged this GDS" for the partition. Both stand in the pending
  list. The ECO top's scan chains shift (`make VARIANT=eco check-scan-xc_top`).
  The ECO revision's views were written by `make views-eco` (22 of 22).
- Flat timing fails because the partition's Liberty view carries no OCV derate.
  Its setup arc from `tx_ready` is 127.1 ps, which is what the flat path gives
  without the 5% derates (about 132 ps). With them the flat path needs about
  160 ps (342 ps of data from the pin, 217 ps of clock from the pin, 34.6 ps of
  setup), so the top's sign-off reads these paths about 30 ps better than flat
  timing does.
- The base revision's views (GDS, LEF, netlist, SPEF and Liberty for SS, TT and
  FF, SDC for func and shift, 22 files with a manifest of their hashes) were
  written from build ab and run ab by `make views-base` in the release clone.

![xc_port clock tree, build ab](runs/xc_port_ab_clock.png)

![xc_top routed, run ab](runs/xc_top_ab_route.png)

![xc_top clock tree, run ab](runs/xc_top_ab_clock.png)

The RTL is frozen at commit f03140e, `ROUNDS` = 4: 68,164 synthesized cells per
partition, 40,059 in the top besides the partitions, 449,043 in all. The routed
partition of the frozen RTL holds 12,631 um2 of cells and macros in its
23,538 um2 core (53.7%, 54% as the flow reports it); the 220 x 110 um outline
therefore stays. Four changes followed freeze, and the specification lists
them under RTL freeze: commit 020ee42 for the partition's setup report (69,078
synthesized cells per partition, 454,527 in all with the same top), and the three
mends above (partition 69,385 synthesized cells in build aa with the first two
and 70,249 in build ab with all three, top 39,782 besides the partitions in run
ab).

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| throughput, sustained workload | 8.57 blocks per cycle | 8.571 | `signoff run signoff/xc_top.toml --only lock,design,bench,goals`, run `workload`, commit b601526 (`runs/xc_top_goals_b601526.txt`); the same in CI's run of b601526 | met at RTL |
| testbench runs on the RTL | all pass | 12 of 12 at both levels, also at `ROUNDS` = 3; ECO configurations 12 of 12, with `reset_access` and `adapt_span` on the ECO RTL by `make eco-bench-extra` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, `make ci-eco` and `make ci-vectors` on ee044f1; `ROUNDS` = 3 on a scratch copy of 62a72a9's tests with the RTL of bcf07a0 and `ROUNDS` = 3, its vectors generated for it | met at RTL |
| coverage | 90% of lines and branches | partition 100% of lines, 99.65% of branches; top 100% and 99.59% | the same runs on ee044f1 | met, nothing excluded |
| mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 90% and 95% (90% and 90% before the held-address test of c031d8c; survivors below) | `signoff run --only lock,design,bench,coverage,mutants` at both levels on ee044f1; `.ci/run` of b601526 before the test | met |
| gate-level simulation | every run from three random starts and all ones | build ab and run ab: all 24 items pass at each level | sign-off runs of build ab and run ab | met |
| RTL against final netlist | every register | both levels: every register matches (`rtl` passes on build ab and run ab) | sign-off runs of build ab and run ab | met |
| setup at SS, routed, extracted | WNS 0 | xc_port build ab (release run of ed5f33a): +0.096 ps at SS (func), every setup item passes; build aa1 +0.026 ps; build aa -6.08 ps inside `u_egress_adapt` | whole `signoff run signoff/xc_port.toml --record` on build ab (`runs/xc_port_ab_signoff.txt`), SIGNOFF PASS | met |
| hold, routed | WNS 0 | xc_port build ab: +4.81 ps at FF, +30.2 ps at SS, +22.7 ps at TT; build aa1 +10.2 ps | same run | met in the partition |
| setup at SS, top | WNS 0 | run ab (release run of ed5f33a, on build ab's views): +11.7 ps at SS, every slack item passes in func and shift mode at SS, TT and FF; run aa -5.89 ps at `tx1_data[32]` before the boundary setup uncertainty of 40f6509 | whole `signoff run signoff/xc_top.toml --record` on run ab (`runs/xc_top_ab_signoff.txt`), SIGNOFF PASS | met |
| hold at FF, top | WNS 0 | run ab: +4.23 ps at FF, +15.3 ps at SS; run aa +7.0 ps | same run | met |
| insertion delay in the partition | 340 ps (350 at most) | build ab: 315.0 ps to the latest sink, earliest 257.9 ps, at SS without derates, routed and extracted; build aa 303.8 ps | `make check-figures` in the release run of ed5f33a | met |
| skew in the partition | 80 ps | build ab: 57.1 ps over 6,553 register, latch and SRAM clock pins; build aa 40.8 ps | same | met |
| top clock: pin to partition clock pins | 250 ps, the six within 10 ps (specification) | run ab, routed and extracted, SS without derates: 255.0 to 266.5 ps, 11.5 ps apart; run aa 257.0 to 264.9 ps, 7.8 ps apart | `make check-figures` in the release run of ed5f33a | open |
| insertion and skew across the hierarchy | 600 ps, 100 ps | run ab with build ab, flat, SS without derates, routed and extracted: 551.4 ps to the latest of 49,412 sinks (earliest 466.1 ps), 85.2 ps of skew; each partition in place 63.5 ps; run aa with build aa 542.2 ps and 71.1 ps | `make check-figures` in the release run of ed5f33a | met |
| partition size | locked 140,000 cells | build ab: 70,249 synthesized cells (sign-off's count), 81,822 placed; sign-off's `size` reads 62,729 of the 140,000 planned | whole sign-off run on build ab | met |
| top size | locked 36,000 x 1.5 | run ab: 39,782 synthesized cells, 44,808 placed | top sign-off run of run ab (`size` passes) | met |
| partition outline | 1:2, 54% routed | 220.10 x 110.16 um; build ab 54.5% (12,820 of 23,538 um2) | `make check-figures` in the release run of ed5f33a | met |
| SLVT share | at most 32% of cells | build ab 10.6% of the partition's 81,822 cells; top run ab 4.4% of 44,808, 10.1% with six partitions | `make check-figures` in the release run of ed5f33a | met |
| scan chains | 8 per partition, 16 in the top, every chain shifts | partition build ab: all 8 chains of 816 to 817 flops shift a pattern through, 0 wrong and 0 unknown bits; top run ab: all 16 chains of 3,083 to 3,086 flops, 0 wrong and 0 unknown bits | `make checks` in the release run of ed5f33a (`check-scan-xc_port`, `check-scan-xc_top`) | met |
| no control output unknown after reset | none | 0 unknown samples of 1,703 to 1,707 clk and 275 reg_clk samples at each of three reg_clk phases | `make check-reset-x` (label `elaborated`: the RTL of both levels as Yosys elaborates it, simulated in Icarus) in the release run of ed5f33a | met on the elaborated RTL; Icarus cannot parse the RTL source itself, and the elaborated form differs from it in X at unknown array indices (`scripts/reset_x.py`, ELABORATION) |
| static IR drop | 1% partition, 2% top | partition build ab: 0.875% (6.13 mV); top run ab: 1.713% (11.99 mV) | whole sign-off runs on build ab and run ab | met |
| DRC, LVS | clean | build ab and run ab: drc 0 violations, routing 0 router violations, LVS pass | whole sign-off runs of build ab and run ab | met on the windows drawn |
| flat timing across the hierarchy | met | build ab and run ab, extracted, func at SS: setup -13.8 ps at `u_port2/u_egress_adapt/info_after[14]` from `tx2_ready` (the ready paths into the partitions, which run ab's sign-off passes through build ab's view), hold +15.3 ps; func at FF hold +4.2 ps; shift mode setup +4,188.4 ps, hold +17.3 ps at SS and +4.8 ps at FF | `make check-flat-timing` in the release run of ed5f33a (its func SS session failed on a race with `check-figures`, mended in 7561bdb) and again alone for func SS | open |
| power | | partition build ab 110.0 mW at TT on the workload, 83.5 mW of it internal; top run ab 684.8 mW with the six partitions | whole sign-off runs on build ab and run ab | estimate |

Rows from setup at SS downwards come from the release run of ed5f33a (build ab,
run ab) where they name it; builds and runs aa have the RTL before the third
mend, and x and earlier before the first two.

Mutants that survive the benches, with the reason none of the runs shows them
(from `signoff run --only lock,design,bench,coverage,mutants` at both levels on
ee044f1, as CI runs it; each was read in the RTL and in the mutated netlist, not
proved):

| level | mutant | reason |
|---|---|---|
| top | `xc_egress_adapt.sv:211`, `dp == 0` stuck at 0 in `avail_of` | it reaches only the fourth window block of an operand built from the pending entry, read when lane 1 deletes right after lane 0, by which time that block is two rounds old |
| top | clock gate `test_enable` stuck at 0 | shows only with `scan_en` or `scan_mode` high, which functional runs hold low |
| top | bit 14 of `status_commits + 1` | needs 16,384 commits, about 2.8 million cycles |
| top | `xc_assigner.sv:544`, `client_last_slot` written outside the check | the extra writes are overwritten before the order check reads them |
| partition | `xc_egress_write.sv:101`, `header[249]` inverted | middle slot 40, which the assigner never gives, since each end holds at most 19 others |
| partition | `xc_egress_adapt.sv:417`, gap class stuck at 1 in `resolve_hot` | reaches only the window of a restarted client, which inserts idles and deletes nothing |
| partition | `xc_egress_adapt.sv:664`, `offset == 1` stuck at 0 in `band_high` | both values it selects between imply a lag at or above DROP, where lane 0 drops first |

Weaknesses of the benches found outside the mutant draw:

- A drop that left the pending adjustment set would pass every run: no run
  has a client with a deletion pending when it drops.
- Neither the model nor the bench resolves a synchronizer's first stage late,
  so the register handshake's window of one more `reg_clk` edge is not
  exercised. At the minimum `rst_n` length its margin is 2 `clk` cycles at a
  `reg_clk` of 5 ns.
- At 3 rounds the low side of the band has no cycle to spare for a ready
  pattern that varies from round to round (specification, Egress adaptation,
  Range).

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
| `doc/` | specification, interface, design review, integration notes |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD with `sta`, and Python 3.11.

## Testing

The test command is `make ci` (run by `.ci/run`). It runs Verilator's lint on
the RTL (`make lint`), the model's self-check, checks that the committed vectors
equal freshly generated ones, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels and `signoff run --only
lock,design,bench` on the ECO revision's configurations, with the ECO's fault-set
runs on the base RTL (`make eco-bench-base`) and the runs that the ECO's
configurations leave out on the ECO RTL (`make eco-bench-extra`), takes the
partition and the top through global placement with the flow's own checks, runs
`signoff run --early` on both levels (each on its globally placed database, after scan
stitching), and holds the placed partition to the floorplan and scan rules. A
check whose miss stands in `signoff/pending` leaves the run open rather than
failed.

Each step is a make target, and `make ci` runs them side by side on thirteen
cores with `--keep-going`, so that every step ends and any failure fails the
run. The thread counts are fixed in the Makefile (`CI_` settings). The flow
steps follow one another: the partition's synthesis, floorplan and global
placement, its abstract, then the top's synthesis, floorplan, global placement
and early sign-off. CI's global placement leaves out the timing- and
routability-driven modes (1.6 min in place of 9.5 min for the partition), which
change none of what CI checks; the release flow keeps them. The partition's own
checks run beside the top's flow, and the sign-off runs of both levels, side by
side, beside the whole flow at a lower priority.

| run | whole run | flow steps in sequence | sign-off runs | memory |
|---|---|---|---|---|
| `.ci/run`, clean clone of c95e98e with an empty HOME, alone on the machine | 16.1 min, exit status 0 | not measured | top mutants 906 s, partition mutants 440 s | not measured |
| `.ci/run`, clean clone of 9192f5c with an empty HOME, beside a partition clock tree and global route on four threads and, for its first minutes, a partition detailed route on twelve (which the memory killer ended) | 20 min, exit status 0 | not measured | not measured | not measured |
| `.ci/run`, clean clone of b601526 with an empty HOME, beside a partition placement on eight threads and two trial flows on six each | 20 min, exit status 0 | not measured | top mutants 1,108 s, partition mutants 622 s | not measured |
| `.ci/run`, clean clone of d9d3dbb, beside the release run's top sign-off, checks and ECO stage | 20.8 min to its log's last line; no step failed (the exit status was not kept) | not measured | top mutants 1,242 s | not measured |
| `.ci/run`, clean clone of 575268f, beside the release run's top sign-off and checks | 20.5 min, pass | not measured | top mutants 19.6 min | not measured |
| `.ci/run`, clean clone of af497da, beside the release run's synthesis and placement and a partition-size route of 22 GB | 19.9 min, pass | 19.6 min | top 19.9 min (mutants 19.9 min of it), partition 10.2 min, side by side | 5.6 GB largest process |
| `.ci/run`, clean clone of 6d1da7f, beside the release run's partition route | 35.5 min, pass | not measured | top mutants 26.6 min; partition mutants 7.4 min | 5.6 GB largest process |
| `.ci/run`, clean clone of 074c23e, beside the release run's top sign-off and checks | 33.6 min; every step passed but the partition's function step, whose output folder held files of an earlier, aborted run in the same folder; that step run alone into a fresh folder passed (lock, design, bench, coverage, mutants) | not measured | top 26.6 min, nearly all of it mutants; partition 13 min alone | not measured |
| `.ci/run`, clean clone of dae68c8 with the ECO bench step, beside other runs of the session | 36.0 min, pass | not measured | not measured | 5.6 GB largest process |
| `.ci/run`, clean clone, six cores shared with other jobs | 49.8 min, pass | 41.6 min | top 40.3 min, nearly all of it mutants, partition 9.5 min | 5.6 GB largest process, 12.9 GB all together |
| earlier order, one step after another, without coverage (from its log) | 55 min | 29.8 min | top 18.1 min, partition 4.5 min | not measured |

In the first run the two chains that set the length end within a minute of
each other: the flow steps that must follow one another (19.6 min) and the top's
sign-off run (19.9 min), nearly all of it the top's mutant proofs, about 5 GB
each. The flow steps took 29.8 minutes in the earlier order with the timing- and
routability-driven global placement of each level (9.5 min each).

`make place-xc_port`, `make cts-xc_port`, `make grt-xc_port` and the other
stage targets build the layout; `make checks` runs the project's own checks on
the latest database of each level; `make signoff` rebuilds both levels and both
revisions to GDS, runs `signoff run` on all four configurations, the own checks
and `make views`. Its steps form one make graph: the top is placed, clocked and
globally routed on the views of the partition's clock tree while the partition
routes, the two detailed routes run one after the other with 10 threads each, the
partition's final stage and sign-off run while the top routes, the functional ECO
waits for the top's route, and the top's final stage reads the routed partition's
views. The ECO's patch planner needs python-sat. The final
stage (`make final-LEVEL`) starts with the routed ECO (`make eco-LEVEL`, run once
per routing): threshold-voltage swaps chosen on extracted parasitics
(`flow/eco_vt.tcl`) and made without routing (`flow/eco_vt_apply.tcl`). An
endpoint that still misses then takes the SLVT flavour of its capture register,
and then a slower flavour of its clock leaf buffer, kept only where the paths
that the leaf's registers launch and capture keep 5 ps of setup and 10 ps of
hold, or no less than before. The ECO
that resizes and routes again (`flow/eco.tcl`) is not used, since its detailed
route re-routed the whole design.

`make views` writes the hand-off views of both revisions (`make views-base`, `make
views-eco` for one) from the routed databases: per level the GDS, LEF, netlist, SPEF
and Liberty at SS, TT and FF, and the SDC of each mode, in `build/views/REVISION`
with a `manifest.csv` of sizes, SHA-256 sums and source databases. A revision whose
databases are missing stops it.

ORFS rebuilds a stage when a file it reads is newer, and the partition's abstract
is one of the top's synthesis inputs. So `make final-xc_top` after the partition's
abstract is written again starts the top from synthesis. Run n of the top
(`runs/xc_top_route_n.rst`) was instead synthesized on an abstract of the placed
partition and taken on with ORFS's `do-` targets on the abstract of the
partition's clock tree (`XC_ABSTRACT_DIR`), which skip that dependency; its final
stage reads the routed partition's abstract.

The ECO revision, which also deletes local and remote fault ordered sets, is
built from a patched copy of the sources (`make eco-source`, patches in `eco/`).
`make eco-bench` runs the bench of its configurations (`signoff/xc_port_eco.toml`,
`signoff/xc_top_eco.toml`), and `make eco-bench-base` runs the ECO's runs
`fault_sets` and `fault_plane2` on the base RTL with the patched bench, where a
client in fault drops rounds at overflow. The bench allows twelve runs, so
`make eco-bench-extra` runs `reset_access` and `adapt_span` on the patched RTL
with their base vectors, which the ECO's model gives unchanged. CI runs all
three (`make ci-eco`). The ECO top's mutant draw catches 26 of 30 (86.7%) and 18
of 20 in control logic (`signoff run signoff/xc_top_eco.toml --only mutants` at commit 3877fde,
`runs/mutants_eco_top.rst`).

The ECO's layout is made on the base revision's routed partition by `make
eco-fault-xc_port`. The patched RTL is synthesized, `flow/eco_patch.py` compares
its cones with the routed netlist and writes the patch (it needs python-sat, which
`pip install python-sat` gives), and `flow/eco_fault.tcl`
makes the edits and places the new cells with every other cell locked. Where a
changed net's new function is its old one or a further term, the patch keeps the
old cone and adds an OR with the term. `flow/eco_fault_reroute.tcl` then removes
every signal and clock wire and global-routes the partition again. Its repair may
resize the new cells and swap the threshold voltage of any cell outside the clock
tree, both of which leave every start cell in its place, and the flow's own
detailed route, fill and threshold-voltage ECO follow. Every start cell keeps its
place and master (apart from threshold voltage) and the clock tree its cells.
`make eco-fault-xc_top` merges the top's GDS again with the ECO partition.

Scripts outside the build and CI, each with the commit and record of its last
use:

| script | use | last run |
|---|---|---|
| `flow/eco.tcl` | routed ECO that resizes and routes again; its detailed route read the routed top as a whole route's violations | dc6817e, `runs/xc_top_eco.rst` |
| `scripts/trunk_route.tcl` | the top's clock trunk routed alone on a global-route database's guides, extracted and timed | bc1222a, `runs/xc_top_clock_entry.rst` |
| `scripts/parasitics_compare.tcl` | one routed database timed on its global-route estimate and on its extraction | 8586848, `runs/release_34189a9.rst` |
| `flow/report_clock_tree.tcl` | the partition's clock tree figures on one database | 142533d, `runs/xc_port_cts_second.rst` |
| `flow/xc_top/report_clock.tcl` | the top's clock figures on one database with its own extraction | run p, `runs/xc_top_p_views.rst` |
| `flow/eco_fault_route.py`, `flow/eco_fault_splice.py`, `flow/eco_fault_check.py`, `flow/eco_fault_fill.tcl` | the ECO's detailed route of the changed nets alone, in rounds, with every other net held as a special net and a rule check against the base after each round; it never ended clean | 17556fd (target `eco-fault-route` there), `runs/release_ed5f33a.rst` |
| `flow/xc_top/save_route_image.tcl`, `flow/save_clock_image.tcl` | the routed and clock tree pictures in `runs/` (`openroad -gui`, `QT_QPA_PLATFORM=offscreen`, `XC_IMAGE`) | build aa1 at 5547350 and run aa at 8de8f6c, `runs/release_8de8f6c.rst` |
