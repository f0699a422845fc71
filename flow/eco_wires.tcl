# ----------------------------------------------------------------------------
# eco_wires.tcl : fingerprints of every signal net's routed wire
# ----------------------------------------------------------------------------

# The fingerprint is a checksum over the set of points and vias of the
# wire, each with its layer, its length and its count of patch
# rectangles. A set, not the encoded sequence, is taken because the router
# may write an unchanged net's path in another order. The decoder gives no
# patch rectangle's size to Tcl, so patches count by number only.
proc wire_fingerprint {wire decoder} {
    $decoder begin $wire
    set items {}
    set layer ""
    set rects 0
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode \
            $::odb::dbWireDecoder_END_DECODE {
                break
            } \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend items "$layer [$decoder getPoint]"
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend items "$layer [$decoder getPoint_ext]"
            } \
            $::odb::dbWireDecoder_VIA {
                set via [$decoder getVia]
                set layer [[$via getTopLayer] getName]
                lappend items "via [$via getName] [$decoder getPoint]"
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                set layer [[$via getTopLayer] getName]
                lappend items "via [$via getName] [$decoder getPoint]"
            } \
            $::odb::dbWireDecoder_RECT {
                incr rects
            }
    }
    lappend items "rects $rects" "length [$wire length]"
    return [zlib crc32 [join [lsort -unique $items] ";"]]
}

# Net name to fingerprint, for every signal net with a wire.
proc wire_fingerprints {} {
    set decoder [odb::dbWireDecoder]
    set prints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set prints [$net getName] [wire_fingerprint $wire $decoder]
        }
    }
    rename $decoder ""
    return $prints
}

# Nets whose wire differs between two sets of fingerprints, new and lost
# wires included.
proc changed_wires {before after} {
    set changed {}
    dict for {name print} $after {
        if {![dict exists $before $name] || [dict get $before $name] != $print} {
            lappend changed $name
        }
    }
    dict for {name print} $before {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    return $changed
}

# Bounding box of a wire's points and vias, as {xmin ymin xmax ymax}.
proc wire_box {wire decoder} {
    $decoder begin $wire
    set box {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } else {
            continue
        }
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    return $box
}
