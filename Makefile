include tools/tools.mk
include flow/flow.mk
include scripts/flat.mk
include scripts/scan.mk
include scripts/correlation.mk
include scripts/handoff.mk
include eco/eco.mk
include flow/rev2/rev2.mk
include scripts/rev2.mk
include flow/engine_rev2/engine_rev2.mk
include scripts/rev3.mk
include eco/eco2/eco2.mk

.DEFAULT_GOAL := all
.PHONY: all engine cluster images latency holdback fa-progress fa-progress-release port-schedule counter-wrap cases proofs ci ci-signoff ci-latency ci-flow ci-equiv ci-early ci-floorplan
.PHONY: ci-benches ci-layout ci-signoff-engine ci-signoff-cluster ci-signoff-engine-eco1 ci-signoff-engine-eco2

# both levels as far as the flow reaches, with their pictures
all: engine cluster images

engine: build/engine/3_3_detail_place.odb
cluster: build/cluster/3_3_detail_place.odb

# the checks of every landing
# Three parts run side by side, each into its own log in build/ci, and the
# logs are printed in turn once all have ended. Their thread counts share out
# the machine's 15 cores: 8 for the cluster's sign-off checks, 4 for the
# engine's with the benches, and the layouts, which peak at 8 but run on one
# thread most of their time. The patched sources of releases 1.1 and 1.4 are
# copied first, because two parts read them and two makes that write a copy
# at once collide.
CI_PARTS := ci-signoff-cluster ci-benches ci-layout
CI_DIR := build/ci

ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory eco1-src eco2-src > $(CI_DIR)/eco-src.log 2>&1 || { cat $(CI_DIR)/eco-src.log; exit 1; }
	@for part in $(CI_PARTS); do \
		rm -f $(CI_DIR)/$$part.status; \
		( start=$$(date +%s); $(MAKE) -k --no-print-directory $$part > $(CI_DIR)/$$part.log 2>&1; \
			echo $$? $$(( $$(date +%s) - start )) > $(CI_DIR)/$$part.status ) & \
	done; \
	wait
	@status=0; \
	for part in $(CI_PARTS); do \
		echo "==== $$part ($(CI_DIR)/$$part.log)"; \
		cat $(CI_DIR)/$$part.log; \
	done; \
	for part in $(CI_PARTS); do \
		read code seconds < $(CI_DIR)/$$part.status || { code=none; seconds=?; }; \
		if [ "$$code" = 0 ]; then echo "$$part passed in $$seconds s"; \
		else echo "$$part FAILED in $$seconds s (exit $$code), see its log above"; status=1; fi; \
	done; \
	exit $$status

ci-benches: ci-signoff-engine ci-signoff-engine-eco1 ci-signoff-engine-eco2 ci-latency
ci-layout: ci-flow ci-equiv ci-early ci-floorplan
ci-signoff: ci-signoff-engine ci-signoff-cluster

ci-signoff-engine:
	signoff run signoff/engine.toml --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/signoff/engine

ci-signoff-cluster:
	signoff run signoff/cluster.toml --only lock,design,bench,mutants -j 8 --out $(CI_DIR)/signoff/cluster

# release 1.1: the engine's ECO on the patched copy
ci-signoff-engine-eco1: eco1-src
	signoff run signoff/engine_eco1.toml --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/signoff/engine_eco1

# release 1.4: the engine's ECO on its own patched copy
ci-signoff-engine-eco2: eco2-src
	signoff run signoff/engine_eco2.toml --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/signoff/engine_eco2

ci-latency: latency holdback latency-eco1 holdback-eco1 port-schedule

ci-flow: build/engine/3_3_detail_place.odb

ci-equiv: build/engine/3_3_detail_place_functional.v
	$(EQUIV) engine $<

# The revised top of release 1.2 is placed here, on release 1.1's engine
# views, and its early check reads the placed DEF: lock, constraints in both
# modes with the chains stitched, and taps. Its clock tree, hold repair,
# routing, cell count and slack are judged only by make signoff.
#
# Release 1.3's engine is placed and routed here, since release 1.3's top
# reads its views, and its early check reads the placed DEF. Release 1.3's
# top is release 1.2's, whose placed DEF its early check reads with the
# revised engines.
ci-early: build/engine/3_3_detail_place.odb build/cluster/synth/synth.v build/engine/handoff/ldpc_engine_typical.lib build/engine/handoff/ldpc_engine_fast.lib build/engine/final.gds \
		$(REV2)/3_3_detail_place.odb $(ERV2)/3_3_detail_place.odb $(ERV2_VIEWS) $(ERV2)/final.gds
	signoff run signoff/engine.toml --early build/engine/3_3_detail_place.def -j 4
	signoff run signoff/cluster.toml --early build/cluster/synth/synth.v -j 4
	signoff run signoff/cluster_rev2.toml --early $(REV2)/3_3_detail_place.def -j 4
	signoff run signoff/engine_rev2.toml --early $(ERV2)/3_3_detail_place.def -j 4
	signoff run signoff/cluster_rev3.toml --early $(REV2)/3_3_detail_place.def -j 4

# the revised top and engine against their own settings: outline, macros,
# pins, layers and chains
ci-floorplan: build/engine/3_3_detail_place.odb $(REV2)/3_3_detail_place.odb $(ERV2)/6_final.odb
	$(MAKE) --no-print-directory check-floorplan-engine
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory check-floorplan-rev2
	$(MAKE) --no-print-directory check-floorplan-rev2-fault
	$(MAKE) --no-print-directory check-floorplan-engine-rev2
	$(MAKE) --no-print-directory check-floorplan-engine-rev2-fault

# sign-off
# Releases 1.0, 1.1 and 1.2 from the committed files to GDS and hand-off
# views, the sign-off command on every configuration and the project's own
# checks. The layouts of releases 1.0 and 1.1, and every file that two parts
# read, are built first, because two makes that build one file at once
# collide. The parts then run side by side, each into its own log in
# build/signoff_run. A part waits for those that the rules below put before
# it and starts even where they failed, and the target fails if any part did.
#
# In release 1.1's run, one after the other at -j 8, the layouts took 9
# minutes, engine 29, cluster 44, own checks 8, engine_eco1 18, cluster_eco1
# 40 and release 1.1's own checks 5, 154 in all, with about 7 of the 8 cores
# busy. Every sign-off run is bound by its cores, a cluster's mostly by its
# DRC in 544 windows. Three parts at a time at -j 5 fill the 15 cores:
# release 1.0's sign-off runs in one line, release 1.1's with both releases'
# own checks in a second, and the revised top's layout, sign-off and own
# checks in a third, whose sign-off waits for engine_eco1's verdict. At -j 5 a
# run takes about 7/5 of its time (engine 41 minutes, engine_eco1 25, a
# cluster 56 to 62). Three cluster sign-offs at once ran out of the 47 GB of
# memory in release 1.2's run, whose release cluster was killed, so the
# revised top's waits for release 1.0's cluster as well, and no more than two
# clusters run at a time. Release 1.3 adds a fourth line: the revised
# engine's sign-off, which runs beside the other two engines', and release
# 1.3's top, which waits for release 1.1's cluster, so that the clusters run
# two and two. Release 1.4's engine, top and own checks follow release 1.3's
# in that line.
#
# SIGNOFF_PARTS may be given on the command line to run some parts alone, as
# in the run that signs off a release whose earlier releases' layouts are
# unchanged: make signoff SIGNOFF_PARTS="signoff-engine-eco2
# signoff-cluster-eco2 own-checks-eco2 flat-clock-tops".
.PHONY: signoff signoff-engine signoff-cluster flat-clock-tops
SIGNOFF_JOBS ?= 5
SIGNOFF_SIDE_BY_SIDE := 3
SIGNOFF_RUN := build/signoff_run
SIGNOFF_PARTS := signoff-engine signoff-cluster signoff-engine-eco1 signoff-cluster-eco1 own-checks-eco1 own-checks \
	rev2-handoff signoff-cluster-rev2 own-checks-rev2 signoff-engine-rev2 signoff-cluster-rev3 own-checks-rev3 \
	signoff-engine-eco2 signoff-cluster-eco2 own-checks-eco2
SIGNOFF_SHARED := engine-handoff cluster-handoff eco1-engine-handoff eco1-cluster-handoff $(ECO1_CLUSTER)/final.gds \
	build/engine/3_3_detail_place_functional.v build/engine/6_final_functional.v build/cluster/3_3_detail_place_functional.v \
	$(ECO1_ENGINE_ROUTED)_functional.v engine-rev2-handoff cluster-rev3-handoff $(CRV3)/final.gds \
	eco2-engine eco2-engine-handoff eco2-cluster-handoff $(ECO2_CLUSTER)/final.gds $(ECO2_CHANGE)

signoff-engine: engine-handoff
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) --record

signoff-cluster: cluster-handoff
	signoff run signoff/cluster.toml -j $(SIGNOFF_JOBS) --record

signoff_part = $(SIGNOFF_RUN)/$(1).status
# the parts of the list that a part waits for, so that a shorter list runs
# only its own parts
signoff_after = $(filter $(foreach part,$(1),$(call signoff_part,$(part))),$(foreach part,$(SIGNOFF_PARTS),$(call signoff_part,$(part))))
$(call signoff_part,signoff-cluster): $(call signoff_after,signoff-engine)
$(call signoff_part,signoff-cluster-eco1): $(call signoff_after,signoff-engine-eco1)
$(call signoff_part,own-checks-eco1): $(call signoff_after,signoff-cluster-eco1)
$(call signoff_part,own-checks): $(call signoff_after,own-checks-eco1)
$(call signoff_part,signoff-cluster-rev2): $(call signoff_after,rev2-handoff signoff-engine-eco1 signoff-cluster)
$(call signoff_part,own-checks-rev2): $(call signoff_after,signoff-cluster-rev2)
$(call signoff_part,signoff-cluster-rev3): $(call signoff_after,signoff-engine-rev2 signoff-cluster-eco1)
$(call signoff_part,own-checks-rev3): $(call signoff_after,signoff-cluster-rev3)
$(call signoff_part,signoff-engine-eco2): $(call signoff_after,signoff-engine-rev2)
$(call signoff_part,signoff-cluster-eco2): $(call signoff_after,signoff-engine-eco2 signoff-cluster-rev3)
$(call signoff_part,own-checks-eco2): $(call signoff_after,signoff-cluster-eco2)

# A part's own make runs one job at a time, as in the runs one after the
# other, and its log's first line says so.
$(SIGNOFF_RUN)/%.status:
	@echo "$* started at $$(date +%T), log in $(SIGNOFF_RUN)/$*.log"
	@start=$$(date +%s); $(MAKE) -j1 --no-print-directory $* > $(SIGNOFF_RUN)/$*.log 2>&1; \
		echo $$? $$(( $$(date +%s) - start )) > $@

signoff: $(SIGNOFF_SHARED)
	@mkdir -p $(SIGNOFF_RUN)
	@rm -f $(SIGNOFF_RUN)/*.status
	@$(MAKE) --no-print-directory -j $(SIGNOFF_SIDE_BY_SIDE) $(foreach part,$(SIGNOFF_PARTS),$(call signoff_part,$(part)))
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
		echo "==== $$part ($(SIGNOFF_RUN)/$$part.log)"; \
		cat $(SIGNOFF_RUN)/$$part.log; \
	done; \
	for part in $(SIGNOFF_PARTS); do \
		read code seconds < $(SIGNOFF_RUN)/$$part.status || { code=none; seconds=?; }; \
		if [ "$$code" = 0 ]; then echo "$$part passed in $$seconds s"; \
		else echo "$$part FAILED in $$seconds s (exit $$code), see its log above"; status=1; fi; \
	done; \
	exit $$status

# the flat clock check on the top of every release, each with its engines
FLAT_CLOCK_TOPS := release-1.0:build/cluster/6_final:build/engine/6_final \
	release-1.1:$(ECO1_CLUSTER)/6_final:$(ECO1_ENGINE_ROUTED) \
	release-1.2:$(REV2)/6_final:$(ECO1_ENGINE_ROUTED) \
	release-1.3:$(CRV3)/6_final:$(ERV2_ROUTED) \
	release-1.4:$(ECO2_CLUSTER)/6_final:$(ECO2_ENGINE_ROUTED)
flat-clock-tops: build/cluster/6_final.odb build/engine/6_final.odb $(ECO1_CLUSTER)/6_final.odb $(ECO1_ENGINE_ROUTED).odb \
		$(REV2)/6_final.odb $(CRV3)/6_final.odb $(ERV2_ROUTED).odb $(ECO2_CLUSTER)/6_final.odb $(ECO2_ENGINE_ROUTED).odb
	@status=0; \
	for top in $(FLAT_CLOCK_TOPS); do \
		name=$${top%%:*}; rest=$${top#*:}; cluster=$${rest%%:*}; engine=$${rest#*:}; \
		echo "==== $$name: $$cluster with $$engine"; \
		$(MAKE) --no-print-directory flat-clock FLAT_CLUSTER=$$cluster FLAT_ENGINE=$$engine \
			FLAT_DIR=build/flat_tops/$$name || status=1; \
	done; \
	exit $$status

# code tables and test cases, rebuilt and compared with the committed ones
cases:
	python3 model/make_cases.py --check

# ingress and message latency bounds, measured at the SRAM wrapper pins
latency:
	scripts/latency.sh

# wait of a finished finite-alphabet result up to its copy and up to the result port, engine and cluster
holdback:
	scripts/holdback.sh

# Progress of the finite-alphabet stage under back-to-back zero-pass codewords,
# on release 1.1's patched copy. Release 1.0 does not meet the bound, so its
# run fails and stays outside ci.
fa-progress: eco1-src
	$(ECO1_SRC)/scripts/fa_progress.sh

fa-progress-release:
	scripts/fa_progress.sh

# every counter past 255, outside ci for its length
counter-wrap:
	scripts/counter_wrap.sh

# the channel port schedule's model, which must fail on release 1.0's rule
port-schedule:
	python3 model/port_schedule.py
	@mkdir -p build
	! python3 model/port_schedule.py --rule 1.0 > build/port_schedule_1.0.log
	grep "port schedule: FAIL" build/port_schedule_1.0.log

# unit proofs for two mutants that no bench can catch, each also run on a bad input
proofs:
	tests/formal/run.sh

# the project's own checks beside sign-off: SLVT share, engine utilization,
# four-state reset and scan shift
.PHONY: own-checks own-checks-fault slvt-share engine-utilization fourstate scan-shift scan-inputs
OWN_DIR := build/ownchecks
SLVT_STAGE ?= 3_3_detail_place

OWN_CHECKS := slvt-share engine-utilization fourstate scan-shift scan-shift-cluster scan-inputs \
	flat-timing flat-clock handoff-timing handoff-sdc-compare rc-correlation stage-margins
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

slvt-share: build/engine/6_final.odb build/cluster/6_final.odb
	tclsh scripts/slvt_share.tcl build/engine/tech.tcl build/engine/6_final.v
	tclsh scripts/slvt_share.tcl build/cluster/tech.tcl build/cluster/6_final.v ldpc_engine=build/engine/6_final.v

engine-utilization: build/engine/3_3_detail_place.odb
	TECH=build/engine/tech.tcl UTILIZATION_DB=$< $(PNR) scripts/engine_utilization.tcl

fourstate:
	@status=0; \
	tools/fourstate.sh engine || status=1; \
	tools/fourstate.sh cluster || status=1; \
	exit $$status

scan-shift: build/engine/3_3_detail_place_functional.v
	scripts/scan_shift.sh --netlist build/engine/3_3_detail_place.v --chains build/engine/reports/scan_chains.txt \
		--out $(OWN_DIR)/scan --simulator "$(call SCAN_SIM,$(OWN_DIR)/scan)"

# the functional mode's false path into scan-data pins rests on this
scan-inputs: build/engine/6_final.odb build/cluster/6_final.odb
	python3 scripts/scan_inputs.py build/engine/tech.tcl ldpc_engine build/engine/6_final.v
	python3 scripts/scan_inputs.py build/cluster/tech.tcl ldpc_cluster build/cluster/6_final.v build/engine/6_final.v

# Every check must fail on a bad input: a netlist with SLVT cells over the
# limit, a netlist with a statement it cannot read, a placement with 2% of the
# core added, zero-length resets, and a scan chain cut at its input together
# with a chain report that gives chain 3 one flip-flop too many.
own-checks-fault: build/engine/$(SLVT_STAGE)_functional.v build/engine/3_3_detail_place.odb build/engine/6_final.odb
	@mkdir -p $(OWN_DIR)
	awk '/^ [A-Za-z0-9]+_ASAP7_75t_(R|L) / && count++ % 5 < 2 { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ") } { print }' \
		build/engine/$(SLVT_STAGE).v > $(OWN_DIR)/fault_slvt.v
	! tclsh scripts/slvt_share.tcl build/engine/tech.tcl $(OWN_DIR)/fault_slvt.v > $(OWN_DIR)/fault_slvt.log 2>&1
	grep "SLVT CHECK FAIL: SLVT share" $(OWN_DIR)/fault_slvt.log
	{ cat build/engine/$(SLVT_STAGE).v; printf 'module extra (a);\n input a;\n always @(a) $$display(a);\nendmodule\n'; } > $(OWN_DIR)/fault_parse.v
	! tclsh scripts/slvt_share.tcl build/engine/tech.tcl $(OWN_DIR)/fault_parse.v > $(OWN_DIR)/fault_parse.log 2>&1
	grep "SLVT CHECK FAIL: .* is not understood" $(OWN_DIR)/fault_parse.log
	FAULT_DB=build/engine/3_3_detail_place.odb FAULT_OUT=$(OWN_DIR)/fault_utilization.odb \
		$(PNR) scripts/utilization_fault.tcl > $(OWN_DIR)/fault_utilization.log 2>&1
	! TECH=build/engine/tech.tcl UTILIZATION_DB=$(OWN_DIR)/fault_utilization.odb \
		$(PNR) scripts/engine_utilization.tcl > $(OWN_DIR)/fault_utilization_check.log 2>&1
	grep "UTILIZATION CHECK FAIL: utilization" $(OWN_DIR)/fault_utilization_check.log
	! tools/fourstate.sh engine +core_reset_cycles=0 +ring_reset_cycles=0 > $(OWN_DIR)/fault_fourstate.log 2>&1
	grep "XCHECK cw_tready unknown" $(OWN_DIR)/fault_fourstate.log
	sed 's/^chain 3: [0-9]*/chain 3: 1395/' build/engine/reports/scan_chains.txt > $(OWN_DIR)/fault_scan_chains.txt
	! scripts/scan_shift.sh --netlist build/engine/3_3_detail_place.v --chains $(OWN_DIR)/fault_scan_chains.txt \
		--break-chain 2 --out $(OWN_DIR)/scan_fault --simulator "$(call SCAN_SIM,$(OWN_DIR)/scan_fault)" \
		> $(OWN_DIR)/fault_scan.log 2>&1
	grep "SCAN chain 2: .* bits differ" $(OWN_DIR)/fault_scan.log
	grep "SCAN chain 3: .* bits differ" $(OWN_DIR)/fault_scan.log
	sed -E '0,/\.D\([^)]*\)/s//.D(scan_in[0])/' build/engine/6_final.v > $(OWN_DIR)/fault_scan_inputs.v
	! python3 scripts/scan_inputs.py build/engine/tech.tcl ldpc_engine $(OWN_DIR)/fault_scan_inputs.v > $(OWN_DIR)/fault_scan_inputs.log 2>&1
	grep "SCAN INPUTS FAIL: scan_in\[0\] reaches .*, which is no scan-data pin" $(OWN_DIR)/fault_scan_inputs.log
	sed -E "0,/\.SE\([^)]*\)/s//.SE(1'b0)/" build/engine/6_final.v > $(OWN_DIR)/fault_scan_enable.v
	! python3 scripts/scan_inputs.py build/engine/tech.tcl ldpc_engine $(OWN_DIR)/fault_scan_enable.v > $(OWN_DIR)/fault_scan_enable.log 2>&1
	grep "SCAN INPUTS FAIL: .*/SE does not come from scan_en" $(OWN_DIR)/fault_scan_enable.log
	$(MAKE) --no-print-directory flat-fault scan-shift-cluster-fault rc-correlation-fault stage-margins-fault \
		handoff-sdc-fault handoff-timing-fault handoff-compare-fault
	@echo "every own check fails on its bad input, as it must"
