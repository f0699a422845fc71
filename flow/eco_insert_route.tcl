# ----------------------------------------------------------------------------
# eco_insert_route.tcl : detailed route of the ECO nets in one window
# ----------------------------------------------------------------------------

# On the whole routed block the router's first pass built a worker for
# every tile and took 45 minutes and 35 GB (run record ECO Insertion on the
# Routed Block, section Earlier Attempt). Here every net that keeps its wire
# is made special, with the wire's shapes as special boxes, so that the
# router takes it for fixed metal and routes the listed nets alone. The
# session reads the DEF, since the same conversion on a database read from
# .odb crashes the router (sign-off help on closing, section ECOs).
#
# The first pass still builds a worker for every tile of the die, and its
# memory grows with the area covered (12.9 GB at a fifth of this die), so
# the die is cut to a window around the nets that it routes. Each session
# routes the nets that fit in one window and holds the wires of the
# windows before it. The make target runs windows until no net is left.
source flow/setup.tcl
source flow/eco_wires.tcl
source flow/eco_figures.tcl
set_thread_count 4
set window_index [expr {[info exists ::env(ECO_INSERT_WINDOW)] ? $::env(ECO_INSERT_WINDOW) : 1}]
set attempt [expr {[info exists ::env(ECO_INSERT_ATTEMPT)] ? $::env(ECO_INSERT_ATTEMPT) : 1}]

# layout views only
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $build/5_eco_insert_edit.def
set block [ord::get_db_block]

# ============================================================== nets to route
set route [dict create]
set channel [open $build/5_eco_insert_nets.txt]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 2} {
        fail "5_eco_insert_nets.txt: unparsed line: $line"
    }
    dict set route {*}$line
}
close $channel
dict for {name reason} $route {
    if {[$block findNet $name] eq "NULL"} {
        fail "net $name to reroute is not in the DEF"
    }
}

# A pin that the router found without an access point (DRT-1231) frees
# every net on its cell and every wire on M1 or M2 over the cell.
set regions {}
if {[file exists $build/5_eco_insert_freed.txt]} {
    set channel [open $build/5_eco_insert_freed.txt]
    while {[gets $channel pin] >= 0} {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "DRT-1231 named $pin, which is no cell pin"
        }
        set inst [$iterm getInst]
        lappend regions [inst_region $inst 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $route [$net getName]]} {
                dict set route [$net getName] freed
            }
        }
    }
    close $channel
}
if {[llength $regions]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[shapes_cross [wire_shapes [$net getWire]] $regions]} {
            dict set route [$net getName] freed
        }
    }
}

# ============================================================== earlier windows
# Wires routed in earlier windows are put back and held like every other.
set done [dict create]
foreach file [lsort -dictionary [glob -nocomplain $build/5_eco_insert_wires_*.txt]] {
    if {[regexp {_(\d+)\.txt$} $file -> index] && $index >= $window_index} {
        continue
    }
    dict for {name wire} [read_dump $file] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        replay_wire $net [lindex $wire 1]
        dict set done $name 1
    }
}

# ============================================================== window
# Each net left to route spans its guides, cells and pins. The window is
# placed on the GCell grid where it holds the most such nets 3 um inside
# its edges (or at the die's edge), in one of five shapes of at most half
# the die, the smaller on a tie. A window of an eighth of the die peaked at
# 3.7 GB. If no net fits, the window grows to the first net left.
set guides [read_guides_of $build/5_eco_insert_guides.txt $route]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set spans [dict create]
dict for {name reason} $route {
    if {[dict exists $done $name]} {
        continue
    }
    if {![dict exists $guides $name]} {
        fail "net $name to reroute has no guides"
    }
    set boxes {}
    foreach line [dict get $guides $name] {
        lappend boxes [lrange $line 2 5]
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        lappend boxes [bbox_of [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [bbox_of $bterm]
    }
    dict set spans $name [merged_box $boxes]
}
if {![dict size $spans]} {
    fail "window $window_index has no net left to route"
}

# Windows are placed on a GCell grid of one pattern from the origin.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    fail "the DEF has no GCell grid of one pattern"
}
lassign [$grid getGridPatternX 0] origin_x count_x step
lassign [$grid getGridPatternY 0] origin_y count_y step_y
if {$origin_x || $origin_y || $step != $step_y} {
    fail "GCell grid from ($origin_x, $origin_y) with steps $step and $step_y"
}
# Starts go every ten GCells, and the last one puts the window on the
# die's far edge, where the output stage lies.
proc window_starts {size extent step} {
    set starts {}
    for {set start 0} {$start + $size <= $extent} {incr start [expr {10 * $step}]} {
        lappend starts $start
    }
    set last [expr {($extent - $size) / $step * $step}]
    if {$last > [lindex $starts end]} {
        lappend starts $last
    }
    return $starts
}

set margin 3000
set window {}
set best 0
set best_area 0
foreach {columns rows} {126 126 180 180 250 126 126 254 250 254} {
    set width  [expr {min($columns * $step, [$die xMax])}]
    set height [expr {min($rows * $step, [$die yMax])}]
    foreach x0 [window_starts $width [$die xMax] $step] {
        foreach y0 [window_starts $height [$die yMax] $step] {
            set box [window_box $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $die_box $step]
            set count [llength [nets_inside $spans $box $die_box $margin]]
            set area [expr {$width * $height}]
            if {$count > $best || ($count == $best && $count && $area < $best_area)} {
                set best $count
                set best_area $area
                set window $box
            }
        }
    }
}
if {!$best} {
    lassign [lindex [dict values $spans] 0] x0 y0 x1 y1
    set window [window_box [expr {(($x0 - $margin) / $step - 1) * $step}] [expr {(($y0 - $margin) / $step - 1) * $step}] \
        [expr {(($x1 + $margin) / $step + 2) * $step}] [expr {(($y1 + $margin) / $step + 2) * $step}] $die_box $step]
}
set inside [dict create]
foreach name [nets_inside $spans $window $die_box $margin] {
    dict set inside $name [dict get $route $name]
}
if {![dict size $inside]} {
    fail "window $window holds no net to route"
}

# ============================================================== cut to the window
set cells_out 0
foreach inst [$block getInsts] {
    if {![box_within [bbox_of $inst] $window]} {
        odb::dbInst_destroy $inst
        incr cells_out
    }
}
foreach bterm [$block getBTerms] {
    if {![box_within [bbox_of $bterm] $window]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach row [$block getRows] {
    if {![box_within [bbox_of $row] $window]} {
        odb::dbRow_destroy $row
    }
}

# supply boxes clipped
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[box_within $corners $window]} {
                continue
            }
            if {![$box isVia]} {
                set clipped [clip_box $corners $window]
                if {$clipped ne ""} {
                    odb::dbSBox_create $swire [$box getTechLayer] {*}$clipped [$box getWireShapeType]
                }
            }
            odb::dbSBox_destroy $box
        }
    }
}

# ============================================================== held wires
set started [clock seconds]
set held 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $inside $name]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        restore_guides $net [dict get $guides $name]
        continue
    }
    if {$wire eq "NULL" || ([dict exists $route $name] && ![dict exists $done $name])} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net clearGuides
        $net setSpecial
        incr unrouted
        continue
    }
    set kept {}
    foreach shape [wire_shapes $wire 1] {
        lassign $shape kind object
        if {[box_within [shape_box $shape] $window]} {
            lappend kept $shape
        } elseif {$kind eq "rect"} {
            set clipped [clip_box [lrange $shape 2 5] $window]
            if {$clipped ne ""} {
                lappend kept [list rect $object {*}$clipped]
            }
        }
    }
    hold_as_special $net $kept
    incr held
}
set hold_seconds [expr {[clock seconds] - $started}]

lassign $window x0 y0 x1 y1
$grid resetGrid
$grid addGridPatternX $x0 [expr {($x1 - $x0) / $step}] $step
$grid addGridPatternY $y0 [expr {($y1 - $y0) / $step}] $step
set die_box [odb::new_Rect $x0 $y0 $x1 $y1]
$block setDieArea $die_box
odb::delete_Rect $die_box
set left [expr {[dict size $spans] - [dict size $inside]}]
puts "ECO route: window $window_index at {$window}, [dict size $inside] nets to route, $left left,\
    $held wires held as special, $cells_out cells cut"

# ============================================================== detailed route
set figures [dict create window $window_index attempt $attempt nets_routed [dict size $inside] \
    nets_freed [llength [lsearch -all [dict values $inside] freed]] nets_left $left \
    window_um [format %.1fx%.1f [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]] \
    wires_held $held hold_seconds $hold_seconds]
set prefix $reports/5_eco_insert_route_${window_index}_$attempt
set drc $reports/5_eco_insert_drc_$window_index.rpt
file delete $drc
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock milliseconds]
set stopped [catch {
    detailed_route \
        -output_drc $drc \
        -droute_end_iter 64 \
        -verbose 1
} message]
dict set figures router_seconds [expr {([clock milliseconds] - $started) / 1000}]
dict set figures route_peak_mb [peak_memory]
if {$stopped} {
    dict set figures router_stop [string map {" " _} [lindex [split $message "\n"] 0]]
    write_figures $prefix.txt $figures
    fail "detailed_route stopped: $message"
}

# The router writes its report even when it is empty.
if {![file exists $drc]} {
    fail "the router wrote no $drc"
}
set channel [open $drc]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
dict set figures violations $markers

# new wires for the splice
set decoder [odb::dbWireDecoder]
set channel [open_generated $build/5_eco_insert_wires_$window_index.txt]
set wired 0
dict for {name reason} $inside {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    dump_wire $channel $net $decoder
    incr wired
}
close $channel
dict set figures nets_wired $wired
write_figures $prefix.txt $figures
puts [exec cat $prefix.txt]
if {$markers} {
    fail "detailed route left $markers violations, see $drc"
}
