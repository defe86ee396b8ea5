# Wire estimates against extraction on the routed engine, and the setup margin
# of each stage against the final extracted timing.
.PHONY: layer-rc rc-correlation rc-correlation-fault stage-margins stage-margins-fault

CORR_DIR := build/corr
CORR_ENGINE ?= build/engine
CORR_RUN ?= the last engine run
RC_TABLE ?= flow/layer_rc.tcl
STAGE_MARGINS ?= flow/stage_margins.txt
# an RC table to time the stages with in place of the flow's, where given
STAGE_MARGINS_RC ?=

corr_inputs = $(CORR_ENGINE)/tech.tcl $(CORR_ENGINE)/6_final.odb $(CORR_ENGINE)/4_1_cts.odb
rc_args = --tech $(CORR_ENGINE)/tech.tcl --engine-db $(CORR_ENGINE)/6_final.odb \
	--engine-spef $(CORR_ENGINE)/6_final.spef --upper-db $(CORR_DIR)/upper/route.odb \
	--upper-spef $(CORR_DIR)/upper/route.spef
margin_args = --build $(CORR_ENGINE) --tech $(CORR_ENGINE)/tech.tcl --netlist $(CORR_ENGINE)/synth/synth.v \
	--spef $(CORR_ENGINE)/6_final.spef $(if $(STAGE_MARGINS_RC),--rc $(STAGE_MARGINS_RC))

# the engine's clock tree database routed again on M2 to M7, for the upper layers
$(CORR_DIR)/upper/route.odb: $(corr_inputs) scripts/rc_correlation.tcl
	PNR="$(PNR)" python3 scripts/rc_correlation.py route --tech $(CORR_ENGINE)/tech.tcl \
		--clock-tree-db $(CORR_ENGINE)/4_1_cts.odb --upper-db $@

# the project's RC table, fitted anew
layer-rc: $(corr_inputs) $(CORR_DIR)/upper/route.odb
	PNR="$(PNR)" python3 scripts/rc_correlation.py fit $(rc_args) --work $(CORR_DIR)/fit \
		--source "$(CORR_RUN)" --output flow/layer_rc.tcl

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

stage-margins: $(corr_inputs) $(CORR_ENGINE)/synth/synth.v $(STAGE_MARGINS)
	PNR="$(PNR)" python3 scripts/stage_margins.py $(margin_args) --margins $(STAGE_MARGINS) --work $(CORR_DIR)/margins

# The check must fail on the repair margins that the flow had when the
# margins were first measured.
stage-margins-fault: $(corr_inputs) $(CORR_ENGINE)/synth/synth.v
	@mkdir -p $(CORR_DIR)/fault
	printf 'synth 0\n2_6_scan_swap 0\n3_3_detail_place 0\n4_1_cts 10\n5_1_global_route 5\n' > $(CORR_DIR)/fault/stage_margins.txt
	! PNR="$(PNR)" python3 scripts/stage_margins.py $(margin_args) --margins $(CORR_DIR)/fault/stage_margins.txt \
		--work $(CORR_DIR)/fault/margins > $(CORR_DIR)/fault/stage_margins.log 2>&1
	grep "STAGE MARGINS FAIL: clock tree: .* meeting the margin of 10.0 ps" $(CORR_DIR)/fault/stage_margins.log
	@echo "the stage margin check fails on the flow's first repair margins, as it must"
