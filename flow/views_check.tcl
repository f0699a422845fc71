# ----------------------------------------------------------------------------
# views_check.tcl : port slack of the Liberty model against the flat block
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
set_thread_count 4
set step   $::env(STEP)
set variant $::env(VARIANT)
set corner $::env(CORNER)
set mode   $::env(MODE)
set views  $build/views
set work   [expr {[info exists ::env(VIEWS_CHECK_DIR)] ? $::env(VIEWS_CHECK_DIR) : "build/views_check"}]/$corner/$mode
file mkdir $work

# Sign-off reads the clock gate without its 'when' condition, as in the views.
proc read_corner {corner} {
    global platform views
    source $platform/liberty_suppressions.tcl
    foreach file [liberty_files $corner] {
        if {[string match *SEQ_RVT* $file]} {
            set file $views/lib/[file tail $file]
        }
        read_liberty $file
    }
}

# One input and one output, path by path, to trace where the two differ.
proc report_paths {file} {
    set report [open $file w]
    close $report
    foreach side {max min} {
        report_checks -path_delay $side -from [get_ports s_axis_tuser] -format full_clock_expanded -digits 1 >> $file
        report_checks -path_delay $side -to [get_ports m_axis_tvalid] -format full_clock_expanded -digits 1 >> $file
    }
}

proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name eq "clk" || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            continue
        }
        set pin [sta::get_port_pin $port]
        dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}

# ============================================================== flat block
# The final database with its extracted wires, under func.sdc as signed off
# (variant signoff) or under the model's copy without input drivers
# (variant ideal). The port budgets count from the mean clock arrival at one
# register, whose early and late arrivals are kept for the model's
# constraints.
if {$step eq "flat"} {
    read_db $build/6_final.odb
    read_corner $corner
    read_spef $views/spef/alcester_ldpc_$corner.spef
    set ::clock_tree_built 1
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    if {$variant eq "signoff"} {
        read_constraints constraints/$mode.sdc
    } else {
        read_constraints $views/lib/${mode}_model.sdc
    }

    set reference [lindex [array get ::clock_arrival::chosen] 1]
    set output [open $work/flat_$variant.txt w]
    puts $output [list reference [list [get_full_name $reference] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]]
    puts $output [list slacks [port_slacks]]
    puts $output [list worst [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
    close $output
    report_paths $work/flat_${variant}_paths.txt
    exit
}

# ============================================================== model
# A top with one instance of the macro, whose ports are the macro's own.
set input [open $work/flat_$variant.txt]
set flat [read $input]
close $input
lassign [dict get $flat reference] reference_pin reference_early reference_late
set flat_slacks [dict get $flat slacks]

set top [open $work/views_top.v w]
puts $top {module views_top (
    input clk, rst_n, test_mode, scan_en,
    input [7:0] scan_in, output [7:0] scan_out,
    input [71:0] s_axis_tdata, input s_axis_tuser, s_axis_tlast, s_axis_tvalid, output s_axis_tready,
    output [63:0] m_axis_tdata, output m_axis_tuser, m_axis_tlast, m_axis_tvalid, input m_axis_tready);
  alcester_ldpc decoder (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready));
endmodule}
close $top

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/alcester_ldpc.lef
read_corner $corner
read_liberty -max $views/alcester_ldpc_${mode}_$corner.lib
read_liberty -min $views/alcester_ldpc_${mode}_${corner}_early.lib
read_verilog $work/views_top.v
link_design views_top

# ============================================================== model constraints
# The mode's SDC with its reference register replaced by that register's
# arrivals in the flat block, with or without the input drivers as there.
# OpenSTA takes the reference's late arrival for every max delay and its
# early arrival for every min delay, outputs included. The derates are
# already in the model.
#                   period  test_mode  scan_en  input  output
set mode_values [dict create \
    func    {          888     0          0        355    445  } \
    shift   {         5000     1          1       2000   2000  } \
    capture {         5000     1          free    2000   2000  }]
lassign [dict get $mode_values $mode] period test_value scan_value input_max output_max

create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_case_analysis $test_value [get_ports test_mode]
if {$scan_value ne "free"} {
    set_case_analysis $scan_value [get_ports scan_en]
}
set_load 10 [all_outputs]
if {$variant eq "signoff"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set inputs  [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_in*}]
if {$scan_value eq "free"} {
    set inputs [concat $inputs [get_ports scan_en]]
}
set outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid scan_out*}]
set_input_delay  -clock core_clk -max [expr {$input_max + $reference_late}]  $inputs
set_input_delay  -clock core_clk -min [expr {0 + $reference_early}]          $inputs
set_output_delay -clock core_clk -max [expr {$output_max - $reference_late}] $outputs
set_output_delay -clock core_clk -min [expr {0 - $reference_early}]          $outputs

# In func, rst_n reaches the reset synchronizer and, through its clear,
# the handshake outputs and the stream registers, and the bound of the
# func SDC applies to the whole pin. In test_mode it also feeds the reset
# tree, and all of it is timed as ports there.
if {$mode eq "func"} {
    sta::set_preset_clr_arcs_enabled 1
    set_max_delay 1776 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# ============================================================== comparison
set model_slacks [port_slacks]
report_paths $work/model_${variant}_paths.txt
set report [open $work/ports_$variant.txt w]
puts $report "Port slack at $corner, $mode, variant $variant: flat block (6_final, SPEF) against the model (LEF and Liberty)"
puts $report [format "reference register %s, arrival %.1f to %.1f ps" $reference_pin $reference_early $reference_late]
puts $report ""
puts $report [format "%-18s %10s %10s %8s %10s %10s %8s" port "setup flat" "model" "diff" "hold flat" "model" "diff"]
set worst {}
dict for {name slacks} $flat_slacks {
    lassign $slacks flat_setup flat_hold
    if {![dict exists $model_slacks $name]} {
        puts $report [format "%-18s missing in the model" $name]
        dict set worst missing 1
        continue
    }
    lassign [dict get $model_slacks $name] model_setup model_hold
    set row [format "%-18s" $name]
    foreach {side flat_value model_value} [list setup $flat_setup $model_setup hold $flat_hold $model_hold] {
        if {abs($flat_value) > 1e6 || abs($model_value) > 1e6} {
            append row [format " %10s %10s %8s" untimed untimed ""]
            continue
        }
        set difference [expr {$model_value - $flat_value}]
        append row [format " %10.1f %10.1f %+8.1f" $flat_value $model_value $difference]
        if {![dict exists $worst $side] || abs($difference) > abs([dict get $worst $side])} {
            dict set worst $side $difference
        }
    }
    puts $report $row
}
puts $report ""
dict for {side difference} $worst {
    puts $report [format "largest difference, %-6s %+8.1f ps" $side $difference]
}
close $report
