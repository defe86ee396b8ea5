# revised engine: the engine's targets by the revision's settings
# The revision copies release 1.0's die, core and rows and writes no outline
# of its own, so its outline is read beside the floorplan that it copies.
set outline_file [file join [file dirname $::env(RELEASE_FLOORPLAN)] outline.txt]
source scripts/check_floorplan_engine.tcl
