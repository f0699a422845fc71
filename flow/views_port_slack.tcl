# ----------------------------------------------------------------------------
# views_port_slack.tcl : worst setup and hold slack at every port
# ----------------------------------------------------------------------------

# Plain OpenSTA commands only, since the hand-off check sources this file
# in sta as well as in openroad. A port that no path reaches, such as one
# under case analysis, reads none. A clock source is listed as a clock,
# since its slack is that of the paths its tree launches and captures, and
# a port held by case analysis as a constant.
proc write_port_slack {channel} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend ports [list [get_full_name $port] $port]
    }
    foreach entry [lsort -dictionary -index 0 $ports] {
        lassign $entry name port
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock_src $pin]} {
            set kind clock
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set kind constant
        } else {
            set kind [get_property $port direction]
        }
        set row [list $name $kind]
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {$slack in {INF -INF}} {
                lappend row none
            } elseif {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend row [format %.4f $slack]
            } else {
                error "port $name reads slack_$side '$slack'"
            }
        }
        puts $channel [format "port %-20s %-8s %12s %12s" {*}$row]
    }
}
