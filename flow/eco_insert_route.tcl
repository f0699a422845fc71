# ----------------------------------------------------------------------------
# eco_insert_route.tcl : detailed route of the ECO nets alone, from DEF
# ----------------------------------------------------------------------------

# On the whole routed block the router's first pass built a worker for
# every tile and took 45 minutes and 35 GB (run record ECO Insertion on the
# Routed Block, section Earlier Attempt). Here every net that keeps its wire
# is made special, with the wire's shapes as special boxes, so that the
# router takes it for fixed metal and routes the listed nets alone. The
# session reads the DEF, since the same conversion on a database read from
# .odb crashes the router (sign-off help on closing, section ECOs).
source flow/setup.tcl
source flow/eco_wires.tcl
source flow/eco_figures.tcl
set_thread_count 4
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

# ============================================================== held wires
set started [clock seconds]
set held 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net clearGuides
        $net setSpecial
        incr unrouted
        continue
    }
    set shapes [wire_shapes $wire 1]
    if {[llength $regions] && [shapes_cross $shapes $regions]} {
        dict set route [$net getName] freed
        continue
    }
    hold_as_special $net $shapes
    incr held
}
set hold_seconds [expr {[clock seconds] - $started}]

# guides of the nets to route
set guides [read_guides_of $build/5_eco_insert_guides.txt $route]
dict for {name reason} $route {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $guides $name]} {
        fail "net $name to reroute has no guides"
    }
    restore_guides $net [dict get $guides $name]
}
puts "ECO route: [dict size $route] nets to route, $held wires held as special, $unrouted nets without a wire"

# ============================================================== detailed route
set figures [dict create attempt $attempt nets_routed [dict size $route] \
    nets_freed [llength [lsearch -all [dict values $route] freed]] wires_held $held hold_seconds $hold_seconds]
set drc $reports/5_eco_insert_drc.rpt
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
    write_figures $reports/5_eco_insert_route_$attempt.txt $figures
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
set channel [open_generated $build/5_eco_insert_wires.txt]
set wired 0
dict for {name reason} $route {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    dump_wire $channel $net $decoder
    incr wired
}
close $channel
dict set figures nets_wired $wired
write_figures $reports/5_eco_insert_route_$attempt.txt $figures
puts [exec cat $reports/5_eco_insert_route_$attempt.txt]
if {$markers} {
    fail "detailed route left $markers violations, see $drc"
}
