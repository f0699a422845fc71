# ----------------------------------------------------------------------------
# final.tcl : fill, final database, DEF, netlist and picture
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/sram_supplies.tcl
read_db $build/5_eco.odb

# ============================================================== fill
# Plain fillers only: decap cells added after routing can break spacing to
# the wires above them. Each threshold flavour needs its own fillers, since
# a gap takes the implant of the cells beside it.
filler_placement {
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect

# ============================================================== checks
check_placement
check_macros
check_supplies
check_sram_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================== views
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# ============================================================== summary
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
    if {[regexp {^(clkbuf|clkpad|sram_clkbuf)} [$inst getName]]} {
        incr clock_buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/6_final_summary.txt w]
puts $summary [format "%-28s %12d" "standard cells" $cells]
puts $summary [format "%-28s %12.1f um2" "standard-cell area" $cell_area]
puts $summary [format "%-28s %12.1f um2" "core area" $core_area]
puts $summary [format "%-28s %12d" "clock buffers" $clock_buffers]
puts $summary [format "%-28s %12d" "hold buffers" $hold_buffers]
close $summary
report_design_area

# ============================================================== picture
# Supply nets are hidden so that the signal routing shows.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/6_final.png
# The small one, for the README, shows cells, SRAMs and pins alone.
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $build/6_final_small.png
