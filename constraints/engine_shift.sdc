# The tester shifts at 100 MHz, so scan_en holds every scan flip-flop on its
# scan input and keeps each clock gate open.
set_case_analysis 1 [get_ports scan_en]

set clk_period 10000

# The neighbouring chain cells take half of each shift cycle on either side.
set scan_port_delay 5000
source constraints/engine.sdc
