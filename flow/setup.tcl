# ----------------------------------------------------------------------------
# setup.tcl : libraries, corner and rules for every OpenROAD stage
# ----------------------------------------------------------------------------

set design   alcester_ldpc
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports  $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

set_thread_count 8

# ============================================================== libraries
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64}

proc read_libraries {} {
    global platform cell_lefs macro_masters
    source $platform/liberty_suppressions.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach file [slow_liberty] {
        read_liberty $file
    }
}

# Placement reads the RVT sequential library alone, since flops and clock
# gates stay RVT until the ECO stage (flow/corners.tcl).
proc slow_liberty {} {
    global platform macro_masters
    set lib $platform/lib/NLDM
    set files [list $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
    foreach vt {RVT LVT SLVT} {
        lappend files $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        lappend files $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        lappend files $lib/$master.lib
    }
    return $files
}

# ============================================================== cell choice
# Weak xp and x1p cells are kept out as in the kit's own flow, flops without
# a scan twin are never used, and SDFH appears only through the scan swap.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL*
    DHL* DLL*
    SDF* ICG*
}

proc apply_dont_use {} {
    global dont_use
    foreach pattern $dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# ============================================================== parasitics
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

# ============================================================== checks
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# A warning while the SDC is read, such as a name that matches nothing, stops the stage.
proc read_constraints {file} {
    tee -variable sdc_log "read_sdc $file"
    if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_log line]} {
        fail "$file: $line"
    }
}

# Every macro lies inside the core, on the manufacturing grid, upright or
# mirrored, locked, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro $name is [$inst getPlacementStatus], not LOCKED"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        foreach edge $edges {
            if {$edge % $grid} {
                fail "macro $name is off the manufacturing grid"
            }
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            fail "macro $name has orientation [$inst getOrient]"
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "macro $name overlaps $other"
            }
        }
        lappend boxes $name $edges
    }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                if {$open < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not on VDD or VSS"
    }
    puts "check_supplies: every supply pin connected"
}

# Every SRAM's VDD and VSS pins take vias from the grid's M5 straps.
proc check_macro_supplies {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach supply {VDD VSS} {
        set landed [dict create]
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                foreach inst $macros {
                    set box [$inst getBBox]
                    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                        dict incr landed [$inst getName]
                    }
                }
            }
        }
        foreach inst $macros {
            if {![dict exists $landed [$inst getName]]} {
                fail "[$inst getName] has no via from the grid on its $supply pins"
            }
        }
        puts "check_macro_supplies: $supply reaches [dict size $landed] macros, [tcl::mathop::+ {*}[dict values $landed]] vias on their pins"
    }
}
