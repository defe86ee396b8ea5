# Each level timed from its hand-off folder alone, as the integrator gets it:
# netlist, parasitics and constraints of the folder, the kit's views and, at
# the cluster, the engine's LEF and timing views. Both modes, setup and hold
# at the slow and at the fast corner, one session each.
# OpenROAD's timer (HANDOFF_TIMER='openroad -no_init -exit') reads the same
# folders, but it drops the clock through every clock gate in shift mode,
# where the kit's gate model makes that arc conditional on the test enable.
.PHONY: handoff-timing handoff-sdc-fault handoff-timing-fault

HANDOFF_TIMING_DIR ?= build/handoff_timing
HANDOFF_TIMER ?= $(PNR)

handoff-timing: engine-handoff cluster-handoff build/engine/tech.tcl build/cluster/tech.tcl
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@status=0; \
	$(foreach level,engine cluster,for run in func_slow func_fast shift_slow shift_fast; do \
		log=$(HANDOFF_TIMING_DIR)/$(level)_$$run.log; \
		TECH=build/$(level)/tech.tcl LEVEL=$(level) HANDOFF=build/$(level)/handoff BLOCK_HANDOFF=$(BLOCK_DIR_$(level)) \
			REPORT_DIR=$(HANDOFF_TIMING_DIR)/reports MODE=$${run%_*} CORNER=$${run#*_} \
			$(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
		echo "$(level) $$run:"; \
		grep -E "^(setup|hold) |^parasitics:" $$log; \
		grep "^HANDOFF TIMING " $$log || { tail -5 $$log; status=1; }; \
	done;) \
	exit $$status

# The check of the written hand-off constraints must fail on the committed
# ones, which source other files and compute their port references.
handoff-sdc-fault:
	! tclsh scripts/check_sdc.tcl constraints/engine_func.sdc > build/handoff_sdc_fault.log 2>&1
	grep 'HANDOFF SDC FAIL: constraints/engine_func.sdc: invalid command name "source"' build/handoff_sdc_fault.log
	! tclsh scripts/check_sdc.tcl constraints/cluster.sdc >> build/handoff_sdc_fault.log 2>&1
	grep 'HANDOFF SDC FAIL: constraints/cluster.sdc: invalid command name "if"' build/handoff_sdc_fault.log
	@echo "the hand-off constraint check fails on the committed constraints, as it must"

# The timing check must fail on a folder whose constraints ask for a 900 ps
# clock and on one whose parasitics lack a loaded net.
HANDOFF_FAULT_DIR := $(HANDOFF_TIMING_DIR)/fault
HANDOFF_ENGINE := build/engine/handoff

$(HANDOFF_FAULT_DIR)/period/constraints/engine_func.sdc: $(HANDOFF_ENGINE)/constraints/engine_func.sdc
	@mkdir -p $(@D)
	ln -sf $(abspath $(HANDOFF_ENGINE)/ldpc_engine.v $(HANDOFF_ENGINE)/ldpc_engine.spef) $(HANDOFF_FAULT_DIR)/period
	sed 's/^create_clock -name clk -period 1000.0000 /create_clock -name clk -period 900.0000 /' $< > $@
	grep -q "^create_clock -name clk -period 900.0000 " $@

$(HANDOFF_FAULT_DIR)/parasitics/ldpc_engine.spef: $(HANDOFF_ENGINE)/ldpc_engine.spef
	@mkdir -p $(@D)/constraints
	ln -sf $(abspath $(HANDOFF_ENGINE)/ldpc_engine.v) $(@D)
	ln -sf $(abspath $(HANDOFF_ENGINE)/constraints/engine_func.sdc) $(@D)/constraints
	awk '$$1 == "*D_NET" { count++; skip = (count == 100) } skip && $$1 == "*END" { skip = 0; next } !skip { print }' $< > $@

handoff-timing-fault: $(HANDOFF_FAULT_DIR)/period/constraints/engine_func.sdc $(HANDOFF_FAULT_DIR)/parasitics/ldpc_engine.spef build/engine/tech.tcl
	! TECH=build/engine/tech.tcl LEVEL=engine HANDOFF=$(HANDOFF_FAULT_DIR)/period REPORT_DIR=$(HANDOFF_FAULT_DIR)/reports \
		MODE=func CORNER=slow $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF_FAULT_DIR)/period.log 2>&1
	grep "^HANDOFF TIMING FAIL: negative slack in func at the slow corner: setup" $(HANDOFF_FAULT_DIR)/period.log
	! TECH=build/engine/tech.tcl LEVEL=engine HANDOFF=$(HANDOFF_FAULT_DIR)/parasitics REPORT_DIR=$(HANDOFF_FAULT_DIR)/reports \
		MODE=func CORNER=slow $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF_FAULT_DIR)/parasitics.log 2>&1
	grep "^HANDOFF TIMING FAIL: .* loaded nets have no parasitics" $(HANDOFF_FAULT_DIR)/parasitics.log
	@echo "the hand-off timing check fails on both bad folders, as it must"
