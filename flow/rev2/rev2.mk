# Release 1.2: the cluster top placed and routed again from release 1.0's
# netlist and floorplan, with release 1.1's engine views. Stages that the
# revision changes have scripts in flow/rev2, the others are the release's.

REV2 ?= build/rev2/cluster
REV2_LEVEL ?= rev2
REV2_ENV = LEVEL=$(REV2_LEVEL) TOP=ldpc_cluster BUILD_DIR=$(REV2) TECH=build/cluster/tech.tcl \
	SDC=constraints/cluster_rev2_flow.sdc BLOCK_DIR=$(ECO1_ENGINE_HANDOFF)
REV2_COMMON := flow/rev2/common.tcl tools/hooks/estimate.tcl tools/hooks/noise.tcl tools/hooks/hold.tcl tools/hooks/route.tcl flow/rev2/buses.tcl flow/common.tcl flow/layer_rc.tcl flow/cluster/settings.tcl flow/rev2/settings.tcl \
	constraints/cluster.sdc constraints/cluster_flow.sdc constraints/cluster_rev2_flow.sdc build/cluster/tech.tcl $(ECO1_ENGINE_VIEWS)

rev2_script = $(firstword $(wildcard flow/rev2/$(1).tcl) $(wildcard flow/cluster/$(1).tcl) flow/$(1).tcl)

# netlist, floorplan, macros, pins, taps, grid and scan cells of the release
$(REV2)/2_6_scan_swap.odb: build/cluster/2_6_scan_swap.odb
	@mkdir -p $(@D)
	cp $< $@

define rev2_stage
$(REV2)/$(1).odb: $(REV2)/$(2).odb $(call rev2_script,$(3)) $(REV2_COMMON)
	$(REV2_ENV) $(PNR) $(call rev2_script,$(3)) > $(REV2)/$(1).log 2>&1 || (tail -30 $(REV2)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(REV2)/$(1).log || (echo "$(1): a constraint matches nothing"; rm -f $$@; false)
endef

$(eval $(call rev2_stage,3_1_global_place,2_6_scan_swap,global_place))
$(eval $(call rev2_stage,3_2_scan_stitch,3_1_global_place,scan_stitch))
$(eval $(call rev2_stage,3_3_detail_place,3_2_scan_stitch,detail_place))
$(eval $(call rev2_stage,4_1_cts,3_3_detail_place,cts))
$(eval $(call rev2_stage,5_1_global_route,4_1_cts,global_route))
$(eval $(call rev2_stage,5_2_detail_route,5_1_global_route,detail_route))
$(eval $(call rev2_stage,6_final,5_2_detail_route,finish))

.PHONY: rev2-place rev2-route
rev2-place: $(REV2)/3_3_detail_place.odb
rev2-route: $(REV2)/6_final.odb

# layout with the engines' GDS
REV2_ROUTED := $(foreach view,odb def v spef,$(REV2)/6_final.$(view))
$(REV2)/6_final.def $(REV2)/6_final.v $(REV2)/6_final.spef: $(REV2)/6_final.odb

$(REV2)/final.gds: $(REV2)/6_final.def build/cluster/tech.tcl flow/merge_gds.py $(ECO1)/engine/final.gds $(ECO1_ENGINE_HANDOFF)/ldpc_engine.lef
	klayout -b -r flow/merge_gds.py -rd tech_file=build/cluster/tech.tcl -rd def_file=$(REV2)/6_final.def \
		-rd top=ldpc_cluster -rd block_lefs="$(abspath $(ECO1_ENGINE_HANDOFF)/ldpc_engine.lef)" \
		-rd block_gds="$(abspath $(ECO1)/engine/final.gds)" \
		-rd output=$@ > $(REV2)/final_gds.log 2>&1 || (tail -20 $(REV2)/final_gds.log; rm -f $@; false)

# hand-off views, each corner's timing view in a session of its own
rev2_handoff_env = LEVEL=cluster TOP=ldpc_cluster BUILD_DIR=$(REV2) TECH=build/cluster/tech.tcl \
	SDC=constraints/cluster_flow.sdc BLOCK_DIR=$(ECO1_ENGINE_HANDOFF)

$(REV2)/handoff/ldpc_cluster_%.lib: $(REV2_ROUTED) $(ECO1_ENGINE_VIEWS) flow/handoff.tcl
	@mkdir -p $(@D)
	$(rev2_handoff_env) CORNER=$* $(PNR) flow/handoff.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)
$(REV2)/handoff/ldpc_cluster.lef: $(REV2)/handoff/ldpc_cluster_slow.lib
$(REV2)/handoff/ldpc_cluster.gds: $(REV2)/final.gds
	cp $< $@
$(REV2)/handoff/ldpc_cluster.v: $(REV2)/6_final.v
	cp $< $@
$(REV2)/handoff/ldpc_cluster.spef: $(REV2)/6_final.spef
	cp $< $@
$(REV2)/handoff/constraints/cluster_%_slow.sdc $(REV2)/handoff/constraints/cluster_%_fast.sdc $(REV2)/handoff/constraints/cluster_%_reference_pin.sdc: \
		$(REV2_ROUTED) $(ECO1_ENGINE_VIEWS) flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/cluster_%.sdc constraints/cluster.sdc
	@mkdir -p $(@D)
	$(rev2_handoff_env) MODE=$* $(PNR) flow/handoff_sdc.tcl > $(REV2)/handoff/$*.log 2>&1 || (tail -20 $(REV2)/handoff/$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(REV2)/handoff/$*.log || (echo "$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $(@D)/cluster_$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $(@D)/cluster_$*_slow.sdc.new $(@D)/cluster_$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $(@D)/cluster_$*_$$form.sdc.new $(@D)/cluster_$*_$$form.sdc; done

.PHONY: rev2-handoff signoff-cluster-rev2
rev2-handoff: $(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,$(REV2)/handoff/ldpc_cluster$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,$(REV2)/handoff/constraints/cluster_$(mode)_$(form).sdc))

# sign-off of release 1.2, which reads the ECO'd engine's run
signoff-cluster-rev2: rev2-handoff $(REV2)/final.gds
	signoff run signoff/cluster_rev2.toml -j $(SIGNOFF_JOBS) --record

# the revised top, its hold cells selected
doc/images/cluster_rev2_final.png: $(REV2)/6_final.odb flow/image.tcl
	$(call image_env,cluster,6_final) BUILD_DIR=$(REV2) BLOCK_DIR=$(ECO1_ENGINE_HANDOFF) IMAGE_OUT=$@ IMAGE_HIGHLIGHT='hold*' \
		openroad -exit -no_init flow/image.tcl > $(REV2)/image.log 2>&1 || (tail -20 $(REV2)/image.log; false)
