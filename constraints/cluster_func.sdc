# Scan shift is off in functional operation, so the scan multiplexers and the
# clock gates' test enables are held at their functional setting.
set_case_analysis 0 [get_ports scan_en]

source constraints/cluster.sdc

# scan data
# With scan_en held at 0 every scan-data pin, of the top's flip-flops and of
# the engines' chains, sits behind a multiplexer that passes functional
# data, as the project's scan check shows on the netlists (make
# scan-inputs). The timing views and the scan cells keep setup checks on
# those pins all the same, so setup into them is removed in this mode. Hold
# stays, and shift mode times them. With the engines as hardened blocks their
# scan inputs are the pins; timed flat, their flip-flops' own.
set scan_data [get_pins -hierarchical */SI]
if {![get_property [get_cells u_engine0] is_hierarchical]} {
    set scan_data [concat $scan_data [get_pins {u_engine*/scan_in[*]}]]
}
set_false_path -setup -to $scan_data
