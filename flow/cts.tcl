# ----------------------------------------------------------------------------
# cts.tcl : clock tree, two-corner repair and legalization
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
set sequential_flavours {RVT}
read_db $build/3_place.odb
read_corner_libraries
read_constraints constraints/flow.sdc
apply_dont_use
set_stage_parasitics
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ============================================================== SRAM clock pins
# The tree builder gives macros a tree of their own, and its latency
# balancing then delays every register to match it. The SRAM clock pins
# leave the clock net for the build and join the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# ============================================================== tree
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable \
    -dont_use_dummy_load

# The tree's level-5 nets reached leaf buffers up to 119 um away, and the
# slow edge at their far ends made those leaves late once routed
# (clock_trim.rst). Clock wires over 60 um get a buffer.
repair_clock_nets -max_wire_length 60

# repair_clock_nets buffers long clock wires with the strongest buffer of
# any flavour, so its buffers are swapped for their RVT twins.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^((BUF|INV)\w+_ASAP7_75t)_(L|SL)$} $master -> stem]} {
            $inst swapMaster [[ord::get_db] findMaster ${stem}_R]
        }
    }
}

# ============================================================== constraints after the tree
# Port budgets now count from the mean register arrival, so the SDC is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# ============================================================== balance and SRAM clock pins
# The registers are balanced and the SRAMs join at the depth nearest the
# registers' median. Their buffers load the ungated branch's upper nets,
# which delays its registers, so the registers are balanced again and the
# SRAMs choose their depths again.
source flow/clock_balance.tcl
source flow/sram_clock.tcl
balance_clock_tree registers 0
attach_srams first
balance_clock_tree registers_with_srams 0
attach_srams final

# ============================================================== early leaves
# Leaf buffers whose sinks arrive early get pad buffers ahead of them, and
# pads that every load of a net carries become one pad ahead of its driver
# (flow/clock_pad.tcl).
source flow/clock_pad.tcl
pad_clock_tree
hoist_pads

# ============================================================== late branches
# After the pads, the input_stream registers on the west edge were the
# latest sinks, about 38 ps after the mean (tree stage 4_cts.d065bff6188b21b3,
# estimate at SS), so every input port path to them missed hold and took
# hold buffers that then cost setup. The latest branches are made faster
# by buffer flavour (flow/clock_trim.tcl), on the placement estimate.
source flow/clock_trim.tcl
set trim_goal 50.0
trim_clock_skew $reports/4_cts_trim.txt 1
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew_before_repair.txt
report_checks -path_delay min_max -format end -group_path_count 20 > $reports/4_cts_before_repair.txt

# ============================================================== repair at both corners
repair_timing -setup -skip_last_gasp -max_utilization 75

# The platform bars every xp cell, which takes the hold buffers too. They
# are freed here alone, since an SRAM input needs over 50 ps of delay.
# HB3 and HB4 are left out: on input paths that needed about 30 ps, HB4
# cells of 116 and 151 ps at SS left setup 23.5 ps short (tree stage
# 4_cts.a7ecaa18464a983e, s_axis_tdata[30] to input_stream.carry[22]).
set hold_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
}
set insts_before_hold [llength [$block getInsts]]
# The margin leaves room for the 6 ps that the controller's flat timing
# reads worse inside the block than the block alone.
repair_timing -hold -hold_margin 15 -max_utilization 75 -max_buffer_percent 30
set hold_buffers [expr {[llength [$block getInsts]] - $insts_before_hold}]

# ============================================================== detailed placement
detailed_placement
write_db $build/4_cts_placed.odb

# The mirroring session reports these two counts of this one.
set counts [open $build/4_cts_counts.tcl w]
puts $counts "set cells_before $cells_before"
puts $counts "set hold_buffers $hold_buffers"
close $counts
