# ----------------------------------------------------------------------------
# report_func.tcl : placed timing under the functional-mode SDC
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/3_place.odb
read_constraints constraints/func.sdc
set_parasitics
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_func_setup.txt

set summary [open $reports/3_place_func_summary.txt w]
puts $summary [format "%-28s %12.1f ps" "setup WNS, func.sdc at SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "%-28s %12.1f ps" "setup TNS, func.sdc at SS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary
