# The project's own checks on release 1.3: the revised engine in
# build/engine_rev2 and the top of release 1.2 around it in build/cluster_rev3.
# They are release 1.2's checks pointed at the new layouts, with the
# floorplan check of the revised engine, a check that the top is release
# 1.2's and a comparison of the port registers' clock arrival with release
# 1.1's engine.
.PHONY: hosting-rev3 hosting-rev3-fault own-checks-rev3 own-checks-rev3-fault cluster-rev3-frozen cluster-rev3-frozen-fault flat-rev3 \
	scan-shift-engine-rev2 scan-shift-cluster-rev3 scan-inputs-rev3 fourstate-rev3 slvt-share-rev3 handoff-timing-rev3 \
	check-floorplan-engine-rev2 check-floorplan-engine-rev2-fault port-arrivals-engine-rev2 port-arrivals-engine-rev2-fault

REV3_OWN_DIR ?= build/rev3/ownchecks
ERV2_ROUTED := $(ERV2)/6_final
ERV2_SCAN_CHAINS := $(ERV2)/reports/scan_chains.txt

OWN_CHECKS_REV3 := cluster-rev3-frozen flat-rev3 scan-shift-engine-rev2 scan-shift-cluster-rev3 scan-inputs-rev3 \
	fourstate-rev3 slvt-share-rev3 handoff-timing-rev3 check-floorplan-engine-rev2 port-arrivals-engine-rev2 \
	stage-margins-engine-rev2 hosting-rev3
own-checks-rev3:
	@status=0; \
	for check in $(OWN_CHECKS_REV3); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The checks that are new here must fail on their bad inputs. The others run
# the scripts of earlier releases' checks, whose fault targets stand beside
# them.
own-checks-rev3-fault: cluster-rev3-frozen-fault check-floorplan-engine-rev2-fault port-arrivals-engine-rev2-fault hosting-rev3-fault
	@echo "the new checks of release 1.3 fail on their bad inputs, as they must"

# The top's layout, netlist and parasitics must be those of release 1.2, and
# the comparison must fail on a copy of the layout with one cell moved.
cluster-rev3-frozen: $(CRV3_ROUTED)
	sha256sum $(REV2)/6_final.def $(REV2)/6_final.v $(REV2)/6_final.spef
	for view in def v spef; do cmp $(REV2)/6_final.$$view $(CRV3)/6_final.$$view || exit 1; done
	@echo "the top of release 1.3 is that of release 1.2"

cluster-rev3-frozen-fault: $(CRV3)/6_final.def
	@mkdir -p $(REV3_OWN_DIR)/frozen_fault
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \) / { sub(/ PLACED \( [0-9]+ /, " PLACED ( 0 "); done = 1 } { print }' \
		$< > $(REV3_OWN_DIR)/frozen_fault/6_final.def
	! cmp $(REV2)/6_final.def $(REV3_OWN_DIR)/frozen_fault/6_final.def
	@echo "the comparison fails on a layout with one cell moved, as it must"

# flat timing and clock arrival through the hierarchy, and no latch borrowing
flat-rev3: $(CRV3)/6_final.v $(CRV3)/6_final.spef $(ERV2_ROUTED).v $(ERV2_ROUTED).spef
	$(MAKE) --no-print-directory -k flat-timing flat-clock flat-latches FLAT_ENGINE=$(ERV2_ROUTED) \
		FLAT_CLUSTER=$(CRV3)/6_final FLAT_DIR=$(REV3_OWN_DIR)/flat

# Scan shift through the revised engine's 8 chains, in the order that the
# clock tree stage stitched again, and through the top's 32 chains, which are
# release 1.2's, with the revised engine in every u_engineN. The routed
# netlist is shifted, since its functional copy has no scan outputs.
scan-shift-engine-rev2: $(ERV2_ROUTED).v $(ERV2_SCAN_CHAINS)
	scripts/scan_shift.sh --level engine --netlist $(ERV2_ROUTED).v --chains $(ERV2_SCAN_CHAINS) \
		--out $(REV3_OWN_DIR)/scan --simulator "$(call SCAN_SIM,$(REV3_OWN_DIR)/scan)"

scan-shift-cluster-rev3: $(CRV3)/6_final.v $(ERV2_ROUTED).v $(ERV2_SCAN_CHAINS)
	$(MAKE) --no-print-directory scan-shift-cluster SCAN_NETLIST=$(CRV3)/6_final.v SCAN_CHAINS=$(REV2_SCAN_CHAINS) \
		SCAN_BLOCK=$(ERV2_ROUTED).v SCAN_BLOCK_CHAINS=$(ERV2_SCAN_CHAINS) SCAN_CLUSTER_DIR=$(REV3_OWN_DIR)/scan_cluster

scan-inputs-rev3: $(ERV2_ROUTED).v $(CRV3)/6_final.v
	python3 scripts/scan_inputs.py build/engine/tech.tcl ldpc_engine $(ERV2_ROUTED).v
	python3 scripts/scan_inputs.py build/cluster/tech.tcl ldpc_cluster $(CRV3)/6_final.v $(ERV2_ROUTED).v

# The RTL of both levels is release 1.1's, so the four-state runs are release
# 1.1's engine run and release 1.2's top run.
fourstate-rev3: eco1-src
	@status=0; \
	tools/fourstate.sh engine_eco1 || status=1; \
	tools/fourstate.sh cluster_rev2 || status=1; \
	exit $$status

slvt-share-rev3: $(ERV2_ROUTED).v $(CRV3)/6_final.v
	tclsh scripts/slvt_share.tcl build/engine/tech.tcl $(ERV2_ROUTED).v
	tclsh scripts/slvt_share.tcl build/cluster/tech.tcl $(CRV3)/6_final.v ldpc_engine=$(ERV2_ROUTED).v

# each level timed from its hand-off folder alone, the top with the revised engine's views
REV3_HANDOFF_TIMING_DIR := $(REV3_OWN_DIR)/handoff_timing
handoff-timing-rev3: engine-rev2-handoff cluster-rev3-handoff
	@mkdir -p $(REV3_HANDOFF_TIMING_DIR)
	@status=0; \
	for level in engine cluster; do \
		handoff=$(ERV2_HANDOFF); block=; \
		[ $$level = cluster ] && { handoff=$(CRV3)/handoff; block=$(ERV2_HANDOFF); }; \
		for run in func_slow func_fast shift_slow shift_fast; do \
			log=$(REV3_HANDOFF_TIMING_DIR)/$${level}_$$run.log; \
			TECH=build/$$level/tech.tcl LEVEL=$$level HANDOFF=$$handoff BLOCK_HANDOFF=$$block \
				REPORT_DIR=$(REV3_HANDOFF_TIMING_DIR)/reports MODE=$${run%_*} CORNER=$${run#*_} \
				$(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
			echo "$$level $$run:"; \
			grep -E "^(setup|hold) |^parasitics:" $$log; \
			grep "^HANDOFF TIMING " $$log || { tail -5 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# Floorplan and scan targets of the revised engine, by its settings. The
# clock tree stage stitches the chains again, so the routed database is
# checked as well as the placed one.
check-floorplan-engine-rev2: $(ERV2)/3_3_detail_place.odb $(ERV2)/6_final.odb
	$(ERV2_ENV) STAGE=3_3_detail_place $(PNR) scripts/check_floorplan.tcl
	$(ERV2_ENV) STAGE=6_final $(PNR) scripts/check_floorplan.tcl

# The check must fail on the release's faulty placement, u_chan_hi turned and
# cw_tvalid on the north edge, made from the revised engine's placement.
ERV2_FLOORPLAN_FAULT_DIR := $(REV3_OWN_DIR)/floorplan_fault
$(ERV2_FLOORPLAN_FAULT_DIR)/fault_floorplan.odb: $(ERV2)/3_3_detail_place.odb scripts/floorplan_fault.tcl
	@mkdir -p $(@D)
	ln -sf $(abspath $<) $(@D)/3_3_detail_place.odb
	$(ERV2_ENV) BUILD_DIR=$(@D) STAGE=3_3_detail_place $(PNR) scripts/floorplan_fault.tcl > $(@D)/fault_floorplan.log 2>&1 \
		|| (tail -20 $(@D)/fault_floorplan.log; rm -f $@; false)
check-floorplan-engine-rev2-fault: $(ERV2_FLOORPLAN_FAULT_DIR)/fault_floorplan.odb
	! $(ERV2_ENV) BUILD_DIR=$(ERV2_FLOORPLAN_FAULT_DIR) STAGE=fault_floorplan $(PNR) scripts/check_floorplan.tcl \
		> $(ERV2_FLOORPLAN_FAULT_DIR)/fault_floorplan_check.log 2>&1
	grep -q "FAIL macros: u_chan_hi" $(ERV2_FLOORPLAN_FAULT_DIR)/fault_floorplan_check.log
	grep -q "FAIL pins: pin cw_tvalid" $(ERV2_FLOORPLAN_FAULT_DIR)/fault_floorplan_check.log
	@echo "the floorplan check of the revised engine fails on the faulty placement, as it must"

# Clock arrival at the registers behind the inputs and ahead of the outputs,
# release 1.1's engine against the revised one at both corners. The top of
# release 1.2 closed its port paths against release 1.1's arrivals, so a port
# group's mean must stay within 10 ps of them.
PORT_ARRIVALS_DIR := $(REV3_OWN_DIR)/port_arrivals
PORT_ARRIVALS_ENGINES := $(foreach engine,eco1 rev2,$(foreach corner,slow fast,$(PORT_ARRIVALS_DIR)/engine_$(engine)_$(corner).txt))
port_arrivals_folder = $(if $(filter engine_eco1_%,$(1)),$(ECO1)/engine,$(ERV2))

$(filter %eco1_slow.txt %eco1_fast.txt,$(PORT_ARRIVALS_ENGINES)): $(ECO1_ENGINE_ROUTED).odb $(ECO1_ENGINE_ROUTED).spef
$(filter %rev2_slow.txt %rev2_fast.txt,$(PORT_ARRIVALS_ENGINES)): $(ERV2_ROUTED).odb $(ERV2_ROUTED).spef
$(PORT_ARRIVALS_ENGINES): scripts/port_arrivals.tcl
	@mkdir -p $(@D)
	LEVEL=engine TOP=ldpc_engine BUILD_DIR=$(call port_arrivals_folder,$(@F)) TECH=build/engine/tech.tcl \
		SDC=constraints/engine_flow.sdc BLOCK_DIR= CORNER=$(lastword $(subst _, ,$(basename $(@F)))) ARRIVALS=$@.new \
		$(PNR) scripts/port_arrivals.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); rm -f $@.new; false)
	@! grep -E '$(PNR_UNMATCHED)' $(@:.txt=.log) || (echo "$@: a constraint matches nothing"; rm -f $@.new; false)
	mv $@.new $@

port-arrivals-engine-rev2: $(PORT_ARRIVALS_ENGINES) scripts/port_arrivals.py
	@status=0; \
	for corner in slow fast; do \
		echo "$$corner corner:"; \
		python3 scripts/port_arrivals.py $(PORT_ARRIVALS_DIR)/engine_eco1_$$corner.txt \
			$(PORT_ARRIVALS_DIR)/engine_rev2_$$corner.txt || status=1; \
	done; \
	exit $$status

# The comparison must fail on the revised arrivals moved by 15 ps, on a line
# that it cannot read and on an empty file.
PORT_ARRIVALS_FAULT_DIR := $(PORT_ARRIVALS_DIR)/fault
port-arrivals-engine-rev2-fault: $(PORT_ARRIVALS_DIR)/engine_eco1_slow.txt $(PORT_ARRIVALS_DIR)/engine_rev2_slow.txt scripts/port_arrivals.py
	@mkdir -p $(PORT_ARRIVALS_FAULT_DIR)
	awk '$$1 == "port" && $$5 == "arrival" { $$6 = sprintf("%.1f", $$6 + 15) } { print }' \
		$(PORT_ARRIVALS_DIR)/engine_rev2_slow.txt > $(PORT_ARRIVALS_FAULT_DIR)/moved.txt
	! python3 scripts/port_arrivals.py $(PORT_ARRIVALS_DIR)/engine_eco1_slow.txt $(PORT_ARRIVALS_FAULT_DIR)/moved.txt \
		> $(PORT_ARRIVALS_FAULT_DIR)/moved.log 2>&1
	grep "^PORT ARRIVALS FAIL: .* moved by" $(PORT_ARRIVALS_FAULT_DIR)/moved.log
	sed '2s/ arrival / at /' $(PORT_ARRIVALS_DIR)/engine_rev2_slow.txt > $(PORT_ARRIVALS_FAULT_DIR)/garbled.txt
	! python3 scripts/port_arrivals.py $(PORT_ARRIVALS_DIR)/engine_eco1_slow.txt $(PORT_ARRIVALS_FAULT_DIR)/garbled.txt \
		> $(PORT_ARRIVALS_FAULT_DIR)/garbled.log 2>&1
	grep "^PORT ARRIVALS FAIL: line 2 of .* is not understood" $(PORT_ARRIVALS_FAULT_DIR)/garbled.log
	: > $(PORT_ARRIVALS_FAULT_DIR)/empty.txt
	! python3 scripts/port_arrivals.py $(PORT_ARRIVALS_DIR)/engine_eco1_slow.txt $(PORT_ARRIVALS_FAULT_DIR)/empty.txt \
		> $(PORT_ARRIVALS_FAULT_DIR)/empty.log 2>&1
	grep "^PORT ARRIVALS FAIL: .*empty.txt is empty" $(PORT_ARRIVALS_FAULT_DIR)/empty.log
	@echo "the port arrival comparison fails on moved arrivals, an unreadable line and an empty file, as it must"

# Hold into every engine input of release 1.2's top, under the revised top's
# flow constraints, with release 1.1's views and with the revised engine's:
# each input keeps the hosting aim of 11.5 ps, or its release 1.1 slack where
# that was lower (design review G3). The check must fail on new slacks taken
# 20 ps lower.
REV3_HOSTING_DIR := $(REV3_OWN_DIR)/hosting
hosting_env = LEVEL=cluster TOP=ldpc_cluster BUILD_DIR=$(REV2) TECH=build/cluster/tech.tcl SDC=constraints/cluster_rev2_flow.sdc
$(REV3_HOSTING_DIR)/top_hold_rev2.txt: $(REV2)/6_final.odb $(REV2)/6_final.spef $(ERV2_VIEWS) flow/engine_rev2/top_hold.tcl
	@mkdir -p $(@D)
	$(hosting_env) BLOCK_DIR=$(ERV2_HANDOFF) TOP_HOLD=$@ $(PNR) flow/engine_rev2/top_hold.tcl > $(@D)/top_hold_rev2.log 2>&1 \
		|| (tail -20 $(@D)/top_hold_rev2.log; rm -f $@; false)

hosting-rev3: $(ERV2)/top_hold.txt $(REV3_HOSTING_DIR)/top_hold_rev2.txt scripts/hosting_check.py
	python3 scripts/hosting_check.py $(ERV2)/top_hold.txt $(REV3_HOSTING_DIR)/top_hold_rev2.txt

hosting-rev3-fault: $(ERV2)/top_hold.txt $(REV3_HOSTING_DIR)/top_hold_rev2.txt scripts/hosting_check.py
	awk '{ printf "%s %.2f\n", $$1, $$2 - 20 }' $(REV3_HOSTING_DIR)/top_hold_rev2.txt > $(REV3_HOSTING_DIR)/fault_top_hold.txt
	! python3 scripts/hosting_check.py $(ERV2)/top_hold.txt $(REV3_HOSTING_DIR)/fault_top_hold.txt > $(REV3_HOSTING_DIR)/fault.log 2>&1
	grep "^HOSTING FAIL: .* inputs under min" $(REV3_HOSTING_DIR)/fault.log
	@echo "the hosting check fails on slacks 20 ps lower, as it must"

# The SRAM clocks of the revised engine against its mean register arrival at
# SS, with the worst setup into and out of each SRAM (specification, section
# "SRAM clocks"). A table, not a check.
.PHONY: sram-clocks-engine-rev2
sram-clocks-engine-rev2: $(ERV2_ROUTED).odb $(ERV2_ROUTED).spef scripts/sram_clocks.tcl
	@mkdir -p $(REV3_OWN_DIR)
	LEVEL=engine TOP=ldpc_engine BUILD_DIR=$(ERV2) TECH=build/engine/tech.tcl SDC=constraints/engine_flow.sdc BLOCK_DIR= \
		SRAM_CLOCKS=$(REV3_OWN_DIR)/sram_clocks.txt $(PNR) scripts/sram_clocks.tcl > $(REV3_OWN_DIR)/sram_clocks.log 2>&1 \
		|| (tail -20 $(REV3_OWN_DIR)/sram_clocks.log; false)
	cat $(REV3_OWN_DIR)/sram_clocks.txt
