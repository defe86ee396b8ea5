# Scan shift is off in functional operation, so the scan multiplexers and the
# clock gates' test enables are held at their functional setting.
set_case_analysis 0 [get_ports scan_en]

source constraints/engine.sdc

# scan data
# With scan_en held at 0 every scan-data pin sits behind a multiplexer that
# passes functional data, as the project's scan check shows on the netlist
# (make scan-inputs). The scan cells keep setup checks on those pins all the
# same, so setup into them is removed in this mode. Hold stays, and shift
# mode times them, with the scan ports at their shift budget. A chain that
# passes from one clock to the other keeps the crossing's bound, so each
# clock's scan-data pins are taken from that clock alone. Before scan is
# inserted there is nothing to remove.
set scan_data(clk) {}
set scan_data(ring_clk) {}
foreach pin [get_pins -quiet -hierarchical */SI] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    foreach clock [get_property $clock_pin clocks] {
        lappend scan_data([get_name $clock]) $pin
    }
}
foreach clock {clk ring_clk} {
    if {[llength $scan_data($clock)]} {
        set_false_path -setup -from [get_clocks $clock] -to $scan_data($clock)
    }
}
