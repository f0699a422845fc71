# ----------------------------------------------------------------------------
# sram_supplies.tcl : grid vias on every SRAM supply pin
# ----------------------------------------------------------------------------

# Every VDD and VSS pin shape of every SRAM must hold a via from the grid.
# Pin shapes are taken from the macro's LEF and placed by its orientation.
proc sram_pin_boxes {inst supply} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $supply] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            switch $orient {
                R0   { set placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
                MY   { set placed [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]] }
                MX   { set placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]] }
                R180 { set placed [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] }
                default { fail "[$inst getName] has orientation $orient" }
            }
            lappend boxes [list [$layer getName] {*}$placed]
        }
    }
    return $boxes
}

proc check_sram_supplies {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report {}
    set open 0
    foreach supply {VDD VSS} {
        set vias {}
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                dict lappend vias [[$via getBottomLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach pin [sram_pin_boxes $inst $supply] {
                lassign $pin layer x0 y0 x1 y1
                set landed 0
                set candidates [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : {}}]
                foreach via $candidates {
                    lassign $via vx0 vy0 vx1 vy1
                    if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
                        incr landed
                    }
                }
                if {!$landed} {
                    if {$open < 10} {
                        puts "no grid via: [$inst getName] $supply $layer at [format {%.3f %.3f} [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]"
                    }
                    incr open
                }
                dict incr report "$supply $layer" 1
            }
        }
    }
    if {$open} {
        fail "$open SRAM supply pin shapes have no via from the grid"
    }
    puts "check_sram_supplies: every SRAM supply pin shape holds a grid via ([join [lmap {key count} $report {format {%s %d} $key $count}] {, }])"
}
