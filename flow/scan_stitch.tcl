# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains ordered by placed location
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set chain_count 8
set band_height 5.0
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================== flops in serpentine order
# Bands run east-west across the die and alternate direction, so each chain
# link is short and a chain's ends lie near its neighbours' ends.
set keyed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
}
set ordered {}
foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
}
set ordered [lsort -integer -index 0 $ordered]
set flop_count [llength $ordered]
if {$flop_count < $chain_count} {
    fail "scan stitch found $flop_count SDFH flops"
}

# Returns the net on a flop's QN, made if the flop drove nothing.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# ============================================================== stitching
set lengths {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $chain_count}]
    set members [lrange $ordered $first [expr {$last - 1}]]
    set first $last

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$scan_in getNet]
    foreach entry $members {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low through a buffer. The buffer now takes the
    # last QN, and the tie goes if nothing else uses it.
    set out_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$old_net ne "NULL"} {
            set users [$old_net getITerms]
            set loads 0
            foreach iterm $users {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm $users {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
    } else {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy $driver
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set tail [lindex $members end 2]
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
    }
    lappend lengths [llength $members]
}

# ============================================================== report
set report [open $reports/3_place_scan_chains.txt w]
puts $report [format "%-8s %8s  %-12s %s" chain flops "scan_in" "first and last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$chain * $flop_count / $chain_count}]
    set end [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    puts $report [format "%-8d %8d  %-12s %s ... %s" $chain [lindex $lengths $chain] "scan_in\[$chain\]" \
        [[lindex $ordered $start 2] getName] [[lindex $ordered $end 2] getName]]
}
puts $report [format "%-8s %8d" total $flop_count]
close $report
puts "scan stitch: $flop_count flops on $chain_count chains of [lsort -integer -unique $lengths] flops"
