# ----------------------------------------------------------------------------
# clock_pad.tcl : delay early leaves of the clock tree
# ----------------------------------------------------------------------------

# The tree builder leaves the leaves of one gated tree up to 100 ps apart:
# in tree stage 4_cts.64654c9eba47ac87 the decode_gate tree's leaf buffers
# took their input between 456 and 519 ps at SS, and the leaf nets' own
# delay ranged from 38 to 81 ps. Each round finds the leaf buffers whose sinks arrive
# on average more than pad_slack before the target, and puts one more
# buffer ahead of each, beside it. The target is the arrival that
# pad_percentile of the sinks reach before the first round, so the late
# tail is left as it is; pad_slack is about half a pad buffer's delay.
# Sinks that hang on a net which also drives buffers get a pad of their
# own. (Upsizing the latest leaf buffers was tried and made the latest
# sink later, by the load it added upstream.)
# Needs clock_sinks (corners.tcl) and odb_inst (clock_balance.tcl).

set pad_cell       BUFx2_ASAP7_75t_R
set pad_percentile 0.90
set pad_slack      12.0
set pad_rounds     4

# Whether a clock net drives sinks alone, no buffer or clock gate.
proc sinks_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# {leaf {sink arrivals}} for every buffer that drives sinks alone: a pad
# ahead of a buffer that drives the tree below it too would delay that.
proc leaf_arrivals {} {
    set leaves [dict create]
    set mixed [dict create]
    set ::pad_mixed_sinks [dict create]
    dict for {name pin} [clock_sinks] {
        set inst [odb_inst $pin]
        set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        if {![dict exists $mixed [$driver getName]]} {
            dict set mixed [$driver getName] [expr {![sinks_only $net]}]
        }
        if {[dict get $mixed [$driver getName]]} {
            dict lappend ::pad_mixed_sinks [$net getName] [list $iterm [expr {[get_property $pin arrival_max_rise] * 1.0}]]
            continue
        }
        dict lappend leaves [$driver getName] [expr {[get_property $pin arrival_max_rise] * 1.0}]
    }
    return $leaves
}

proc pad_leaf {leaf index} {
    global pad_cell
    set block  [ord::get_db_block]
    set buffer [$block findInst $leaf]
    set input  [$buffer findITerm A]
    set net    [$input getNet]
    set pad    [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] "clkpad_$index"]
    set padnet [odb::dbNet_create $block "clkpad_net_$index"]
    $padnet setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padnet
    $input disconnect
    $input connect $padnet
    $pad setLocation {*}[$buffer getLocation]
    $pad setPlacementStatus PLACED
}

# Sinks on a net that drives buffers too move behind a pad of their own.
proc split_sinks {net_name sinks index} {
    global pad_cell
    set block  [ord::get_db_block]
    set net    [$block findNet $net_name]
    set pad    [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] "clkpad_$index"]
    set padnet [odb::dbNet_create $block "clkpad_net_$index"]
    $padnet setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padnet
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $padnet
    }
    $pad setLocation {*}[[[lindex $sinks 0 0] getInst] getLocation]
    $pad setPlacementStatus PLACED
}

proc pad_clock_tree {} {
    global reports pad_percentile pad_slack pad_rounds
    set report [open $reports/4_cts_pad.txt w]
    puts $report [format "%-6s %10s %10s %10s %8s" round "target ps" "min ps" "max ps" padded]
    set index 0
    for {set round 1} {$round <= $pad_rounds + 1} {incr round} {
        estimate_parasitics -placement
        set leaves [leaf_arrivals]
        set all [lsort -real [concat {*}[dict values $leaves]]]
        if {$round == 1} {
            set target [lindex $all [expr {int($pad_percentile * ([llength $all] - 1))}]]
        }
        set padded 0
        if {$round <= $pad_rounds} {
            dict for {net_name sinks} $::pad_mixed_sinks {
                set early {}
                foreach sink $sinks {
                    if {[lindex $sink 1] < $target - $pad_slack} {
                        lappend early $sink
                    }
                }
                if {[llength $early]} {
                    split_sinks $net_name $early $index
                    incr index
                    incr padded
                }
            }
            dict for {leaf arrivals} $leaves {
                set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                if {$mean < $target - $pad_slack} {
                    pad_leaf $leaf $index
                    incr index
                    incr padded
                }
            }
        }
        puts $report [format "%-6d %10.1f %10.1f %10.1f %8d" $round $target [lindex $all 0] [lindex $all end] $padded]
        if {!$padded} {
            break
        }
    }
    puts $report [format "%-36s %10d" "pad buffers" $index]
    puts $report [format "%-36s %10d" "sinks left on nets that also drive buffers" \
        [llength [concat {*}[dict values $::pad_mixed_sinks]]]]
    close $report
}

# ============================================================== common pads
# The pad rounds look at one leaf at a time, so a branch that is early as a
# whole gets a pad at each of its leaves (release 1.1: 1,273 pads, 96% of
# the front_gate sinks padded, runs/power_fc3d6d9.rst). Where every load
# of a clock net is a pad, one pad ahead of the net's driver replaces
# them. Each pad drives one buffer input before and after, so every path
# from the port keeps its count of pads. Passes repeat up the tree.
proc pad_driven {inst} {
    global pad_cell
    return [expr {[string match clkpad_* [$inst getName]] && [[$inst getMaster] getName] eq $pad_cell}]
}

# The loads of a clock net if they are all pads, else nothing.
proc pad_loads {net} {
    global pad_cell
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![pad_driven $inst] || [[$iterm getMTerm] getName] ne "A"} {
            return {}
        }
        lappend loads $inst
    }
    return $loads
}

proc hoist_pads {} {
    global pad_cell reports
    set block   [ord::get_db_block]
    set master  [[ord::get_db] findMaster $pad_cell]
    set removed 0
    set added   0
    set index   0
    while {1} {
        set candidates {}
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK" && [llength [pad_loads $net]] > 1} {
                lappend candidates [$net getName]
            }
        }
        set hoisted 0
        foreach name $candidates {
            # Earlier hoists in this pass can change the net, so it is read again.
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
                continue
            }
            set loads [pad_loads $net]
            if {[llength $loads] < 2} {
                continue
            }
            foreach pad $loads {
                set padnet [[$pad findITerm Y] getNet]
                foreach iterm [$padnet getITerms] {
                    if {[$iterm getInst] ne $pad} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $padnet
                incr removed
            }
            set input  [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
            set above  [$input getNet]
            set pad    [odb::dbInst_create $block $master "clkpad_common_$index"]
            set padnet [odb::dbNet_create $block "clkpad_common_net_$index"]
            $padnet setSigType CLOCK
            [$pad findITerm A] connect $above
            [$pad findITerm Y] connect $padnet
            $input disconnect
            $input connect $padnet
            $pad setLocation {*}[$driver getLocation]
            $pad setPlacementStatus PLACED
            incr index
            incr added
            incr hoisted
        }
        if {!$hoisted} {
            break
        }
    }
    set report [open $reports/4_cts_pad.txt a]
    puts $report [format "%-36s %10d" "leaf pads replaced by common pads" $removed]
    puts $report [format "%-36s %10d" "common pads" $added]
    close $report
}
