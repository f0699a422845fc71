# ----------------------------------------------------------------------------
# hold_classes.tcl : hold endpoints under a slack limit, by class
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL hold_classes      $message"
    exit 1
}

foreach name {FINAL_DB SPEF MODE CORNER LISTING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set final_db $::env(FINAL_DB)
set spef     $::env(SPEF)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set listing  $::env(LISTING)
set goal_ps  [expr {[info exists ::env(HOLD_GOAL_PS)] ? $::env(HOLD_GOAL_PS) : 6.0}]
set limit_ps [expr {[info exists ::env(LIST_LIMIT_PS)] ? $::env(LIST_LIMIT_PS) : $goal_ps}]
set sdc_file constraints/$mode.sdc

set platform $::env(FLOW_HOME)/platforms/asap7
set lib      $platform/lib/NLDM
set seq_lib  [expr {[info exists ::env(SEQ_LIBERTY_DIR)] ? $::env(SEQ_LIBERTY_DIR) : $lib}]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}

# ============================================================== inputs
if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner, expected SS, TT or FF"
}
if {$mode ni {func shift capture}} {
    fail "unknown mode $mode, expected func, shift or capture"
}

# Every flavour of every family is read, sequential cells included, as
# sign-off reads them. Sign-off reads its own copies of the SEQ files,
# which drop the condition on each clock gate's CLK to GCLK fall arc.
# With the kit's files the test modes time the gated branches otherwise,
# so SEQ_LIBERTY_DIR can point at those copies.
set liberty {}
foreach vt {RVT LVT SLVT} {
    lappend liberty $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend liberty $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend liberty $seq_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master $macro_masters {
    lappend liberty $lib/$master.lib
}
foreach file [concat [list $final_db $spef $sdc_file] $liberty] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# ============================================================== design, parasitics and mode
# The SPEF is read before the SDC, whose port budgets read the clock
# arrivals, and again after it, since the output loads that the SDC sets
# are timed only once the parasitics are read after them.
source $platform/liberty_suppressions.tcl
foreach file $liberty {
    read_liberty $file
}
read_db $final_db
read_spef $spef
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

# A SPEF of another database is read with warnings only, so the share of
# drivers left without parasitics is bounded.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$unannotated > 0.01 * $net_count} {
    fail "$unannotated drivers of $net_count nets have no parasitics from $spef"
}

# The register that the port budgets count from.
set references [array names ::clock_arrival::chosen]
if {[llength $references] != 1} {
    fail "expected one reference register from the SDC, found [llength $references]"
}
set reference_pin $::clock_arrival::chosen([lindex $references 0])
set reference_ps [expr {[sta::time_ui_sta [get_property $reference_pin arrival_min_rise]] * 1e12}]

set worst_ps [expr {[sta::worst_slack_cmd min] * 1e12}]

# ============================================================== clock ancestry
# Clock-tree cells from the sink's driver up to the clk port, through
# buffers, inverters and clock gates.
proc clock_ancestry {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk]
    }
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || [llength $chain] > 64} {
            break
        }
        lappend chain [$driver getName]
        set iterm NULL
        foreach pin_name {CLK A} {
            set next [$driver findITerm $pin_name]
            if {$next ne "NULL"} {
                set iterm $next
                break
            }
        }
    }
    return $chain
}

# Nearest clock gate above a sink, or ungated.
proc clock_gate {chain} {
    foreach name $chain {
        if {[regexp {^(.*)\.gate$} $name -> gate]} {
            return $gate
        }
    }
    return ungated
}

# Early rising arrival at a register's or SRAM's clock pin.
proc early_clock_ps {instance} {
    set iterator [$instance pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
            set found $pin
        }
    }
    $iterator finish
    if {$found eq ""} {
        fail "no clock pin on [get_full_name $instance]"
    }
    return [expr {[sta::time_ui_sta [get_property $found arrival_min_rise]] * 1e12}]
}

set reference_chain [clock_ancestry [sta::sta_to_db_inst [$reference_pin instance]]]

# ============================================================== every hold endpoint
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]

set out [open $listing w]
puts $out [join {mode corner class slack_ps endpoint startpoint role launch_ps capture_ps data_ps
    uncertainty_less_crpr_ps hold_ps launch_gate capture_gate shared_levels launch_leaf capture_leaf} \t]

# The path ends go stale once a pin's arrival is read, so their figures
# are taken first.
set records {}
foreach end $ends {
    set slack_ps [expr {[$end slack] * 1e12}]
    set capture_path [$end target_clk_path]
    if {$capture_path eq "NULL" || $capture_path eq ""} {
        set capture_ps nan
    } else {
        set capture_ps [expr {[$capture_path arrival] * 1e12}]
    }
    lappend records [list $slack_ps [$end pin] [get_property $end startpoint] [$end check_role] \
        [expr {[$end data_arrival_time] * 1e12}] [expr {[$end data_required_time] * 1e12}] \
        $capture_ps [expr {[$end margin] * 1e12}]]
}

set counts [dict create]
set listed [dict create]
set across [dict create]
set worst [dict create]
foreach record $records {
    lassign $record slack_ps end_pin start_pin role arrival_ps required_ps capture_ps hold_ps
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    set start_is_port [$start_pin is_top_level_port]
    set end_is_port [$end_pin is_top_level_port]

    set end_inst NULL
    if {!$end_is_port} {
        set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    }
    set start_inst NULL
    if {!$start_is_port} {
        set start_inst [sta::sta_to_db_inst [$start_pin instance]]
    }

    # Class, first match wins. The reset tree is the synchronizer and the
    # registered root and leaves behind it.
    if {$start_name eq "rst_n" || [regexp {^reset_(synchronizer|leaves)\.} $start_name] || $role in {removal recovery}} {
        set class reset
    } elseif {$start_is_port || $end_is_port} {
        set class port
    } elseif {[[$end_inst getMaster] isBlock]} {
        set class sram
    } elseif {[string match */SI $end_name] && [string match SDFH* [[$end_inst getMaster] getName]]} {
        set class chain
    } else {
        set class internal
    }

    # Launch is the early clock arrival that the data starts from, which
    # for a port is that of the reference register.
    if {$start_is_port} {
        set launch_ps $reference_ps
        set launch_chain $reference_chain
    } else {
        set launch_ps [early_clock_ps [$start_pin instance]]
        set launch_chain [clock_ancestry $start_inst]
    }
    set data_ps [expr {$arrival_ps - $launch_ps}]
    if {$data_ps < 0} {
        fail "negative data delay from $start_name to $end_name"
    }

    # Uncertainty less the reconvergence credit, which the timer does not
    # give apart.
    if {$capture_ps eq "nan"} {
        set adjust_ps nan
    } else {
        set adjust_ps [expr {$required_ps - $capture_ps - $hold_ps}]
    }

    set capture_chain {}
    set capture_gate port
    if {!$end_is_port} {
        set capture_chain [clock_ancestry $end_inst]
        set capture_gate [clock_gate $capture_chain]
    }
    set shared 0
    foreach a [lreverse $launch_chain] b [lreverse $capture_chain] {
        if {$a ne $b || $a eq ""} {
            break
        }
        incr shared
    }
    set launch_gate [expr {$start_inst eq "NULL" ? "port" : [clock_gate $launch_chain]}]

    if {![dict exists $worst $class] || $slack_ps < [dict get $worst $class]} {
        dict set worst $class $slack_ps
    }
    if {$slack_ps >= $limit_ps} {
        continue
    }
    puts $out [join [list $mode $corner $class [format %.3f $slack_ps] $end_name $start_name $role \
        [format %.1f $launch_ps] [format %.1f $capture_ps] [format %.1f $data_ps] [format %.1f $adjust_ps] \
        [format %.1f $hold_ps] $launch_gate $capture_gate $shared \
        [lindex $launch_chain 0] [lindex $capture_chain 0]] \t]

    dict incr listed $class
    if {$launch_gate ne $capture_gate} {
        dict incr across $class
    }
    if {$slack_ps < $goal_ps} {
        dict incr counts $class
    }
}
close $out

# ============================================================== summary
puts [format "%-22s %s %s" "mode, corner" $mode $corner]
puts [format "%-22s %.3f ps" "worst hold slack" $worst_ps]
puts [format "%-22s %s at %.1f ps" "port reference" [get_full_name $reference_pin] $reference_ps]
puts [format "%-22s %d of %d nets" "unannotated drivers" $unannotated $net_count]
puts [format "     %-17s %8s %8s %10s %8s" class "< $goal_ps" "< $limit_ps" "worst ps" across]
set total 0
set total_listed 0
foreach class {port chain reset sram internal} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set wider [expr {[dict exists $listed $class] ? [dict get $listed $class] : 0}]
    set crossing [expr {[dict exists $across $class] ? [dict get $across $class] : 0}]
    incr total $count
    incr total_listed $wider
    set low [expr {[dict exists $worst $class] ? [format "%.3f" [dict get $worst $class]] : "n/a"}]
    puts [format "     %-17s %8d %8d %10s %8s" $class $count $wider $low \
        [expr {$class eq "port" ? "n/a" : $crossing}]]
}
puts [format "     %-17s %8d %8d" total $total $total_listed]
puts [format "%-22s %s" "listing" $listing]
set listed_ps inf
dict for {class slack_ps} $worst {
    set listed_ps [expr {min($listed_ps, $slack_ps)}]
}
if {abs($listed_ps - $worst_ps) > 1e-3} {
    fail "the classes miss the worst endpoint at $worst_ps ps"
}
puts "PASS hold_classes      $mode $corner"
