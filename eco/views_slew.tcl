# ----------------------------------------------------------------------------
# views_slew.tcl : port timing of the macro over clk and input slews
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
set_thread_count 4
set mode   $::env(MODE)
set corner $::env(CORNER)
set views  $build/views

set clock_slews {0 8 16 32 64 128}
set data_slews  {0 8 16 32 64 128}

# ============================================================== constraints
# The model's own SDC, with every port delay counted from the clock source
# in place of the mean register arrival. The reference register moves with
# the clk slew, so only then does a change of port slack belong to the
# port's own path. at_mean_arrival also propagated the clock, which is
# therefore set here.
set input [open $views/lib/${mode}_model.sdc]
set sdc_text [read $input]
close $input
set source_relative "set_propagated_clock \[all_clocks\]\nset outside \[list -clock core_clk\]"
if {[regsub -line {^set outside \[at_mean_arrival core_clk\]$} $sdc_text $source_relative sdc_text] != 1} {
    fail "no 'set outside \[at_mean_arrival core_clk\]' line in $views/lib/${mode}_model.sdc"
}
if {![regexp -line {^set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $sdc_text -> output_load]} {
    fail "no set_load on all outputs in $views/lib/${mode}_model.sdc"
}
set slew_sdc $views/lib/${mode}_${corner}_slew.sdc
set output [open $slew_sdc w]
puts -nonewline $output $sdc_text
close $output

# ============================================================== design
read_db $build/6_final.odb
source $platform/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
    if {[string match *SEQ_RVT* $file]} {
        set file $views/lib/[file tail $file]
    }
    read_liberty $file
}
read_spef $views/spef/alcester_ldpc_$corner.spef
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_constraints $slew_sdc

set clock_port [get_ports clk]
set inputs {}
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {$port ne $clock_port && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        lappend outputs $port
    }
}

proc finite {value what} {
    if {abs($value) > 1e6} {
        fail "$what is untimed"
    }
    return $value
}

set table [open $views/lib/${mode}_${corner}_slew.txt w]
puts $table "output_load $output_load"
puts $table "clock_slews $clock_slews"
puts $table "data_slews $data_slews"

# ============================================================== inputs
# Setup and hold slack of each input for every pair of clk and input slew,
# rows by clk slew. An input without a check on one side is left out of it.
set grid [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        foreach port $inputs {
            set pin [sta::get_port_pin $port]
            foreach check {setup hold} side {max min} {
                foreach edge {rise fall} {
                    dict lappend grid [list [get_full_name $port] $check $edge] [get_property $pin slack_${side}_$edge]
                }
            }
        }
    }
}
set_input_transition 0 $inputs
dict for {key values} $grid {
    set timed [lmap value $values { expr {abs($value) < 1e6} }]
    if {[lsearch $timed 0] >= 0} {
        if {[lsearch $timed 1] >= 0} {
            fail "[join $key] is timed at some slews only"
        }
        continue
    }
    puts $table "input [join $key] [join [lmap value $values { format %.4f $value }]]"
}

# ============================================================== outputs and insertion
# Clock-to-output arrivals from the registers alone, as in the model step,
# and the earliest and latest clock arrival at any sink, by clk slew.
set_false_path -from [all_inputs]
set sinks [clock_sinks]
set arrivals [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
        set pin [sta::get_port_pin $port]
        foreach side {max min} {
            foreach edge {rise fall} {
                dict lappend arrivals [list output [get_full_name $port] $side $edge] \
                    [finite [get_property $pin arrival_${side}_$edge] "output [get_full_name $port] $side $edge"]
            }
        }
    }
    foreach edge {rise fall} {
        set earliest {}
        set latest {}
        dict for {name pin} $sinks {
            set low  [get_property $pin arrival_min_$edge]
            set high [get_property $pin arrival_max_$edge]
            if {abs($low) > 1e6 || abs($high) > 1e6} {
                continue
            }
            if {$earliest eq "" || $low < $earliest} {
                set earliest $low
            }
            if {$latest eq "" || $high > $latest} {
                set latest $high
            }
        }
        if {$earliest eq ""} {
            fail "no clock arrival at any sink for a $edge edge"
        }
        dict lappend arrivals [list insertion min $edge] $earliest
        dict lappend arrivals [list insertion max $edge] $latest
    }
}
dict for {key values} $arrivals {
    puts $table "[join $key] [join [lmap value $values { format %.4f $value }]]"
}
close $table
puts "$views/lib/${mode}_${corner}_slew.txt: [llength $inputs] inputs, [llength $outputs] outputs, [dict size $sinks] sinks"
