# Release 1.1 in layout: the change list of the patched engine applied to the
# routed release engine, then its GDS and hand-off views as the release makes
# them.

ECO1_ENGINE := build/eco1/engine
ECO1_START := build/engine/6_final.odb
ECO1_CHANGE := $(ECO1_ENGINE)/eco/change.json
ECO1_HANDOFF := $(ECO1_ENGINE)/handoff
ECO_HOOK ?= tools/hooks/eco.tcl
eco1_env = LEVEL=engine TOP=ldpc_engine BUILD_DIR=$(ECO1_ENGINE) TECH=build/engine/tech.tcl \
	SDC=constraints/engine_flow.sdc BLOCK_DIR=

.PHONY: eco1-engine eco1-engine-handoff eco1-places eco1-places-fault

# The release's layout is read as it stands and is no prerequisite, so that
# no rule here can start a rebuild of the frozen release.
$(ECO1_ENGINE)/6_final.odb: $(ECO1_CHANGE) build/engine/tech.tcl flow/eco.tcl flow/eco_places.tcl flow/eco_change.tcl \
		$(ECO_HOOK) flow/common.tcl flow/layer_rc.tcl flow/engine/settings.tcl constraints/engine.sdc constraints/engine_flow.sdc
	@mkdir -p $(@D)/reports
	$(eco1_env) ECO_NAME=eco1 ECO_START=$(ECO1_START) ECO_CHANGE=$(ECO1_CHANGE) ECO_HOOK=$(ECO_HOOK) \
		$(PNR) flow/eco.tcl > $(ECO1_ENGINE)/6_final.log 2>&1 || (tail -30 $(ECO1_ENGINE)/6_final.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ECO1_ENGINE)/6_final.log || (echo "eco1: a constraint matches nothing"; rm -f $@; false)

$(ECO1_ENGINE)/6_final.def $(ECO1_ENGINE)/6_final.v $(ECO1_ENGINE)/6_final.spef $(ECO1_ENGINE)/reports/scan_chains.txt: \
	$(ECO1_ENGINE)/6_final.odb

$(ECO1_ENGINE)/6_final_functional.v: $(ECO1_ENGINE)/6_final.odb flow/netlist.tcl
	$(eco1_env) STAGE=6_final $(PNR) flow/netlist.tcl > $(ECO1_ENGINE)/6_final_netlist.log 2>&1 \
		|| (tail -20 $(ECO1_ENGINE)/6_final_netlist.log; false)

$(ECO1_ENGINE)/final.gds: $(ECO1_ENGINE)/6_final.odb build/engine/tech.tcl flow/merge_gds.py
	klayout -b -r flow/merge_gds.py -rd tech_file=build/engine/tech.tcl -rd def_file=$(ECO1_ENGINE)/6_final.def \
		-rd top=ldpc_engine -rd block_lefs="" -rd block_gds="" \
		-rd output=$@ > $(ECO1_ENGINE)/final_gds.log 2>&1 || (tail -20 $(ECO1_ENGINE)/final_gds.log; rm -f $@; false)

eco1-engine: $(ECO1_ENGINE)/6_final_functional.v $(ECO1_ENGINE)/final.gds

# every cell of the start in its place, and the check failing on a start
# with one standard cell moved by one site
eco1-places: $(ECO1_ENGINE)/6_final.odb
	CHECK_DB=$< START_PLACES=$(ECO1_ENGINE)/eco1_start_places.txt $(PNR) flow/eco_check_places.tcl

eco1-places-fault: $(ECO1_ENGINE)/6_final.odb
	@mkdir -p $(ECO1_ENGINE)/fault
	awk 'BEGIN { done = 0 } !done && $$1 ~ /^u_sequencer\./ { $$2 += 54; done = 1 } { print }' \
		$(ECO1_ENGINE)/eco1_start_places.txt > $(ECO1_ENGINE)/fault/start_places.txt
	! CHECK_DB=$< START_PLACES=$(ECO1_ENGINE)/fault/start_places.txt $(PNR) flow/eco_check_places.tcl \
		> $(ECO1_ENGINE)/fault/places.log 2>&1
	grep "ECO PLACEMENT FAIL: 1 start cells moved" $(ECO1_ENGINE)/fault/places.log
	@echo "the placement check fails on a start with one cell moved, as it must"

# hand-off views, each corner's timing view in a session of its own
$(ECO1_HANDOFF)/ldpc_engine_%.lib: $(ECO1_ENGINE)/6_final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(eco1_env) CORNER=$* $(PNR) flow/handoff.tcl > $(ECO1_HANDOFF)/$*.log 2>&1 || (tail -20 $(ECO1_HANDOFF)/$*.log; false)
$(ECO1_HANDOFF)/ldpc_engine.lef: $(ECO1_HANDOFF)/ldpc_engine_slow.lib
$(ECO1_HANDOFF)/ldpc_engine.gds: $(ECO1_ENGINE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_HANDOFF)/ldpc_engine.v: $(ECO1_ENGINE)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO1_ENGINE)/6_final.v $@
$(ECO1_HANDOFF)/ldpc_engine.spef: $(ECO1_ENGINE)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO1_ENGINE)/6_final.spef $@

$(ECO1_HANDOFF)/constraints/engine_%_slow.sdc $(ECO1_HANDOFF)/constraints/engine_%_fast.sdc $(ECO1_HANDOFF)/constraints/engine_%_reference_pin.sdc: \
		$(ECO1_ENGINE)/6_final.odb flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/engine_%.sdc constraints/engine.sdc
	@mkdir -p $(@D)
	$(eco1_env) MODE=$* $(PNR) flow/handoff_sdc.tcl > $(ECO1_HANDOFF)/$*.log 2>&1 || (tail -20 $(ECO1_HANDOFF)/$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ECO1_HANDOFF)/$*.log || (echo "$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $(@D)/engine_$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $(@D)/engine_$*_slow.sdc.new $(@D)/engine_$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $(@D)/engine_$*_$$form.sdc.new $(@D)/engine_$*_$$form.sdc; done

eco1-engine-handoff: $(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,$(ECO1_HANDOFF)/ldpc_engine$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,$(ECO1_HANDOFF)/constraints/engine_$(mode)_$(form).sdc))
