# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/alcester_ldpc"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]

set failures 0
proc miss {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

foreach file [list $floorplan_db $placed_db flow/place.tcl flow/pdn.tcl] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# ============================================================== utilization at the floorplan
# Standard cells (taps left out) plus macros over the core. The outline was
# sized at RTL freeze for 53% of the frozen netlist (53.04%) and is kept
# for every later netlist, so a smaller netlist fills less of it. It may
# never fill more than the target's own precision allows, 53.5%.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$floorplan getDbuPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization > 53.5} {
    miss [format "floorplan utilization %.2f%%, expected at most 53.5%%" $utilization]
} else {
    pass [format "floorplan utilization %.2f%%" $utilization]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 2.0) > 0.02} {
    miss [format "core aspect %.3f, expected 2:1 with the long side east-west" $ratio]
} else {
    pass [format "core aspect %.3f" $ratio]
}

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]

# ============================================================== macros
# Pins are on the left edge in R0: MY faces them east. Each macro faces the
# channel that holds its logic, and stands flush with the edge named.
set expected {
    fakeram_256x64   *input_buffer*       MY {north west}
    fakeram_256x128  *posterior_bank0*    MY {north}
    fakeram_256x128  *posterior_bank2*    R0 {north}
    fakeram_256x128  *posterior_bank1*    MY {north}
    fakeram_256x128  *posterior_bank3*    R0 {north}
    fakeram_256x128  *check_state*        MY {north}
    fakeram7_64x256  *variable_message0*  R0 {north}
    fakeram7_64x256  *variable_message1*  R0 {north east}
    fakeram7_128x64  *output_buffer*      R0 {south east}
}
# Pins on tracks can hold a macro up to one M4 pitch inside the core edge.
set track_step [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    miss "[llength $macros] macros, expected 9"
}
foreach {master pattern orientation edges} $expected {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss "[llength $found] macros match $master $pattern"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {[$inst getOrient] ne $orientation} {
        miss "$name is [$inst getOrient], expected $orientation"
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        miss "$name is [$inst getPlacementStatus], expected LOCKED"
    }
    foreach edge $edges {
        set flush [dict get {north {yMax yMax} south {yMin yMin} east {xMax xMax} west {xMin xMin}} $edge]
        lassign $flush mine theirs
        if {abs([$box $mine] - [$core $theirs]) > $track_step} {
            miss "$name is not flush with the $edge core edge"
        }
    }
    puts "      $name at [format "%.3f %.3f" [microns [$box xMin]] [microns [$box yMin]]] [$inst getOrient]"
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            miss "[$first getName] overlaps [$second getName]"
        }
    }
}

# ============================================================== keep-outs
# No row within 1.9 um of a macro, and a partial blockage in every channel.
set halo [expr {round(1.9 * $dbu)}]
set close 0
foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst $macros {
        set m [$inst getBBox]
        if {[$r xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$r xMax] && [$r yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$r yMax]} {
            incr close
        }
    }
}
if {$close} {
    miss "$close rows come within 1.9 um of a macro"
} else {
    pass "rows keep 1.9 um from every macro"
}
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr channels
    }
}
if {$channels < 5} {
    miss "$channels partial channel blockages, expected 5"
} else {
    pass "$channels partial channel blockages"
}

# ============================================================== pins
set sides {
    west  {s_axis_*}
    east  {m_axis_*}
    south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set layers {west M4 east M4 south M5}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {candidate patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $candidate
            }
        }
    }
    if {$side eq ""} {
        miss "port $name has no side"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "port $name is not placed"
        continue
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set actual [expr {
                [$shape xMin] <= [$die xMin] ? "west" :
                [$shape xMax] >= [$die xMax] ? "east" :
                [$shape yMin] <= [$die yMin] ? "south" :
                [$shape yMax] >= [$die yMax] ? "north" : "inside"}]
            if {$actual ne $side} {
                miss "port $name is on the $actual edge, expected $side"
            }
            if {$layer ne [dict get $layers $side]} {
                miss "port $name is on $layer, expected [dict get $layers $side]"
            }
        }
    }
    incr counted
}
pass "$counted signal ports checked for side and layer"

# ============================================================== routing layers
# Signals stay on M1 to M7, the grid's straps are on M8 and M9, and the
# block's supply pins are M9.
set place_file [open flow/place.tcl]
set place_text [read $place_file]
close $place_file
if {![regexp {set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)} $place_text -> signal_low signal_high clock_low clock_high]} {
    miss "flow/place.tcl sets no signal and clock routing layers"
} elseif {[string range $signal_high 1 end] > 7 || [string range $clock_high 1 end] > 7} {
    miss "routing reaches $signal_high for signals and $clock_high for clocks, above M7"
} else {
    pass "signals routed on $signal_low to $signal_high, clocks on $clock_low to $clock_high"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > 7} {
                miss "net [$net getName] has a wire on level $level"
                break
            }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        miss "no $supply net"
        continue
    }
    set strap_layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set strap_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $strap_layers $layer]} {
            miss "$supply has no straps on $layer"
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                dict set pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $pin_layers] ne "M9"} {
        miss "$supply pins are on [dict keys $pin_layers], expected M9 only"
    } else {
        pass "$supply straps on [lsort [dict keys $strap_layers]], pins on M9"
    }
}

# ============================================================== scan flops
# Every flop but the two of reset_sync and the six of the reset tree is
# SDFHx1, with SE on scan_en and SI driven.
# The scan_en tree is the port's net and every net that buffers drive from it.
set scan_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $scan_nets $net]} {
        continue
    }
    dict set scan_nets $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set scan_flops 0
set off_enable 0
set open_input 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $scan_nets [[$inst findITerm SE] getNet]]} {
            incr off_enable
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_input
        }
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend other_flops [$inst getName]
    }
}
if {!$scan_flops} {
    miss "no scan flops"
} elseif {$off_enable || $open_input} {
    miss "$off_enable scan flops have SE off the scan_en tree, $open_input have SI open"
} else {
    pass "$scan_flops SDFHx1 flops with SE on the scan_en tree ([dict size $scan_nets] nets)"
}
if {[llength $other_flops] != 8
        || [llength [lsearch -all -inline $other_flops reset_synchronizer.*]] != 2
        || [llength [lsearch -all -inline $other_flops reset_leaves.*]] != 6} {
    miss "flops outside scan: $other_flops, expected the two of reset_sync and the six of the reset tree"
} else {
    pass "non-scan flops: $other_flops"
}

# ============================================================== scan chains
# Eight chains from scan_in[k] to scan_out[k], within four flops of each
# other in length, hold every SDFH flop once. Links may pass buffers and
# inverters, such as those of hold repair.
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list open [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop [$inst getName]]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list other "[$inst getName] ($master)"]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list open "[$inst getName]/A"]
        }
    }
    return [list other "a buffer string of 64 cells"]
}

set next_flops [dict create]
set bad_links 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set source [expr {$net eq "NULL" ? [list open "[$inst getName]/SI"] : [scan_source $net]}]
    if {[lindex $source 0] ni {port flop}} {
        if {$bad_links < 5} {
            miss "SI of [$inst getName] comes from [lindex $source 0] [lindex $source 1]"
        }
        incr bad_links
        continue
    }
    dict lappend next_flops $source [$inst getName]
}

set chain_lengths {}
set on_chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set in_name  "scan_in\[$chain\]"
    set out_name "scan_out\[$chain\]"
    set out_port [$block findBTerm $out_name]
    if {$out_port eq "NULL" || [$block findBTerm $in_name] eq "NULL"} {
        miss "chain $chain has no ports"
        continue
    }
    set tail [scan_source [$out_port getNet]]
    if {[lindex $tail 0] ne "flop"} {
        miss "scan_out\[$chain\] comes from [lindex $tail 0] [lindex $tail 1], not a scan flop"
        continue
    }
    set here [list port $in_name]
    set length 0
    while {[dict exists $next_flops $here]} {
        set followers [dict get $next_flops $here]
        if {[llength $followers] != 1} {
            miss "chain $chain forks after [lindex $here 1] into [llength $followers] flops"
            break
        }
        set flop [lindex $followers 0]
        if {[dict exists $on_chains $flop]} {
            miss "$flop is on chain $chain and on chain [dict get $on_chains $flop]"
            break
        }
        dict set on_chains $flop $chain
        incr length
        set here [list flop $flop]
    }
    if {$here ne $tail} {
        miss "chain $chain stops at [lindex $here 1], but scan_out\[$chain\] comes from [lindex $tail 1]"
    }
    lappend chain_lengths $length
}
if {[llength $chain_lengths] != 8} {
    miss "[llength $chain_lengths] scan chains traced, expected 8"
} elseif {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 4} {
    miss "scan chains hold $chain_lengths flops, more than 4 apart"
} elseif {[dict size $on_chains] != $scan_flops} {
    miss "[dict size $on_chains] of $scan_flops scan flops are on a chain"
} else {
    pass "8 scan chains of $chain_lengths flops hold all $scan_flops scan flops"
}

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
if {!$taps} {
    miss "no tap cells"
} else {
    pass "$taps tap cells"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
