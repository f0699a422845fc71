# ----------------------------------------------------------------------------
# corners.tcl : slow and fast Liberty for the stages after placement
# ----------------------------------------------------------------------------

set corner_process {slow SS fast FF}

# Flops and clock gates are RVT up to routing, as at placement. From the
# ECO stage on, the LVT sequential library is read as well, because the
# ECO can swap a flop to LVT to mend the slew of its output net
# (flow/eco_slew.tcl). The tree and route stages set the list back to RVT
# before they read. The SRAMs have one view, which is read at both corners.
set sequential_flavours {RVT LVT}

proc liberty_files {process} {
    global platform macro_masters sequential_flavours
    set lib $platform/lib/NLDM
    set files {}
    foreach vt $sequential_flavours {
        lappend files $lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach vt {RVT LVT SLVT} {
        lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend files $lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        lappend files $lib/$master.lib
    }
    return $files
}

proc read_corner_libraries {} {
    global platform corner_process
    source $platform/liberty_suppressions.tcl
    define_corners {*}[dict keys $corner_process]
    dict for {corner process} $corner_process {
        foreach file [liberty_files $process] {
            read_liberty -corner $corner $file
        }
    }
}

# Figures compared with sign-off come from a session with one corner only.
proc read_one_corner {corner} {
    global platform corner_process
    if {![dict exists $corner_process $corner]} {
        fail "unknown corner $corner, expected one of [dict keys $corner_process]"
    }
    source $platform/liberty_suppressions.tcl
    foreach file [liberty_files [dict get $corner_process $corner]] {
        read_liberty $file
    }
}

# ============================================================== parasitics
# The platform's clock wire estimate is far above M5, on which the tree is
# routed, so clock nets take M5's own resistance and capacitance.
proc set_stage_parasitics {} {
    set_parasitics
    set_wire_rc -clock -layer M5
}

# ============================================================== clock sinks
# Register clock pins, clock gates aside, and the clk pin of every SRAM.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk]
            dict set sinks [get_full_name $pin] $pin
        }
    }
    return $sinks
}
