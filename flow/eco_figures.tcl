# ----------------------------------------------------------------------------
# eco_figures.tcl : extracted timing and figure files of the ECO insertion
# ----------------------------------------------------------------------------

# ============================================================== extracted timing
# Both corners read the same SPEF, before the SDC and again after it, as in
# the ECO stage (flow/eco.tcl).
proc read_extracted {file} {
    global corner_process
    foreach corner [dict keys $corner_process] {
        read_spef -corner $corner $file
    }
}

proc open_extracted {database spef} {
    foreach file [list $database $spef] {
        if {![file exists $file]} {
            fail "no $file"
        }
    }
    read_db $database
    read_corner_libraries
    apply_dont_use
    set_stage_parasitics
    read_extracted $spef
    set ::clock_tree_built 1
    read_constraints constraints/flow.sdc
    read_extracted $spef
}

proc captured {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

proc violators {check} {
    return [regexp -all -line {\(VIOLATED\)} [captured report_check_types $check -violators]]
}

proc timing_figures {prefix} {
    return [dict create \
        ${prefix}_setup_wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
        ${prefix}_setup_tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
        ${prefix}_hold_wns  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
        ${prefix}_hold_tns  [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] \
        ${prefix}_slew      [violators -max_slew] \
        ${prefix}_cap       [violators -max_capacitance] \
        ${prefix}_fanout    [violators -max_fanout]]
}

# ============================================================== figure files
# One figure a line, a name without spaces and its value.
proc write_figures {file figures} {
    set channel [open $file w]
    dict for {name value} $figures {
        puts $channel [format "%-36s %s" $name $value]
    }
    close $channel
}

proc read_figures {file} {
    if {![file exists $file]} {
        fail "no $file"
    }
    set figures [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+(.+)$} $line -> name value]} {
            fail "$file: unparsed line: $line"
        }
        dict set figures $name $value
    }
    close $channel
    return $figures
}

# Resident peak of this session, in MB.
proc peak_memory {} {
    set channel [open /proc/[pid]/status]
    set status [read $channel]
    close $channel
    if {![regexp -line {^VmHWM:\s+(\d+) kB} $status -> peak]} {
        fail "no VmHWM in /proc/[pid]/status"
    }
    return [expr {$peak / 1024}]
}
