# Release 1.3: the engine placed and routed again from release 1.1's patched
# sources inside release 1.0's boundary. Stages that the revision changes
# have scripts in flow/engine_rev2, the others are the release's.

ERV2 ?= build/engine_rev2
ERV2_NETLIST := build/eco1/engine/synth/synth.v
ERV2_FLOORPLAN := build/engine/2_3_pins.def
ERV2_ENV = LEVEL=engine_rev2 TOP=ldpc_engine BUILD_DIR=$(ERV2) TECH=build/engine/tech.tcl \
	SDC=constraints/engine_flow.sdc BLOCK_DIR= SYNTH_NETLIST=$(ERV2_NETLIST) RELEASE_FLOORPLAN=$(ERV2_FLOORPLAN) \
	TOP_HOLD=$(ERV2)/top_hold.txt
ERV2_COMMON := flow/engine_rev2/common.tcl flow/engine_rev2/hosting.tcl build/eco1/engine/handoff/ldpc_engine_fast.lib flow/engine_rev2/settings.tcl flow/common.tcl flow/layer_rc.tcl \
	flow/engine/settings.tcl tools/hooks/estimate.tcl tools/hooks/hold.tcl tools/hooks/route.tcl flow/engine_rev2/scan_order.tcl \
	constraints/engine.sdc constraints/engine_flow.sdc build/engine/tech.tcl

# The pins stage writes its DEF beside its database.
$(ERV2_FLOORPLAN): build/engine/2_3_pins.odb
	test -f $@

erv2_script = $(firstword $(wildcard flow/engine_rev2/$(1).tcl) $(wildcard flow/engine/$(1).tcl) flow/$(1).tcl)

$(ERV2)/2_1_floorplan.odb: $(ERV2_NETLIST) $(ERV2_FLOORPLAN) $(call erv2_script,floorplan) $(ERV2_COMMON)
	@mkdir -p $(@D)
	$(ERV2_ENV) $(PNR) $(call erv2_script,floorplan) > $(ERV2)/2_1_floorplan.log 2>&1 || (tail -30 $(ERV2)/2_1_floorplan.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ERV2)/2_1_floorplan.log || (echo "2_1_floorplan: a constraint matches nothing"; rm -f $@; false)

define erv2_stage
$(ERV2)/$(1).odb: $(ERV2)/$(2).odb $(call erv2_script,$(3)) $(ERV2_COMMON)
	$(ERV2_ENV) $(PNR) $(call erv2_script,$(3)) > $(ERV2)/$(1).log 2>&1 || (tail -30 $(ERV2)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ERV2)/$(1).log || (echo "$(1): a constraint matches nothing"; rm -f $$@; false)
endef

$(eval $(call erv2_stage,2_2_macros,2_1_floorplan,macros))
$(eval $(call erv2_stage,2_3_pins,2_2_macros,pins))
$(eval $(call erv2_stage,2_4_taps,2_3_pins,taps))
$(eval $(call erv2_stage,2_5_pdn,2_4_taps,pdn))
$(eval $(call erv2_stage,2_6_scan_swap,2_5_pdn,scan_swap))
$(eval $(call erv2_stage,3_1_global_place,2_6_scan_swap,global_place))
$(eval $(call erv2_stage,3_2_scan_stitch,3_1_global_place,scan_stitch))
$(eval $(call erv2_stage,3_3_detail_place,3_2_scan_stitch,detail_place))
$(eval $(call erv2_stage,4_1_cts,3_3_detail_place,cts))
# hold into each engine input of release 1.2's top with release 1.1's views,
# under the revised top's flow constraints
$(ERV2)/top_hold.txt: $(REV2)/6_final.odb $(REV2)/6_final.spef $(ECO1_ENGINE_VIEWS) flow/engine_rev2/top_hold.tcl \
		constraints/cluster_rev2_flow.sdc constraints/cluster_flow.sdc constraints/cluster.sdc build/cluster/tech.tcl
	@mkdir -p $(@D)
	LEVEL=cluster TOP=ldpc_cluster BUILD_DIR=$(REV2) TECH=build/cluster/tech.tcl SDC=constraints/cluster_rev2_flow.sdc \
		BLOCK_DIR=$(ECO1_ENGINE_HANDOFF) TOP_HOLD=$@ $(PNR) flow/engine_rev2/top_hold.tcl > $(ERV2)/top_hold.log 2>&1 \
		|| (tail -20 $(ERV2)/top_hold.log; rm -f $@; false)

$(ERV2)/5_1_global_route.odb: $(ERV2)/top_hold.txt
$(eval $(call erv2_stage,5_1_global_route,4_1_cts,global_route))
$(eval $(call erv2_stage,5_2_detail_route,5_1_global_route,detail_route))
$(eval $(call erv2_stage,6_final,5_2_detail_route,finish))

.PHONY: engine-rev2-place engine-rev2-route
engine-rev2-place: $(ERV2)/3_3_detail_place.odb
engine-rev2-route: $(ERV2)/6_final.odb

# routed views, layout and hand-off, each corner's timing view in a session
# of its own
ERV2_HANDOFF := $(ERV2)/handoff
ERV2_VIEWS := $(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(ERV2_HANDOFF)/ldpc_engine$(view))
erv2_handoff_env = LEVEL=engine TOP=ldpc_engine BUILD_DIR=$(ERV2) TECH=build/engine/tech.tcl \
	SDC=constraints/engine_flow.sdc BLOCK_DIR=

$(ERV2)/6_final.def $(ERV2)/6_final.v $(ERV2)/6_final.spef: $(ERV2)/6_final.odb

$(ERV2)/6_final_functional.v: $(ERV2)/6_final.odb flow/netlist.tcl
	$(erv2_handoff_env) STAGE=6_final $(PNR) flow/netlist.tcl > $(ERV2)/6_final_netlist.log 2>&1 \
		|| (tail -20 $(ERV2)/6_final_netlist.log; false)

$(ERV2)/final.gds: $(ERV2)/6_final.def build/engine/tech.tcl flow/merge_gds.py
	klayout -b -r flow/merge_gds.py -rd tech_file=build/engine/tech.tcl -rd def_file=$(ERV2)/6_final.def \
		-rd top=ldpc_engine -rd block_lefs="" -rd block_gds="" \
		-rd output=$@ > $(ERV2)/final_gds.log 2>&1 || (tail -20 $(ERV2)/final_gds.log; rm -f $@; false)

$(ERV2_HANDOFF)/ldpc_engine_%.lib: $(ERV2)/6_final.def $(ERV2)/6_final.spef flow/handoff.tcl
	@mkdir -p $(@D)
	$(erv2_handoff_env) CORNER=$* $(PNR) flow/handoff.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)
$(ERV2_HANDOFF)/ldpc_engine.lef: $(ERV2_HANDOFF)/ldpc_engine_slow.lib
$(ERV2_HANDOFF)/ldpc_engine.gds: $(ERV2)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ERV2_HANDOFF)/ldpc_engine.v: $(ERV2)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(ERV2_HANDOFF)/ldpc_engine.spef: $(ERV2)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(ERV2_HANDOFF)/constraints/engine_%_slow.sdc $(ERV2_HANDOFF)/constraints/engine_%_fast.sdc $(ERV2_HANDOFF)/constraints/engine_%_reference_pin.sdc: \
		$(ERV2)/6_final.def $(ERV2)/6_final.spef flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/engine_%.sdc constraints/engine.sdc
	@mkdir -p $(@D)
	$(erv2_handoff_env) MODE=$* $(PNR) flow/handoff_sdc.tcl > $(ERV2_HANDOFF)/$*.log 2>&1 || (tail -20 $(ERV2_HANDOFF)/$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(ERV2_HANDOFF)/$*.log || (echo "$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $(@D)/engine_$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $(@D)/engine_$*_slow.sdc.new $(@D)/engine_$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $(@D)/engine_$*_$$form.sdc.new $(@D)/engine_$*_$$form.sdc; done

.PHONY: engine-rev2-handoff signoff-engine-rev2
engine-rev2-handoff: $(ERV2)/6_final_functional.v \
	$(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,$(ERV2_HANDOFF)/ldpc_engine$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,$(ERV2_HANDOFF)/constraints/engine_$(mode)_$(form).sdc))

signoff-engine-rev2: engine-rev2-handoff
	signoff run signoff/engine_rev2.toml -j $(SIGNOFF_JOBS) --record

# The top of release 1.3 is release 1.2's routed top with the revised
# engines. Its routed files are copied, so that its views and checks have a
# folder of their own.
CRV3 := build/cluster_rev3
CRV3_ROUTED := $(foreach view,odb def v spef,$(CRV3)/6_final.$(view))
crv3_env = LEVEL=cluster TOP=ldpc_cluster BUILD_DIR=$(CRV3) TECH=build/cluster/tech.tcl \
	SDC=constraints/cluster_flow.sdc BLOCK_DIR=$(ERV2_HANDOFF)

$(CRV3)/6_final.%: $(REV2)/6_final.odb
	@mkdir -p $(@D)
	cp $(REV2)/6_final.$* $@

$(CRV3)/final.gds: $(CRV3)/6_final.def build/cluster/tech.tcl flow/merge_gds.py $(ERV2)/final.gds $(ERV2_HANDOFF)/ldpc_engine.lef
	klayout -b -r flow/merge_gds.py -rd tech_file=build/cluster/tech.tcl -rd def_file=$(CRV3)/6_final.def \
		-rd top=ldpc_cluster -rd block_lefs="$(abspath $(ERV2_HANDOFF)/ldpc_engine.lef)" \
		-rd block_gds="$(abspath $(ERV2)/final.gds)" \
		-rd output=$@ > $(CRV3)/final_gds.log 2>&1 || (tail -20 $(CRV3)/final_gds.log; rm -f $@; false)

$(CRV3)/handoff/ldpc_cluster_%.lib: $(CRV3_ROUTED) $(ERV2_VIEWS) flow/handoff.tcl
	@mkdir -p $(@D)
	$(crv3_env) CORNER=$* $(PNR) flow/handoff.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)
$(CRV3)/handoff/ldpc_cluster.lef: $(CRV3)/handoff/ldpc_cluster_slow.lib
$(CRV3)/handoff/ldpc_cluster.gds: $(CRV3)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(CRV3)/handoff/ldpc_cluster.v: $(CRV3)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(CRV3)/handoff/ldpc_cluster.spef: $(CRV3)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(CRV3)/handoff/constraints/cluster_%_slow.sdc $(CRV3)/handoff/constraints/cluster_%_fast.sdc $(CRV3)/handoff/constraints/cluster_%_reference_pin.sdc: \
		$(CRV3_ROUTED) $(ERV2_VIEWS) flow/handoff_sdc.tcl scripts/check_sdc.tcl constraints/cluster_%.sdc constraints/cluster.sdc
	@mkdir -p $(@D)
	$(crv3_env) MODE=$* $(PNR) flow/handoff_sdc.tcl > $(CRV3)/handoff/$*.log 2>&1 || (tail -20 $(CRV3)/handoff/$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(CRV3)/handoff/$*.log || (echo "$@: a constraint matches nothing"; false)
	tclsh scripts/check_sdc.tcl $(@D)/cluster_$*_reference_pin.sdc.new
	tclsh scripts/check_sdc.tcl -numeric $(@D)/cluster_$*_slow.sdc.new $(@D)/cluster_$*_fast.sdc.new
	for form in slow fast reference_pin; do mv $(@D)/cluster_$*_$$form.sdc.new $(@D)/cluster_$*_$$form.sdc; done

.PHONY: cluster-rev3-handoff signoff-cluster-rev3
cluster-rev3-handoff: $(foreach view,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef,$(CRV3)/handoff/ldpc_cluster$(view)) \
	$(foreach mode,func shift,$(foreach form,slow fast reference_pin,$(CRV3)/handoff/constraints/cluster_$(mode)_$(form).sdc))

signoff-cluster-rev3: cluster-rev3-handoff $(CRV3)/final.gds
	signoff run signoff/cluster_rev3.toml -j $(SIGNOFF_JOBS) --record

# the revised engine, its hold cells selected
doc/images/engine_rev2_final.png: $(ERV2)/6_final.odb flow/image.tcl
	$(call image_env,engine,6_final) BUILD_DIR=$(ERV2) IMAGE_OUT=$@ IMAGE_HIGHLIGHT='hold*' \
		openroad -exit -no_init flow/image.tcl > $(ERV2)/image.log 2>&1 || (tail -20 $(ERV2)/image.log; false)
