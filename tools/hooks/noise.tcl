# laypnr: from the clock tree on, its repairs no longer buffer nets into and
# over hardened blocks against crosstalk, which no limit of the sign-off asks
# for (3,036 nets of the top's buses at global route). The setting is kept in
# the database. Turned off from the placement on, the placement's own repair
# added 5,098 cells (run rev2-cts-W).
set_signoff_parts -noise_cures 0
