# The project's own checks on release 1.2's top, laid out again in
# build/rev2/cluster around release 1.1's routed engines. They are release
# 1.1's checks pointed at the new layout, with a check of the lockup latches
# beside flat timing and the floorplan check on the revision's settings.
.PHONY: own-checks-rev2 own-checks-rev2-fault flat-rev2 flat-latches flat-latches-fault scan-shift-cluster-rev2 \
	scan-inputs-rev2 fourstate-rev2 slvt-share-rev2 handoff-timing-rev2 check-floorplan-rev2 check-floorplan-rev2-fault \
	coupling-share-rev2

REV2_OWN_DIR ?= build/rev2/ownchecks
REV2_HANDOFF ?= $(REV2)/handoff
REV2_SCAN_CHAINS ?= $(REV2)/reports/scan_chains.txt

OWN_CHECKS_REV2 := flat-rev2 scan-shift-cluster-rev2 scan-inputs-rev2 fourstate-rev2 slvt-share-rev2 \
	handoff-timing-rev2 check-floorplan-rev2 stage-margins-rev2
own-checks-rev2:
	@status=0; \
	for check in $(OWN_CHECKS_REV2); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The checks that are new here must fail on their bad inputs. The others run
# the scripts of the release's checks, whose fault targets stand beside them.
own-checks-rev2-fault: flat-latches-fault check-floorplan-rev2-fault
	@echo "the latch and floorplan checks of the revised top fail on their bad inputs, as they must"

# flat timing and clock arrival through the hierarchy, and no latch borrowing
flat-rev2: $(REV2)/6_final.v $(REV2)/6_final.spef $(ECO1_ENGINE_ROUTED).v $(ECO1_ENGINE_ROUTED).spef
	$(MAKE) --no-print-directory -k flat-timing flat-clock flat-latches FLAT_ENGINE=$(ECO1_ENGINE_ROUTED) \
		FLAT_CLUSTER=$(REV2)/6_final FLAT_DIR=$(REV2_OWN_DIR)/flat

# Setup at the slow corner, in both modes, with every latch of the hierarchy
# read for borrowed time.
flat-latches: $(flat_inputs)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in func shift; do \
		log=$(FLAT_DIR)/latches_$${mode}_slow.log; \
		$(flat_env) REPORT_DIR=$(FLAT_DIR)/reports MODE=$$mode CORNER=slow $(PNR) scripts/flat_latches.tcl > $$log 2>&1 || status=1; \
		echo "$${mode}_slow:"; \
		grep -E "^[^/ ]+/D " $$log; \
		grep "^FLAT LATCHES " $$log || { tail -5 $$log; status=1; }; \
		! grep -E '$(PNR_UNMATCHED)' $$log || status=1; \
	done; \
	exit $$status

# The latch check must fail on the top of release 1.0, whose lockup latch
# borrows 21.3 ps in functional mode.
flat-latches-fault: FLAT_CLUSTER = build/cluster/6_final
flat-latches-fault: FLAT_ENGINE = build/engine/6_final
flat-latches-fault: build/cluster/6_final.odb build/engine/6_final.odb
	@mkdir -p $(FLAT_FAULT_DIR)
	! $(flat_env) REPORT_DIR=$(FLAT_FAULT_DIR)/reports MODE=func CORNER=slow $(PNR) scripts/flat_latches.tcl \
		> $(FLAT_FAULT_DIR)/latches_release.log 2>&1
	grep "^FLAT LATCHES FAIL: scan_lockup_ring/D borrows" $(FLAT_FAULT_DIR)/latches_release.log
	@echo "the latch check fails on the release top's borrowing latch, as it must"

# scan shift through the 32 chains, with release 1.1's engine in every u_engineN
scan-shift-cluster-rev2: $(REV2)/6_final.v $(ECO1_ENGINE_ROUTED)_functional.v
	$(MAKE) --no-print-directory scan-shift-cluster SCAN_NETLIST=$(REV2)/6_final.v SCAN_CHAINS=$(REV2_SCAN_CHAINS) \
		SCAN_BLOCK=$(ECO1_ENGINE_ROUTED).v SCAN_BLOCK_CHAINS=$(ECO1)/engine/reports/scan_chains.txt \
		SCAN_CLUSTER_DIR=$(REV2_OWN_DIR)/scan_cluster

scan-inputs-rev2: $(REV2)/6_final.v $(ECO1_ENGINE_ROUTED).v
	python3 scripts/scan_inputs.py build/cluster/tech.tcl ldpc_cluster $(REV2)/6_final.v $(ECO1_ENGINE_ROUTED).v

# The top's RTL is release 1.1's, so the four-state run reads release 1.1's
# sources under a name of its own.
fourstate-rev2: eco1-src
	tools/fourstate.sh cluster_rev2

slvt-share-rev2: $(REV2)/6_final.v $(ECO1_ENGINE_ROUTED).v
	tclsh scripts/slvt_share.tcl build/cluster/tech.tcl $(REV2)/6_final.v ldpc_engine=$(ECO1_ENGINE_ROUTED).v

# the top timed from its hand-off folder alone, with release 1.1's engine views
handoff-timing-rev2: rev2-handoff
	@mkdir -p $(REV2_OWN_DIR)/handoff_timing
	@status=0; \
	for run in func_slow func_fast shift_slow shift_fast; do \
		log=$(REV2_OWN_DIR)/handoff_timing/cluster_$$run.log; \
		TECH=build/cluster/tech.tcl LEVEL=cluster HANDOFF=$(REV2_HANDOFF) BLOCK_HANDOFF=$(ECO1_ENGINE_HANDOFF) \
			REPORT_DIR=$(REV2_OWN_DIR)/handoff_timing/reports MODE=$${run%_*} CORNER=$${run#*_} \
			$(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
		echo "cluster $$run:"; \
		grep -E "^(setup|hold) |^parasitics:" $$log; \
		grep "^HANDOFF TIMING " $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# Share of coupling capacitance on the routed bus nets, found again by the
# flow's own search on the final database, and on every signal net with wires
# on M6 or M7. It is a measurement without a limit, so it stays out of the
# list above.
REV2_COUPLING_DIR := $(REV2_OWN_DIR)/coupling
coupling-share-rev2: $(REV2)/6_final.odb $(REV2)/6_final.def $(REV2)/6_final.spef scripts/bus_nets.tcl scripts/coupling_share.py
	@mkdir -p $(REV2_COUPLING_DIR)
	rm -f $(REV2_COUPLING_DIR)/bus_nets.txt
	$(REV2_ENV) BUS_NETS_OUT=$(REV2_COUPLING_DIR)/bus_nets.txt $(PNR) scripts/bus_nets.tcl > $(REV2_COUPLING_DIR)/bus_nets.log 2>&1 \
		|| (tail -20 $(REV2_COUPLING_DIR)/bus_nets.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(REV2_COUPLING_DIR)/bus_nets.log || (echo "bus nets: a constraint matches nothing"; false)
	python3 scripts/coupling_share.py --def $(REV2)/6_final.def --spef $(REV2)/6_final.spef --nets $(REV2_COUPLING_DIR)/bus_nets.txt
	python3 scripts/coupling_share.py --def $(REV2)/6_final.def --spef $(REV2)/6_final.spef --layers M6,M7

# floorplan and scan targets of the placed top, by the revision's settings
check-floorplan-rev2: $(REV2)/3_3_detail_place.odb
	$(REV2_ENV) STAGE=3_3_detail_place $(PNR) scripts/check_floorplan.tcl

# The check must fail on a placement with an engine mirrored and a result pin
# on the south edge.
REV2_FAULT_DIR := $(REV2_OWN_DIR)/fault
$(REV2_FAULT_DIR)/fault_floorplan.odb: $(REV2)/3_3_detail_place.odb scripts/floorplan_fault_cluster.tcl
	@mkdir -p $(@D)
	FAULT_DB=$< FAULT_OUT=$@ $(PNR) scripts/floorplan_fault_cluster.tcl > $(REV2_FAULT_DIR)/fault_floorplan.log 2>&1 \
		|| (tail -20 $(REV2_FAULT_DIR)/fault_floorplan.log; rm -f $@; false)
check-floorplan-rev2-fault: $(REV2_FAULT_DIR)/fault_floorplan.odb
	! $(REV2_ENV) BUILD_DIR=$(REV2_FAULT_DIR) STAGE=fault_floorplan $(PNR) scripts/check_floorplan.tcl \
		> $(REV2_FAULT_DIR)/fault_floorplan_check.log 2>&1
	grep -q "FAIL macros: u_engine5 is in MX, not R0" $(REV2_FAULT_DIR)/fault_floorplan_check.log
	grep -q "FAIL pins: pin res_tvalid .* is not on the north edge" $(REV2_FAULT_DIR)/fault_floorplan_check.log
	@echo "the floorplan check of the revised top fails on the faulty placement, as it must"
