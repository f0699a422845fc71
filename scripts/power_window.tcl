# ----------------------------------------------------------------------------
# power_window.tcl : typical-corner power from one activity window
# ----------------------------------------------------------------------------

set final_db   $::env(FINAL_DB)
set sdc_file   $::env(SDC_FILE)
set activity   $::env(ACTIVITY)
set spef       [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib      $platform/lib/NLDM

# ============================================================== libraries
set liberty {}
foreach vt {RVT LVT SLVT} {
    lappend liberty $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    lappend liberty $lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend liberty $lib/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
    }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    lappend liberty $lib/$master.lib
}
foreach file [concat [list $final_db $sdc_file $activity] $liberty] {
    if {![file readable $file]} {
        puts "POWER_ERROR missing $file"
        exit 1
    }
}

# ============================================================== design
source $platform/liberty_suppressions.tcl
read_db $final_db
foreach file $liberty {
    read_liberty $file
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    # The timer reads extracted parasitics only from a SPEF, so the
    # extraction is written and read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef [file rootname $activity].spef
    read_spef [file rootname $activity].spef
}

# ============================================================== activity and power
set found   0
set missing 0
proc pin_activity {path activity duty} {
    set pin [sta::find_pin $path]
    if {$pin eq "NULL"} {
        incr ::missing
        puts "ACTIVITY no pin $path"
        return
    }
    set_power_activity -pins $pin -activity $activity -duty $duty
    incr ::found
}
source $activity

# Signal pins of every cell and macro that a net reaches, for the annotated share.
set cell_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            incr cell_pins
        }
    }
}
puts "ACTIVITY set $found missing $missing cell_pins $cell_pins"
report_power -digits 6
