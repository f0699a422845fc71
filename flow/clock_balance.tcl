# ----------------------------------------------------------------------------
# clock_balance.tcl : trim the ungated branch's delay buffers
# ----------------------------------------------------------------------------

# The tree builder balances the branch of ungated registers against the
# gated trees with a string of delaybuf cells, and overshoots: those
# registers came out about 65 ps after the latest gated ones. Buffers are
# taken out of the string until its latest register lies nearest theirs.

# Returns the cell that drives a net, or NULL.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Returns the first gate or port above a clock net, through the tree's buffers.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {![info exists clock_roots($name)]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set clock_roots($name) port
        } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set clock_roots($name) [clock_root [[$driver findITerm A] getNet]]
        } else {
            set clock_roots($name) [$driver getName]
        }
    }
    return $clock_roots($name)
}

# ============================================================== arrivals by branch
set block [ord::get_db_block]
array unset clock_roots
set ungated_latest 0.0
set gated_latest 0.0
set ungated_flop NULL
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[clock_root [$clock getNet]] eq "port"} {
        set ungated_latest [expr {max($ungated_latest, $arrival)}]
        set ungated_flop $inst
    } else {
        set gated_latest [expr {max($gated_latest, $arrival)}]
    }
}
if {$ungated_flop eq "NULL"} {
    fail "no register on the ungated branch of the clock tree"
}

# ============================================================== delay string
set string {}
set net [[$ungated_flop findITerm CLK] getNet]
while {[set driver [net_driver $net]] ne "NULL"} {
    if {[string match delaybuf* [$driver getName]]} {
        lappend string $driver
    }
    set net [[$driver findITerm A] getNet]
}
set step 0.0
foreach buffer $string {
    set step [expr {$step + [get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
}
set step [expr {[llength $string] ? $step / [llength $string] : 0.0}]
set removed 0
if {$step > 0} {
    set removed [expr {min([llength $string], int(round(($ungated_latest - $gated_latest) / $step)))}]
}

# ============================================================== removal
foreach buffer [lrange $string 0 [expr {$removed - 1}]] {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set balance [open $reports/4_cts_balance.txt w]
puts $balance [format "%-36s %10.1f ps" "latest ungated register" $ungated_latest]
puts $balance [format "%-36s %10.1f ps" "latest gated register" $gated_latest]
puts $balance [format "%-36s %10d" "delay buffers in the string" [llength $string]]
puts $balance [format "%-36s %10.1f ps" "delay of one" $step]
puts $balance [format "%-36s %10d" "delay buffers removed" $removed]
close $balance
estimate_parasitics -placement
