# Wire estimates against extraction on the routed engine, the setup margin of
# each stage of every level, and the hold of the tops and the revised engine
# from global route against the final extracted timing.
.PHONY: layer-rc rc-correlation rc-correlation-fault stage-margins stage-margins-fault hold-drift \
	stage-margins-rev2 hold-drift-rev2 stage-margins-engine-rev2 stage-margins-engine-rev2-fault hold-drift-engine-rev2

CORR_DIR := build/corr
CORR_ENGINE ?= build/engine
CORR_CLUSTER ?= build/cluster
CORR_RUN ?= the last engine run
RC_TABLE ?= flow/layer_rc.tcl
STAGE_MARGINS ?= scripts/stage_margins.txt
# an RC table to time the stages with in place of the flow's, where given
STAGE_MARGINS_RC ?=

corr_inputs = $(CORR_ENGINE)/tech.tcl $(CORR_ENGINE)/6_final.odb $(CORR_ENGINE)/4_1_cts.odb
rc_args = --tech $(CORR_ENGINE)/tech.tcl --engine-db $(CORR_ENGINE)/6_final.odb \
	--engine-spef $(CORR_ENGINE)/6_final.spef --upper-db $(CORR_DIR)/upper/route.odb \
	--upper-spef $(CORR_DIR)/upper/route.spef
margin_inputs = $(foreach dir,$(CORR_ENGINE) $(CORR_CLUSTER),$(dir)/tech.tcl $(dir)/synth/synth.v $(dir)/6_final.odb)
margin_args = --level $(1) --build $(2) --tech $(2)/tech.tcl --netlist $(2)/synth/synth.v --spef $(2)/6_final.spef \
	$(if $(filter cluster,$(1)),--blocks $(CORR_ENGINE)/handoff) $(if $(STAGE_MARGINS_RC),--rc $(STAGE_MARGINS_RC))

# the engine's clock tree database routed again on M2 to M7, for the upper layers
$(CORR_DIR)/upper/route.odb: $(corr_inputs) scripts/rc_correlation.tcl
	PNR="$(PNR)" python3 scripts/rc_correlation.py route --tech $(CORR_ENGINE)/tech.tcl \
		--clock-tree-db $(CORR_ENGINE)/4_1_cts.odb --upper-db $@

# the project's RC table, fitted anew
layer-rc: $(corr_inputs) $(CORR_DIR)/upper/route.odb
	PNR="$(PNR)" python3 scripts/rc_correlation.py fit $(rc_args) --work $(CORR_DIR)/fit \
		--source "$(CORR_RUN)" --output flow/layer_rc.tcl

# Another routed engine is checked with CORR_ENGINE set to a folder that holds
# its tech.tcl, 4_1_cts.odb, 6_final.odb and 6_final.spef, and CORR_DIR set to
# a folder of its own, because the route to M7 is made from that engine's
# clock tree database.
rc-correlation: $(corr_inputs) $(CORR_DIR)/upper/route.odb $(RC_TABLE)
	PNR="$(PNR)" python3 scripts/rc_correlation.py check $(rc_args) --table $(RC_TABLE) --work $(CORR_DIR)/rc

# The check must fail on the project's table with every value 10% high.
rc-correlation-fault: $(corr_inputs) $(CORR_DIR)/upper/route.odb $(RC_TABLE)
	@mkdir -p $(CORR_DIR)/fault
	python3 scripts/rc_correlation.py scale --table $(RC_TABLE) --factor 1.1 --output $(CORR_DIR)/fault/layer_rc.tcl
	! PNR="$(PNR)" python3 scripts/rc_correlation.py check $(rc_args) --table $(CORR_DIR)/fault/layer_rc.tcl \
		--work $(CORR_DIR)/fault/rc > $(CORR_DIR)/fault/rc_correlation.log 2>&1
	grep "RC CORRELATION FAIL: engine M3 wire delay off by" $(CORR_DIR)/fault/rc_correlation.log
	@echo "the RC correlation fails on a table 10% high, as it must"

# The cluster top is timed with the engine's hand-off views, as its flow reads
# them.
stage-margins: $(margin_inputs) $(STAGE_MARGINS)
	@status=0; \
	PNR="$(PNR)" python3 scripts/stage_margins.py $(call margin_args,engine,$(CORR_ENGINE)) --margins $(STAGE_MARGINS) \
		--work $(CORR_DIR)/margins/engine || status=1; \
	PNR="$(PNR)" python3 scripts/stage_margins.py $(call margin_args,cluster,$(CORR_CLUSTER)) --margins $(STAGE_MARGINS) \
		--work $(CORR_DIR)/margins/cluster || status=1; \
	exit $$status

# The check must fail on the margins adopted before the rule counted every
# endpoint, which lets the engine's clock tree stage lose more than its 60 ps.
stage-margins-fault: $(CORR_ENGINE)/tech.tcl $(CORR_ENGINE)/synth/synth.v $(CORR_ENGINE)/6_final.odb
	@mkdir -p $(CORR_DIR)/fault
	printf 'engine synth 200\nengine 2_6_scan_swap 190\nengine 3_3_detail_place 170\nengine 4_1_cts 60\nengine 5_1_global_route 20\n' \
		> $(CORR_DIR)/fault/stage_margins.txt
	! PNR="$(PNR)" python3 scripts/stage_margins.py $(call margin_args,engine,$(CORR_ENGINE)) \
		--margins $(CORR_DIR)/fault/stage_margins.txt --work $(CORR_DIR)/fault/margins > $(CORR_DIR)/fault/stage_margins.log 2>&1
	grep "STAGE MARGINS FAIL: engine clock tree: .* meeting the margin of 60.0 ps lose more" $(CORR_DIR)/fault/stage_margins.log
	@echo "the stage margin check fails on the margins of the 100 ps band, as it must"

# Hold slack of the top's global route against its final extracted timing,
# with the routed netlist also routed globally again, since the router's
# repair changes paths after global route.
hold-drift: $(CORR_CLUSTER)/tech.tcl $(CORR_CLUSTER)/5_1_global_route.odb $(CORR_CLUSTER)/5_2_detail_route.odb \
		$(CORR_CLUSTER)/6_final.odb scripts/hold_drift.tcl
	PNR="$(PNR)" python3 scripts/hold_drift.py --build $(CORR_CLUSTER) --tech $(CORR_CLUSTER)/tech.tcl \
		--spef $(CORR_CLUSTER)/6_final.spef --blocks $(CORR_ENGINE)/handoff --work $(CORR_DIR)/hold/cluster

# The revised top is placed and routed again from the release's netlist and
# technology set-up with release 1.1's engine views, under the cluster's
# constraints and its own settings. Its rows in the margin table are
# cluster_rev2.
CORR_REV2 ?= build/rev2/cluster
CORR_REV2_LEVEL ?= rev2
CORR_REV2_BLOCKS ?= build/eco1/engine/handoff
rev2_args = --level $(CORR_REV2_LEVEL) --top ldpc_cluster --sdc constraints/cluster_rev2_flow.sdc --build $(CORR_REV2) \
	--tech $(CORR_CLUSTER)/tech.tcl --spef $(CORR_REV2)/6_final.spef --blocks $(CORR_REV2_BLOCKS)

stage-margins-rev2: $(CORR_CLUSTER)/tech.tcl $(CORR_CLUSTER)/synth/synth.v $(CORR_REV2)/6_final.odb $(STAGE_MARGINS)
	PNR="$(PNR)" python3 scripts/stage_margins.py $(rev2_args) --label cluster_rev2 --netlist $(CORR_CLUSTER)/synth/synth.v \
		$(if $(STAGE_MARGINS_RC),--rc $(STAGE_MARGINS_RC)) --margins $(STAGE_MARGINS) --work $(CORR_DIR)/margins/cluster_rev2

hold-drift-rev2: $(CORR_CLUSTER)/tech.tcl $(CORR_REV2)/5_1_global_route.odb $(CORR_REV2)/5_2_detail_route.odb \
		$(CORR_REV2)/6_final.odb scripts/hold_drift.tcl
	PNR="$(PNR)" python3 scripts/hold_drift.py $(rev2_args) --label cluster_rev2 --work $(CORR_DIR)/hold/cluster_rev2

# The revised engine of release 1.3 is placed and routed again from release
# 1.1's synthesized sources with the release engine's technology set-up. Its
# rows in the margin table are engine_rev2. It has no hardened blocks, so the
# hold drift is given an empty block folder in place of its default.
CORR_ENGINE_REV2 ?= build/engine_rev2
CORR_ENGINE_REV2_NETLIST ?= build/eco1/engine/synth/synth.v
engine_rev2_args = --level engine_rev2 --label engine_rev2 --top ldpc_engine --sdc constraints/engine_flow.sdc \
	--build $(CORR_ENGINE_REV2) --tech $(CORR_ENGINE)/tech.tcl --spef $(CORR_ENGINE_REV2)/6_final.spef

stage-margins-engine-rev2: $(CORR_ENGINE)/tech.tcl $(CORR_ENGINE_REV2_NETLIST) $(CORR_ENGINE_REV2)/6_final.odb $(STAGE_MARGINS)
	PNR="$(PNR)" python3 scripts/stage_margins.py $(engine_rev2_args) --netlist $(CORR_ENGINE_REV2_NETLIST) \
		$(if $(STAGE_MARGINS_RC),--rc $(STAGE_MARGINS_RC)) --margins $(STAGE_MARGINS) --work $(CORR_DIR)/margins/engine_rev2

hold-drift-engine-rev2: $(CORR_ENGINE)/tech.tcl $(CORR_ENGINE_REV2)/5_1_global_route.odb $(CORR_ENGINE_REV2)/5_2_detail_route.odb \
		$(CORR_ENGINE_REV2)/6_final.odb scripts/hold_drift.tcl
	PNR="$(PNR)" python3 scripts/hold_drift.py $(engine_rev2_args) --blocks "" --work $(CORR_DIR)/hold/engine_rev2

# The check must fail on the release engine's margins, since the revised
# engine's clock tree stage loses more than their 90 ps.
stage-margins-engine-rev2-fault: $(CORR_ENGINE)/tech.tcl $(CORR_ENGINE_REV2_NETLIST) $(CORR_ENGINE_REV2)/6_final.odb
	@mkdir -p $(CORR_DIR)/fault
	printf 'engine_rev2 synth 480\nengine_rev2 2_6_scan_swap 480\nengine_rev2 3_3_detail_place 265\nengine_rev2 4_1_cts 90\nengine_rev2 5_1_global_route 90\n' \
		> $(CORR_DIR)/fault/stage_margins_engine_rev2.txt
	! PNR="$(PNR)" python3 scripts/stage_margins.py $(engine_rev2_args) --netlist $(CORR_ENGINE_REV2_NETLIST) \
		--margins $(CORR_DIR)/fault/stage_margins_engine_rev2.txt --work $(CORR_DIR)/fault/margins_engine_rev2 \
		> $(CORR_DIR)/fault/stage_margins_engine_rev2.log 2>&1
	grep "STAGE MARGINS FAIL: engine_rev2 clock tree: .* meeting the margin of 90.0 ps lose more" \
		$(CORR_DIR)/fault/stage_margins_engine_rev2.log
	@echo "the revised engine's stage margin check fails on the release engine's margins, as it must"
