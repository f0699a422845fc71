# ----------------------------------------------------------------------------
# slvt_share.tcl : share of SLVT cells in the final layout
# ----------------------------------------------------------------------------

set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/alcester_ldpc/6_final.odb"}]

set limit_pct 32.0

if {![file readable $final_db]} {
    puts "FAIL final_db          missing $final_db"
    exit 1
}
read_db $final_db
set block [ord::get_db_block]

# ============================================================== count by flavour
# Tap, fill and decap cells carry no logic and are left out of both counts.
set flavours {SL 0 L 0 R 0}
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        puts "FAIL master            [$inst getName] has master $name of no known flavour"
        exit 1
    }
    dict incr flavours $flavour
}

set total [expr {[dict get $flavours SL] + [dict get $flavours L] + [dict get $flavours R]}]
if {$total == 0} {
    puts "FAIL cells             no standard cells in $final_db"
    exit 1
}
set share [expr {100.0 * [dict get $flavours SL] / $total}]

puts [format "     %-16s %d SLVT, %d LVT, %d RVT, %d physical cells not counted" \
    cells [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R] $left_out]
if {$share > $limit_pct} {
    puts [format "FAIL %-16s %6.2f %%   limit %.1f %%" slvt_share $share $limit_pct]
    exit 1
}
puts [format "PASS %-16s %6.2f %%   limit %.1f %%" slvt_share $share $limit_pct]
