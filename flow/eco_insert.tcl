# ----------------------------------------------------------------------------
# eco_insert.tcl : new and resized cells on the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
source flow/eco_wires.tcl
source flow/eco_figures.tcl
set_thread_count 4
set input [expr {[info exists ::env(ECO_INSERT_INPUT)] ? $::env(ECO_INSERT_INPUT) : "$build/5_eco.odb"}]
open_extracted $input $build/5_eco_insert_input.spef
set block [ord::get_db_block]

# The hold margin lies over the SDC's 8 ps uncertainty. Sign-off needs
# 6 ps, this two-corner session reads port paths 1.2 ps above a one-corner
# view (run record Hold Margin of the Release Commit), and about 2 ps is
# left for the new nets, which are timed here without wire.
set margin [expr {[info exists ::env(ECO_INSERT_MARGIN)] ? $::env(ECO_INSERT_MARGIN) : 9}]

# Release 1.2 keeps 0.2 ps of setup slack at SS on an input path. The
# port budgets count from the mean register clock arrival, which moved
# 0.9 ps when an ECO rerouted one leaf clock net, and this session reads
# that path 1 ps below sign-off. Paths are therefore repaired to 3 ps, and
# the hold repair keeps that much setup slack.
set setup_margin [expr {[info exists ::env(ECO_INSERT_SETUP_MARGIN)] ? $::env(ECO_INSERT_SETUP_MARGIN) : 3}]

# timing before
set figures [dict create input [file tail $input] hold_margin_ps $margin setup_margin_ps $setup_margin]
set figures [dict merge $figures [timing_figures before]]
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_eco_insert_before_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_eco_insert_before_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_insert_before_electrical.txt

# ============================================================== snapshot
# A flavour swap keeps the outline and pins, so the flavour suffix is left
# out of a cell's footprint.
proc footprint {inst} {
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] "" stem
    return [list $stem {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set placed_cells [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set placed_cells [$inst getName] [footprint $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}
set input_prints [wire_prints]
write_prints $build/5_eco_insert_input_prints.txt $input_prints

proc new_cells {} {
    global placed_cells
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $placed_cells [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# ============================================================== repair
# layers and reserves of the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental

# A functional ECO's cells come from its own script (ECO_INSERT_EDIT). It
# runs once the incremental global route has started, which routes only
# nets that change after that point, and ahead of the repair, so that its
# cells are repaired, legalised and routed with the rest.
if {[info exists ::env(ECO_INSERT_EDIT)]} {
    source $::env(ECO_INSERT_EDIT)
}
set edit_cells [new_cells]
dict set figures edit_cells $edit_cells

# New nets have no parasitics until they are routed and extracted, so slew
# and capacitance keep 10% in hand for their wires.
repair_design -slew_margin 10 -cap_margin 10
dict set figures slew_buffers [expr {[new_cells] - $edit_cells}]

# setup to the margin
repair_timing -setup -setup_margin $setup_margin -max_utilization 75 -max_buffer_percent 2 -skip_gate_cloning
dict set figures setup_buffers [expr {[new_cells] - $edit_cells - [dict get $figures slew_buffers]}]

# hold cells freed as in the tree stage
set hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
foreach master $hold_masters {
    unset_dont_use [get_lib_cells */$master]
}
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_utilization 75 -max_buffer_percent 2
dict set figures hold_buffers [expr {[new_cells] - $edit_cells - [dict get $figures slew_buffers] - [dict get $figures setup_buffers]}]

# ============================================================== endpoint cells
# Endpoints that the repair leaves under the margin (RSZ-0064) get an HB1
# of their own in front of the pin, or an HB2 where HB1 is short. A cell
# that takes setup below zero at its endpoint is taken out again.
proc pin_slack {pin which} {
    return [get_property $pin slack_$which]
}

proc hold_misses {margin} {
    set paths [captured report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -format end]
    set pins {}
    foreach {line name} [regexp -all -inline -line {^(\S+)(?:\s+\(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+} $paths] {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# insert_buffer appends a number to the names it is given.
set endpoint_cells {}
set endpoint_refused 0
foreach pin [hold_misses $margin] {
    set prefix eco_hold_[expr {[llength $endpoint_cells] + $endpoint_refused}]_
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_masters 0]] 0] \
        -load_pins $pin -buffer_name $prefix -net_name ${prefix}net
    set cell [get_cells -quiet ${prefix}*]
    if {[llength $cell] != 1} {
        fail "insert_buffer made [llength $cell] cells in front of [get_full_name $pin]"
    }
    set inst [$block findInst [get_full_name $cell]]
    if {[pin_slack $pin min] < $margin} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $hold_masters 1]]
        if {[pin_slack $pin max] < 0} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $hold_masters 0]]
        }
    }
    if {[pin_slack $pin max] < 0} {
        remove_buffers $cell
        incr endpoint_refused
        continue
    }
    lappend endpoint_cells [list [$inst getName] [get_full_name $pin] [[$inst getMaster] getName]]
}
dict set figures endpoint_buffers [llength $endpoint_cells]
dict set figures endpoint_refused $endpoint_refused
set listing [open_generated $reports/5_eco_insert_endpoint_cells.txt]
foreach cell $endpoint_cells {
    puts $listing [format "%-20s %-60s %s" {*}$cell]
}
close $listing

# resized and swapped cells
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    if {[lindex [dict get $placed_cells $name] 0] eq [lindex [footprint $inst] 0]} {
        incr swapped
    } else {
        incr resized
    }
}
dict set figures cells_resized $resized
dict set figures cells_swapped $swapped
set figures [dict merge $figures [timing_figures session]]

# ============================================================== legalise
# Every unchanged placed cell is locked around the legalisation, so that
# only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_cells $name] && [dict get $placed_cells $name] eq [footprint $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
tee -variable legaliser_log "detailed_placement"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach {label key} {total legaliser_total_um max legaliser_max_um} {
    if {![regexp -line "^\\s*$label displacement\\s+(\[\\d.\]+)" $legaliser_log -> value]} {
        fail "detailed_placement printed no $label displacement"
    }
    dict set figures $key $value
}

# ============================================================== nets to reroute
# A net is rerouted when a pin joined or left it, when a cell on it was
# moved or changed outline, or when it had no wire. Wires of other nets on
# M1 or M2 over a new or moved cell are rerouted as well, since they would
# block that cell's pins.
# changed cells
set changed_cells [dict create]
set regions {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_cells $name] || [dict get $placed_cells $name] ne [footprint $inst]} {
        dict set changed_cells $name 1
        lappend regions [inst_region $inst 0]
    }
}
dict set figures cells_moved [expr {[dict size $changed_cells] - [new_cells]}]

# changed nets
set reroute [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    set name [$net getName]
    if {![dict exists $routed_pins $name]} {
        dict set reroute $name new
    } elseif {[dict get $routed_pins $name] ne [net_pins $net]} {
        dict set reroute $name pins
    } elseif {[$net getWire] eq "NULL"} {
        dict set reroute $name unwired
    } else {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                dict set reroute $name moved
                break
            }
        }
    }
}
# wires over changed cells
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
        continue
    }
    if {[shapes_cross [wire_shapes [$net getWire]] $regions]} {
        dict set reroute [$net getName] crossing
    }
}
dict for {name reason} $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# guides of the changed nets
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_eco_insert_congestion.rpt

# The two nets on a cell that the setup repair swapped in flavour came out
# of the repair and the incremental global route without their wires, on
# the release database. A net that had a wire in the input and has none
# now is therefore rerouted as well.
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [dict exists $input_prints $name]
            && ![dict exists $reroute $name]} {
        dict set reroute $name dropped
    }
}
foreach reason {new pins moved unwired crossing dropped} {
    dict set figures reroute_$reason [llength [lsearch -all [dict values $reroute] $reason]]
}
dict set figures reroute_nets [dict size $reroute]

set unguided 0
dict for {name reason} $reroute {
    if {![llength [[$block findNet $name] getGuides]]} {
        puts "no guides: $name ($reason)"
        incr unguided
    }
}
if {$unguided} {
    fail "$unguided nets to reroute have no guides"
}

# ============================================================== hand-off
set listing [open_generated $build/5_eco_insert_nets.txt]
dict for {name reason} $reroute {
    puts $listing [list $name $reason]
}
close $listing
write_guides_of $build/5_eco_insert_guides.txt
write_db $build/5_eco_insert_edit.odb

# The DEF writer gives placement blockages both SOFT and PARTIAL, which
# its reader refuses, so they are left out of the DEF. The router's
# session has no use for them.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_def $build/5_eco_insert_edit.def
dict set figures edit_peak_mb [peak_memory]
write_figures $reports/5_eco_insert_edit.txt $figures
puts [exec cat $reports/5_eco_insert_edit.txt]
