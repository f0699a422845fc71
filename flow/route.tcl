# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
set sequential_flavours {RVT}
read_db $build/4_cts.odb
read_corner_libraries
apply_dont_use
set_stage_parasitics
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/flow.sdc

# ============================================================== global route
# M8 and M9 carry only the grid. M2 loses most of its tracks to the rails'
# via stacks and the cells' pins, so it keeps more in reserve than the rest.
# The clock stays on M4 and above, where the tree's wire estimate was made;
# on M2 and M3 some leaf nets read over 100 ps slower at global route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
tee -variable grt_log "global_route -congestion_report_file $reports/5_route_congestion.rpt -allow_congestion -verbose"
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $grt_log -> overflow]} {
    fail "global route printed no overflow total"
}
if {$overflow > 0} {
    fail "global route left $overflow of overflow, see $reports/5_route_congestion.rpt"
}

# ============================================================== repair on global routes
# Placement estimates read 100 ps or more optimistic against the global
# routes, so timing is repaired again before the wires are drawn.
estimate_parasitics -global_routing
report_checks -path_delay min_max -format end -group_path_count 20 > $reports/5_route_grt_before_repair.txt
set grt_before [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]

# Slew and capacitance keep 10% in hand for the detailed wires: the first
# full run found 19 pins over the 320 ps slew limit after routing.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Margins for the detailed wires: in the first full run hold fell from
# 9.4 ps at global route to -2.2 ps at sign-off, and sign-off found setup
# misses of up to 17.6 ps. Release 1.1 ended 13 ps under its 15 ps hold
# margin at SRAM inputs at FF, and release 1.2 keeps 6 ps over the hold
# uncertainty for the controller's flat timing, so the margin is 20 ps.
repair_timing -setup -setup_margin 10 -skip_last_gasp -max_utilization 75
repair_timing -hold -hold_margin 20 -max_utilization 75 -max_buffer_percent 30

# Hold repair strings weak HB cells onto long nets after the slew repair
# above, and the last full run found 15 pins over the slew limit at SS on
# them. Slew is repaired again, and the few hold misses that its new
# buffers open are mended in a second, short hold pass.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 20 -max_utilization 75 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair_timing.rpt
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_route_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/5_route_grt_hold.txt
set grt_summary [open $reports/5_route_grt_summary.txt w]
puts $grt_summary [format "%-34s %12.1f ps" "before repair: setup WNS" [expr {[lindex $grt_before 0] * 1e12}]]
puts $grt_summary [format "%-34s %12.1f ps" "before repair: setup TNS" [expr {[lindex $grt_before 1] * 1e12}]]
puts $grt_summary [format "%-34s %12.1f ps" "before repair: hold WNS" [expr {[lindex $grt_before 2] * 1e12}]]
puts $grt_summary [format "%-34s %12.1f ps" "setup WNS, flow.sdc, both corners" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $grt_summary [format "%-34s %12.1f ps" "setup TNS, flow.sdc, both corners" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $grt_summary [format "%-34s %12.1f ps" "hold WNS, flow.sdc, both corners" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $grt_summary [format "%-34s %12.1f ps" "hold TNS, flow.sdc, both corners" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $grt_summary

# ============================================================== detailed route
# The router takes its layers from set_routing_layers above.
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# Markers left by the router are counted, and the database is still
# written so that they can be read in the layout. Sign-off allows none.
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
    set drc_file [open $reports/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}
set route_summary [open $reports/5_route_summary.txt w]
puts $route_summary [format "%-34s %12d" "global route overflow" $overflow]
puts $route_summary [format "%-34s %12d" "detailed route violations" $markers]
close $route_summary
if {$markers} {
    puts "WARNING: detailed route left $markers violations, see $reports/5_route_drc.rpt"
}

write_db $build/5_route.odb
