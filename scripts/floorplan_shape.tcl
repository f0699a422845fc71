# ----------------------------------------------------------------------------
# floorplan_shape.tcl : floorplan utilization and core aspect
# ----------------------------------------------------------------------------

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/alcester_ldpc/2_floorplan.odb"}]

# The outline was sized at RTL freeze for 53% of the frozen netlist and is
# kept, so a later netlist may fill less of it but never more than the
# target's own precision allows.
set utilization_high  53.5
set aspect_target     2.0
set aspect_tolerance  0.01

if {![file readable $floorplan_db]} {
    puts "FAIL floorplan_db      missing $floorplan_db"
    exit 1
}
read_db $floorplan_db
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================== cell and macro area
# Taps are left out, as in the core sizing.
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } else {
        puts "FAIL master           [$inst getName] is a [$master getType] ([$master getName])"
        exit 1
    }
}
if {$cells == 0} {
    puts "FAIL cells             no standard cells in $floorplan_db"
    exit 1
}

# ============================================================== utilization and aspect
set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
    puts "FAIL core              no core area"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]

set failures 0
proc result {item ok text} {
    global failures
    if {$ok} {
        puts [format "PASS %-16s %s" $item $text]
    } else {
        puts [format "FAIL %-16s %s" $item $text]
        incr failures
    }
}

puts [format "     %-16s %d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um" \
    areas $cells $cell_area $macros $macro_area $core_width $core_height]
result utilization [expr {$utilization <= $utilization_high}] \
    [format "%6.2f %%   limit at most %.1f %%" $utilization $utilization_high]
result aspect [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}] \
    [format "%6.3f     limit %.2f within %.0f %%, long side east-west" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

exit [expr {$failures ? 1 : 0}]
