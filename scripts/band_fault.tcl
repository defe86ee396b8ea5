# make passes FAULT_DB and FAULT_OUT.
#
# A copy of the revised top's placement with one register of the north band
# moved into the south band, on which the band check must fail.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match u_collector.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setLocation [$core xMin] [$core yMin]
        puts "moved [$inst getName] to the core's south-west corner"
        break
    }
}
write_db $::env(FAULT_OUT)
