# Each level timed from its hand-off folder alone, as the integrator gets it:
# netlist, parasitics and the numeric constraints of the corner, the kit's
# views and, at the cluster, the engine's LEF and timing views. Both modes,
# setup and hold at the slow and at the fast corner, one session each.
# OpenROAD's timer (HANDOFF_TIMER='openroad -no_init -exit') reads the same
# folders, but it drops the clock through every clock gate in shift mode,
# where the kit's gate model makes that arc conditional on the test enable.
.PHONY: handoff-timing handoff-sdc-compare handoff-sdc-fault handoff-timing-fault handoff-compare-fault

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

# The numeric constraints of a corner must give every data port the setup
# and hold slack that the reference-pin form gives at that corner. OpenROAD's
# timer reads -reference_pin as sign-off does, with the register's late clock
# arrival for -max and its early one for -min and no reconvergence credit.
# The arrivals folded into the numbers are taken by the flow's own timer and
# differ from OpenROAD's by up to 0.11 ps (the cluster's ring register at FF),
# hence the limit. The engine's shift mode is not compared: its clk reference register
# sits behind a clock gate whose arc OpenROAD drops while scan_en is 1, so that
# the reference-pin form leaves every clk port of that mode untimed there.
HANDOFF_COMPARE_DIR ?= build/handoff_compare
HANDOFF_COMPARE_TIMER ?= openroad -no_init -exit
HANDOFF_COMPARE_LIMIT ?= 0.2

handoff_ports = TECH=build/$(1)/tech.tcl LEVEL=$(1) HANDOFF=build/$(1)/handoff BLOCK_HANDOFF=$(BLOCK_DIR_$(1)) \
	REPORT_DIR=$(HANDOFF_COMPARE_DIR)/reports MODE=$(2) CORNER=$(3) SDC=build/$(1)/handoff/constraints/$(1)_$(2)_$(4).sdc \
	PORT_SLACKS=$(HANDOFF_COMPARE_DIR)/$(1)_$(2)_$(3)_$(4).txt $(HANDOFF_COMPARE_TIMER) scripts/handoff_ports.tcl \
	> $(HANDOFF_COMPARE_DIR)/$(1)_$(2)_$(3)_$(4).log 2>&1

handoff-sdc-compare: engine-handoff cluster-handoff build/engine/tech.tcl build/cluster/tech.tcl
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@status=0; \
	$(foreach level,engine cluster,$(foreach mode,func shift,$(foreach corner,slow fast, \
	echo "$(level) $(mode) $(corner):"; \
	$(if $(filter engine_shift,$(level)_$(mode)),echo "not compared: its clk reference register sits behind a clock gate";, \
	{ $(call handoff_ports,$(level),$(mode),$(corner),reference_pin) && \
	$(call handoff_ports,$(level),$(mode),$(corner),$(corner)) && \
	tclsh scripts/compare_ports.tcl $(HANDOFF_COMPARE_LIMIT) $(HANDOFF_COMPARE_DIR)/$(level)_$(mode)_$(corner)_reference_pin.txt \
		$(HANDOFF_COMPARE_DIR)/$(level)_$(mode)_$(corner)_$(corner).txt; } || status=1;)))) \
	exit $$status

# The comparison must fail where the fast corner's numbers are timed at the
# slow corner.
handoff-compare-fault: engine-handoff build/engine/tech.tcl
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	$(call handoff_ports,engine,func,slow,reference_pin)
	$(call handoff_ports,engine,func,slow,fast)
	! tclsh scripts/compare_ports.tcl $(HANDOFF_COMPARE_LIMIT) $(HANDOFF_COMPARE_DIR)/engine_func_slow_reference_pin.txt \
		$(HANDOFF_COMPARE_DIR)/engine_func_slow_fast.txt > $(HANDOFF_COMPARE_DIR)/fault.log 2>&1
	grep "PORT SLACKS FAIL: .* differ by more than" $(HANDOFF_COMPARE_DIR)/fault.log
	@echo "the port slack comparison fails on the other corner's numbers, as it must"

# The check of the written hand-off constraints must fail on the committed
# ones, which source other files and compute their port references, and with
# -numeric on the reference-pin form.
HANDOFF_REFERENCE_SDC := build/engine/handoff/constraints/engine_func_reference_pin.sdc
handoff-sdc-fault: $(HANDOFF_REFERENCE_SDC)
	! tclsh scripts/check_sdc.tcl constraints/engine_func.sdc > build/handoff_sdc_fault.log 2>&1
	grep 'HANDOFF SDC FAIL: constraints/engine_func.sdc: invalid command name "source"' build/handoff_sdc_fault.log
	! tclsh scripts/check_sdc.tcl constraints/cluster.sdc >> build/handoff_sdc_fault.log 2>&1
	grep 'HANDOFF SDC FAIL: constraints/cluster.sdc: invalid command name "if"' build/handoff_sdc_fault.log
	! tclsh scripts/check_sdc.tcl -numeric $(HANDOFF_REFERENCE_SDC) >> build/handoff_sdc_fault.log 2>&1
	grep 'HANDOFF SDC FAIL: $(HANDOFF_REFERENCE_SDC): set_input_delay names a reference pin' build/handoff_sdc_fault.log
	@echo "the hand-off constraint check fails on the committed constraints and on a reference pin, as it must"

# The timing check must fail on a folder whose constraints ask for a 900 ps
# clock and on one whose parasitics lack a loaded net.
HANDOFF_FAULT_DIR := $(HANDOFF_TIMING_DIR)/fault
HANDOFF_ENGINE := build/engine/handoff

$(HANDOFF_FAULT_DIR)/period/constraints/engine_func_slow.sdc: $(HANDOFF_ENGINE)/constraints/engine_func_slow.sdc
	@mkdir -p $(@D)
	ln -sf $(abspath $(HANDOFF_ENGINE)/ldpc_engine.v $(HANDOFF_ENGINE)/ldpc_engine.spef) $(HANDOFF_FAULT_DIR)/period
	sed 's/^create_clock -name clk -period 1000.0000 /create_clock -name clk -period 900.0000 /' $< > $@
	grep -q "^create_clock -name clk -period 900.0000 " $@

$(HANDOFF_FAULT_DIR)/parasitics/ldpc_engine.spef: $(HANDOFF_ENGINE)/ldpc_engine.spef
	@mkdir -p $(@D)/constraints
	ln -sf $(abspath $(HANDOFF_ENGINE)/ldpc_engine.v) $(@D)
	ln -sf $(abspath $(HANDOFF_ENGINE)/constraints/engine_func_slow.sdc) $(@D)/constraints
	awk '$$1 == "*D_NET" { count++; skip = (count == 100) } skip && $$1 == "*END" { skip = 0; next } !skip { print }' $< > $@

handoff-timing-fault: $(HANDOFF_FAULT_DIR)/period/constraints/engine_func_slow.sdc $(HANDOFF_FAULT_DIR)/parasitics/ldpc_engine.spef build/engine/tech.tcl
	! TECH=build/engine/tech.tcl LEVEL=engine HANDOFF=$(HANDOFF_FAULT_DIR)/period REPORT_DIR=$(HANDOFF_FAULT_DIR)/reports \
		MODE=func CORNER=slow $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF_FAULT_DIR)/period.log 2>&1
	grep "^HANDOFF TIMING FAIL: negative slack in func at the slow corner: setup" $(HANDOFF_FAULT_DIR)/period.log
	! TECH=build/engine/tech.tcl LEVEL=engine HANDOFF=$(HANDOFF_FAULT_DIR)/parasitics REPORT_DIR=$(HANDOFF_FAULT_DIR)/reports \
		MODE=func CORNER=slow $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF_FAULT_DIR)/parasitics.log 2>&1
	grep "^HANDOFF TIMING FAIL: .* loaded nets have no parasitics" $(HANDOFF_FAULT_DIR)/parasitics.log
	@echo "the hand-off timing check fails on both bad folders, as it must"
