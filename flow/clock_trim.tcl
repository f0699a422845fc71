# ----------------------------------------------------------------------------
# clock_trim.tcl : routed clock skew trimmed by buffer flavour
# ----------------------------------------------------------------------------

# The tree stage balances the tree on placement estimates, and the routed
# tree does not keep that balance: in run 6_final.cd07a3b439cfc2a9 the
# sinks' arrivals moved between -62 and +23 ps from the tree stage's
# figures, and the spread grew from 71 to 98 ps at SS. The flavours of a
# buffer share its outline and pins, so on the routed database a branch
# can be made faster with no new wire. Each round times the extracted
# tree at both corners, finds the largest branches whose sinks all stay
# after the earliest sink by trim_guard once the branch is faster, and
# whose latest sink lies in the late band at either corner, and swaps
# their buffer one flavour faster, unless a register below it would then
# capture with less than trim_setup of setup slack. Arrivals are the late
# ones of each corner's scene, as the skew check reads them. Needs
# clock_sinks (corners.tcl) and odb_inst (clock_balance.tcl).

set trim_goal   65.0
set trim_guard  8.0
set trim_band   12.0
set trim_rounds 16
set trim_setup  -20.0

# Share of a buffer's delay that one flavour step takes off, from the
# kit's SS tables of BUFx2 to BUFx12: RVT to LVT about 21%, LVT to SLVT
# about 14%. The estimate is kept low, since a faster buffer also drives
# its own net's wire no faster.
proc trim_gain {master delay} {
    if {[string match *_R $master]} {
        return [expr {0.18 * $delay}]
    }
    if {[string match *_L $master]} {
        return [expr {0.11 * $delay}]
    }
    return 0.0
}

proc trim_faster {master} {
    if {[regexp {^(\w+_ASAP7_75t)_R$} $master -> stem]} {
        return ${stem}_L
    }
    if {[regexp {^(\w+_ASAP7_75t)_L$} $master -> stem]} {
        return ${stem}_SL
    }
    return ""
}

# Late rising arrival of a clock pin in one corner's scene. The property
# arrival_max_rise takes the latest over every scene.
proc trim_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\)\s+r\s+[-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        fail "no rising clock arrival at [get_full_name $pin] in scene $corner"
    }
    return $arrival
}

# {corner {sink arrival}}, {buffer {sinks}} for every buffer of the tree,
# and {sink setup slack} at the register's data inputs.
proc trim_state {} {
    set arrivals [dict create slow {} fast {}]
    set slacks [dict create]
    set parent [dict create]
    dict for {name pin} [clock_sinks] {
        set inst [odb_inst $pin]
        set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach corner {slow fast} {
            dict set arrivals $corner $name [trim_arrival $pin $corner]
        }
        set slack 1.0e6
        if {![[$inst getMaster] isBlock]} {
            foreach input {D SI} {
                set data [get_pins -quiet [file dirname $name]/$input]
                if {$data ne ""} {
                    set value [get_property $data slack_max]
                    if {[string is double -strict $value] && $value < $slack} {
                        set slack [expr {$value * 1.0}]
                    }
                }
            }
        }
        dict set slacks $name $slack
        dict set parent $name $net
    }
    set under [dict create]
    dict for {name net} $parent {
        set seen {}
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$driver findITerm CLK] getNet]
                continue
            }
            if {![string match BUF* $master]} {
                break
            }
            dict lappend under [$driver getName] $name
            set net [[$driver findITerm A] getNet]
        }
    }
    return [list $arrivals $under $slacks]
}

proc trim_delay {buffer corner} {
    return [expr {[trim_arrival [get_pins $buffer/Y] $corner] - [trim_arrival [get_pins $buffer/A] $corner]}]
}

# With placement parasitics (estimate 1), every round estimates them
# again, since a swapped cell leaves its nets' estimate stale.
proc trim_clock_skew {report_file {estimate 0}} {
    global trim_goal trim_guard trim_band trim_rounds trim_setup
    set block [ord::get_db_block]
    set report [open $report_file w]
    puts $report [format "%-6s %12s %12s %8s" round "slow ps" "fast ps" swapped]
    set swaps 0
    for {set round 1} {$round <= $trim_rounds + 1} {incr round} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        lassign [trim_state] arrivals under slacks
        set worst 0.0
        foreach corner {slow fast} {
            set values [dict values [dict get $arrivals $corner]]
            dict set early $corner [tcl::mathfunc::min {*}$values]
            dict set late $corner [tcl::mathfunc::max {*}$values]
            dict set spread $corner [expr {[dict get $late $corner] - [dict get $early $corner]}]
            set worst [expr {max($worst, [dict get $spread $corner])}]
        }
        if {$round > $trim_rounds || $worst <= $trim_goal} {
            puts $report [format "%-6d %12.1f %12.1f %8d" $round [dict get $spread slow] [dict get $spread fast] 0]
            break
        }

        # Candidates, largest branch first
        set candidates {}
        dict for {buffer sinks} $under {
            set inst [$block findInst $buffer]
            set master [[$inst getMaster] getName]
            set faster [trim_faster $master]
            if {$faster eq "" || [$inst isDoNotTouch]} {
                continue
            }
            set fits 1
            set helps 0
            foreach corner {slow fast} {
                set times {}
                foreach sink $sinks {
                    lappend times [dict get $arrivals $corner $sink]
                }
                set gain [trim_gain $master [trim_delay $buffer $corner]]
                if {[tcl::mathfunc::min {*}$times] - $gain < [dict get $early $corner] + $trim_guard} {
                    set fits 0
                }
                if {[dict get $spread $corner] > $trim_goal
                        && [tcl::mathfunc::max {*}$times] >= [dict get $late $corner] - $trim_band} {
                    set helps 1
                }
            }
            set gain [trim_gain $master [trim_delay $buffer slow]]
            foreach sink $sinks {
                if {[dict get $slacks $sink] < $gain + $trim_setup} {
                    set fits 0
                    break
                }
            }
            if {$fits && $helps} {
                lappend candidates [list $buffer [llength $sinks] $faster]
            }
        }

        # A branch below one already swapped this round waits for the
        # next round's timing.
        set taken [dict create]
        set swapped 0
        foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
            lassign $candidate buffer count faster
            set covered 0
            foreach sink [dict get $under $buffer] {
                if {[dict exists $taken $sink]} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }
            foreach sink [dict get $under $buffer] {
                dict set taken $sink 1
            }
            [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $faster]
            incr swapped
        }
        incr swaps $swapped
        puts $report [format "%-6d %12.1f %12.1f %8d" $round [dict get $spread slow] [dict get $spread fast] $swapped]
        if {!$swapped} {
            break
        }
    }
    puts $report [format "%-32s %8d" "clock buffers swapped" $swaps]
    close $report
    return $swaps
}
