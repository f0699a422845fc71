# ----------------------------------------------------------------------------
# macros.tcl : SRAM placement along the data flow
# ----------------------------------------------------------------------------

# Returns the one macro of this master whose name matches the pattern.
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances of $master_name match $pattern, expected one"
    }
    return [lindex $found 0]
}

# place_macro puts the pins on tracks, which can push a macro up to one M4
# pitch past the core edge, so such a macro is stepped back inside.
proc place_sram {inst x y orientation} {
    set pitch 0.048
    set core [[ord::get_db_block] getCoreArea]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set moved 0
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $pitch}]
            set moved 1
        }
        if {[$box xMax] > [$core xMax]} {
            set x [expr {$x - $pitch}]
            set moved 1
        }
        if {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $pitch}]
            set moved 1
        }
        if {[$box xMin] < [$core xMin]} {
            set x [expr {$x + $pitch}]
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    $inst setPlacementStatus LOCKED
}

proc width_of {inst} {
    global dbu
    return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc height_of {inst} {
    global dbu
    return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

set left   $margin
set bottom $margin
set right  [expr {$margin + $core_width}]
set top    [expr {$margin + $core_height}]

set input_buffer  [find_macro fakeram_256x64  *input_buffer*]
set bank0         [find_macro fakeram_256x128 *posterior_bank0*]
set bank1         [find_macro fakeram_256x128 *posterior_bank1*]
set bank2         [find_macro fakeram_256x128 *posterior_bank2*]
set bank3         [find_macro fakeram_256x128 *posterior_bank3*]
set check_state   [find_macro fakeram_256x128 *check_state*]
set message0      [find_macro fakeram7_64x256 *variable_message0*]
set message1      [find_macro fakeram7_64x256 *variable_message1*]
set output_buffer [find_macro fakeram7_128x64 *output_buffer*]

# ============================================================== north row
# West to east: input buffer, the four banks in facing pairs, check state
# and the two variable-message SRAMs. Pins are on the left edge in R0, so MY
# turns them east. Facing pins share a channel, and backs stand 1.08 um apart.
set back_gap 1.08
set north_width 0.0
foreach inst [list $input_buffer $bank0 $bank1 $bank2 $bank3 $check_state $message0 $message1] {
    set north_width [expr {$north_width + [width_of $inst]}]
}
set channel [expr {floor(($core_width - $north_width - 2 * $back_gap) / 5.0 / $site_width) * $site_width}]

set x $left
place_sram $input_buffer $x [expr {$top - [height_of $input_buffer]}] MY
set stream_channel [list [expr {$x + [width_of $input_buffer]}] [expr {$x + [width_of $input_buffer] + $channel}]]

set x [expr {$x + [width_of $input_buffer] + $channel}]
place_sram $bank0 $x [expr {$top - [height_of $bank0]}] MY
set channel_a [list [expr {$x + [width_of $bank0]}] [expr {$x + [width_of $bank0] + $channel}]]

set x [expr {$x + [width_of $bank0] + $channel}]
place_sram $bank2 $x [expr {$top - [height_of $bank2]}] R0

set x [expr {$x + [width_of $bank2] + $back_gap}]
place_sram $bank1 $x [expr {$top - [height_of $bank1]}] MY
set channel_b [list [expr {$x + [width_of $bank1]}] [expr {$x + [width_of $bank1] + $channel}]]

set x [expr {$x + [width_of $bank1] + $channel}]
place_sram $bank3 $x [expr {$top - [height_of $bank3]}] R0

set x [expr {$x + [width_of $bank3] + $back_gap}]
place_sram $check_state $x [expr {$top - [height_of $check_state]}] MY
set channel_c [list [expr {$x + [width_of $check_state]}] [expr {$x + [width_of $check_state] + $channel}]]

set x [expr {$x + [width_of $check_state] + $channel}]
place_sram $message0 $x [expr {$top - [height_of $message0]}] R0
set channel_d [list [expr {$x + [width_of $message0]}] [expr {$right - [width_of $message1]}]]

place_sram $message1 [expr {$right - [width_of $message1]}] [expr {$top - [height_of $message1]}] R0

# ============================================================== south-east
place_sram $output_buffer [expr {$right - [width_of $output_buffer]}] $bottom R0

# ============================================================== keep-outs
# Rows stop 2 um short of every macro. Channels keep 70% of their area free
# for the pin escapes of the SRAMs on either side.
set row_halo 2.0
set channel_density 30
foreach span [list $stream_channel $channel_a $channel_b $channel_c $channel_d] height {42.0 84.0 84.0 84.0 46.8} {
    lassign $span x0 x1
    create_blockage -region [list $x0 [expr {$top - $height}] $x1 $top] -max_density $channel_density
}
