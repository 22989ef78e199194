ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 4
PYTHON      ?= python3
VARIANT     ?= base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 has no scan twin. SLVT is kept out of synthesis and left to repair. The
# platform bars every *xp* cell, and with it the HB delay cells: they are freed for
# hold repair, since HB4xp67 gives 2.6 times the delay of BUFx2 for 1.4 times its
# area at FF, and scan shift paths took most of 8,678 BUFx2 hold buffers on build s.
DONT_USE       = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* DFFHQx4_ASAP7*
DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# ORFS makes some files as a side product of a stage, without a rule of their own
# (2_1_floorplan.sdc), so its make runs one job at a time, also under make -j.
orfs = $(MAKE) --no-print-directory --jobs=1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(ROOT)/build/$(1) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(2)"

results = $(ROOT)/build/$(1)/results/asap7/$(1)/$(VARIANT)
reports = $(ROOT)/build/$(1)/reports/asap7/$(1)/$(VARIANT)

LEVELS = xc_port xc_top

.PHONY: all ci lint flow-ci signoff abstract-xc_port check-floorplan clean image-xc_port image-xc_top \
	$(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) cts-$(level) grt-$(level) route-$(level) eco-$(level) final-$(level) clean-$(level))

all: place-xc_top

# STAGES
$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	$(call orfs,$*,$(DONT_USE_SYNTH)) synth
	grep -A5 "design hierarchy" $(ROOT)/build/$*/reports/asap7/$*/$(VARIANT)/synth_stat.txt | tail -1

$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: synth-%
	$(call orfs,$*,$(DONT_USE)) floorplan

# The clock tree starts from 3_place.odb, so the repaired placement takes its place,
# with the repair's date (cp -p): a later call then leaves the clock tree standing.
# In the partition the repaired placement first loses its strings of single-load
# buffers and is repaired again (flow/collapse_buffers.tcl), once per repair.
COLLAPSE_LEVELS = xc_port
placed = $(if $(filter $(1),$(COLLAPSE_LEVELS)),3_7_place_collapse,3_6_place_repair_timing)

$(foreach level,$(LEVELS),place-$(level)): place-%: floorplan-%
	$(call orfs,$*,$(DONT_USE)) place place_repair_timing
	if [ "$(call placed,$*)" = 3_6_place_repair_timing ] || \
		[ $(call results,$*)/3_7_place_collapse.odb -nt $(call results,$*)/3_6_place_repair_timing.odb ]; then \
		echo "placement of $* kept"; \
	else \
		$(call orfs,$*,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/collapse_buffers.tcl run || exit 1; \
	fi
	cp -p $(call results,$*)/$(call placed,$*).odb $(call results,$*)/3_place.odb
	XC_STAGE=$(call placed,$*) $(call orfs,$*,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/report_place.tcl run

$(foreach level,$(LEVELS),cts-$(level)): cts-%: place-%
	$(call orfs,$*,$(DONT_USE)) cts

$(foreach level,$(LEVELS),grt-$(level)): grt-%: cts-%
	$(call orfs,$*,$(DONT_USE)) grt

$(foreach level,$(LEVELS),route-$(level)): route-%: cts-%
	$(call orfs,$*,$(DONT_USE)) route

# The last setup misses are repaired on the routed database with extracted parasitics
# by threshold-voltage swaps, which need no routing (flow/eco_vt.tcl): cells on the
# paths, the capture registers, and a clock leaf slowed for a capture edge. Its result
# takes the place of 5_route.odb: 'make eco-LEVEL final-LEVEL'. flow/eco.tcl, which
# resizes and routes again, is not used: its detailed route reads the routed database
# as a whole route's violations (runs/xc_top_eco.rst). The ECO runs once per routing:
# it is skipped while its result is newer than the routed database (5_3_fillcell.odb),
# so that the final stage never swaps twice.
$(foreach level,$(LEVELS),eco-$(level)): eco-%: route-%
	if [ $(call results,$*)/5_4_eco_vt.odb -nt $(call results,$*)/5_3_fillcell.odb ]; then \
		echo "threshold-voltage ECO of $* is newer than its routing: kept"; \
	else \
		$(call orfs,$*,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt run && \
		$(call orfs,$*,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_apply run && \
		cp $(call results,$*)/5_4_eco_vt.odb $(call results,$*)/5_route.odb; \
	fi

$(foreach level,$(LEVELS),final-$(level)): final-%: eco-%
	$(call orfs,$*,$(DONT_USE)) finish

# The top needs the routed partition's abstract: one LEF and one Liberty view per
# corner, each written in a session of its own, the typical one for sign-off's power.
place-xc_top floorplan-xc_top synth-xc_top: abstract-xc_port

abstract-xc_port: final-xc_port
	for corner in slow fast typical; do \
		XC_STAGE=6_final XC_CORNER=$$corner XC_ABSTRACT=1 $(call orfs,xc_port,$(DONT_USE)) \
			RUN_SCRIPT=$(ROOT)/flow/write_abstract.tcl run || exit 1; \
	done

# PICTURES
$(foreach level,$(LEVELS),image-$(level)): image-%:
	mkdir -p $(ROOT)/runs
	QT_QPA_PLATFORM=offscreen XC_IMAGE=$(ROOT)/runs/$*_place.png $(call orfs,$*,$(DONT_USE)) \
		OPENROAD_EXE="$$(command -v openroad) -gui" RUN_SCRIPT=$(ROOT)/flow/save_image.tcl run

# CI
# The test command of the README. Each step is a target of its own, and a second make
# runs them side by side. --keep-going lets every step finish, and any step that fails
# fails the run. Thread counts are fixed so that CI takes the same shape on every
# machine, thirteen cores in all: two for the flow's sessions, six and three for the
# two levels' simulations and two for the ECO bench. Make's job slots bound the flow's
# sessions that run at once, each of about 1 GB. The simulations run at a lower
# priority, so that the flow, whose steps must follow one another, keeps its cores.
CI_JOBS                = 6
CI_FLOW_CORES          = 2
CI_SIMULATION_CORES_xc_top  = 6
CI_SIMULATION_CORES_xc_port = 3
CI_EARLY_CORES_xc_port = 2
CI_EARLY_CORES_xc_top  = 3
CI_SIMULATION_NICE     = nice -n 10

# CI places without the timing- and routability-driven modes of global placement,
# which took 9.5 of the 11 minutes of each level's placement. CI's checks read the
# constraints, the floorplan, the taps and the scan chains, none of which those modes
# change, and the release flow keeps both modes.
CI_PLACE_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

.PHONY: ci-steps ci-function-xc_top ci-function-xc_port ci-eco ci-model ci-vectors ci-place-xc_port \
	ci-checks-xc_port-func ci-checks-xc_port-shift ci-floorplan-xc_port ci-unmatched-xc_port \
	ci-early-xc_port ci-abstract-xc_port-slow ci-abstract-xc_port-fast ci-abstract-xc_port-typical \
	ci-place-xc_top ci-early-xc_top

ci:
	$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --keep-going --output-sync=target \
		NUM_CORES=$(CI_FLOW_CORES) ci-steps

# The top's flow comes first, so that make starts the abstract ahead of the
# partition's own checks.
ci-steps: ci-early-xc_top ci-function-xc_top ci-function-xc_port flow-ci lint ci-model ci-vectors ci-eco

# RTL AND MODEL
ci-model:
	$(PYTHON) $(ROOT)/model/selftest.py

ci-vectors:
	$(PYTHON) $(ROOT)/tests/gen_cases.py --check

# Bench, coverage and mutants from the sources, both levels at once. The top's mutant
# proofs hold about 5 GB each.
ci-function-xc_top ci-function-xc_port: ci-function-%:
	$(CI_SIMULATION_NICE) signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_SIMULATION_CORES_$*) --out build/ci/$*

# The ECO revision's bench in its own configurations and on the runs they leave out,
# and its fault-set runs on the base RTL.
CI_ECO_CORES = 2

ci-eco:
	$(MAKE) --no-print-directory eco-bench-base eco-bench-extra
	status=0; \
	for level in xc_port xc_top; do \
		$(CI_SIMULATION_NICE) signoff run signoff/$${level}_eco.toml --only lock,design,bench \
			-j $(CI_ECO_CORES) --out build/ci/$${level}_eco || status=1; \
	done; \
	exit $$status

# PARTITION
# xc_port through global placement, then the flow's own checks and the early sign-off.
flow-ci: ci-checks-xc_port-shift ci-floorplan-xc_port ci-unmatched-xc_port ci-early-xc_port

ci-place-xc_port: synth-xc_port
	$(call orfs,xc_port,$(DONT_USE)) $(CI_PLACE_ARGS) floorplan 3_3_place_gp

# The sessions that read the placed partition run side by side, each with its own log.
# The functional session also writes the DEF that the floorplan check reads.
ci-checks-xc_port-func ci-checks-xc_port-shift: ci-checks-xc_port-%: ci-place-xc_port
	XC_MODE=$* XC_RESULTS=$(call results,xc_port) XC_STAGE=3_3_place_gp \
		$(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$* run

ci-floorplan-xc_port: ci-checks-xc_port-func
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level xc_port \
		--def $(call results,xc_port)/3_3_place_gp.def --config $(ROOT)/flow/xc_port/config.mk \
		--chains $(call results,xc_port)/scan_chains.txt
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --self-test

# A constraint that matches nothing must stop the checks. This session writes the DEF
# again, so it waits for the floorplan check, which reads it.
ci-unmatched-xc_port: ci-floorplan-xc_port
	mkdir -p $(ROOT)/build/xc_port/ci_selftest
	( cat $(ROOT)/constraints/xc_port.func.sdc; echo 'set_false_path -from [get_ports no_such_port]' ) \
		> $(ROOT)/build/xc_port/ci_selftest/unmatched.sdc
	if XC_MODE=func XC_SDC=$(ROOT)/build/xc_port/ci_selftest/unmatched.sdc XC_RESULTS=$(call results,xc_port) \
		XC_STAGE=3_3_place_gp $(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks_unmatched run > $(ROOT)/build/xc_port/ci_selftest/unmatched.log 2>&1; then \
		echo "CI checks passed an unmatched constraint"; exit 1; fi
	grep "CI FAIL: get_ports no_such_port matches nothing" $(ROOT)/build/xc_port/ci_selftest/unmatched.log

ci-early-xc_port: ci-place-xc_port
	signoff run signoff/xc_port.toml --early $(call results,xc_port)/3_3_place_gp.odb \
		-j $(CI_EARLY_CORES_xc_port) --out build/ci/xc_port_early

# TOP
# The top's synthesis needs the partition's abstract, which CI writes from the globally
# placed partition, one corner a session. The top's early run reads its globally placed
# database: scan stitching comes after global placement, and before it the partitions'
# scan_out pins drive nothing, so the func SDC's exception through them would match no path.
ci-abstract-xc_port-slow ci-abstract-xc_port-fast ci-abstract-xc_port-typical: ci-abstract-xc_port-%: ci-place-xc_port
	XC_STAGE=3_3_place_gp XC_CORNER=$* XC_ABSTRACT=1 $(call orfs,xc_port,$(DONT_USE)) \
		RUN_SCRIPT=$(ROOT)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run

ci-place-xc_top: ci-abstract-xc_port-slow ci-abstract-xc_port-fast ci-abstract-xc_port-typical
	$(call orfs,xc_top,$(DONT_USE_SYNTH)) synth
	$(call orfs,xc_top,$(DONT_USE)) $(CI_PLACE_ARGS) floorplan 3_3_place_gp

ci-early-xc_top: ci-place-xc_top
	signoff run signoff/xc_top.toml --early $(call results,xc_top)/3_3_place_gp.odb \
		-j $(CI_EARLY_CORES_xc_top) --out build/ci/xc_top_early

# Verilator's default warnings, which the bench builds turn off, stop the lint; a
# port left unconnected (PINMISSING) hid an RTL fault from every bench run.
lint:
	verilator --lint-only --top-module xc_top \
		$$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
		$(ROOT)/tb/macros/*.sv

check-floorplan:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --self-test

# SIGN-OFF
# Both levels and both revisions to GDS, the sign-off command on every configuration,
# the project's own checks and the hand-off views. The steps form one graph that a
# second make runs side by side. The top is placed, clocked and globally routed on the
# views of the partition's clock tree while the partition routes, and its routed ECO
# and final stage read the routed partition's views. The two detailed routes run one
# after the other, each with most of the machine: together they took 47 GB of 48 on
# the release run of 829ff3a (partition 30 GB at 10 threads, top 16.5 GB at 4), which
# left the functional ECO's route to the kernel's memory killer. The partition's final
# stage and its sign-off run beside the top's detailed route. The functional ECO
# routes the whole partition again at 10 threads, so it waits for the top's final
# stage.
# --keep-going lets every step that can run finish, so that every report is written,
# and any failed step fails the target.
SIGNOFF_PORT_CORES ?= 10
SIGNOFF_TOP_CORES  ?= 4
SIGNOFF_ROUTE_CORES ?= 10
SIGNOFF_FINAL_CORES ?= 4
SIGNOFF_ECO_CORES  ?= 10
SIGNOFF_RUN_JOBS   ?= 4
CTS_VIEWS = $(ROOT)/build/xc_port/abstract_cts

SIGNOFF_STEPS = signoff-port-cts signoff-port-route signoff-port-final signoff-top-grt \
	signoff-top-route signoff-top-final \
	signoff-eco-port signoff-eco-top signoff-checks signoff-views \
	$(addprefix signoff-run-,xc_port xc_top xc_port_eco xc_top_eco)

.PHONY: signoff abstract-cts-xc_port grt-top-on-cts-views route-top-on-cts-views final-top-on-routed-views \
	$(SIGNOFF_STEPS)

signoff:
	$(MAKE) --no-print-directory --jobs=6 --keep-going signoff-run-xc_port signoff-run-xc_top \
		signoff-run-xc_port_eco signoff-run-xc_top_eco signoff-checks signoff-views

abstract-cts-xc_port:
	for corner in slow fast typical; do \
		XC_STAGE=4_cts XC_CORNER=$$corner XC_ABSTRACT=1 XC_ABSTRACT_DIR=$(CTS_VIEWS) \
			$(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/write_abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_cts_$$corner run || exit 1; \
	done

# Called directly, so that make's dependency on the routed partition stays out.
grt-top-on-cts-views:
	$(call orfs,xc_top,$(DONT_USE_SYNTH)) XC_ABSTRACT_DIR=$(CTS_VIEWS) synth
	$(call orfs,xc_top,$(DONT_USE)) XC_ABSTRACT_DIR=$(CTS_VIEWS) floorplan place place_repair_timing
	cp -p $(call results,xc_top)/3_6_place_repair_timing.odb $(call results,xc_top)/3_place.odb
	$(call orfs,xc_top,$(DONT_USE)) XC_ABSTRACT_DIR=$(CTS_VIEWS) RUN_SCRIPT=$(ROOT)/flow/report_place.tcl run
	$(call orfs,xc_top,$(DONT_USE)) XC_ABSTRACT_DIR=$(CTS_VIEWS) cts grt

route-top-on-cts-views:
	$(call orfs,xc_top,$(DONT_USE)) XC_ABSTRACT_DIR=$(CTS_VIEWS) route

# The routed partition's views are newer than the top's synthesis, so make's own
# targets would build the top again from synthesis: the do- targets run the stages
# alone.
final-top-on-routed-views:
	$(call orfs,xc_top,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt run
	$(call orfs,xc_top,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_apply run
	cp $(call results,xc_top)/5_4_eco_vt.odb $(call results,xc_top)/5_route.odb
	$(call orfs,xc_top,$(DONT_USE)) do-finish do-gds

signoff-port-cts:
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_PORT_CORES) cts-xc_port
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_PORT_CORES) abstract-cts-xc_port

signoff-port-route: signoff-port-cts
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_ROUTE_CORES) route-xc_port

signoff-port-final: signoff-port-route
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_FINAL_CORES) abstract-xc_port

signoff-top-grt: signoff-port-cts
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_TOP_CORES) grt-top-on-cts-views

signoff-top-route: signoff-top-grt signoff-port-route
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_ROUTE_CORES) route-top-on-cts-views

signoff-top-final: signoff-port-final signoff-top-route
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_PORT_CORES) final-top-on-routed-views

signoff-eco-port: signoff-port-final signoff-top-final
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_ECO_CORES) eco-fault-xc_port

signoff-eco-top: signoff-eco-port signoff-top-final
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_ECO_CORES) eco-fault-xc_top

signoff-run-xc_port: signoff-port-final
signoff-run-xc_top: signoff-top-final
signoff-run-xc_port_eco: signoff-eco-port
signoff-run-xc_top_eco: signoff-eco-top
$(addprefix signoff-run-,xc_port xc_top xc_port_eco xc_top_eco): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_JOBS)

signoff-checks: signoff-top-final
	$(MAKE) --no-print-directory checks

signoff-views: signoff-top-final signoff-eco-top
	$(MAKE) --no-print-directory views

clean: $(foreach level,$(LEVELS),clean-$(level))

# ECO REVISION
# The late change is a set of patches in eco/, applied here to a copy of the sources,
# so that the frozen RTL, bench and scripts keep building the base revision.
ECO_SOURCE = $(ROOT)/build/eco/source

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/tests $(ROOT)/model $(ECO_SOURCE)/
	for patch in $(ROOT)/eco/*.patch; do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# A bench of the ECO's testbench, built in folder $(1) from files $(2) and run from the
# root on runs $(3). It fails when a run does not end in BENCH PASS.
define eco_bench_runs
rm -rf $(1)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	--x-initial unique --x-assign unique --Mdir $(1) --top-module xc_top_tb -o bench \
	$(2) > $(1).build.log 2>&1
cd $(ROOT) && status=0 && for run in $(3); do \
	$(1)/bench +test=$$run +period_ns=0.914 > $(1)/$$run.log; \
	grep -E "^(test=|FIGURE|ERROR|BENCH)" $(1)/$$run.log; \
	grep -v "^- " $(1)/$$run.log | tail -n 1 | grep -qx "BENCH PASS" && \
		! grep -q "BENCH FAIL" $(1)/$$run.log || status=1; \
done; exit $$status
endef

# The fault-set runs on the base RTL with the ECO's bench. Their vectors are the base
# revision's, in which a client in fault drops a round at overflow and no fault ordered
# set is deleted.
ECO_BASE_BENCH = $(ROOT)/build/eco/base_bench
ECO_BASE_RUNS  = fault_sets fault_plane2
ECO_BASE_FILES = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	$(ROOT)/tb/macros/*.sv $(ECO_SOURCE)/tb/xc_top_tb.sv

# The ECO revision on the runs that its configurations' twelve leave out. The ECO
# changes only how fault ordered sets are classed, and these runs carry none, so the
# ECO's model gives their base vectors (the plan's revision bit aside).
ECO_EXTRA_BENCH = $(ROOT)/build/eco/extra_bench
ECO_EXTRA_RUNS  = reset_access adapt_span
ECO_EXTRA_FILES = $$($(PYTHON) -c "import json; design = json.load(open('designs/xc_top_eco.json')); \
	print(' '.join(design['files'] + design['bench']['files']))")

.PHONY: eco-bench-base eco-bench-extra eco-bench
eco-bench-base: eco-source
	$(call eco_bench_runs,$(ECO_BASE_BENCH),$(ECO_BASE_FILES),$(ECO_BASE_RUNS))

eco-bench-extra: eco-source
	$(call eco_bench_runs,$(ECO_EXTRA_BENCH),$(ECO_EXTRA_FILES),$(ECO_EXTRA_RUNS))

# The bench of both ECO configurations, on the patched copies.
eco-bench: eco-source
	signoff run signoff/xc_port_eco.toml --only lock,design,bench --out build/signoff/xc_port_eco_bench
	signoff run signoff/xc_top_eco.toml --only lock,design,bench --out build/signoff/xc_top_eco_bench

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF and Liberty per corner and SDC per mode of every level, one
# folder per revision under build/views, with a manifest. The partition's views are
# written first, since the top's Liberty views read them.
VIEW_REVISIONS = base eco
VIEW_CORNERS   = ss tt ff
VIEW_MODES     = func shift
views_of       = $(ROOT)/build/views/$(VARIANT)/$(1)

.PHONY: views views-revision $(addprefix views-,$(VIEW_REVISIONS))

views: $(addprefix views-,$(VIEW_REVISIONS))

$(addprefix views-,$(VIEW_REVISIONS)): views-%:
	$(MAKE) --no-print-directory VARIANT=$* views-revision

views-revision:
	for level in $(LEVELS); do \
		for file in 6_final.odb 6_final.gds; do \
			if [ ! -f $(call results,$$level)/$$file ]; then \
				echo "views: revision $(VARIANT) has no $$file of $$level in $(call results,$$level)"; exit 1; \
			fi; \
		done; \
	done
	rm -rf $(ROOT)/build/views/$(VARIANT)
	for level in $(LEVELS); do \
		mkdir -p $(call views_of,$$level) && \
		cp $(call results,$$level)/6_final.gds $(call views_of,$$level)/$$level.gds || exit 1; \
		partition=$$([ $$level = xc_top ] && echo XC_PARTITION_VIEWS=$(call views_of,xc_port)); \
		env $$partition XC_VIEWS=$(call views_of,$$level) XC_VIEW=physical \
			$(call orfs,$$level,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=views_physical run || exit 1; \
		for corner in $(VIEW_CORNERS); do \
			env $$partition XC_VIEWS=$(call views_of,$$level) XC_VIEW=liberty XC_CORNER=$$corner XC_ABSTRACT=1 \
				$(call orfs,$$level,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/write_views.tcl \
				RUN_LOG_NAME_STEM=views_liberty_$$corner run || exit 1; \
		done; \
		for mode in $(VIEW_MODES); do \
			env $$partition XC_VIEWS=$(call views_of,$$level) XC_VIEW=constraints XC_MODE=$$mode \
				$(call orfs,$$level,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/write_views.tcl \
				RUN_LOG_NAME_STEM=views_sdc_$$mode run || exit 1; \
		done; \
	done
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/views_manifest.py --root $(ROOT) --revision $(VARIANT) \
		--views $(ROOT)/build/views/$(VARIANT) $(foreach level,$(LEVELS),--level $(level)=$(call results,$(level)))

# PROJECT CHECKS
# The project's own checks beside sign-off, each on the latest database of its level.
# Before routing, timing and clock figures rest on placement parasitics and are
# printed as estimates.
check_odb = $(or $(firstword $(wildcard $(addprefix $(call results,$(1))/,6_final.odb 4_cts.odb 3_6_place_repair_timing.odb 3_place.odb 3_3_place_gp.odb))),$(call results,$(1))/6_final.odb)
check_spef = $(if $(filter %/6_final.odb,$(2)),--$(1)-spef $(dir $(2))6_final.spef)
CHECK_PORT_ODB = $(call check_odb,xc_port)
CHECK_TOP_ODB = $(call check_odb,xc_top)
CHECK_SPEF = $(call check_spef,port,$(CHECK_PORT_ODB)) $(call check_spef,top,$(CHECK_TOP_ODB))
CHECK_THREADS ?= taskset -c 0

.PHONY: checks check-scan-xc_port check-scan-xc_top check-reset-x check-flat-timing check-figures check-self-tests

checks: check-scan-xc_port check-scan-xc_top check-reset-x check-flat-timing check-figures check-self-tests

check-scan-xc_port:
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/scan_flush.py --level xc_port --odb $(CHECK_PORT_ODB)

check-scan-xc_top:
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/scan_flush.py --level xc_top --odb $(CHECK_TOP_ODB) \
		--partition-odb $(CHECK_PORT_ODB)

# Icarus cannot read the RTL itself, so the RTL as Yosys elaborates it is tried first.
# Where that fails, the RTL and then the synthesized netlists are run to show the cause,
# and the target still fails.
check-reset-x:
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/reset_x.py --label elaborated || { \
		$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/reset_x.py --label rtl || \
		$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/reset_x.py --label netlist \
			--top-netlist $(call results,xc_top)/1_2_yosys.v --partition-netlist $(call results,xc_port)/1_2_yosys.v; \
		exit 1; }

check-flat-timing:
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/flat_timing.py --top-odb $(CHECK_TOP_ODB) --port-odb $(CHECK_PORT_ODB) $(CHECK_SPEF)

check-figures:
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/design_figures.py --port-odb $(CHECK_PORT_ODB) --top-odb $(CHECK_TOP_ODB) $(CHECK_SPEF)

check-self-tests:
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/scan_flush.py --level xc_port --odb $(CHECK_PORT_ODB) --self-test
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/reset_x.py --self-test \
		--top-netlist $(call results,xc_top)/1_2_yosys.v --partition-netlist $(call results,xc_port)/1_2_yosys.v
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/reset_x.py --self-test --label elaborated
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/flat_timing.py --self-test --top-odb $(CHECK_TOP_ODB) \
		--port-odb $(CHECK_PORT_ODB) $(CHECK_SPEF)
	$(CHECK_THREADS) $(PYTHON) $(ROOT)/scripts/design_figures.py --self-test --port-odb $(CHECK_PORT_ODB) \
		--top-odb $(CHECK_TOP_ODB)

# FUNCTIONAL ECO
# The fault-deletion revision of xc_port on the base revision's routed database
# (make final-xc_port first, or ECO_BASE=FOLDER). The patched RTL is synthesized as
# variant eco, the classifier's instances are flattened into the egress write unit,
# so that unit is the scope that flow/eco_patch.py compares, and flow/eco_fault.tcl
# makes the edits on the routed database, places the new cells with every other
# cell locked and sizes them.
#
# Every start cell keeps its place and master and the clock tree its cells, but the
# wires are routed again as a whole (flow/eco_fault_reroute.tcl, then the flow's own
# detailed route and fill), so that the router applies every rule between every
# pair of nets. Routing the changed nets alone against the base's wires, held as
# special nets, never ended clean: the router applies no corner-spacing or
# end-of-line rule against special wires, and on build ab the new markers went from
# 264 to 391 in two rounds. The threshold-voltage ECO then repairs the last setup
# misses, as on the base.
ECO_RTL_LIST = $(ROOT)/build/eco/rtl_files.txt
ECO_BASE    ?= $(ROOT)/build/xc_port/results/asap7/xc_port/base
ECO_LIBERTY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_RESULTS  = $(call results,xc_port)
# The flow reads its start database relative to the results folder.
ECO_START    = $(shell realpath -m --relative-to=$(ECO_RESULTS) $(ECO_BASE))

.PHONY: eco-fault-xc_port eco-fault-route
eco-fault-xc_port: VARIANT = eco
eco-fault-xc_port: eco-source
	@test -f $(ECO_BASE)/6_final.odb || { echo "no routed base partition: make final-xc_port"; exit 1; }
	$(PYTHON) -c "import json; print(' '.join('$(ECO_SOURCE)/' + name for name in json.load(open('$(ROOT)/designs/xc_port.json'))['files']))" \
		> $(ECO_RTL_LIST)
	$(call orfs,xc_port,$(DONT_USE_SYNTH)) XC_RTL_LIST=$(ECO_RTL_LIST) synth
	$(PYTHON) $(ROOT)/flow/eco_patch.py --top xc_port --scope u_egress_write \
		--routed $(ECO_BASE)/6_final.v --synth $(call results,xc_port)/1_2_yosys.v \
		--liberty $(ECO_LIBERTY)/asap7sc7p5t_*_SS_nldm_2*.lib* $(ECO_LIBERTY)/fakeregfile_64x64.lib \
		--plan $(call results,xc_port)/eco_fault_patch.txt
	XC_ECO_START=$(ECO_START)/6_final.odb XC_ECO_START_SDC=$(ECO_START)/6_final.sdc \
		XC_ECO_PATCH=$(call results,xc_port)/eco_fault_patch.txt \
		$(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_fault.tcl RUN_LOG_NAME_STEM=5_eco_fault run
	$(MAKE) --no-print-directory eco-fault-route
	cp $(ECO_BASE)/6_final.sdc $(call results,xc_port)/5_route.sdc
	cp $(ECO_BASE)/scan_chains.txt $(call results,xc_port)/scan_chains.txt
	$(call orfs,xc_port,$(DONT_USE)) do-finish do-gds
	for corner in slow fast typical; do \
		XC_STAGE=6_final XC_CORNER=$$corner XC_ABSTRACT=1 XC_ABSTRACT_DIR=$(ROOT)/build/xc_port/eco_abstract \
			$(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/write_abstract.tcl run || exit 1; \
	done

# From 5_eco_fault_placed.odb to 5_route.odb.
eco-fault-route: VARIANT = eco
eco-fault-route:
	XC_ECO_START_ODB=$(ECO_BASE)/6_final.odb XC_ECO_START_SDC=$(ECO_START)/6_final.sdc \
		$(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_fault_reroute.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(call orfs,xc_port,$(DONT_USE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt run
	$(call orfs,xc_port,$(DONT_USE)) RUN_SCRIPT=$(ROOT)/flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_apply run
	cp $(ECO_RESULTS)/5_4_eco_vt.odb $(ECO_RESULTS)/5_route.odb

# The top is not changed by the ECO. Its routed database is judged with the ECO
# partition's views, and its GDS is merged again with the ECO partition's layout.
.PHONY: eco-fault-xc_top
eco-fault-xc_top: VARIANT = eco
eco-fault-xc_top:
	mkdir -p $(call results,xc_top) $(ROOT)/build/xc_top/logs/asap7/xc_top/$(VARIANT)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef scan_chains.txt; do \
		cp -p $(ROOT)/build/xc_top/results/asap7/xc_top/base/$$file $(call results,xc_top)/ || exit 1; \
	done
	$(call orfs,xc_top,$(DONT_USE)) XC_PARTITION_GDS=$(ROOT)/build/xc_port/results/asap7/xc_port/eco/6_final.gds do-gds
