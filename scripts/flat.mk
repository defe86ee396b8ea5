# Flat timing and clock arrival across the hierarchy: the routed cluster with
# every engine read from its own netlist and parasitics. Sign-off times the
# cluster with the engine's timing views, so it sees neither the paths inside
# the engines nor their registers' clock arrival.
.PHONY: flat-timing flat-clock flat-fault

FLAT_DIR := build/flat
FLAT_CLUSTER ?= build/cluster/6_final
FLAT_ENGINE ?= build/engine/6_final
flat_inputs = $(FLAT_CLUSTER).v $(FLAT_CLUSTER).spef $(FLAT_ENGINE).v $(FLAT_ENGINE).spef
flat_env = TECH=build/cluster/tech.tcl SPEF_WARNINGS_ALLOWED='$(PNR_SPEF_SUMMED)' \
	CLUSTER_NETLIST=$(FLAT_CLUSTER).v CLUSTER_SPEF=$(FLAT_CLUSTER).spef \
	ENGINE_NETLIST=$(FLAT_ENGINE).v ENGINE_SPEF=$(FLAT_ENGINE).spef

# one session for each mode and corner: setup at slow, hold at slow and fast
flat-timing: $(flat_inputs)
	@mkdir -p $(FLAT_DIR)
	sha256sum $(flat_inputs) | tee $(FLAT_DIR)/timing_inputs.sha256
	@status=0; \
	for run in func_slow func_fast shift_slow shift_fast; do \
		log=$(FLAT_DIR)/timing_$$run.log; \
		$(flat_env) REPORT_DIR=$(FLAT_DIR)/reports MODE=$${run%_*} CORNER=$${run#*_} $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		echo "$$run:"; \
		grep -E "^(setup|hold|session) |^parasitics:" $$log; \
		grep "^FLAT TIMING " $$log || { tail -5 $$log; status=1; }; \
		! grep -E '$(PNR_UNMATCHED)' $$log || status=1; \
	done; \
	exit $$status

# clock arrival of the functional mode at both corners
flat-clock: $(flat_inputs)
	@mkdir -p $(FLAT_DIR)
	sha256sum $(flat_inputs) | tee $(FLAT_DIR)/clock_inputs.sha256
	@status=0; \
	for corner in slow fast; do \
		log=$(FLAT_DIR)/clock_func_$$corner.log; \
		$(flat_env) REPORT_DIR=$(FLAT_DIR)/reports MODE=func CORNER=$$corner $(PNR) scripts/flat_clock.tcl > $$log 2>&1 || status=1; \
		grep -E "^(clk|ring_clk) at|^  (insertion|top share) " $$log; \
		grep "^FLAT CLOCK " $$log || { tail -5 $$log; status=1; }; \
		! grep -E '$(PNR_UNMATCHED)' $$log || status=1; \
	done; \
	exit $$status

# Both checks must fail on an engine whose clk pin net carries a raised
# capacitance, given to one instance, and the timing check also on top-level
# parasitics that lack one net. The clock check must also fail with the same
# raise on that engine's ring_clk pin net. The added 0.4 pF delays that
# engine's clk by about 150 ps at the fast corner, and its ring_clk by about
# 120 ps.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
FLAT_FAULT_ENGINE := u_engine5
FLAT_FAULT_CAP := 0.4

$(FLAT_FAULT_DIR)/engine_clk.spef $(FLAT_FAULT_DIR)/engine_ring_clk.spef: $(FLAT_FAULT_DIR)/engine_%.spef: $(FLAT_ENGINE).spef scripts/flat.mk
	@mkdir -p $(@D)
	awk -v added=$(FLAT_FAULT_CAP) -v port=$* ' \
		$$2 == port && $$1 ~ /^\*[0-9]+$$/ && !net { net = $$1 } \
		$$1 == "*D_NET" { inside = ($$2 == net); if (inside) { $$3 += added; found = 1 } } \
		inside && $$2 == net ":1" && NF == 3 { $$3 += added } \
		{ print } \
		END { if (!found) exit 1 }' $< > $@

$(FLAT_FAULT_DIR)/cluster_missing_net.spef: $(FLAT_CLUSTER).spef scripts/flat.mk
	@mkdir -p $(@D)
	awk '$$1 == "*D_NET" { count++; skip = (count == 100) } skip && $$1 == "*END" { skip = 0; next } !skip { print }' $< > $@

flat-fault: $(flat_inputs) $(FLAT_FAULT_DIR)/engine_clk.spef $(FLAT_FAULT_DIR)/engine_ring_clk.spef \
	$(FLAT_FAULT_DIR)/cluster_missing_net.spef
	! $(flat_env) REPORT_DIR=$(FLAT_FAULT_DIR)/reports ENGINE_SPEF_$(FLAT_FAULT_ENGINE)=$(FLAT_FAULT_DIR)/engine_clk.spef \
		MODE=func CORNER=fast $(PNR) scripts/flat_timing.tcl > $(FLAT_FAULT_DIR)/timing_clock.log 2>&1
	grep "^FLAT TIMING FAIL: negative slack .*hold top_to_engine" $(FLAT_FAULT_DIR)/timing_clock.log
	! $(flat_env) REPORT_DIR=$(FLAT_FAULT_DIR)/reports ENGINE_SPEF_$(FLAT_FAULT_ENGINE)=$(FLAT_FAULT_DIR)/engine_clk.spef \
		MODE=func CORNER=fast $(PNR) scripts/flat_clock.tcl > $(FLAT_FAULT_DIR)/clock_clk.log 2>&1
	grep -E "^FLAT CLOCK FAIL: (.*, )?clk skew" $(FLAT_FAULT_DIR)/clock_clk.log
	! $(flat_env) REPORT_DIR=$(FLAT_FAULT_DIR)/reports_ring_clk ENGINE_SPEF_$(FLAT_FAULT_ENGINE)=$(FLAT_FAULT_DIR)/engine_ring_clk.spef \
		MODE=func CORNER=fast $(PNR) scripts/flat_clock.tcl > $(FLAT_FAULT_DIR)/clock_ring_clk.log 2>&1
	grep -E "^FLAT CLOCK FAIL: (.*, )?ring_clk skew" $(FLAT_FAULT_DIR)/clock_ring_clk.log
	! $(flat_env) REPORT_DIR=$(FLAT_FAULT_DIR)/reports CLUSTER_SPEF=$(FLAT_FAULT_DIR)/cluster_missing_net.spef \
		MODE=func CORNER=slow $(PNR) scripts/flat_timing.tcl > $(FLAT_FAULT_DIR)/timing_parasitics.log 2>&1
	grep "^FLAT TIMING FAIL: .* loaded nets have no parasitics" $(FLAT_FAULT_DIR)/timing_parasitics.log
	@echo "both flat checks fail on their bad inputs, as they must"
