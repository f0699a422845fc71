# ----------------------------------------------------------------------------
# cts_mirror.tcl : mirroring, checks and reports of the tree stage
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
set sequential_flavours {RVT}

# ============================================================== mirroring
# As in the placement stage (flow/place_mirror.tcl), mirroring has a
# session of its own, since the order in which optimize_mirroring takes
# nets of equal wire length repeats only in a session that has just read
# the database. Four runs of the tree stage from one placement mirrored
# 30,551 to 30,553 instances (runs/mirroring_repeat.rst).
read_db $build/4_cts_placed.odb
optimize_mirroring
check_placement
global_connect

# ============================================================== checks and reports
read_corner_libraries
apply_dont_use
set_stage_parasitics
set_routing_layers -signal M2-M7 -clock M2-M7
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/flow.sdc

set block [ord::get_db_block]
source $build/4_cts_counts.tcl
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkload|clkpad)} [$inst getName]]} {
        incr clock_buffers
    }
}
set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "%-34s %12.1f ps" "setup WNS, flow.sdc, both corners" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "%-34s %12.1f ps" "setup TNS, flow.sdc, both corners" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "%-34s %12.1f ps" "hold WNS, flow.sdc, both corners" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "%-34s %12.1f ps" "hold TNS, flow.sdc, both corners" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $summary [format "%-34s %12d" "cells before the tree" $cells_before]
puts $summary [format "%-34s %12d" "cells after repair" [llength [$block getInsts]]]
puts $summary [format "%-34s %12d" "clock buffers" $clock_buffers]
puts $summary [format "%-34s %12d" "hold buffers" $hold_buffers]
close $summary
report_design_area
check_macros
check_supplies

write_db $build/4_cts.odb
