# ----------------------------------------------------------------------------
# clock_skew.tcl : core_clk skew over every sink at one corner
# ----------------------------------------------------------------------------

set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/alcester_ldpc/6_final.odb"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set arrivals [expr {[info exists ::env(ARRIVALS)] ? $::env(ARRIVALS) : ""}]

set limit_ps 80.0
set platform $::env(FLOW_HOME)/platforms/asap7
set lib      $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64}

# ============================================================== inputs
switch $corner {
    slow    { set process SS }
    fast    { set process FF }
    default {
        puts "FAIL corner            unknown corner $corner, expected slow or fast"
        exit 1
    }
}
set liberty [list $lib/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib \
                 $lib/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
    lappend liberty $lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend liberty $lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend liberty $lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach master $macro_masters {
    lappend liberty $lib/$master.lib
}
set inputs [concat [list $final_db $sdc_file] $liberty]
if {$spef ne ""} {
    lappend inputs $spef
} else {
    lappend inputs $platform/rcx_patterns.rules
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL input            missing $file"
        exit 1
    }
}

# ============================================================== design and parasitics
source $platform/liberty_suppressions.tcl
read_db $final_db
foreach file $liberty {
    read_liberty $file
}
read_sdc $sdc_file
# The mode's derates would widen the spread by OCV alone, so arrivals are taken without them.
unset_timing_derate
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
} else {
    # The timer reads extracted parasitics only from a SPEF: without the
    # round trip it timed bare pins, 180 ps of latency short of the final
    # stage's SPEF at SS.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set extracted [expr {$arrivals ne "" ? "[file rootname $arrivals].spef" : "build/own_checks/clock_skew_$corner.spef"}]
    file mkdir [file dirname $extracted]
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted with rcx_patterns.rules"
}

# ============================================================== sinks
# Register clock pins, clock gates aside, and the clk pin of every SRAM.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set registers [dict size $sinks]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/clk]
    if {$pin eq ""} {
        puts "FAIL sram_clock        [$inst getName] has no clk pin"
        exit 1
    }
    if {![dict exists $sinks [get_full_name $pin]]} {
        incr registers -1
    }
    dict set sinks [get_full_name $pin] $pin
    incr srams
}
if {$registers <= 0 || $srams == 0} {
    puts "FAIL sinks             $registers register and $srams SRAM clock pins found"
    exit 1
}

# ============================================================== arrivals
set earliest ""
set latest   ""
set listing  {}
foreach name [dict keys $sinks] {
    set arrival [get_property [dict get $sinks $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        puts "FAIL arrival           $name has no clock arrival ($arrival)"
        exit 1
    }
    lappend listing [format "%10.2f  %s" $arrival $name]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
if {$arrivals ne ""} {
    set handle [open $arrivals w]
    puts $handle [join [lsort -real -index 0 $listing] "\n"]
    close $handle
}

puts [format "     %-16s %s, %s" corner $corner $parasitics]
puts [format "     %-16s %d register and %d SRAM clock pins" sinks [expr {[dict size $sinks] - $srams}] $srams]
puts [format "     %-16s %8.1f ps  %s" earliest [lindex $earliest 0] [lindex $earliest 1]]
puts [format "     %-16s %8.1f ps  %s" latest [lindex $latest 0] [lindex $latest 1]]
if {$skew > $limit_ps} {
    puts [format "FAIL %-16s %8.1f ps  limit %.0f ps" skew_$corner $skew $limit_ps]
    exit 1
}
puts [format "PASS %-16s %8.1f ps  limit %.0f ps" skew_$corner $skew $limit_ps]
