# laypnr: wire estimates that follow the kit's extraction rules, which price
# the clock tree's spaced wires on M6 and M7 as extraction does. With the
# layer table alone the top's tree read 70 to 85 ps late at global route.
set_extraction_rules_file $tech(rcx_rules)

# laypnr: its repairs also buffer nets into and over hardened blocks against
# crosstalk, which no limit of the sign-off asks for (3,036 nets of the top's
# buses at global route)
set_signoff_parts -noise_cures 0
