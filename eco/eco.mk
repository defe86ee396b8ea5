# Release 1.1: the frozen sources with the patches of eco/eco1 in a copy,
# which the ECO's design files and benches read.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_INPUTS := $(shell find rtl tb tests scripts designs -type f -not -name '*.pyc' 2>/dev/null)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/.patched
$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(ECO1_INPUTS) eco/apply.sh
	eco/apply.sh $(ECO1_SRC) $(ECO1_PATCHES)
	touch $@

# patched engine, synthesized as the release was
build/eco1/engine/sources.f: designs/engine_eco1.json flow/sources.tcl | $(ECO1_SRC)/.patched
	@mkdir -p $(@D)
	tclsh flow/sources.tcl $< > $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# The copy keeps the dates of files whose content did not change, so the
# stamp is only an order.
build/eco1/engine/synth/synth.v: build/engine/tech.tcl build/eco1/engine/sources.f \
		constraints/engine.sdc constraints/engine_flow.sdc tools/synth.tcl \
		$$(wildcard $$(shell cat build/eco1/engine/sources.f 2>/dev/null)) | $(ECO1_SRC)/.patched
	@mkdir -p $(@D)
	$(SYNTH) build/engine/tech.tcl ldpc_engine build/eco1/engine/sources.f constraints/engine_flow.sdc build/eco1/engine/synth \
		> build/eco1/engine/synth/synth.log 2>&1 || (tail -20 build/eco1/engine/synth/synth.log; false)
	@! grep -E '$(SYNTH_UNMATCHED)' build/eco1/engine/synth/synth.log || (echo "synthesis: a constraint fails"; rm -f $@; false)

# the release's latency and hold-back benches on the patched sources
.PHONY: latency-eco1 holdback-eco1
latency-eco1 holdback-eco1: eco1-src
	cd $(ECO1_SRC) && scripts/$(@:-eco1=).sh

# The change list: the patched engine's logic against the release's routed
# netlist, and the ECO's [frozen] table written from it, which must equal the
# committed one.
ECO1_PLAN := $(ECO1)/engine/eco
$(ECO1_PLAN)/change.json: build/engine/6_final.odb build/eco1/engine/synth/synth.v build/engine/tech.tcl flow/eco_diff.py
	@mkdir -p $(@D)
	python3 flow/eco_diff.py --tech build/engine/tech.tcl --release build/engine/6_final.v \
		--patched build/eco1/engine/synth/synth.v --top ldpc_engine --out $(@D) > $(@D)/eco_diff.log 2>&1 \
		|| (tail -20 $(@D)/eco_diff.log; false)
	grep "^ECO DIFF PASS" $(@D)/eco_diff.log

.PHONY: eco1-frozen eco1-plan-check
eco1-frozen: $(ECO1_PLAN)/change.json flow/eco_frozen.py
	python3 flow/eco_frozen.py $< $(ECO1_PLAN)/frozen.toml
	cmp $(ECO1_PLAN)/frozen.toml signoff/engine_eco1_frozen.toml || \
		(echo "signoff/engine_eco1_frozen.toml differs from the change list: run flow/eco_frozen.py again"; false)

# The planned netlist proven equal to the patched RTL, and the planner's own
# check failing on two broken change lists.
eco1-plan-check: $(ECO1_PLAN)/change.json
	python3 flow/eco_diff.py --tech build/engine/tech.tcl --release build/engine/6_final.v \
		--patched build/eco1/engine/synth/synth.v --top ldpc_engine --out $(ECO1_PLAN)/self_test --self-test
	$(EQUIV_ECO) eco1 engine $(ECO1_PLAN)/patched_release_functional.v

include eco/eco1/flow.mk

# The cluster of release 1.1 is the frozen top with the ECO'd engine views.
# Its routed files are the release's, copied so that the ECO's views and
# checks have a folder of their own.
ECO1_CLUSTER := $(ECO1)/cluster
ECO1_ENGINE_HANDOFF := $(ECO1)/engine/handoff
ECO1_ENGINE_VIEWS := $(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(ECO1_ENGINE_HANDOFF)/ldpc_engine$(view))

$(ECO1_CLUSTER)/6_final.%: build/cluster/6_final.odb
	@mkdir -p $(@D)
	cp build/cluster/6_final.$* $@

$(ECO1_CLUSTER)/final.gds: $(ECO1_CLUSTER)/6_final.def build/cluster/tech.tcl flow/merge_gds.py $(ECO1)/engine/final.gds $(ECO1_ENGINE_HANDOFF)/ldpc_engine.lef
	klayout -b -r flow/merge_gds.py -rd tech_file=build/cluster/tech.tcl -rd def_file=$(ECO1_CLUSTER)/6_final.def \
		-rd top=ldpc_cluster -rd block_lefs="$(abspath $(ECO1_ENGINE_HANDOFF)/ldpc_engine.lef)" \
		-rd block_gds="$(abspath $(ECO1)/engine/final.gds)" \
		-rd output=$@ > $(ECO1_CLUSTER)/final_gds.log 2>&1 || (tail -20 $(ECO1_CLUSTER)/final_gds.log; rm -f $@; false)

eco1_cluster_env = LEVEL=cluster TOP=ldpc_cluster BUILD_DIR=$(ECO1_CLUSTER) TECH=build/cluster/tech.tcl \
	SDC=constraints/cluster_flow.sdc BLOCK_DIR=$(ECO1_ENGINE_HANDOFF)
ECO1_CLUSTER_ROUTED := $(foreach view,odb def v spef,$(ECO1_CLUSTER)/6_final.$(view))

$(ECO1_CLUSTER)/handoff/ldpc_cluster_%.lib: $(ECO1_CLUSTER_ROUTED) $(ECO1_ENGINE_VIEWS) flow/handoff.tcl
	@mkdir -p $(@D)
	$(eco1_cluster_env) CORNER=$* $(PNR) flow/handoff.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)
$(ECO1_CLUSTER)/handoff/ldpc_cluster.lef: $(ECO1_CLUSTER)/handoff/ldpc_cluster_slow.lib
$(ECO1_CLUSTER)/handoff/ldpc_cluster.gds: $(ECO1_CLUSTER)/final.gds
	cp $< $@
$(ECO1_CLUSTER)/handoff/ldpc_cluster.v: $(ECO1_CLUSTER)/6_final.v
	cp $< $@
$(ECO1_CLUSTER)/handoff/ldpc_cluster.spef: $(ECO1_CLUSTER)/6_final.spef
	cp $< $@
$(ECO1_CLUSTER)/handoff/constraints/cluster_%_slow.sdc $(ECO1_CLUSTER)/handoff/constraints/cluster_%_fast.sdc $(ECO1_CLUSTER)/handoff/constraints/cluster_%_reference_pin.sdc: \
		$(ECO1_CLUSTER_ROUTED) $(ECO1_ENGINE_VIEWS) flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/cluster_%.sdc constraints/cluster.sdc
	@mkdir -p $(@D)
	$(eco1_cluster_env) MODE=$* $(PNR) flow/handoff_sdc.tcl > $(ECO1_CLUSTER)/handoff/$*.log 2>&1 || (tail -20 $(ECO1_CLUSTER)/handoff/$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ECO1_CLUSTER)/handoff/$*.log || (echo "$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $(@D)/cluster_$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $(@D)/cluster_$*_slow.sdc.new $(@D)/cluster_$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $(@D)/cluster_$*_$$form.sdc.new $(@D)/cluster_$*_$$form.sdc; done

# The top's layout, netlist and parasitics must be those of release 1.0, and
# the check must fail on a copy of the layout with one cell moved.
.PHONY: eco1-cluster-frozen eco1-cluster-frozen-fault
eco1-cluster-frozen: $(ECO1_CLUSTER_ROUTED)
	sha256sum build/cluster/6_final.def build/cluster/6_final.v build/cluster/6_final.spef
	for view in def v spef; do cmp build/cluster/6_final.$$view $(ECO1_CLUSTER)/6_final.$$view || exit 1; done
	@echo "the top of release 1.1 is that of release 1.0"

eco1-cluster-frozen-fault: $(ECO1_CLUSTER)/6_final.def
	@mkdir -p $(ECO1_CLUSTER)/fault
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \) / { sub(/ PLACED \( [0-9]+ /, " PLACED ( 0 "); done = 1 } { print }' \
		$< > $(ECO1_CLUSTER)/fault/6_final.def
	! cmp build/cluster/6_final.def $(ECO1_CLUSTER)/fault/6_final.def
	@echo "the comparison fails on a layout with one cell moved, as it must"

.PHONY: eco1-cluster-handoff
eco1-cluster-handoff: $(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,$(ECO1_CLUSTER)/handoff/ldpc_cluster$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,$(ECO1_CLUSTER)/handoff/constraints/cluster_$(mode)_$(form).sdc))

# sign-off of release 1.1, after the engine's ECO and the cluster's views
.PHONY: signoff-engine-eco1 signoff-cluster-eco1
signoff-engine-eco1: eco1-engine-handoff eco1-frozen
	signoff run signoff/engine_eco1.toml -j $(SIGNOFF_JOBS) --record

signoff-cluster-eco1: eco1-cluster-handoff $(ECO1_CLUSTER)/final.gds
	signoff run signoff/cluster_eco1.toml -j $(SIGNOFF_JOBS) --record

# The project's own checks on the ECO'd engine and the cluster that holds it.
# The utilization target is the floorplan's, read after detailed placement,
# which the ECO keeps, so it is not read again (the routed release engine
# reads 55.7%, the ECO's 55.8%). The stage margins and the RC correlation
# belong to the flow's stages, which the ECO does not run.
.PHONY: own-checks-eco1 slvt-share-eco1 fourstate-eco1 scan-shift-eco1 \
	scan-shift-cluster-eco1 scan-inputs-eco1 flat-eco1 handoff-timing-eco1
ECO1_OWN_DIR := $(ECO1)/ownchecks
ECO1_ENGINE_ROUTED := $(ECO1)/engine/6_final

OWN_CHECKS_ECO1 := eco1-plan-check eco1-places eco1-places-fault eco1-cluster-frozen eco1-cluster-frozen-fault latency-eco1 holdback-eco1 slvt-share-eco1 fourstate-eco1 scan-shift-eco1 scan-shift-cluster-eco1 \
	scan-inputs-eco1 flat-eco1 handoff-timing-eco1
own-checks-eco1:
	@status=0; \
	for check in $(OWN_CHECKS_ECO1); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

slvt-share-eco1: $(ECO1_ENGINE_ROUTED).v $(ECO1_CLUSTER)/6_final.v
	tclsh scripts/slvt_share.tcl build/engine/tech.tcl $(ECO1_ENGINE_ROUTED).v
	tclsh scripts/slvt_share.tcl build/cluster/tech.tcl $(ECO1_CLUSTER)/6_final.v ldpc_engine=$(ECO1_ENGINE_ROUTED).v

fourstate-eco1: eco1-src
	@status=0; \
	tools/fourstate.sh engine_eco1 || status=1; \
	tools/fourstate.sh cluster_eco1 || status=1; \
	exit $$status

scan-shift-eco1: $(ECO1_ENGINE_ROUTED)_functional.v
	scripts/scan_shift.sh --netlist $(ECO1_ENGINE_ROUTED).v --chains $(ECO1)/engine/reports/scan_chains.txt \
		--out $(ECO1_OWN_DIR)/scan --simulator "$(call SCAN_SIM,$(ECO1_OWN_DIR)/scan)"

scan-shift-cluster-eco1: $(ECO1_ENGINE_ROUTED)_functional.v
	$(MAKE) --no-print-directory scan-shift-cluster SCAN_BLOCK=$(ECO1_ENGINE_ROUTED).v \
		SCAN_BLOCK_CHAINS=$(ECO1)/engine/reports/scan_chains.txt SCAN_CLUSTER_DIR=$(ECO1_OWN_DIR)/scan_cluster

scan-inputs-eco1: $(ECO1_ENGINE_ROUTED).v $(ECO1_CLUSTER)/6_final.v
	python3 scripts/scan_inputs.py build/engine/tech.tcl ldpc_engine $(ECO1_ENGINE_ROUTED).v
	python3 scripts/scan_inputs.py build/cluster/tech.tcl ldpc_cluster $(ECO1_CLUSTER)/6_final.v $(ECO1_ENGINE_ROUTED).v

flat-eco1: $(ECO1_ENGINE_ROUTED).v $(ECO1_ENGINE_ROUTED).spef $(ECO1_CLUSTER)/6_final.v $(ECO1_CLUSTER)/6_final.spef
	$(MAKE) --no-print-directory flat-timing flat-clock FLAT_ENGINE=$(ECO1_ENGINE_ROUTED) \
		FLAT_CLUSTER=$(ECO1_CLUSTER)/6_final FLAT_DIR=$(ECO1)/flat

# each level of release 1.1 timed from its hand-off folder alone
ECO1_HANDOFF_TIMING_DIR := $(ECO1)/handoff_timing
handoff-timing-eco1: eco1-engine-handoff eco1-cluster-handoff
	@mkdir -p $(ECO1_HANDOFF_TIMING_DIR)
	@status=0; \
	for level in engine cluster; do \
		block=; [ $$level = cluster ] && block=$(ECO1_ENGINE_HANDOFF); \
		for run in func_slow func_fast shift_slow shift_fast; do \
			log=$(ECO1_HANDOFF_TIMING_DIR)/$${level}_$$run.log; \
			TECH=build/$$level/tech.tcl LEVEL=$$level HANDOFF=$(ECO1)/$$level/handoff BLOCK_HANDOFF=$$block \
				REPORT_DIR=$(ECO1_HANDOFF_TIMING_DIR)/reports MODE=$${run%_*} CORNER=$${run#*_} \
				$(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
			echo "$$level $$run:"; \
			grep -E "^(setup|hold) |^parasitics:" $$log; \
			grep "^HANDOFF TIMING " $$log || { tail -5 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# the ECO'd engine with its new cells selected
doc/images/engine_eco1_final.png: $(ECO1)/engine/6_final.odb flow/image.tcl
	$(call image_env,engine,6_final) BUILD_DIR=$(ECO1)/engine IMAGE_OUT=$@ IMAGE_HIGHLIGHT='eco1_cell_* u_sequencer.u_ports.*' \
		openroad -exit -no_init flow/image.tcl > $(ECO1)/engine/image.log 2>&1 || (tail -20 $(ECO1)/engine/image.log; false)
