# make passes TECH, CORNER, MODE, CLUSTER_NETLIST, CLUSTER_SPEF, ENGINE_NETLIST,
# ENGINE_SPEF, REPORT_DIR and SPEF_WARNINGS_ALLOWED. ENGINE_SPEF_<instance>,
# where set, gives that engine parasitics of its own.

set started [clock milliseconds]
if {![info exists check]} {
    set check "FLAT TIMING"
}
proc fail {text} {
    puts "$::check FAIL: $text"
    exit 1
}
proc need_file {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

source $::env(TECH)
set_thread_count 8
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set sdc constraints/cluster_$mode.sdc
foreach path [list $::env(CLUSTER_NETLIST) $::env(ENGINE_NETLIST) $::env(CLUSTER_SPEF) $::env(ENGINE_SPEF) $sdc] {
    need_file $path
}

# libraries of one corner
if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
}
define_corners $corner
foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty -corner $corner $lib
}

# netlists of both levels
foreach netlist [list $::env(ENGINE_NETLIST) $::env(CLUSTER_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        fail "$netlist does not read: $message"
    }
}
if {[catch {link_design -no_black_boxes ldpc_cluster} linked] || $linked != 1} {
    fail "ldpc_cluster does not link: $linked"
}
set engines [lsort [lmap cell [get_cells -quiet -filter "ref_name == ldpc_engine" *] { get_full_name $cell }]]
if {[llength $engines] != 8} {
    fail "the cluster netlist holds [llength $engines] instances of ldpc_engine, not 8"
}

# parasitics of both levels
# The single ASAP7 extraction model serves both corners, so the slow corner
# reads the same files as the fast one. Every warning while they are read
# fails, but for those that SPEF_WARNINGS_ALLOWED matches: where an engine's
# port net meets another port of the same engine at the top, as the scan
# chains do, the entries of both add up, and the tool says so.
set allowed_warnings {}
if {[info exists ::env(SPEF_WARNINGS_ALLOWED)]} {
    set allowed_warnings $::env(SPEF_WARNINGS_ALLOWED)
}
proc read_parasitic_file {args} {
    set file [lindex $args end]
    need_file $file
    if {[catch {sta::with_output_to_variable text {read_spef {*}$args}} message]} {
        fail "$file does not read: $message"
    }
    puts -nonewline $text
    set problems [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR) }]
    if {$::allowed_warnings ne ""} {
        set problems [lsearch -all -inline -not -regexp $problems $::allowed_warnings]
    }
    if {[llength $problems]} {
        fail "$file does not fit the netlist: [lindex $problems 0]"
    }
}
foreach name [array names ::env ENGINE_SPEF_*] {
    if {[string range $name 12 end] ni $engines} {
        fail "$name names no engine of the cluster"
    }
}
read_parasitic_file $::env(CLUSTER_SPEF)
foreach engine $engines {
    set spef $::env(ENGINE_SPEF)
    if {[info exists ::env(ENGINE_SPEF_$engine)]} {
        set spef $::env(ENGINE_SPEF_$engine)
    }
    read_parasitic_file -path $engine $spef
    puts "parasitics of $engine from $spef"
}

# Drivers without parasitics count only where the net has a load: the kit's
# full adders drive an output that the netlist leaves open.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set open_outputs 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        fail "report_parasitic_annotation names $name, which is not in the design"
    }
    set loads [lsearch -all -inline [lmap edge [get_timing_edges -from $driver] { get_property $edge full_name }] "* wire"]
    if {[llength $loads]} {
        lappend unannotated $name
    } else {
        incr open_outputs
    }
}
puts "parasitics: [llength $unannotated] loaded nets without parasitics, $open_outputs open driver outputs left out"
if {[llength $unannotated]} {
    set file [file join $report_dir unannotated_${mode}_$corner.txt]
    set channel [open $file w]
    puts $channel [join $unannotated \n]
    close $channel
    fail "[llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0] (list in $file)"
}

# constraints
# While the constraints are read, all_registers gives the top's own registers
# only, so that the port budgets count from the same mean clock arrival as in
# sign-off, where the engines are timed as blocks.
set clock_tree_built 1
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
    set prefixes [lmap engine $::engines { string cat $engine / }]
    lmap pin [::flat_all_registers {*}$args] {
        set name [get_full_name $pin]
        if {[lsearch -exact $prefixes [string range $name 0 [string first / $name]]] >= 0} continue
        set pin
    }
}
set read [catch {read_sdc $sdc} message]
rename ::all_registers {}
rename ::flat_all_registers ::all_registers
if {$read} {
    fail "$sdc does not read: $message"
}

# The SRAMs have a typical view only, so their own delays get 10% either way,
# as in the engine's constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_propagated_clock [all_clocks]

if {[info exists flat_view_only] && $flat_view_only} {
    return
}

# path groups by where a path starts and ends
set engine_cells {}
foreach engine $engines {
    dict set engine_cells $engine [get_cells $engine/*]
}
set top_starts [concat [get_cells -filter "ref_name != ldpc_engine" *] [all_inputs]]
set top_ends [concat [get_cells -filter "ref_name != ldpc_engine" *] [all_outputs]]
dict for {engine cells} $engine_cells {
    set others [concat {*}[dict values [dict remove $engine_cells $engine]]]
    group_path -name inside_engines -from $cells -to $cells
    group_path -name engine_to_engine -from $cells -to $others
    group_path -name top_to_engine -from $top_starts -to $cells
    group_path -name engine_to_top -from $cells -to $top_ends
}
group_path -name inside_top -from $top_starts -to $top_ends
set groups {inside_engines engine_to_engine top_to_engine engine_to_top inside_top}

# unconstrained endpoints, unclocked registers, loops
set setup_file [file join $report_dir check_setup_${mode}_$corner.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_file
if {[file size $setup_file] > 0} {
    fail "check_setup finds unconstrained endpoints, unclocked registers or loops, see $setup_file"
}
puts [format "flat view read and timed in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# slack by path group: setup at the slow corner, hold at both
# Slacks are signed, and a zero that the timer returns as -0.0 is shown as
# +0.0. A latch that borrows time has no slack at its input, so where the
# worst path ends at one, its slack against the opening edge is given beside
# the borrowed time.
proc signed {value} {
    if {$value == 0} {
        set value 0.0
    }
    format %+.1f $value
}
set checks {hold min}
if {$corner eq "slow"} {
    set checks {setup max hold min}
}
set negative {}
foreach {kind delay} $checks {
    set report [file join $report_dir ${kind}_${mode}_$corner.rpt]
    file delete $report
    puts [format "%-6s %-15s %10s %12s %10s  %s" $kind group "wns (ps)" "tns (ps)" violating worst]
    set overall {}
    foreach group $groups {
        set worst [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
        if {![llength $worst]} {
            puts [format "%-6s %-15s %10s %12s %10s" $kind $group - - -]
            continue
        }
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        set latch [[lindex $worst 0] is_latch_check]
        if {![llength $overall] || $slack < [lindex $overall 0]} {
            set overall [list $slack $group $start $end $latch]
        }
        set failing [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        set count 0
        foreach path_end $failing {
            set value [get_property $path_end slack]
            if {$value < 0} {
                set tns [expr {$tns + $value}]
                incr count
            }
        }
        if {$slack < 0} {
            lappend negative [format "%s %s %.1f ps" $kind $group $slack]
        }
        puts [format "%-6s %-15s %10s %12.1f %10d  %s -> %s" $kind $group [signed $slack] $tns $count $start $end]
        report_checks -path_delay $delay -path_group $group -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $report
    }
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    puts [format "%-6s %-15s %10s %12.1f" $kind all [signed $wns] $tns]
    if {$wns < 0 && ![llength [lsearch -all -inline $negative "$kind *"]]} {
        lappend negative [format "%s outside the groups %.1f ps" $kind $wns]
    }

    # the worst path of all groups
    if {![llength $overall]} {
        fail "no $kind path is timed in any group"
    }
    lassign $overall slack group start end latch
    set line [format "%-6s worst %s ps: %s -> %s (%s)" $kind [signed $slack] $start $end $group]
    if {$latch && $delay eq "max"} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -path_group $group -group_path_count 1 -format full -digits 3
        set text [sta::redirect_string_end]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint} $text -> borrowed]} {
            fail "the worst $kind path ends at a latch, and its report gives no borrowed time"
        }
        append line [format ", a latch that borrows %.1f ps, %s ps at its opening edge" $borrowed \
            [signed [expr {$slack - $borrowed}]]]
    }
    puts $line
}

puts [format "session %.1f s, %.0f MB" [expr {([clock milliseconds] - $started) / 1000.0}] [expr {[sta::memory_usage] / 1048576.0}]]
if {[llength $negative]} {
    fail "negative slack in $mode at the $corner corner: [join $negative {, }] (paths in $report_dir)"
}
puts "FLAT TIMING PASS: $mode at the $corner corner"
