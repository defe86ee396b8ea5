# The check of the written hand-off constraints must fail on the committed
# ones, which source other files and compute their port references.
.PHONY: handoff-sdc-fault

handoff-sdc-fault:
	! tclsh scripts/check_sdc.tcl constraints/engine_func.sdc > build/handoff_sdc_fault.log 2>&1
	grep 'HANDOFF SDC FAIL: constraints/engine_func.sdc: invalid command name "source"' build/handoff_sdc_fault.log
	! tclsh scripts/check_sdc.tcl constraints/cluster.sdc >> build/handoff_sdc_fault.log 2>&1
	grep 'HANDOFF SDC FAIL: constraints/cluster.sdc: invalid command name "if"' build/handoff_sdc_fault.log
	@echo "the hand-off constraint check fails on the committed constraints, as it must"
