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
# The core is sized at 53% of standard-cell plus macro area, 2:1, long side east-west.
set utilization 0.53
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

# Height is a whole number of row pairs and width a whole number of sites,
# both rounded up, so utilization lands just under the target.
set row_pair   0.54
set site_width 0.054
set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / 2.0) / $row_pair) * $row_pair}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin 2.16

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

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
