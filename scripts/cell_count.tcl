# ----------------------------------------------------------------------------
# cell_count.tcl : placed cell count against the planned size
# ----------------------------------------------------------------------------

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/alcester_ldpc/3_place.odb"}]
set spec_file [expr {[info exists ::env(SPEC_FILE)] ? $::env(SPEC_FILE) : "doc/specification.rst"}]

set tolerance 0.5

# ============================================================== planned size
# The specification's figure wins, read from a line such as "about 50,000
# standard cells"; without one the planned size is 50,000.
foreach file [list $spec_file $placed_db] {
    if {![file readable $file]} {
        puts "FAIL input            missing $file"
        exit 1
    }
}
set handle [open $spec_file]
set text [string map {"\n" " "} [read $handle]]
close $handle
if {[regexp {([0-9][0-9,]*)\s+standard\s+cells} $text -> figure]} {
    set planned [string map {, ""} $figure]
    set source $spec_file
} else {
    set planned 50000
    set source "default, $spec_file states none"
}

# ============================================================== count
read_db $placed_db
set block [ord::get_db_block]
set cells    0
set unplaced 0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        incr left_out
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    incr cells
}

set low  [expr {round($planned * (1.0 - $tolerance))}]
set high [expr {round($planned * (1.0 + $tolerance))}]
set failures 0
puts [format "     %-16s %d (%s)" planned $planned $source]
puts [format "     %-16s %d tap, fill and decap cells not counted" left_out $left_out]
if {$cells < $low || $cells > $high} {
    puts [format "FAIL %-16s %d      limit %d to %d" cell_count $cells $low $high]
    incr failures
} else {
    puts [format "PASS %-16s %d      limit %d to %d" cell_count $cells $low $high]
}
if {$unplaced} {
    puts [format "FAIL %-16s %d" unplaced $unplaced]
    incr failures
} else {
    puts [format "PASS %-16s %d" unplaced $unplaced]
}

exit [expr {$failures ? 1 : 0}]
