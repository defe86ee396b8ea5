# laypnr: wire estimates that follow the kit's extraction rules, which price
# the clock tree's spaced wires on M6 and M7 as extraction does. With the
# layer table alone the top's tree read 70 to 85 ps late at global route.
set_extraction_rules_file $tech(rcx_rules)
