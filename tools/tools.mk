# Tools of the flow. Every command line that names one of them stands here.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# synthesis: tech, top, sources, constraints, output folder, black box view
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route: one stage script, run from the project's root
PNR = $(PNR_TOOL) -exit

# equivalence of a netlist against the RTL, in that netlist's folder
EQUIV = tools/equiv.sh
# the same job for a netlist that an ECO changed, against the patched sources
EQUIV_ECO = tools/equiv_eco.sh

# Log lines of a constraint that matches nothing; a stage whose log has one fails.
PNR_UNMATCHED := STA-[0-9]+\] .*(not found\.|does nothing)
SYNTH_UNMATCHED := SDC-[0-9]+\]

# a report of the router's own after each stage's timing reports
export FLOW_REPORT_HOOK := tools/hooks/report_stage.tcl

# the router's own post-route repair and extraction options
export ROUTE_HOOK ?= tools/hooks/route.tcl

# the router's estimates by the extraction rules, its crosstalk cures turned
# off from the clock tree on, and its hold repair held to the ends that miss,
# for the revised top
export ESTIMATE_HOOK ?= tools/hooks/estimate.tcl
export NOISE_HOOK ?= tools/hooks/noise.tcl
export HOLD_HOOK ?= tools/hooks/hold.tcl

# gate-level simulation of a netlist: the kit's cell models without timing
SIM_NETLIST = $(SIM_TOOL) sim -nospecify --threads 8 --build-threads 8 --seed 1

# the router's warning that one net's entries in parasitics were added up,
# where an engine's scan_out is wired straight to its own scan_in
PNR_SPEF_SUMMED := STA-3280\]
