# ----------------------------------------------------------------------------
# report.tcl : timing and area of the placed design
# ----------------------------------------------------------------------------

set stage 3_place

# ============================================================== constraints
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -line {^.*unconstrained.*$} $setup_log line]} {
    fail "unconstrained endpoints: $line"
}

# ============================================================== timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# ============================================================== summary
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set name [$master getName]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $name] || [string match SDF* $name]} {
        incr flops
    }
    if {[string match SDFH* $name]} {
        incr scan_flops
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "%-28s %12.1f ps" "setup WNS, flow.sdc at SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "%-28s %12.1f ps" "setup TNS, flow.sdc at SS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "%-28s %12d" "standard cells" $cells]
puts $summary [format "%-28s %12.1f um2" "standard-cell area" $cell_area]
puts $summary [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-28s %12.1f um2" "core area" $core_area]
puts $summary [format "%-28s %12.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %12d" "flops" $flops]
puts $summary [format "%-28s %12d" "scan flops" $scan_flops]
puts $summary [format "%-28s %12.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / max(1, $cells)}]]
close $summary
report_design_area
