# ----------------------------------------------------------------------------
# place.tcl : scan swap and stitch, global and detailed placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/2_floorplan.odb
read_constraints constraints/flow.sdc
apply_dont_use
set_parasitics

# ============================================================== scan swap
source flow/scan_swap.tcl
global_connect

# ============================================================== global placement
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ============================================================== scan chains
source flow/scan_stitch.tcl

# ============================================================== port buffers
# Every port but the clock meets one buffer, beside its pin, and nothing
# else: the scan ports exist only once the chains are stitched. The nets
# between the ports and their buffers are kept from repair, which would
# otherwise take the buffers out; the buffers themselves stay free to be
# resized. (Kept buffers blocked setup repair on the input paths and
# stopped hold repair with RSZ-3009.)
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
global_connect
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    $net setDoNotTouch 1
    incr port_nets
}
puts "port nets kept: $port_nets"

# ============================================================== repair
estimate_parasitics -placement
repair_design
report_checks -path_delay max -format end -group_path_count 20 > $reports/3_place_before_repair.txt
repair_timing -setup -skip_last_gasp -max_utilization 70

# ============================================================== detailed placement
# The legalizer treats partial blockages as hard, so the channel blockages
# are made soft once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
}
detailed_placement
write_db $build/3_place_placed.odb
