# ----------------------------------------------------------------------------
# pins.tcl : port sides
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Input stream on the west below the input buffer, output stream on the east
# between the output buffer and the variable-message SRAM, test and reset
# pins in the middle of the south edge.
set west_top     [expr {$top - [height_of $input_buffer] - 4.0}]
set west_bottom  [expr {$west_top - 60.0}]
set east_bottom  [expr {$bottom + [height_of $output_buffer] + 4.0}]
set east_top     [expr {$top - [height_of $message1] - 4.0}]
set south_middle [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:$west_bottom-$west_top
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region right:$east_bottom-$east_top
set_io_pin_constraint -pin_names [port_names {clk rst_n test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[expr {$south_middle - 15.0}]-[expr {$south_middle + 15.0}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
