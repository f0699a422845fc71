# ----------------------------------------------------------------------------
# edit.tcl : changed registers' cones and the clock entry cell
# ----------------------------------------------------------------------------

set edit_list $::env(ECO_EDIT_LIST)
set edit_prefix eco13_
set tech_db [ord::get_db]

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc edit_fail {message} {
    puts "ECO edit: $message"
    exit 1
}

# ============================================================== edit list
set leaves [dict create]
set registers {}
set cone_cells {}
set list_file [open $edit_list]
while {[gets $list_file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        leaf     { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        register { lappend registers [lrange $line 1 end] }
        cell     { lappend cone_cells [lrange $line 1 end] }
        default  { edit_fail "unread line: $line" }
    }
}
close $list_file
puts "ECO edit: [dict size $leaves] leaves, [llength $registers] registers, [llength $cone_cells] cone cells"

# ============================================================== new registers
# New registers keep the RTL's names. They are plain flops outside the
# scan chains, because restitching a chain would move its hold-critical hops.
set new_registers [dict create]
foreach register $registers {
    lassign $register kind name master clock data output
    if {$kind ne "new"} {
        continue
    }
    set inst [odb::dbInst_create $block [$tech_db findMaster $master] [odb_name $name]]
    if {$inst eq "NULL"} {
        edit_fail "could not create register $name"
    }
    dict set new_registers $name $inst
}

# ============================================================== nets
set edit_nets [dict create]
proc edit_net {net} {
    global block leaves new_registers edit_nets edit_prefix
    if {[dict exists $edit_nets $net]} {
        return [dict get $edit_nets $net]
    }
    if {[dict exists $leaves $net]} {
        lassign [dict get $leaves $net] kind object pin
        switch -- $kind {
            port {
                set bterm [$block findBTerm [odb_name $object]]
                if {$bterm eq "NULL"} {
                    edit_fail "no port $object"
                }
                set found [$bterm getNet]
            }
            inst - changed {
                if {[dict exists $new_registers $object]} {
                    set inst [dict get $new_registers $object]
                    set found [odb::dbNet_create $block ${edit_prefix}[string trim [odb_name $net] _]]
                    [$inst findITerm $pin] connect $found
                } else {
                    set inst [$block findInst [odb_name $object]]
                    if {$inst eq "NULL"} {
                        edit_fail "no instance $object for leaf $net"
                    }
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                        edit_fail "no net on $object/$pin for leaf $net"
                    }
                    set found [$iterm getNet]
                }
            }
            default {
                edit_fail "leaf $net of kind $kind"
            }
        }
    } else {
        set found [odb::dbNet_create $block ${edit_prefix}[string trim [odb_name $net] _]]
        if {$found eq "NULL"} {
            edit_fail "could not create net for $net"
        }
    }
    dict set edit_nets $net $found
    return $found
}

# ============================================================== cone cells
set edit_cells {}
foreach cell $cone_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$tech_db findMaster $master] ${edit_prefix}[string trim $name _]]
    if {$inst eq "NULL"} {
        edit_fail "could not create cell $name"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [edit_net $net]
    }
    lappend edit_cells $inst
}

# ============================================================== registers
set swept_nets {}
foreach register $registers {
    lassign $register kind name master clock data output
    if {$kind eq "new"} {
        set inst [dict get $new_registers $name]
        [$inst findITerm D] connect [edit_net $data]
        if {[[$inst findITerm QN] getNet] eq "NULL"} {
            [$inst findITerm QN] connect [edit_net $output]
        }
        lappend edit_cells $inst
    } else {
        set inst [$block findInst [odb_name $name]]
        if {$inst eq "NULL"} {
            edit_fail "no changed register $name"
        }
        set iterm [$inst findITerm D]
        lappend swept_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [edit_net $data]
    }
}

# ============================================================== seed locations
# Each new cell starts at the mean of the placed cells on its nets, a few
# passes over the cone, and the legaliser then finds it free sites.
proc pin_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set seeded [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $edit_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[$neighbour getPlacementStatus] ne "NONE" || [dict exists $seeded [$neighbour getName]]} {
                    lassign [pin_centre $neighbour] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
            dict set seeded [$inst getName] 1
        }
    }
}
foreach inst $edit_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        edit_fail "no seed for [$inst getName]"
    }
}

# ============================================================== new registers' clock
# A new register joins the leaf net of its gate's tree whose sinks lie
# nearest to it.
proc tree_leaves {net} {
    set leaves {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match "BUF*" [$master getName]] || [string match "INV*" [$master getName]]} {
                lappend stack [[[$iterm getInst] findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach register $registers {
    lassign $register kind name master clock
    if {$kind ne "new"} {
        continue
    }
    set gate {}
    foreach inst [$block getInsts] {
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            set gclk [[$inst findITerm GCLK] getNet]
            if {$gclk ne "NULL" && [$gclk getName] eq [odb_name $clock]} {
                set gate $inst
            }
        }
    }
    if {$gate eq ""} {
        edit_fail "no clock gate drives $clock"
    }
    set inst [dict get $new_registers $name]
    lassign [pin_centre $inst] x y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [pin_centre [$iterm getInst]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    [$inst findITerm CLK] connect $best
    puts "ECO edit: $name on [$best getName], [expr {$best_distance / 1000.0}] um from its nearest sink"
}

# ============================================================== sweep
# Cells left without loads by the rewired registers are removed, back
# along their inputs.
set removed_cells 0
while {[llength $swept_nets]} {
    set net [lindex $swept_nets end]
    set swept_nets [lrange $swept_nets 0 end-1]
    if {[$net getBTermCount]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|fakeram)} $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend swept_nets $input
            }
        }
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    odb::dbNet_destroy $net
}
puts "ECO edit: [llength $edit_cells] cells added, $removed_cells removed"

# ============================================================== clock entry
# The clk pin drives exactly one buffer, placed at the pin, so that the
# timing models see one input pin load whatever drives clk.
set clock_net [$block findNet clk]
set clock_loads [$clock_net getITerms]
set entry [odb::dbInst_create $block [$tech_db findMaster $::env(ECO_ENTRY_MASTER)] clkbuf_entry]
set entry_net [odb::dbNet_create $block clknet_entry]
$entry_net setSigType CLOCK
foreach iterm $clock_loads {
    $iterm disconnect
    $iterm connect $entry_net
}
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $entry_net
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$entry getMaster] getWidth] / 2}]
$entry setLocation $entry_x [$pin_box yMax]
$entry setPlacementStatus PLACED
puts "ECO edit: clock entry $::env(ECO_ENTRY_MASTER) at [$entry getLocation] drives [llength $clock_loads] buffers"
set edit_cell_count [expr {[llength $edit_cells] + 1}]
