# ----------------------------------------------------------------------------
# place_mirror.tcl : mirroring, checks and reports of the placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

# ============================================================== mirroring
# The installed optimize_mirroring takes nets of equal wire length in the
# order of their addresses in memory. After the placement and repair steps
# of one session that order changes from run to run (one placement gave
# 26,294 and 26,296 mirrored instances, runs/mirroring_repeat.rst). In a
# session that has just read the database the order repeats, so mirroring
# has a session of its own and runs before the libraries are read.
read_db $build/3_place_placed.odb
optimize_mirroring
check_placement
global_connect

# ============================================================== checks and reports
source $platform/liberty_suppressions.tcl
foreach file [slow_liberty] {
    read_liberty $file
}
read_constraints constraints/flow.sdc
apply_dont_use
set_parasitics
estimate_parasitics -placement
source flow/report.tcl
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_place.odb
