# make passes CORNER and ARRIVALS, the file written.
source flow/common.tcl
set corner $::env(CORNER)

define_corners $corner
foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty -corner $corner $lib
}
read_db [file join $build_dir 6_final.odb]
set clock_tree_built 1
read_constraints
set_layers
read_spef [file join $build_dir 6_final.spef]

# registers behind each input and ahead of each output, with their clock
# arrival at the pin, and the mean over every register of the clock
# Register names are read without the escapes of their brackets.
set arrivals {}
dict for {pin arrival} [clock_arrivals clk $corner] {
    dict set arrivals [string map {\\ {}} $pin] $arrival
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set channel [open $::env(ARRIVALS) w]
puts $channel [format "mean clk %.1f" $mean]
# through buffers and inverters only, as the port registers stand
proc passes {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc registers_from {net direction} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set output [$iterm isOutputSignal]
            if {($direction eq "input") == $output} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found [$inst getName]
            } elseif {[passes $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] != $output && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

set found 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk ring_clk scan_en} || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach register [registers_from [$bterm getNet] [string tolower [$bterm getIoType]]] {
        set register [string map {\\ {}} $register]
        set clock_pin $register/CLK
        if {![dict exists $arrivals $clock_pin]} {
            continue
        }
        puts $channel [format "port %s register %s arrival %.1f" $name $register [dict get $arrivals $clock_pin]]
        incr found
    }
}
close $channel
if {!$found} {
    error "no port register on clk"
}
puts "port arrivals: $found port registers at the $corner corner, mean clk $mean"
