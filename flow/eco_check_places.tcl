# make passes CHECK_DB and START_PLACES.
source flow/eco_places.tcl
read_db $::env(CHECK_DB)
set moved [moved_cells $::env(START_PLACES)]
if {[llength $moved]} {
    puts "ECO PLACEMENT FAIL: [llength $moved] start cells moved, first [lindex $moved 0]"
    exit 1
}
puts "ECO PLACEMENT PASS: no cell of $::env(START_PLACES) moved in $::env(CHECK_DB)"
