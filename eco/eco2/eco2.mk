# Release 1.4: the configuration crossing's holdoff after a core reset, as an
# ECO on release 1.3's routed engine. The sources are release 1.1's patched
# copy with the patches of eco/eco2 on top.

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/.patched
$(ECO2_SRC)/.patched: $(ECO2_PATCHES) $(ECO1_INPUTS) eco/apply.sh
	eco/apply.sh $(ECO2_SRC) $(ECO2_PATCHES)
	touch $@

# patched engine, synthesized as release 1.1's was
ECO2_ENGINE := $(ECO2)/engine
build/eco2/engine/sources.f: designs/engine_eco2.json flow/sources.tcl | $(ECO2_SRC)/.patched
	@mkdir -p $(@D)
	tclsh flow/sources.tcl $< > $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

build/eco2/engine/synth/synth.v: build/engine/tech.tcl build/eco2/engine/sources.f \
		constraints/engine.sdc constraints/engine_flow.sdc tools/synth.tcl \
		$$(wildcard $$(shell cat build/eco2/engine/sources.f 2>/dev/null)) | $(ECO2_SRC)/.patched
	@mkdir -p $(@D)
	$(SYNTH) build/engine/tech.tcl ldpc_engine build/eco2/engine/sources.f constraints/engine_flow.sdc build/eco2/engine/synth \
		> build/eco2/engine/synth/synth.log 2>&1 || (tail -20 build/eco2/engine/synth/synth.log; false)
	@! grep -E '$(SYNTH_UNMATCHED)' build/eco2/engine/synth/synth.log || (echo "synthesis: a constraint fails"; rm -f $@; false)

# The change list: the patched engine's logic against release 1.3's routed
# netlist, and the [frozen] table written from it, which must equal the
# committed one.
ECO2_PLAN := $(ECO2_ENGINE)/eco
ECO2_CHANGE := $(ECO2_PLAN)/change.json
$(ECO2_CHANGE): $(ERV2)/6_final.odb build/eco2/engine/synth/synth.v build/engine/tech.tcl flow/eco_diff.py
	@mkdir -p $(@D)
	python3 flow/eco_diff.py --tech build/engine/tech.tcl --release $(ERV2)/6_final.v \
		--patched build/eco2/engine/synth/synth.v --top ldpc_engine --prefix eco2 --out $(@D) > $(@D)/eco_diff.log 2>&1 \
		|| (tail -20 $(@D)/eco_diff.log; false)
	grep "^ECO DIFF PASS" $(@D)/eco_diff.log

.PHONY: eco2-frozen eco2-plan-check
eco2-frozen: $(ECO2_CHANGE) flow/eco_frozen.py
	python3 flow/eco_frozen.py --name eco2 --start $(ERV2)/6_final.def \
		--reason "the capture logic of the engine's configuration crossing, which the ECO replaces; new cells are named eco2_*, new registers keep their source names" \
		$< $(ECO2_PLAN)/frozen.toml
	cmp $(ECO2_PLAN)/frozen.toml signoff/engine_eco2_frozen.toml || \
		(echo "signoff/engine_eco2_frozen.toml differs from the change list: run flow/eco_frozen.py again"; false)

eco2-plan-check: $(ECO2_CHANGE)
	python3 flow/eco_diff.py --tech build/engine/tech.tcl --release $(ERV2)/6_final.v \
		--patched build/eco2/engine/synth/synth.v --top ldpc_engine --prefix eco2 --out $(ECO2_PLAN)/self_test --self-test
	$(EQUIV_ECO) eco2 engine $(ECO2_PLAN)/patched_release_functional.v

# The routed engine of release 1.3 with the change applied, its views made
# as that release makes them. The release's layout is read as it stands and
# is no prerequisite of the ECO, so that no rule here can start its rebuild.
eco2_env = LEVEL=engine_rev2 TOP=ldpc_engine BUILD_DIR=$(ECO2_ENGINE) TECH=build/engine/tech.tcl \
	SDC=constraints/engine_flow.sdc BLOCK_DIR=
eco2_handoff_env = LEVEL=engine TOP=ldpc_engine BUILD_DIR=$(ECO2_ENGINE) TECH=build/engine/tech.tcl \
	SDC=constraints/engine_flow.sdc BLOCK_DIR=
ECO2_HANDOFF := $(ECO2_ENGINE)/handoff
ECO2_ENGINE_VIEWS := $(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(ECO2_HANDOFF)/ldpc_engine$(view))
ECO2_ENGINE_ROUTED := $(ECO2_ENGINE)/6_final

$(ECO2_ENGINE)/6_final.odb: $(ECO2_CHANGE) build/engine/tech.tcl flow/eco.tcl flow/eco_places.tcl flow/eco_change.tcl \
		$(ECO_HOOK) flow/common.tcl flow/layer_rc.tcl flow/engine/settings.tcl flow/engine_rev2/settings.tcl \
		flow/engine_rev2/common.tcl constraints/engine.sdc constraints/engine_flow.sdc
	@mkdir -p $(@D)/reports
	$(eco2_env) ECO_NAME=eco2 ECO_START=$(ERV2)/6_final.odb ECO_CHANGE=$(ECO2_CHANGE) ECO_HOOK=$(ECO_HOOK) \
		ECO_LEVEL_SCRIPT=flow/engine_rev2/common.tcl ECO_EXTRA_SDC=$(ERV2)/hosting.sdc \
		$(PNR) flow/eco.tcl > $(ECO2_ENGINE)/6_final.log 2>&1 || (tail -30 $(ECO2_ENGINE)/6_final.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ECO2_ENGINE)/6_final.log || (echo "eco2: a constraint matches nothing"; rm -f $@; false)

$(ECO2_ENGINE)/6_final.def $(ECO2_ENGINE)/6_final.v $(ECO2_ENGINE)/6_final.spef $(ECO2_ENGINE)/reports/scan_chains.txt: \
	$(ECO2_ENGINE)/6_final.odb

$(ECO2_ENGINE)/6_final_functional.v: $(ECO2_ENGINE)/6_final.odb flow/netlist.tcl
	$(eco2_handoff_env) STAGE=6_final $(PNR) flow/netlist.tcl > $(ECO2_ENGINE)/6_final_netlist.log 2>&1 \
		|| (tail -20 $(ECO2_ENGINE)/6_final_netlist.log; false)

$(ECO2_ENGINE)/final.gds: $(ECO2_ENGINE)/6_final.def build/engine/tech.tcl flow/merge_gds.py
	klayout -b -r flow/merge_gds.py -rd tech_file=build/engine/tech.tcl -rd def_file=$(ECO2_ENGINE)/6_final.def \
		-rd top=ldpc_engine -rd block_lefs="" -rd block_gds="" \
		-rd output=$@ > $(ECO2_ENGINE)/final_gds.log 2>&1 || (tail -20 $(ECO2_ENGINE)/final_gds.log; rm -f $@; false)

# every cell of the start in its place, and the check failing on a start
# with one standard cell moved by one site
.PHONY: eco2-engine eco2-engine-handoff eco2-places eco2-places-fault
eco2-engine: $(ECO2_ENGINE)/6_final_functional.v $(ECO2_ENGINE)/final.gds

eco2-places: $(ECO2_ENGINE)/6_final.odb
	CHECK_DB=$< START_PLACES=$(ECO2_ENGINE)/eco2_start_places.txt $(PNR) flow/eco_check_places.tcl

eco2-places-fault: $(ECO2_ENGINE)/6_final.odb
	@mkdir -p $(ECO2_ENGINE)/fault
	awk 'BEGIN { done = 0 } !done && $$1 ~ /^u_sequencer\./ { $$2 += 54; done = 1 } { print }' \
		$(ECO2_ENGINE)/eco2_start_places.txt > $(ECO2_ENGINE)/fault/start_places.txt
	! CHECK_DB=$< START_PLACES=$(ECO2_ENGINE)/fault/start_places.txt $(PNR) flow/eco_check_places.tcl \
		> $(ECO2_ENGINE)/fault/places.log 2>&1
	grep "ECO PLACEMENT FAIL: 1 start cells moved" $(ECO2_ENGINE)/fault/places.log
	@echo "the placement check fails on a start with one cell moved, as it must"

# hand-off views, each corner's timing view in a session of its own
$(ECO2_HANDOFF)/ldpc_engine_%.lib: $(ECO2_ENGINE)/6_final.def $(ECO2_ENGINE)/6_final.spef flow/handoff.tcl
	@mkdir -p $(@D)
	$(eco2_handoff_env) CORNER=$* $(PNR) flow/handoff.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)
$(ECO2_HANDOFF)/ldpc_engine.lef: $(ECO2_HANDOFF)/ldpc_engine_slow.lib
$(ECO2_HANDOFF)/ldpc_engine.gds: $(ECO2_ENGINE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO2_HANDOFF)/ldpc_engine.v: $(ECO2_ENGINE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO2_HANDOFF)/ldpc_engine.spef: $(ECO2_ENGINE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(ECO2_HANDOFF)/constraints/engine_%_slow.sdc $(ECO2_HANDOFF)/constraints/engine_%_fast.sdc $(ECO2_HANDOFF)/constraints/engine_%_reference_pin.sdc: \
		$(ECO2_ENGINE)/6_final.def $(ECO2_ENGINE)/6_final.spef flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/engine_%.sdc constraints/engine.sdc
	@mkdir -p $(@D)
	$(eco2_handoff_env) MODE=$* $(PNR) flow/handoff_sdc.tcl > $(ECO2_HANDOFF)/$*.log 2>&1 || (tail -20 $(ECO2_HANDOFF)/$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ECO2_HANDOFF)/$*.log || (echo "$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $(@D)/engine_$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $(@D)/engine_$*_slow.sdc.new $(@D)/engine_$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $(@D)/engine_$*_$$form.sdc.new $(@D)/engine_$*_$$form.sdc; done

eco2-engine-handoff: $(ECO2_ENGINE)/6_final_functional.v \
	$(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,$(ECO2_HANDOFF)/ldpc_engine$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,$(ECO2_HANDOFF)/constraints/engine_$(mode)_$(form).sdc))

# The top of release 1.4 is release 1.3's routed top with the repaired
# engines. Its routed files are copied, so that its views and checks have a
# folder of their own.
ECO2_CLUSTER := $(ECO2)/cluster
ECO2_CLUSTER_ROUTED := $(foreach view,odb def v spef,$(ECO2_CLUSTER)/6_final.$(view))
eco2_cluster_env = LEVEL=cluster TOP=ldpc_cluster BUILD_DIR=$(ECO2_CLUSTER) TECH=build/cluster/tech.tcl \
	SDC=constraints/cluster_flow.sdc BLOCK_DIR=$(ECO2_HANDOFF)

$(ECO2_CLUSTER)/6_final.%: $(CRV3)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_CLUSTER)/final.gds: $(ECO2_CLUSTER)/6_final.def build/cluster/tech.tcl flow/merge_gds.py $(ECO2_ENGINE)/final.gds $(ECO2_HANDOFF)/ldpc_engine.lef
	klayout -b -r flow/merge_gds.py -rd tech_file=build/cluster/tech.tcl -rd def_file=$(ECO2_CLUSTER)/6_final.def \
		-rd top=ldpc_cluster -rd block_lefs="$(abspath $(ECO2_HANDOFF)/ldpc_engine.lef)" \
		-rd block_gds="$(abspath $(ECO2_ENGINE)/final.gds)" \
		-rd output=$@ > $(ECO2_CLUSTER)/final_gds.log 2>&1 || (tail -20 $(ECO2_CLUSTER)/final_gds.log; rm -f $@; false)

$(ECO2_CLUSTER)/handoff/ldpc_cluster_%.lib: $(ECO2_CLUSTER_ROUTED) $(ECO2_ENGINE_VIEWS) flow/handoff.tcl
	@mkdir -p $(@D)
	$(eco2_cluster_env) CORNER=$* $(PNR) flow/handoff.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)
$(ECO2_CLUSTER)/handoff/ldpc_cluster.lef: $(ECO2_CLUSTER)/handoff/ldpc_cluster_slow.lib
$(ECO2_CLUSTER)/handoff/ldpc_cluster.gds: $(ECO2_CLUSTER)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO2_CLUSTER)/handoff/ldpc_cluster.v: $(ECO2_CLUSTER)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO2_CLUSTER)/handoff/ldpc_cluster.spef: $(ECO2_CLUSTER)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(ECO2_CLUSTER)/handoff/constraints/cluster_%_slow.sdc $(ECO2_CLUSTER)/handoff/constraints/cluster_%_fast.sdc $(ECO2_CLUSTER)/handoff/constraints/cluster_%_reference_pin.sdc: \
		$(ECO2_CLUSTER_ROUTED) $(ECO2_ENGINE_VIEWS) flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/cluster_%.sdc constraints/cluster.sdc
	@mkdir -p $(@D)
	$(eco2_cluster_env) MODE=$* $(PNR) flow/handoff_sdc.tcl > $(ECO2_CLUSTER)/handoff/$*.log 2>&1 || (tail -20 $(ECO2_CLUSTER)/handoff/$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ECO2_CLUSTER)/handoff/$*.log || (echo "$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $(@D)/cluster_$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $(@D)/cluster_$*_slow.sdc.new $(@D)/cluster_$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $(@D)/cluster_$*_$$form.sdc.new $(@D)/cluster_$*_$$form.sdc; done

.PHONY: eco2-cluster-handoff signoff-engine-eco2 signoff-cluster-eco2
eco2-cluster-handoff: $(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,$(ECO2_CLUSTER)/handoff/ldpc_cluster$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,$(ECO2_CLUSTER)/handoff/constraints/cluster_$(mode)_$(form).sdc))

signoff-engine-eco2: eco2-engine-handoff eco2-frozen
	signoff run signoff/engine_eco2.toml -j $(SIGNOFF_JOBS) --record

signoff-cluster-eco2: eco2-cluster-handoff $(ECO2_CLUSTER)/final.gds
	signoff run signoff/cluster_eco2.toml -j $(SIGNOFF_JOBS) --record

# The project's own checks on release 1.4: release 1.3's checks pointed at
# the repaired engine and the top that hosts it, the ECO's own checks, and
# the four-state check on the routed netlists as well as the RTL. The RTL's
# simulation takes an unknown condition as false, so only the netlists show
# a configuration captured from an unknown word.
.PHONY: own-checks-eco2 own-checks-eco2-fault cluster-eco2-frozen flat-eco2 scan-shift-engine-eco2 scan-shift-cluster-eco2 \
	scan-inputs-eco2 fourstate-eco2 fourstate-netlist-fault slvt-share-eco2 handoff-timing-eco2 hosting-eco2 \
	port-arrivals-engine-eco2 latency-eco2 holdback-eco2

ECO2_OWN_DIR := $(ECO2)/ownchecks
OWN_CHECKS_ECO2 := eco2-plan-check eco2-places cluster-eco2-frozen latency-eco2 holdback-eco2 flat-eco2 scan-shift-engine-eco2 \
	scan-shift-cluster-eco2 scan-inputs-eco2 fourstate-eco2 slvt-share-eco2 handoff-timing-eco2 port-arrivals-engine-eco2 hosting-eco2
own-checks-eco2:
	@status=0; \
	for check in $(OWN_CHECKS_ECO2); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

own-checks-eco2-fault: eco2-places-fault fourstate-netlist-fault
	@echo "the new checks of release 1.4 fail on their bad inputs, as they must"

# the top's layout, netlist and parasitics are release 1.3's
cluster-eco2-frozen: $(ECO2_CLUSTER_ROUTED)
	sha256sum $(CRV3)/6_final.def $(CRV3)/6_final.v $(CRV3)/6_final.spef
	for view in def v spef; do cmp $(CRV3)/6_final.$$view $(ECO2_CLUSTER)/6_final.$$view || exit 1; done
	@echo "the top of release 1.4 is that of release 1.3"

latency-eco2 holdback-eco2: eco2-src
	cd $(ECO2_SRC) && scripts/$(@:-eco2=).sh

flat-eco2: $(ECO2_CLUSTER)/6_final.v $(ECO2_CLUSTER)/6_final.spef $(ECO2_ENGINE_ROUTED).v $(ECO2_ENGINE_ROUTED).spef
	$(MAKE) --no-print-directory -k flat-timing flat-clock flat-latches FLAT_ENGINE=$(ECO2_ENGINE_ROUTED) \
		FLAT_CLUSTER=$(ECO2_CLUSTER)/6_final FLAT_DIR=$(ECO2_OWN_DIR)/flat

scan-shift-engine-eco2: $(ECO2_ENGINE_ROUTED).v $(ECO2_ENGINE)/reports/scan_chains.txt
	scripts/scan_shift.sh --level engine --netlist $(ECO2_ENGINE_ROUTED).v --chains $(ECO2_ENGINE)/reports/scan_chains.txt \
		--out $(ECO2_OWN_DIR)/scan --simulator "$(call SCAN_SIM,$(ECO2_OWN_DIR)/scan)"

scan-shift-cluster-eco2: $(ECO2_CLUSTER)/6_final.v $(ECO2_ENGINE_ROUTED).v $(ECO2_ENGINE)/reports/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift-cluster SCAN_NETLIST=$(ECO2_CLUSTER)/6_final.v SCAN_CHAINS=$(REV2_SCAN_CHAINS) \
		SCAN_BLOCK=$(ECO2_ENGINE_ROUTED).v SCAN_BLOCK_CHAINS=$(ECO2_ENGINE)/reports/scan_chains.txt \
		SCAN_CLUSTER_DIR=$(ECO2_OWN_DIR)/scan_cluster

scan-inputs-eco2: $(ECO2_ENGINE_ROUTED).v $(ECO2_CLUSTER)/6_final.v
	python3 scripts/scan_inputs.py build/engine/tech.tcl ldpc_engine $(ECO2_ENGINE_ROUTED).v
	python3 scripts/scan_inputs.py build/cluster/tech.tcl ldpc_cluster $(ECO2_CLUSTER)/6_final.v $(ECO2_ENGINE_ROUTED).v

fourstate-eco2: eco2-src $(ECO2_ENGINE_ROUTED).v $(ECO2_CLUSTER)/6_final.v
	@status=0; \
	tools/fourstate.sh engine_eco2 || status=1; \
	tools/fourstate.sh cluster_eco2 || status=1; \
	tools/fourstate.sh --netlist engine_eco2 engine $(ECO2_ENGINE_ROUTED).v || status=1; \
	tools/fourstate.sh --netlist cluster_eco2 cluster $(ECO2_CLUSTER)/6_final.v $(ECO2_ENGINE_ROUTED).v || status=1; \
	exit $$status

# The netlist runs must fail on release 1.3's routed engine, alone and in its
# top, whose crossing captures the word it finds at the core's release.
fourstate-netlist-fault: $(ERV2)/6_final.v $(CRV3)/6_final.v
	@mkdir -p $(ECO2_OWN_DIR)
	! tools/fourstate.sh --netlist engine_rev2 engine $(ERV2)/6_final.v > $(ECO2_OWN_DIR)/fourstate_engine_rev2.log 2>&1
	grep "XCHECK unknown cw_tready" $(ECO2_OWN_DIR)/fourstate_engine_rev2.log
	! tools/fourstate.sh --netlist cluster_rev3 cluster $(CRV3)/6_final.v $(ERV2)/6_final.v > $(ECO2_OWN_DIR)/fourstate_cluster_rev3.log 2>&1
	grep "XCHECK unknown cw_tready" $(ECO2_OWN_DIR)/fourstate_cluster_rev3.log
	@echo "the four-state check fails on release 1.3's netlists, as it must"

slvt-share-eco2: $(ECO2_ENGINE_ROUTED).v $(ECO2_CLUSTER)/6_final.v
	tclsh scripts/slvt_share.tcl build/engine/tech.tcl $(ECO2_ENGINE_ROUTED).v
	tclsh scripts/slvt_share.tcl build/cluster/tech.tcl $(ECO2_CLUSTER)/6_final.v ldpc_engine=$(ECO2_ENGINE_ROUTED).v

# each level timed from its hand-off folder alone, the top with the repaired engine's views
ECO2_HANDOFF_TIMING_DIR := $(ECO2_OWN_DIR)/handoff_timing
handoff-timing-eco2: eco2-engine-handoff eco2-cluster-handoff
	@mkdir -p $(ECO2_HANDOFF_TIMING_DIR)
	@status=0; \
	for level in engine cluster; do \
		block=; [ $$level = cluster ] && block=$(ECO2_HANDOFF); \
		for run in func_slow func_fast shift_slow shift_fast; do \
			log=$(ECO2_HANDOFF_TIMING_DIR)/$${level}_$$run.log; \
			TECH=build/$$level/tech.tcl LEVEL=$$level HANDOFF=$(ECO2)/$$level/handoff BLOCK_HANDOFF=$$block \
				REPORT_DIR=$(ECO2_HANDOFF_TIMING_DIR)/reports MODE=$${run%_*} CORNER=$${run#*_} \
				$(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
			echo "$$level $$run:"; \
			grep -E "^(setup|hold) |^parasitics:" $$log; \
			grep "^HANDOFF TIMING " $$log || { tail -5 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# clock arrival at the port registers, release 1.3's engine against the repaired one
ECO2_PORT_ARRIVALS_DIR := $(ECO2_OWN_DIR)/port_arrivals
ECO2_PORT_ARRIVALS := $(foreach corner,slow fast,$(ECO2_PORT_ARRIVALS_DIR)/engine_eco2_$(corner).txt)
$(ECO2_PORT_ARRIVALS): $(ECO2_ENGINE_ROUTED).odb $(ECO2_ENGINE_ROUTED).spef scripts/port_arrivals.tcl
	@mkdir -p $(@D)
	LEVEL=engine TOP=ldpc_engine BUILD_DIR=$(ECO2_ENGINE) TECH=build/engine/tech.tcl \
		SDC=constraints/engine_flow.sdc BLOCK_DIR= CORNER=$(lastword $(subst _, ,$(basename $(@F)))) ARRIVALS=$@.new \
		$(PNR) scripts/port_arrivals.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@.new; false)
	@! grep -E '$(PNR_UNMATCHED)' $(@:.txt=.log) || (echo "$@: a constraint matches nothing"; rm -f $@.new; false)
	mv $@.new $@

port-arrivals-engine-eco2: $(PORT_ARRIVALS_DIR)/engine_rev2_slow.txt $(PORT_ARRIVALS_DIR)/engine_rev2_fast.txt $(ECO2_PORT_ARRIVALS) scripts/port_arrivals.py
	@status=0; \
	for corner in slow fast; do \
		echo "$$corner corner:"; \
		python3 scripts/port_arrivals.py $(PORT_ARRIVALS_DIR)/engine_rev2_$$corner.txt \
			$(ECO2_PORT_ARRIVALS_DIR)/engine_eco2_$$corner.txt || status=1; \
	done; \
	exit $$status

# hold into every engine input of the top with the repaired engine's views,
# against the hosting aim of release 1.3's flow
ECO2_HOSTING_DIR := $(ECO2_OWN_DIR)/hosting
$(ECO2_HOSTING_DIR)/top_hold_eco2.txt: $(REV2)/6_final.odb $(REV2)/6_final.spef $(ECO2_ENGINE_VIEWS) flow/engine_rev2/top_hold.tcl
	@mkdir -p $(@D)
	$(hosting_env) BLOCK_DIR=$(ECO2_HANDOFF) TOP_HOLD=$@ $(PNR) flow/engine_rev2/top_hold.tcl > $(@D)/top_hold_eco2.log 2>&1 \
		|| (tail -20 $(@D)/top_hold_eco2.log; rm -f $@; false)

hosting-eco2: $(ERV2)/top_hold.txt $(ECO2_HOSTING_DIR)/top_hold_eco2.txt scripts/hosting_check.py
	python3 scripts/hosting_check.py $(ERV2)/top_hold.txt $(ECO2_HOSTING_DIR)/top_hold_eco2.txt

# the repaired engine with its new cells selected
doc/images/engine_eco2_final.png: $(ECO2_ENGINE)/6_final.odb flow/image.tcl
	$(call image_env,engine,6_final) BUILD_DIR=$(ECO2_ENGINE) IMAGE_OUT=$@ IMAGE_HIGHLIGHT='eco2_cell_* u_ring.u_crossing.*' \
		openroad -exit -no_init flow/image.tcl > $(ECO2_ENGINE)/image.log 2>&1 || (tail -20 $(ECO2_ENGINE)/image.log; false)
