# ----------------------------------------------------------------------------
# eco.tcl : repair and reroute of touched nets on the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
source flow/eco_wires.tcl
set_thread_count 4
read_db $build/5_route.odb
read_corner_libraries
apply_dont_use
set_stage_parasitics
set block [ord::get_db_block]
set started [clock seconds]

# ============================================================== parasitics
# The SPEF comes from flow/eco_extract.tcl, run in a session of its own,
# since extract_parasitics drops the router's patch wires from the database
# it reads. The kit has one set of extraction rules, so both corners read
# the same parasitics. The SPEF is read before the SDC, whose port budgets
# read the clock arrivals, and again after it, since the output loads that
# the SDC sets are timed only once the parasitics are read after them.
proc read_extracted {file} {
    global corner_process
    foreach corner [dict keys $corner_process] {
        read_spef -corner $corner $file
    }
}
if {![file exists $build/5_eco.spef]} {
    fail "no $build/5_eco.spef: run flow/eco_extract.tcl first"
}
read_extracted $build/5_eco.spef
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_extracted $build/5_eco.spef

# Report commands print; this returns what one printed.
proc captured {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

# Setup and hold at both corners, and the count of slew, capacitance and
# fanout violators.
proc eco_figures {} {
    set violators [captured report_check_types -max_slew -max_capacitance -max_fanout -violators]
    return [list \
        [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
        [regexp -all -line {\(VIOLATED\)} $violators]]
}

set before [eco_figures]
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_eco_before_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_eco_before_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_before_electrical.txt

# ============================================================== snapshot
# Wires, pins and cell places of the routed database, against which the
# ECO's changes are found.
set routed_wires [wire_fingerprints]

# Master names lose their flavour suffix, since a flavour swap keeps the
# outline and pins and needs no new wire.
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
foreach inst [$block getInsts] {
    dict set placed_cells [$inst getName] [footprint $inst]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}

# ============================================================== clock trim
# The routed tree keeps little of the tree stage's balance, so its latest
# branches are made faster by buffer flavour against the extracted wires
# (flow/clock_trim.tcl, run record clock_trim.rst). A flavour swap keeps
# the outline and pins, so no wire changes; the setup and hold misses it
# opens are repaired below.
source flow/clock_balance.tcl
source flow/clock_trim.tcl
trim_clock_skew $reports/5_eco_clock_trim.txt

# ============================================================== repair
# Global routing follows every edit, so that the changed nets get guides.
# The layers and reserves are those of the routing stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental

# New nets have no parasitics until they are routed and extracted, so slew
# and capacitance keep 10% in hand for their wires.
repair_design -slew_margin 10 -cap_margin 10

# HB1 and HB2 are freed for hold repair as in the clock-tree stage. The
# hold misses left by routing are a few ps, so the margin is small.
set hold_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin 5 -max_utilization 75 -max_buffer_percent 2
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 2 -skip_last_gasp -max_utilization 75

# ============================================================== swaps
# Each round reads the 200 worst failing paths and swaps every cell on them
# one flavour faster. Flops, clock gates, hold buffers and the clock
# tree's cells keep their flavour (the sequential cells are RVT only,
# clock buffers stay RVT, and a faster hold buffer would undo its work);
# cells kept from repair are left alone.
proc faster_master {name} {
    if {[regexp {^(\w+_ASAP7_75t)_R$} $name -> stem]} {
        return ${stem}_L
    }
    if {[regexp {^(\w+_ASAP7_75t)_L$} $name -> stem]} {
        return ${stem}_SL
    }
    return ""
}

set swaps {}
for {set round 1} {$round <= 12} {incr round} {
    if {[sta::worst_slack_cmd max] >= 0} {
        break
    }
    set paths [captured report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 0 -format full -digits 1]
    set cells [dict create]
    foreach {match inst master} [regexp -all -inline -line {^\s.*\s(\S+)/\S+ \((\w+_ASAP7_75t_\w+)\)$} $paths] {
        dict set cells $inst $master
    }
    set swapped 0
    dict for {name master} $cells {
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|HB)} $master]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            fail "ECO: cell $name of a failing path is not in the database"
        }
        if {[$inst isDoNotTouch] || [string match clk* $name] || [string match delaybuf* $name]} {
            continue
        }
        set faster [faster_master $master]
        if {$faster eq ""} {
            continue
        }
        set target [[ord::get_db] findMaster $faster]
        if {$target eq "NULL"} {
            continue
        }
        $inst swapMaster $target
        lappend swaps [list $round $name $master $faster]
        incr swapped
    }
    if {!$swapped} {
        break
    }
}

# ============================================================== after
# Timed before the new wires are drawn: new and changed nets have no
# parasitics here, and the final stage extracts and times them.
set after [eco_figures]
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_eco_after_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_eco_after_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_eco_after_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_after_electrical.txt

# ============================================================== legalise
# Only new and resized cells may move: every other cell is locked around
# the legalisation and gets its own status back after it.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_cells $name] && [dict get $placed_cells $name] eq [footprint $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# ============================================================== reroute
# A net keeps its wire unless a pin joined or left it, or a cell on it was
# moved or resized. The router keeps the wires of every net that still has
# one through its first three passes, and routes the rest from their guides.
set new_cells 0
set moved_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_cells $name]} {
        incr new_cells
    } elseif {[dict get $placed_cells $name] ne [footprint $inst]} {
        dict set moved_cells $name 1
    }
}
set rewired {}
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $routed_pins $name]} {
        incr new_nets
        continue
    }
    set changed [expr {[dict get $routed_pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rewired $name
    }
}
puts [format "ECO: %d new cells, %d moved or resized, %d new nets, %d wires destroyed" \
    $new_cells [dict size $moved_cells] $new_nets [llength $rewired]]

global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_eco_congestion.rpt

# Nets that keep their wire lose their guides, so that the router assigns
# tracks to the rerouted nets alone (1,429 wires in place of 725,526).
set unwired 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr unwired
        if {[llength [$net getGuides]]} {
            incr guided
        }
    }
}
puts "ECO: $unwired nets without a wire before detailed routing, $guided of them with guides"

# ============================================================== wires out of reach
# The router's first pass builds a worker for every tile of the die, and
# each worker copies the wires in its window. Wires that lie farther than
# the halo from every guide of a net to be routed are detached for the run
# and attached again after it, which saved a tenth of the pass's memory.
# A worker's window is seven GCells (4 um) square, so a wire 6 um from
# every guide lies outside every window that routes a new net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {6 * $dbu}]
set tile [expr {2 * $dbu}]
set near [dict create]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {([$box xMin] - $halo) / $tile}]} {$x <= ([$box xMax] + $halo) / $tile} {incr x} {
            for {set y [expr {([$box yMin] - $halo) / $tile}]} {$y <= ([$box yMax] + $halo) / $tile} {incr y} {
                dict set near "$x $y" 1
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
set detached {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    lassign [wire_box $wire $decoder] x0 y0 x1 y1
    set reached 0
    for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile && !$reached} {incr x} {
        for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
            if {[dict exists $near "$x $y"]} {
                set reached 1
                break
            }
        }
    }
    if {!$reached} {
        $wire detach
        lappend detached $net $wire
    }
}
rename $decoder ""
puts "ECO: [expr {[llength $detached] / 2}] wires detached for detailed routing"

# Iteration 17 of the router rips up every net in its windows: the run
# stops before it, and a violation left by then stays for sign-off. The
# first pass needs about as much memory as a full route (30 GB).
set_thread_count 8
file delete $reports/5_eco_drc.rpt
detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -droute_end_iter 16 \
    -verbose 1
set_thread_count 4

foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        fail "ECO: the router wired [$net getName], whose wire was detached"
    }
    $wire attach $net
}

# The router writes its report even when it is empty.
if {![file exists $reports/5_eco_drc.rpt]} {
    fail "ECO: the router wrote no $reports/5_eco_drc.rpt"
}
set drc_file [open $reports/5_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set touched [changed_wires $routed_wires [wire_fingerprints]]
set listing [open $reports/5_eco_touched_nets.txt w]
puts $listing [join [lsort $touched] "\n"]
close $listing

# ============================================================== summary

set listing [open $reports/5_eco_swaps.txt w]
puts $listing [format "%-6s %-60s %-28s %s" round cell from to]
foreach swap $swaps {
    puts $listing [format "%-6s %-60s %-28s %s" {*}$swap]
}
close $listing

set summary [open $reports/5_eco_summary.txt w]
puts $summary [format "%-40s %12d" "cells added" $new_cells]
puts $summary [format "%-40s %12d" "cells moved or resized" [dict size $moved_cells]]
puts $summary [format "%-40s %12d" "cells swapped to a faster flavour" [llength $swaps]]
puts $summary [format "%-40s %12d" "wires destroyed for rerouting" [llength $rewired]]
puts $summary [format "%-40s %12d" "nets whose wire changed" [llength $touched]]
puts $summary [format "%-40s %12d" "detailed route violations" $markers]
puts $summary [format "%-40s %12d" "run time, s" [expr {[clock seconds] - $started}]]
foreach {label index} {
    "setup WNS, flow.sdc, both corners, ps" 0
    "setup TNS, flow.sdc, both corners, ps" 1
    "hold WNS, flow.sdc, both corners, ps"  2
    "hold TNS, flow.sdc, both corners, ps"  3
    "slew, cap., fanout violators"         4
} {
    puts $summary [format "%-40s %10.1f -> %10.1f" $label [lindex $before $index] [lindex $after $index]]
}
close $summary
puts [exec cat $reports/5_eco_summary.txt]
foreach {index what} {0 setup 2 hold 4 {slew, capacitance or fanout}} {
    if {[lindex $after $index] < 0 || ($index == 4 && [lindex $after $index] > 0)} {
        puts "WARNING: $what still misses after the ECO, see $reports/5_eco_after_*.txt"
    }
}
if {$markers} {
    puts "WARNING: detailed route left $markers violations, see $reports/5_eco_drc.rpt"
}

write_db $build/5_eco.odb
