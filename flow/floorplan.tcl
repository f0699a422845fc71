# ----------------------------------------------------------------------------
# floorplan.tcl : core size, macros, pins, taps and power grid
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/flow.sdc
apply_dont_use

# ============================================================== core size
# The outline is fixed at RTL freeze: 41,177 um2 of die at 2:1, which was
# 53% of the frozen netlist. Later netlists keep it, so the core is sized
# from the outline, not from the netlist's own area.
set die_area_limit 41177.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core is 2:1 with the height rounded to a row pair, and the width is
# then rounded down to a site so that the die stays inside the limit.
set row_pair    0.54
set site_width  0.054
set margin      2.16
set square      [expr {3.0 * $margin}]
set core_height [expr {(sqrt($square * $square + 2.0 * ($die_area_limit - 4.0 * $margin * $margin)) - $square) / 2.0}]
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
set core_width  [expr {floor(($die_area_limit / ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

if {($core_width + 2 * $margin) * ($core_height + 2 * $margin) > $die_area_limit} {
    fail "die of [expr {$core_width + 2 * $margin}] x [expr {$core_height + 2 * $margin}] um exceeds $die_area_limit um2"
}

set sizes [open $reports/2_floorplan_size.txt w]
puts $sizes [format "%-24s %10.1f um2" "standard cells" $cell_area]
puts $sizes [format "%-24s %10.1f um2" "macros" $macro_area]
puts $sizes [format "%-24s %10.3f x %.3f um" "core" $core_width $core_height]
puts $sizes [format "%-24s %10.3f x %.3f um" "die" $die_width $die_height]
puts $sizes [format "%-24s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $sizes

# ============================================================== macros, pins, taps, grid
source flow/macros.tcl
source flow/pins.tcl

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo \
    -halo_width_y $row_halo

source flow/pdn.tcl

# ============================================================== checks
check_macros
check_supplies
check_macro_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_floorplan.odb
