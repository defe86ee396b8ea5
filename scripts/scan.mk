# scan shift through the cluster's chains, with the routed engine in every u_engineN
.PHONY: scan-shift-cluster scan-shift-cluster-fault
SCAN_CLUSTER_STAGE ?= 3_3_detail_place
SCAN_BLOCK_STAGE ?= 6_final
SCAN_NETLIST = build/cluster/$(SCAN_CLUSTER_STAGE).v
SCAN_CHAINS = build/cluster/reports/scan_chains.txt
SCAN_BLOCK = build/engine/$(SCAN_BLOCK_STAGE).v
SCAN_BLOCK_CHAINS = build/engine/reports/scan_chains.txt
SCAN_CLUSTER_DIR = build/ownchecks/scan_cluster
SCAN_TIME_LIMIT = 900
SCAN_SIM = $(SIM_NETLIST) --cache $(1)/cache
SCAN_CLUSTER_ARGS = --level cluster --netlist $(SCAN_NETLIST) --block $(SCAN_BLOCK) \
	--block-chains $(SCAN_BLOCK_CHAINS) --time-limit $(SCAN_TIME_LIMIT)

# The engine's chains are shifted alone first, so that a miss at the cluster
# can only come from the top or from the way the chains are joined.
scan-shift-cluster: build/cluster/$(SCAN_CLUSTER_STAGE)_functional.v build/engine/$(SCAN_BLOCK_STAGE)_functional.v
	scripts/scan_shift.sh --level engine --netlist $(SCAN_BLOCK) --chains $(SCAN_BLOCK_CHAINS) \
		--out $(SCAN_CLUSTER_DIR)/engine --time-limit $(SCAN_TIME_LIMIT) \
		--simulator "$(call SCAN_SIM,$(SCAN_CLUSTER_DIR)/engine)"
	scripts/scan_shift.sh $(SCAN_CLUSTER_ARGS) --chains $(SCAN_CHAINS) --out $(SCAN_CLUSTER_DIR)/cluster \
		--simulator "$(call SCAN_SIM,$(SCAN_CLUSTER_DIR)/cluster)"

# Bad input, in one run: the last engine chain of chain 5 tied to 0 at its
# u_engineN pin, and a chain report that gives chain 9 one top flip-flop too many.
scan-shift-cluster-fault: build/cluster/$(SCAN_CLUSTER_STAGE)_functional.v build/engine/$(SCAN_BLOCK_STAGE)_functional.v
	@mkdir -p $(SCAN_CLUSTER_DIR)
	awk '/^chain 9: / { count = $$3 + 1; sub(/^chain 9: [0-9]+/, "chain 9: " count) } { print }' \
		$(SCAN_CHAINS) > $(SCAN_CLUSTER_DIR)/fault_scan_chains.txt
	! scripts/scan_shift.sh $(SCAN_CLUSTER_ARGS) --chains $(SCAN_CLUSTER_DIR)/fault_scan_chains.txt \
		--break-chain 5 --out $(SCAN_CLUSTER_DIR)/fault --simulator "$(call SCAN_SIM,$(SCAN_CLUSTER_DIR)/fault)" \
		> $(SCAN_CLUSTER_DIR)/fault.log 2>&1
	grep "scan shift: u_engine[0-9]* scan_in\[[0-9]*\] tied to 0" $(SCAN_CLUSTER_DIR)/fault.log
	grep "SCAN chain 5: .* bits differ" $(SCAN_CLUSTER_DIR)/fault.log
	grep "SCAN chain 9: .* bits differ" $(SCAN_CLUSTER_DIR)/fault.log
	grep "SCAN SHIFT FAIL: 2 of 32 chains" $(SCAN_CLUSTER_DIR)/fault.log
	@echo "the cluster scan shift fails on the broken chain and the long report, as it must"
