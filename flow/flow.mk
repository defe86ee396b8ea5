# Stages of one level, build/LEVEL/STAGE.odb and .def, each from the one before.

TOP_engine := ldpc_engine
TOP_cluster := ldpc_cluster
BLOCK_DIR_cluster := build/engine/handoff
BOX_LIB_cluster := build/engine/handoff/ldpc_engine_slow.lib

SCRIPT_2_1_floorplan := floorplan
SCRIPT_2_2_macros := macros
SCRIPT_2_3_pins := pins
SCRIPT_2_4_taps := taps
SCRIPT_2_5_pdn := pdn
SCRIPT_2_6_scan_swap := scan_swap
SCRIPT_3_1_global_place := global_place
SCRIPT_3_2_scan_stitch := scan_stitch
SCRIPT_3_3_detail_place := detail_place

stage_script = $(firstword $(wildcard flow/$(1)/$(SCRIPT_$(2)).tcl) flow/$(SCRIPT_$(2)).tcl)
stage_env = LEVEL=$(1) TOP=$(TOP_$(1)) BUILD_DIR=build/$(1) TECH=build/$(1)/tech.tcl \
	SDC=constraints/$(1)_flow.sdc BLOCK_DIR=$(BLOCK_DIR_$(1))


# Both are written afresh and replace the old file only where the content
# changed, so that a touched script doesn't rebuild every stage.
build/%/tech.tcl: flow/tech.tcl
	@mkdir -p $(@D)
	tclsh flow/tech.tcl $* $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

build/%/sources.f: designs/%.json flow/sources.tcl
	@mkdir -p $(@D)
	tclsh flow/sources.tcl $< > $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

.SECONDARY:
.SECONDEXPANSION:

build/%/synth/synth.v: build/%/tech.tcl build/%/sources.f constraints/%.sdc constraints/%_flow.sdc tools/synth.tcl \
		$$(wildcard $$(shell cat build/$$*/sources.f 2>/dev/null)) $$(BOX_LIB_$$*)
	@mkdir -p $(@D)
	$(SYNTH) build/$*/tech.tcl $(TOP_$*) build/$*/sources.f constraints/$*_flow.sdc build/$*/synth $(BOX_LIB_$*) \
		> build/$*/synth/synth.log 2>&1 || (tail -20 build/$*/synth/synth.log; false)
	@! grep -E '$(SYNTH_UNMATCHED)' build/$*/synth/synth.log || (echo "synthesis: a constraint fails"; rm -f $@; false)

define stage_rule
build/%/$(1).odb: build/%/$(2) build/%/tech.tcl $$$$(call stage_script,$$$$*,$(1)) flow/common.tcl flow/layer_rc.tcl flow/$$$$*/settings.tcl constraints/$$$$*.sdc constraints/$$$$*_flow.sdc
	$$(call stage_env,$$*) $$(PNR) $$(call stage_script,$$*,$(1)) > build/$$*/$(1).log 2>&1 || (tail -30 build/$$*/$(1).log; false)
	@! grep -E '$$(PNR_UNMATCHED)' build/$$*/$(1).log || (echo "$(1): a constraint matches nothing"; rm -f $$@; false)
endef

$(eval $(call stage_rule,2_1_floorplan,synth/synth.v))
$(eval $(call stage_rule,2_2_macros,2_1_floorplan.odb))
$(eval $(call stage_rule,2_3_pins,2_2_macros.odb))
$(eval $(call stage_rule,2_4_taps,2_3_pins.odb))
$(eval $(call stage_rule,2_5_pdn,2_4_taps.odb))
$(eval $(call stage_rule,2_6_scan_swap,2_5_pdn.odb))
$(eval $(call stage_rule,3_1_global_place,2_6_scan_swap.odb))
$(eval $(call stage_rule,3_2_scan_stitch,3_1_global_place.odb))
$(eval $(call stage_rule,3_3_detail_place,3_2_scan_stitch.odb))

# netlists of a stage, whole and without the scan outputs
build/%_functional.v: build/%.odb flow/netlist.tcl
	$(call stage_env,$(firstword $(subst /, ,$(patsubst build/%,%,$*)))) STAGE=$(notdir $*) \
		$(PNR) flow/netlist.tcl > build/$*_netlist.log 2>&1 || (tail -20 build/$*_netlist.log; false)

# floorplan and scan targets of the placed stage
CHECK_STAGE ?= 3_3_detail_place
check-floorplan-%: build/%/$(CHECK_STAGE).odb
	$(call stage_env,$*) STAGE=$(CHECK_STAGE) $(PNR) scripts/check_floorplan.tcl

# The check must fail on a placement with a turned macro and a pin on the
# wrong edge.
build/engine/fault_floorplan.odb: build/engine/3_3_detail_place.odb scripts/floorplan_fault.tcl
	$(call stage_env,engine) STAGE=3_3_detail_place $(PNR) scripts/floorplan_fault.tcl > build/engine/fault_floorplan.log 2>&1
check-floorplan-fault: build/engine/fault_floorplan.odb
	! $(MAKE) --no-print-directory check-floorplan-engine CHECK_STAGE=fault_floorplan > build/engine/fault_floorplan_check.log 2>&1
	grep -q "FAIL macros: u_chan_hi" build/engine/fault_floorplan_check.log
	grep -q "FAIL pins: pin cw_tvalid" build/engine/fault_floorplan_check.log
	@echo "the floorplan check fails on the faulty placement, as it must"

# layout pictures for the documents
IMAGE_WIDTH_engine := 720
IMAGE_LABEL_engine := 8
IMAGE_WIDTH_cluster := 640
IMAGE_LABEL_cluster := 12
image_env = $(call stage_env,$(1)) IMAGE_STAGE=$(2) IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) IMAGE_LABEL_SIZE=$(IMAGE_LABEL_$(1)) \
	QT_QPA_PLATFORM=offscreen
doc/images/%_placed.png: build/%/3_3_detail_place.odb flow/image.tcl
	$(call image_env,$*,3_3_detail_place) IMAGE_OUT=$@ \
		openroad -exit -no_init flow/image.tcl > build/$*/image.log 2>&1 || (tail -20 build/$*/image.log; false)
doc/images/%_final.png: build/%/6_final.odb flow/image.tcl
	$(call image_env,$*,6_final) IMAGE_OUT=$@ \
		openroad -exit -no_init flow/image.tcl > build/$*/image.log 2>&1 || (tail -20 build/$*/image.log; false)
images: doc/images/engine_placed.png doc/images/cluster_placed.png doc/images/engine_final.png doc/images/cluster_final.png

# clock tree and global route
SCRIPT_4_1_cts := cts
SCRIPT_5_1_global_route := global_route
$(eval $(call stage_rule,4_1_cts,3_3_detail_place.odb))
$(eval $(call stage_rule,5_1_global_route,4_1_cts.odb))

# detailed route, fill and extraction
SCRIPT_5_2_detail_route := detail_route
$(eval $(call stage_rule,5_2_detail_route,5_1_global_route.odb))
SCRIPT_6_final := finish
$(eval $(call stage_rule,6_final,5_2_detail_route.odb))

# layout of the level: the cells' GDS merged into the final DEF
BLOCK_LEFS_cluster = $(HANDOFF)/ldpc_engine.lef
BLOCK_GDS_cluster = build/engine/final.gds
build/%/final.gds: build/%/6_final.odb build/%/tech.tcl flow/merge_gds.py $$(BLOCK_GDS_$$*)
	klayout -b -r flow/merge_gds.py -rd tech_file=build/$*/tech.tcl -rd def_file=build/$*/6_final.def \
		-rd top=$(TOP_$*) -rd block_lefs="$(abspath $(BLOCK_LEFS_$*))" -rd block_gds="$(abspath $(BLOCK_GDS_$*))" \
		-rd output=$@ > build/$*/final_gds.log 2>&1 || (tail -20 build/$*/final_gds.log; rm -f $@; false)

# hand-off views of a routed level: GDS, LEF, a timing view for each corner,
# netlist, parasitics and constraints
define handoff_rules
build/$(1)/handoff/$(TOP_$(1))_%.lib: build/$(1)/6_final.odb flow/handoff.tcl
	@mkdir -p $$(@D)
	$$(call stage_env,$(1)) CORNER=$$* $$(PNR) flow/handoff.tcl > build/$(1)/handoff/$$*.log 2>&1 || (tail -20 build/$(1)/handoff/$$*.log; false)
build/$(1)/handoff/$(TOP_$(1)).lef: build/$(1)/handoff/$(TOP_$(1))_slow.lib
build/$(1)/handoff/$(TOP_$(1)).gds: build/$(1)/final.gds
	cp $$< $$@
build/$(1)/handoff/$(TOP_$(1)).v: build/$(1)/6_final.odb
	cp build/$(1)/6_final.v $$@
build/$(1)/handoff/$(TOP_$(1)).spef: build/$(1)/6_final.odb
	cp build/$(1)/6_final.spef $$@
# The constraints of each mode stand in three files: one for each corner with
# numeric port delays, which the integrator times, and one for both corners
# whose port delays name their reference registers.
build/$(1)/handoff/constraints/$(1)_%_slow.sdc build/$(1)/handoff/constraints/$(1)_%_fast.sdc build/$(1)/handoff/constraints/$(1)_%_reference_pin.sdc: \
		build/$(1)/6_final.odb flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/$(1)_%.sdc constraints/$(1).sdc
	@mkdir -p $$(@D)
	rm -f $$(@D)/$(1).sdc $$(@D)/$(1)_$$*.sdc
	$$(call stage_env,$(1)) MODE=$$* $$(PNR) flow/handoff_sdc.tcl > build/$(1)/handoff/$$*.log 2>&1 || (tail -20 build/$(1)/handoff/$$*.log; false)
	@! grep -E '$$(PNR_UNMATCHED)' build/$(1)/handoff/$$*.log || (echo "$$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $$(@D)/$(1)_$$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $$(@D)/$(1)_$$*_slow.sdc.new $$(@D)/$(1)_$$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $$(@D)/$(1)_$$*_$$$$form.sdc.new $$(@D)/$(1)_$$*_$$$$form.sdc; done
.PHONY: $(1)-handoff
$(1)-handoff: $(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,build/$(1)/handoff/$(TOP_$(1))$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,build/$(1)/handoff/constraints/$(1)_$(mode)_$(form).sdc))
endef
$(eval $(call handoff_rules,engine))
$(eval $(call handoff_rules,cluster))

HANDOFF := build/engine/handoff
build/cluster/2_1_floorplan.odb: $(HANDOFF)/ldpc_engine.lef $(HANDOFF)/ldpc_engine_slow.lib $(HANDOFF)/ldpc_engine_fast.lib $(HANDOFF)/ldpc_engine_typical.lib
