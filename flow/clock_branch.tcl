# ----------------------------------------------------------------------------
# clock_branch.tcl : single-branch clock trims of the ECO stage
# ----------------------------------------------------------------------------

# These procedures replace their first versions in clock_trim.tcl and are
# sourced after it by the ECO stage alone. clock_trim.tcl is an input of
# the tree stage too, so its first versions stay there unchanged until the
# next full run, to keep the tree stage's content stamp and with it the
# routed database. The first versions kept path objects across swaps,
# which leaves them stale, and had no hold pass.

proc trim_slower {master} {
    if {[regexp {^(\w+_ASAP7_75t)_SL$} $master -> stem]} {
        return ${stem}_L
    }
    if {[regexp {^(\w+_ASAP7_75t)_L$} $master -> stem]} {
        return ${stem}_R
    }
    return ""
}

# Earliest and latest late arrival over every sink, and mean latency over
# the registers, at both corners: {corner {early mean late}}.
proc trim_extremes {} {
    global trim_sink_pins
    set trim_sink_pins [dict create]
    set sums [dict create slow 0.0 fast 0.0]
    set lows [dict create]
    set highs [dict create]
    set registers 0
    dict for {name pin} [clock_sinks] {
        set inst [odb_inst $pin]
        dict set trim_sink_pins [$inst getName] $pin
        set register [expr {![[$inst getMaster] isBlock]}]
        incr registers $register
        foreach corner {slow fast} {
            set arrival [trim_arrival $pin $corner]
            if {![dict exists $lows $corner] || $arrival < [dict get $lows $corner]} {
                dict set lows $corner $arrival
            }
            if {![dict exists $highs $corner] || $arrival > [dict get $highs $corner]} {
                dict set highs $corner $arrival
            }
            if {$register} {
                dict set sums $corner [expr {[dict get $sums $corner] + [trim_midpoint $pin $corner]}]
            }
        }
    }
    set result [dict create]
    foreach corner {slow fast} {
        dict set result $corner [list [dict get $lows $corner] [expr {[dict get $sums $corner] / $registers}] \
                                      [dict get $highs $corner]]
    }
    return $result
}

# Swaps one buffer one flavour faster (or slower) and keeps it if the
# check script, evaluated after the swap, holds. Setup and hold must each
# stay above the lesser of their value before and their floor, the total
# negative setup slack must not grow, and the sinks below must stay after
# the earliest sink by the guard (or no later than the latest sink).
proc trim_try {inst extremes check {direction faster}} {
    global trim_setup_floor trim_guard trim_hold_floor trim_refusal
    set master [[$inst getMaster] getName]
    set target [trim_$direction $master]
    if {$target eq "" || [$inst isDoNotTouch]} {
        set trim_refusal "no $direction flavour"
        return 0
    }
    lassign [trim_wns] setup_before hold_before total_before
    $inst swapMaster [[ord::get_db] findMaster $target]
    lassign [trim_wns] setup_after hold_after total_after
    set trim_refusal ""
    if {$setup_after < min($setup_before, $trim_setup_floor) || $total_after < $total_before} {
        set trim_refusal [format "setup %.1f to %.1f ps, total %.1f to %.1f ps" \
            $setup_before $setup_after $total_before $total_after]
    } elseif {$hold_after < min($hold_before, $trim_hold_floor)} {
        set trim_refusal [format "hold %.1f to %.1f ps" $hold_before $hold_after]
    } else {
        foreach pin [trim_sinks_below $inst] {
            foreach corner {slow fast} {
                set arrival [trim_arrival $pin $corner]
                lassign [dict get $extremes $corner] early mean late
                if {$direction eq "faster" && $arrival < $early + $trim_guard} {
                    set trim_refusal "[get_full_name $pin] within the guard of the earliest sink"
                }
                if {$direction eq "slower" && $arrival > $late} {
                    set trim_refusal "[get_full_name $pin] after the latest sink"
                }
            }
        }
    }
    if {$trim_refusal eq "" && ![uplevel 1 $check]} {
        set trim_refusal "no gain"
    }
    if {$trim_refusal ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        return 0
    }
    return 1
}

# Failing setup paths whose launch register arrives after the capture
# register: the launch branch below the common buffer is made faster,
# nearest buffer first.
proc trim_late_launches {report_file {rounds 4}} {
    global trim_port_limit trim_sink_pins
    set extremes [trim_extremes]
    set ports [dict create]
    foreach name [trim_port_registers] {
        dict set ports $name 1
    }
    set report [open $report_file w]
    puts $report [format "%-40s %-40s %10s %10s %s" launch capture "before ps" "after ps" "buffers swapped"]
    set tried [dict create]
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set swapped_round 0
        # A swap leaves the path objects stale, so their ends are read first.
        set ends {}
        foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
            lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
        }
        foreach path_end $ends {
            lassign $path_end start end before
            if {[get_property $start is_port] || [get_property $end is_port]} {
                continue
            }
            set launch [odb_inst $start]
            set capture [odb_inst $end]
            if {$launch eq "NULL" || $capture eq "NULL" || [[$launch getMaster] isBlock]} {
                continue
            }
            set shared [dict create]
            foreach buffer [trim_chain $capture] {
                dict set shared [$buffer getName] 1
            }
            set before [expr {min($before, [get_property $end slack_max])}]
            if {$before >= 0} {
                continue
            }
            set swapped {}
            foreach buffer [trim_chain $launch] {
                set name [$buffer getName]
                if {[dict exists $shared $name]} {
                    break
                }
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                if {[trim_try $buffer $extremes {
                        set ok [expr {[get_property $end slack_max] > $before + 0.5}]
                        foreach sink [trim_sinks_below $buffer] {
                            if {[dict exists $ports [get_full_name [$sink instance]]]
                                    && abs([trim_deviation $sink $extremes]) > $trim_port_limit} {
                                set ok 0
                            }
                        }
                        set ok}]} {
                    lappend swapped $name
                    incr swaps
                    incr swapped_round
                    break
                }
            }
            if {[llength $swapped]} {
                puts $report [format "%-40s %-40s %10.1f %10.1f %s" [get_full_name $start] [get_full_name $end] \
                    $before [get_property $end slack_max] $swapped]
            }
        }
        if {!$swapped_round} {
            break
        }
    }
    puts $report [format "%-40s %10d" "clock buffers swapped" $swaps]
    close $report
    return $swaps
}

# Paths under the hold threshold (ps): the launch branch below the buffer shared with
# the capture register is made one flavour slower, or else the capture
# branch one flavour faster, nearest buffer first. From an input port only
# the capture branch can move, and to an output only the launch branch.
# The skew trim can open such misses, since it makes launch branches
# earlier.
proc trim_hold_paths {report_file {rounds 4} {threshold 0.0}} {
    global trim_port_limit trim_refusal
    set extremes [trim_extremes]
    set ports [dict create]
    foreach name [trim_port_registers] {
        dict set ports $name 1
    }
    set report [open $report_file w]
    puts $report [format "%-40s %-40s %10s %10s %s" launch capture "before ps" "after ps" "buffers swapped"]
    set tried [dict create]
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set swapped_round 0
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $threshold] {
            lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
        }
        foreach path_end $ends {
            lassign $path_end start end before
            if {[get_property $start is_port] && [get_property $end is_port]} {
                continue
            }
            set launch_chain {}
            set capture_chain {}
            if {![get_property $start is_port]} {
                set launch_chain [trim_chain [odb_inst $start]]
            }
            if {![get_property $end is_port]} {
                set capture_chain [trim_chain [odb_inst $end]]
            }
            set candidates {}
            foreach buffer $launch_chain {
                if {$buffer in $capture_chain} {
                    break
                }
                lappend candidates [list $buffer slower]
            }
            foreach buffer $capture_chain {
                if {$buffer in $launch_chain} {
                    break
                }
                lappend candidates [list $buffer faster]
            }
            set before [expr {min($before, [get_property $end slack_min])}]
            if {$before >= $threshold} {
                continue
            }
            set result {}
            foreach candidate $candidates {
                lassign $candidate buffer direction
                set name [$buffer getName]
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                if {[trim_try $buffer $extremes {
                        set ok [expr {[get_property $end slack_min] > $before + 0.5}]
                        foreach sink [trim_sinks_below $buffer] {
                            if {[dict exists $ports [get_full_name [$sink instance]]]
                                    && abs([trim_deviation $sink $extremes]) > $trim_port_limit} {
                                set ok 0
                            }
                        }
                        set ok} $direction]} {
                    lappend result "$name $direction"
                    incr swaps
                    incr swapped_round
                    break
                }
                lappend result "($name $direction: $trim_refusal)"
            }
            puts $report [format "%-40s %-40s %10.1f %10.1f %s" [get_full_name $start] [get_full_name $end] \
                $before [get_property $end slack_min] $result]
        }
        if {!$swapped_round} {
            break
        }
    }
    puts $report [format "%-40s %10d" "clock buffers swapped" $swaps]
    close $report
    return $swaps
}
