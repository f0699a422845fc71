# ----------------------------------------------------------------------------
# report_corner.tcl : timing and clock spread at one corner
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_db $build/$stage.odb
read_one_corner $corner

# ============================================================== parasitics
# Placed stages take the wire estimate and the routed design is extracted.
# Parasitics come before the SDC, whose port budgets read the clock arrivals.
set_stage_parasitics
if {$stage eq "6_final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/${stage}_${corner}.spef
    read_spef $build/${stage}_${corner}.spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# ============================================================== timing
set prefix $reports/${stage}_${mode}_${corner}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > ${prefix}_hold.txt
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

# ============================================================== clock spread
# Arrivals are taken without derates, which would widen the spread by OCV alone.
unset_timing_derate
set earliest {}
set latest {}
set sram_earliest {}
set sram_latest {}
set total 0.0
set sinks [clock_sinks]
dict for {name pin} $sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {[string match */clk $name]} {
        if {$sram_earliest eq "" || $arrival < $sram_earliest} {
            set sram_earliest $arrival
        }
        if {$sram_latest eq "" || $arrival > $sram_latest} {
            set sram_latest $arrival
        }
    }
}

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-30s %s, %s, %s" "stage, mode, corner" $stage $mode $corner]
puts $summary [format "%-30s %s" "parasitics" $parasitics]
puts $summary [format "%-30s %10.1f ps" "setup WNS" $setup_wns]
puts $summary [format "%-30s %10.1f ps" "setup TNS" $setup_tns]
puts $summary [format "%-30s %10.1f ps" "hold WNS" $hold_wns]
puts $summary [format "%-30s %10.1f ps" "hold TNS" $hold_tns]
puts $summary [format "%-30s %10d" "clock sinks" [dict size $sinks]]
puts $summary [format "%-30s %10.1f ps" "mean clock arrival" [expr {$total / max(1, [dict size $sinks])}]]
puts $summary [format "%-30s %10.1f ps  %s" "earliest sink" {*}$earliest]
puts $summary [format "%-30s %10.1f ps  %s" "latest sink" {*}$latest]
puts $summary [format "%-30s %10.1f ps" "skew over every sink" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
puts $summary [format "%-30s %10.1f to %.1f ps" "SRAM clock arrivals" $sram_earliest $sram_latest]
puts $summary [format "%-30s %10d" "hold buffers" $hold_buffers]
close $summary
puts [exec cat ${prefix}_summary.txt]
