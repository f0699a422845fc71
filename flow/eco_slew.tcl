# ----------------------------------------------------------------------------
# eco_slew.tcl : slew repair by driver flavour in the ECO stage
# ----------------------------------------------------------------------------

# The route stage repairs slew with 20% in hand on the global routes, yet
# an extracted wire can still come out over the limit (one scan flop's
# output net at 324.8 ps in the run of ff257b4). A new buffer would need
# new wires, so the driver of such a net is swapped one flavour faster,
# which keeps its outline and pins. Flops go to LVT at most, the only other
# sequential library read (flow/corners.tcl). A swap is kept when every pin
# of the net comes under the limit less the guard, setup stays above the
# lesser of its value before and the trim floor with no more total
# negative slack, and hold over the design and through the driver stays at
# or above the lesser of its value before and the ECO's hold target.
# Pin slews and slacks read in the SDC's unit (ps).

# Guard under the limit, in ps. The ECO's extracted slews equalled
# sign-off's to 0.1 ps in the run of ff257b4 (324.76 against 324.8 ps), so
# the guard covers rounding and the final stage's fill, not a model gap.
set slew_guard 5.0

# The next faster flavour of a master, or "" at the fastest that the
# stages read.
proc slew_faster {master} {
    set sequential [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]
    if {[regexp {^(\w+_ASAP7_75t)_R$} $master -> stem]} {
        return ${stem}_L
    }
    if {!$sequential && [regexp {^(\w+_ASAP7_75t)_L$} $master -> stem]} {
        return ${stem}_SL
    }
    return ""
}

# Pins over the slew limit, by name, from the violator report.
proc slew_violators {} {
    set pins {}
    set report [captured report_check_types -max_slew -violators]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            fail "ECO slew pass: unread line in the slew report: $line"
        }
    }
    return $pins
}

# Worst slew over the pins of a net, in the SDC's unit (ps).
proc slew_net_worst {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            fail "ECO slew pass: no slew at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc repair_slew_by_flavour {report_file limit hold_target} {
    global block slew_guard swaps trim_setup_floor
    set target [expr {$limit - $slew_guard}]
    set report [open $report_file w]
    puts $report [format "%-14s %-12s %-28s %-28s %9s %9s %s" net driver from to "before ps" "after ps" result]
    set tried [dict create]
    set kept 0
    for {set round 1} {$round <= 3} {incr round} {
        set nets {}
        foreach name [slew_violators] {
            set net [get_nets -of_objects [get_pins $name]]
            set net_name [get_full_name $net]
            if {![dict exists $tried $net_name] && $net_name ni $nets} {
                lappend nets $net_name
            }
        }
        if {![llength $nets]} {
            break
        }
        foreach net_name $nets {
            dict set tried $net_name 1
            set net [get_nets $net_name]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            set before [slew_net_worst $net]
            set db_net [$block findNet $net_name]
            if {$db_net eq "NULL"} {
                set db_net [$block findNet [string map {\\ {}} $net_name]]
            }
            if {$db_net eq "NULL"} {
                fail "ECO slew pass: net $net_name is not in the database"
            }
            if {[llength $drivers] != 1 || [$db_net getSigType] eq "CLOCK"} {
                puts $report [format "%-14s %-12s %-28s %-28s %9.1f %9s %s" $net_name - - - $before - \
                    "left: not one cell driver, or a clock net"]
                continue
            }
            set driver [lindex $drivers 0]
            set inst [odb_inst $driver]
            if {[$inst isDoNotTouch]} {
                puts $report [format "%-14s %-12s %-28s %-28s %9.1f %9s %s" $net_name [$inst getName] \
                    [[$inst getMaster] getName] - $before - "left: driver is dont_touch"]
                continue
            }
            set original [[$inst getMaster] getName]
            lassign [trim_wns] setup_before hold_before total_before
            set through_before [get_property $driver slack_min]
            set master $original
            set result "left: no faster flavour"
            while {[set faster [slew_faster $master]] ne ""} {
                set cell [[ord::get_db] findMaster $faster]
                if {$cell eq "NULL" || [llength [get_lib_cells -quiet */$faster]] == 0} {
                    set result "left: $faster has no layout or no timing"
                    break
                }
                $inst swapMaster $cell
                set master $faster
                lassign [trim_wns] setup_after hold_after total_after
                set through_after [get_property $driver slack_min]
                set after [slew_net_worst $net]
                if {$setup_after < min($setup_before, $trim_setup_floor) || $total_after < $total_before} {
                    set result [format "undone: setup %.1f to %.1f ps, total %.1f to %.1f ps" \
                        $setup_before $setup_after $total_before $total_after]
                    break
                }
                if {$hold_after < min($hold_before, $hold_target)
                        || $through_after < min($through_before, $hold_target)} {
                    set result [format "undone: hold %.1f to %.1f ps, through the driver %.1f to %.1f ps" \
                        $hold_before $hold_after $through_before $through_after]
                    break
                }
                if {$after < $target} {
                    set result "kept"
                    break
                }
                set result [format "not under %.1f ps at the fastest flavour" $target]
            }
            if {$result eq "kept"} {
                lappend swaps [list slew [$inst getName] $original $master]
                incr kept
            } else {
                $inst swapMaster [[ord::get_db] findMaster $original]
                set master $original
            }
            puts $report [format "%-14s %-12s %-28s %-28s %9.1f %9.1f %s" $net_name [$inst getName] \
                $original $master $before [slew_net_worst $net] $result]
        }
    }
    puts $report [format "%-40s %d" "drivers swapped for slew" $kept]
    puts $report [format "%-40s %d" "pins over the limit after the pass" [llength [slew_violators]]]
    close $report
    return $kept
}
