# laypnr: the hold repair pads only the ends under its margin; without this
# it also padded ends that met it (696 of them at the revised top's global
# route)
set hold_repair_options -hold_missed_only
