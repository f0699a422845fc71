# ----------------------------------------------------------------------------
# eco_insert_splice.tcl : routed ECO nets back into the ECO database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_wires.tcl
source flow/eco_figures.tcl
set_thread_count 4
read_db $build/5_eco_insert_edit.odb
set block [ord::get_db_block]

# ============================================================== splice
# Each routed net's wire is encoded again from the steps of the window that
# routed it, and its shapes must then match those that the router wrote.
set wires [dict create]
set files [lsort -dictionary [glob -nocomplain $build/5_eco_insert_wires_*.txt]]
if {![llength $files]} {
    fail "no new wires from the router"
}
foreach file $files {
    dict for {name wire} [read_dump $file] {
        if {[dict exists $wires $name]} {
            fail "$name was routed in two windows"
        }
        dict set wires $name $wire
    }
}
set mismatched 0
dict for {name wire} $wires {
    lassign $wire print steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "routed net $name is not in the ECO database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[wire_print [replay_wire $net $steps]] != $print} {
        puts "spliced wire differs from the router's: $name"
        incr mismatched
    }
}
if {$mismatched} {
    fail "$mismatched spliced wires differ from the router's"
}

# ============================================================== against the input
# Every net outside the routed set keeps exactly the wire of the input
# database, and every net that lost its wire for rerouting has one again.
# A net that an edit removed with its cells counts apart.
set before [read_prints $build/5_eco_insert_input_prints.txt]
set after  [wire_prints]
set changed {}
set kept_differs {}
set removed {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : ""}]
    if {$old eq $new} {
        continue
    }
    if {$new eq "" && [$block findNet $name] eq "NULL"} {
        lappend removed $name
        continue
    }
    lappend changed $name
    if {![dict exists $wires $name]} {
        lappend kept_differs $name
    }
}
set unwired {}
set channel [open $build/5_eco_insert_nets.txt]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    lassign $line name reason
    if {$reason ne "unwired" && ![dict exists $after $name]} {
        lappend unwired $name
    }
}
close $channel

set listing [open_generated $reports/5_eco_insert_changed_nets.txt]
puts $listing [join $changed "\n"]
close $listing
foreach name [lrange $kept_differs 0 9] {
    puts "wire changed outside the routed set: $name"
}
foreach name [lrange $unwired 0 9] {
    puts "rerouted net without a wire: $name"
}
if {[llength $kept_differs]} {
    fail "[llength $kept_differs] nets outside the routed set differ from the input database"
}
if {[llength $unwired]} {
    fail "[llength $unwired] rerouted nets have no wire"
}

set identical 0
dict for {name print} $after {
    if {[dict exists $before $name] && [dict get $before $name] == $print} {
        incr identical
    }
}
set figures [dict create \
    nets_spliced        [dict size $wires] \
    nets_changed        [llength $changed] \
    nets_removed        [llength $removed] \
    nets_identical      $identical \
    splice_peak_mb      [peak_memory]]
write_figures $reports/5_eco_insert_splice.txt $figures
puts [exec cat $reports/5_eco_insert_splice.txt]
write_db $build/5_eco_insert.odb
