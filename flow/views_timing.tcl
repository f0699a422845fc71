# ----------------------------------------------------------------------------
# views_timing.tcl : Liberty model of the macro at one mode and corner
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
set_thread_count 4
set mode   $::env(MODE)
set corner $::env(CORNER)
set step   $::env(STEP)
set views  $build/views
file mkdir $views/lib $views/sdc

# ============================================================== constraints
# Both steps read the mode's SDC without the input driving cell, which the
# model would otherwise add into every arc from an input. The top gives its
# own drivers. The model step also reads it without the derates, which are
# in its libraries instead.
set input [open constraints/$mode.sdc]
set sdc_text [read $input]
close $input

set model_lines {}
set library_lines {}
set derates [dict create]
foreach line [split [string trimright $sdc_text "\n"] "\n"] {
    if {[string match set_driving_cell* $line]} {
        set line "# set_driving_cell left out for the model"
    }
    lappend model_lines $line
    if {[string match set_timing_derate* $line]} {
        if {![regexp {^set_timing_derate -(early|late)\s+([0-9.]+)\s+-(cell|net)_delay(\s+\$srams)?\s*$} $line -> side factor kind srams]} {
            fail "unread derate in constraints/$mode.sdc: $line"
        }
        dict set derates [expr {$srams ne "" ? "sram" : $kind}] $side $factor
        set line "# $line (in the derated libraries)"
    }
    lappend library_lines $line
}
foreach key {cell net sram} {
    foreach side {early late} {
        if {![dict exists $derates $key $side]} {
            fail "constraints/$mode.sdc gives no $side $key derate"
        }
    }
}

set model_sdc $views/lib/${mode}_model.sdc
set output [open $model_sdc w]
puts $output [join $model_lines "\n"]
close $output
set library_sdc $views/lib/${mode}_model_derated.sdc
set output [open $library_sdc w]
puts $output [join $library_lines "\n"]
close $output

# ============================================================== libraries
# The kit's clock gate passes no clock edge in OpenSTA while ENA or SE is
# held at 1, as SE is in shift, so its registers would drop out of the
# model. The gate's arcs are read from a copy without their 'when'
# condition, as sign-off reads them.
read_db $build/6_final.odb
source $platform/liberty_suppressions.tcl

proc clock_gate_copy {file} {
    global views
    if {![string match *SEQ_RVT* $file]} {
        return $file
    }
    set copy $views/lib/[file tail $file]
    set input [open $file]
    set text [read $input]
    close $input
    set output [open $copy w]
    puts -nonewline $output [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {}]
    close $output
    return $copy
}

# write_timing_model sets the SDC's derates aside, so the model step reads
# every library twice with its cell delays scaled by the derates, the early
# copy for the min paths and the late copy for the max paths, and the
# extracted wires twice with their resistance scaled by the net derates.
proc derated_copy {file side} {
    global views corner derates macro_masters
    set key cell
    foreach master $macro_masters {
        if {[file tail $file] eq "$master.lib"} {
            set key sram
        }
    }
    set directory $views/lib/${side}_$corner
    file mkdir $directory
    set copy $directory/[file rootname [file tail $file]]
    if {![string match *.gz $file]} {
        set copy $directory/[file tail $file]
    }
    if {![file exists $copy]} {
        exec $::env(VIEWS_PYTHON) flow/views_derate.py [dict get $derates $key $side] $side $file $copy
    }
    return $copy
}

proc derated_spef {side} {
    global views corner derates
    set copy $views/spef/alcester_ldpc_${corner}_$side.spef
    set input [open $views/spef/alcester_ldpc_$corner.spef]
    set text [read $input]
    close $input
    set factor [dict get $derates net $side]
    if {[regsub -line {^\*R_UNIT 1 OHM$} $text "*R_UNIT $factor OHM" text] != 1} {
        fail "no *R_UNIT 1 OHM line in the SPEF of $corner"
    }
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}

set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================== model
if {$step eq "model"} {
    foreach file [liberty_files $corner] {
        set file [clock_gate_copy $file]
        read_liberty -max [derated_copy $file late]
        read_liberty -min [derated_copy $file early]
    }
    read_spef -max [derated_spef late]
    read_spef -min [derated_spef early]
    read_constraints $library_sdc

    set name alcester_ldpc_${mode}_$corner
    write_timing_model -library_name $name -cell_name alcester_ldpc $views/lib/$name.raw
    set input [open $views/lib/$name.raw]
    set text [read $input]
    close $input
    set output [open $views/$name.lib w]
    puts $output "/* Generated by 'make views' (flow/views_timing.tcl) from 6_final.odb */"
    puts $output "/* Mode $mode, corner $corner, no input driving cell, derated, latest clock-to-output */"
    puts -nonewline $output $text
    close $output

    set summary [open $views/summary_model_${mode}_$corner.txt w]
    puts $summary [format "%-8s %-4s %-28s %8.1f ps" $mode $corner "setup WNS, derated libraries" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $summary [format "%-8s %-4s %-28s %8.1f ps" $mode $corner "hold WNS, derated libraries" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    close $summary
    puts [exec cat $views/summary_model_${mode}_$corner.txt]

    # The tool's clock-to-output tables came out up to 21 ps later than the
    # block's own arrivals at the sign-off load, and each output has only
    # its latest path. Both models take the block's arrivals from the
    # registers at that load, the latest in the model and the earliest in
    # the early model. Paths from the inputs (rst_n through the handshake
    # gates) are arcs of their own and are left out here.
    if {![regexp -line {^set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $sdc_text -> load]} {
        fail "no set_load on all outputs in constraints/$mode.sdc"
    }
    set_false_path -from [all_inputs]
    set arrivals [open $views/lib/${name}_arrivals.txt w]
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set row {}
        foreach side {max min} {
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_${side}_$edge]
                if {abs($arrival) > 1e6} {
                    fail "no $side $edge arrival at output [get_full_name $port]"
                }
                lappend row $arrival
            }
        }
        puts $arrivals "[get_full_name $port] [join $row]"
    }
    close $arrivals
    exec $::env(VIEWS_PYTHON) flow/views_clock_out.py $views/$name.lib $views/lib/${name}_arrivals.txt $load $views/${name}_early.lib

    file delete $views/lib/$name.raw $views/spef/alcester_ldpc_${corner}_late.spef $views/spef/alcester_ldpc_${corner}_early.spef
    exit
}

# ============================================================== timing
foreach file [liberty_files $corner] {
    read_liberty [clock_gate_copy $file]
}
read_spef $views/spef/alcester_ldpc_$corner.spef
read_constraints $model_sdc

# ============================================================== clock insertion
# Arrivals at every register and SRAM clock pin: the extremes derated as in
# sign-off, and the spread and mean without derates, for the tree of the top.
proc insertion {sinks} {
    set early {}
    set late {}
    set total 0.0
    dict for {pin_name pin} $sinks {
        set low  [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        set total [expr {$total + ($low + $high) / 2.0}]
        if {$early eq "" || $low < [lindex $early 0]} {
            set early [list $low $pin_name]
        }
        if {$late eq "" || $high > [lindex $late 0]} {
            set late [list $high $pin_name]
        }
    }
    return [list $early $late [expr {$total / max(1, [dict size $sinks])}]]
}

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set sinks [clock_sinks]
lassign [insertion $sinks] early late mean
unset_timing_derate
lassign [insertion $sinks] nominal_early nominal_late nominal_mean

set label [format "%-8s %-4s" $mode $corner]
set summary [open $views/summary_${mode}_$corner.txt w]
puts $summary [format "%s %-28s %8.1f ps  %s" $label "insertion, derated earliest" {*}$early]
puts $summary [format "%s %-28s %8.1f ps  %s" $label "insertion, derated latest" {*}$late]
puts $summary [format "%s %-28s %8.1f ps  %s" $label "insertion, earliest" {*}$nominal_early]
puts $summary [format "%s %-28s %8.1f ps  %s" $label "insertion, latest" {*}$nominal_late]
puts $summary [format "%s %-28s %8.1f ps  over %d sinks" $label "insertion, mean" $nominal_mean [dict size $sinks]]
puts $summary [format "%s %-28s %8.1f ps" $label "setup WNS" $setup_wns]
puts $summary [format "%s %-28s %8.1f ps" $label "hold WNS" $hold_wns]
close $summary
puts [exec cat $views/summary_${mode}_$corner.txt]
