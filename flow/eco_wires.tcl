# ----------------------------------------------------------------------------
# eco_wires.tcl : shapes, prints, dumps and guides of signal wires
# ----------------------------------------------------------------------------

# ============================================================== shapes
# The walk follows the database's shape iterator over a wire's opcodes,
# which Tcl cannot reach, so that each segment gets the width and end
# extensions that extraction and the router see. A shape is
# {rect layer xmin ymin xmax ymax} or {via via x y}, with layer and via as
# database objects. With check set, every segment and via is compared
# with dbWire getShape, whose C++ decoder is written apart from the
# iterator. Patch rectangles cannot be given to getShape.
set wire_shape [odb::dbShape]

proc wire_shapes {wire {check 0}} {
    global wire_shape
    set tech   [ord::get_db_tech]
    set block  [ord::get_db_block]
    set length [$wire length]
    set shapes {}
    set points [dict create]
    set layer NULL
    set half_width 0
    set has_width 0
    set point_count 0
    set prev_x 0
    set prev_y 0
    set prev_ext 0
    set has_prev_ext 0
    for {set index 0} {$index < $length} {incr index} {
        set opcode  [$wire getOpcode $index]
        set operand [$wire getData $index]
        set segment ""
        switch -- [expr {$opcode & 0x1f}] {
            0 - 1 - 13 {
                set layer [odb::dbTechLayer_getTechLayer $tech $operand]
                set point_count 0
                set half_width [expr {[$layer getWidth] >> 1}]
            }
            2 {
                if {![dict exists $points $operand]} {
                    fail "wire of [[$wire getNet] getName]: junction to $operand, which is no point"
                }
                lassign [dict get $points $operand] prev_x prev_y layer
                set prev_ext 0
                set has_prev_ext 0
                set point_count 0
                set half_width [expr {[$layer getWidth] >> 1}]
            }
            3 {
                set rule [layer_rule [expr {$opcode & 0x80 ? "block" : "tech"}] $operand]
                set half_width [expr {[$rule getWidth] >> 1}]
                set has_width 1
            }
            4 {
                set step $index
                set x $operand
                set y $prev_y
                if {$point_count == 0} {
                    incr index
                    set opcode [$wire getOpcode $index]
                    set y [$wire getData $index]
                }
                set ext 0
                set has_ext 0
                if {$opcode & 0x80} {
                    incr index
                    set ext [$wire getData $index]
                    set has_ext 1
                }
                if {[incr point_count] > 1} {
                    set width $half_width
                    if {!$has_width && [$layer getDirection] eq "VERTICAL"} {
                        set width [expr {[$layer getWrongWayWidth] / 2}]
                    }
                    set segment [list $prev_x $prev_y $prev_ext $has_prev_ext $x $y $ext $has_ext $width]
                }
                dict set points $index [list $x $y $layer]
                lassign [list $x $y $ext $has_ext] prev_x prev_y prev_ext has_prev_ext
            }
            5 {
                set step $index
                set x $prev_x
                set y $operand
                incr point_count
                set ext 0
                set has_ext 0
                if {$opcode & 0x80} {
                    incr index
                    set ext [$wire getData $index]
                    set has_ext 1
                }
                set width $half_width
                if {!$has_width && [$layer getDirection] eq "HORIZONTAL"} {
                    set width [expr {[$layer getWrongWayWidth] / 2}]
                }
                set segment [list $prev_x $prev_y $prev_ext $has_prev_ext $x $y $ext $has_ext $width]
                dict set points $index [list $x $y $layer]
                lassign [list $x $y $ext $has_ext] prev_x prev_y prev_ext has_prev_ext
            }
            6 {
                set step $index
                incr point_count
                dict set points $index [list $prev_x $prev_y $layer]
                if {$opcode & 0x80} {
                    set prev_ext $operand
                    set has_prev_ext 1
                } elseif {$has_prev_ext} {
                    set prev_ext 0
                    set has_prev_ext 0
                } else {
                    if {$point_count > 1} {
                        set segment [list $prev_x $prev_y $prev_ext $has_prev_ext $prev_x $prev_y 0 0 $half_width]
                    }
                    set has_prev_ext 0
                }
            }
            7 - 8 {
                if {($opcode & 0x1f) == 7} {
                    set via [odb::dbVia_getVia $block $operand]
                } else {
                    set via [odb::dbTechVia_getTechVia $tech $operand]
                }
                set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
                if {!$has_width} {
                    set half_width [expr {[$layer getWidth] >> 1}]
                }
                set prev_ext 0
                set has_prev_ext 0
                dict set points $index [list $prev_x $prev_y $layer]
                if {[$via getBBox] ne "NULL"} {
                    lappend shapes [list via $via $prev_x $prev_y]
                    if {$check} {
                        set shape [$wire getShape $index]
                        set box [$via getBBox]
                        if {[$shape xMin] != $prev_x + [$box xMin] || [$shape yMin] != $prev_y + [$box yMin]} {
                            fail "wire of [[$wire getNet] getName]: via at $index read at [$shape xMin] [$shape yMin]"
                        }
                    }
                }
            }
            14 {
                set x0 [expr {$prev_x + $operand}]
                set y0 [expr {$prev_y + [$wire getData [incr index]]}]
                set x1 [expr {$prev_x + [$wire getData [incr index]]}]
                set y1 [expr {$prev_y + [$wire getData [incr index]]}]
                lappend shapes [list rect $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            9 - 10 - 11 - 12 - 15 - 16 - 17 {
            }
            default {
                fail "wire of [[$wire getNet] getName]: opcode $opcode at $index"
            }
        }
        if {$segment ne ""} {
            lassign $segment x0 y0 ext0 has_ext0 x1 y1 ext1 has_ext1 width
            $wire_shape setSegment $x0 $y0 $ext0 $has_ext0 $x1 $y1 $ext1 $has_ext1 $width $half_width $layer
            set box [list [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]
            lappend shapes [list rect $layer {*}$box]
            if {$check && ($x0 != $x1 || $y0 != $y1)} {
                set shape [$wire getShape $step]
                set other [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$other ne $box} {
                    fail "wire of [[$wire getNet] getName]: segment at $index read as $box and $other"
                }
            }
        }
    }
    return $shapes
}

# Tcl cannot pick between the two getTechLayerRule functions, so a wire's
# rule is found by its id among the layer rules of every non-default rule.
set layer_rules [dict create]

proc layer_rule {owner id} {
    global layer_rules
    if {![dict size $layer_rules]} {
        set tech [ord::get_db_tech]
        foreach {kind ndrs} [list block [[ord::get_db_block] getNonDefaultRules] tech [$tech getNonDefaultRules]] {
            foreach ndr $ndrs {
                foreach layer [$tech getLayers] {
                    set rule [$ndr getLayerRule $layer]
                    if {$rule ne "NULL"} {
                        dict set layer_rules "$kind [$rule getId]" $rule
                    }
                }
            }
        }
    }
    if {![dict exists $layer_rules "$owner $id"]} {
        fail "no $owner layer rule $id"
    }
    return [dict get $layer_rules "$owner $id"]
}

# Shapes by layer and via name, sorted, so that two databases compare.
proc shape_names {shapes} {
    set names {}
    foreach shape $shapes {
        lassign $shape kind object
        lappend names [list $kind [$object getName] {*}[lrange $shape 2 end]]
    }
    return [lsort $names]
}

proc wire_print {wire} {
    return [zlib crc32 [join [shape_names [wire_shapes $wire]] ";"]]
}

# Net name to print, for every signal net with a wire.
proc wire_prints {} {
    set prints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        dict set prints [$net getName] [wire_print [$net getWire]]
    }
    return $prints
}

proc write_prints {file prints} {
    set channel [open_generated $file]
    dict for {name print} $prints {
        puts $channel [list $name $print]
    }
    close $channel
}

proc read_prints {file} {
    set prints [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 2} {
            fail "$file: unparsed line: $line"
        }
        dict set prints {*}$line
    }
    close $channel
    return $prints
}

# ============================================================== regions
# Shapes on M1 and M2 and the vias that land on them block a pin below.
proc box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc shapes_cross {shapes regions} {
    foreach shape $shapes {
        lassign $shape kind object
        if {$kind eq "rect"} {
            if {[$object getName] ni {M1 M2}} {
                continue
            }
            set box [lrange $shape 2 5]
        } else {
            if {[[$object getBottomLayer] getName] ni {M1 M2}} {
                continue
            }
            lassign $shape kind via x y
            set via_box [$via getBBox]
            set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
        foreach region $regions {
            if {[box_overlaps $box $region]} {
                return 1
            }
        }
    }
    return 0
}

proc shape_box {shape} {
    lassign $shape kind object
    if {$kind eq "rect"} {
        return [lrange $shape 2 5]
    }
    lassign $shape kind via x y
    set box [$via getBBox]
    return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

proc bbox_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc merged_box {boxes} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box a b c d
        set x0 [expr {min($x0, $a)}]
        set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]
        set y1 [expr {max($y1, $d)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc box_within {box window {margin 0}} {
    lassign $box x0 y0 x1 y1
    lassign $window a b c d
    return [expr {$x0 >= $a + $margin && $y0 >= $b + $margin && $x1 <= $c - $margin && $y1 <= $d - $margin}]
}

proc clip_box {box window} {
    lassign $box x0 y0 x1 y1
    lassign $window a b c d
    set x0 [expr {max($x0, $a)}]
    set y0 [expr {max($y0, $b)}]
    set x1 [expr {min($x1, $c)}]
    set y1 [expr {min($y1, $d)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return ""
    }
    return [list $x0 $y0 $x1 $y1]
}

# Names of the nets whose span lies the margin inside the window, or at
# most at the die's edge where the window meets it.
proc nets_inside {spans window die margin} {
    lassign $window a b c d
    lassign $die e f g h
    set inner [list [expr {$a == $e ? $a : $a + $margin}] [expr {$b == $f ? $b : $b + $margin}] \
        [expr {$c == $g ? $c : $c - $margin}] [expr {$d == $h ? $d : $d - $margin}]]
    set names {}
    dict for {name span} $spans {
        if {[box_within $span $inner]} {
            lappend names $name
        }
    }
    return $names
}

# A window on the GCell grid, clamped to the die; a side within a GCell of
# the die's edge takes the edge.
proc window_box {x0 y0 x1 y1 die step} {
    lassign $die e f g h
    set x0 [expr {max($x0, $e)}]
    set y0 [expr {max($y0, $f)}]
    set x1 [expr {$x1 > $g - $step ? $g : $x1}]
    set y1 [expr {$y1 > $h - $step ? $h : $y1}]
    return [list $x0 $y0 $x1 $y1]
}

proc inst_region {inst bloat} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
        [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
}

# ============================================================== held wires
# A held net becomes special, with every shape of its wire as a special
# box, so that the router sees it as fixed metal and never visits it. The
# router extends a box of shape type NONE by half its width at both ends,
# so the boxes are COREWIRE, which it takes as they are. It also refuses a
# box that is odd in both directions, which is laid as two boxes one unit
# narrower, overlapping but for one unit at either side.
proc hold_as_special {net shapes} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape kind object
        if {$kind eq "via"} {
            odb::dbSBox_create $swire $object {*}[lrange $shape 2 3] COREWIRE
            continue
        }
        lassign [lrange $shape 2 5] x0 y0 x1 y1
        if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
            odb::dbSBox_create $swire $object $x0 $y0 [expr {$x1 - 1}] $y1 COREWIRE
            odb::dbSBox_create $swire $object [expr {$x0 + 1}] $y0 $x1 $y1 COREWIRE
        } else {
            odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 COREWIRE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    $net setSpecial
}

# ============================================================== dump and replay
# The routed wires go from the router's session to the ECO database as
# encoder steps, with layers, vias and rules by name and the wire's own
# point ids, which junctions refer to. The decoder gives a path's rule as
# a step of its own, and getRule is called only then, since it crashes on
# a path without one.
proc dump_wire {channel net decoder} {
    set wire [$net getWire]
    puts $channel [list net [$net getName] [wire_print $wire]]
    $decoder begin $wire
    set pending ""
    while {1} {
        set opcode [$decoder next]
        set id [$decoder getJunctionId]
        if {$opcode == $::odb::dbWireDecoder_RULE} {
            if {$pending eq ""} {
                fail "wire of [$net getName]: rule outside a path"
            }
            lset pending 3 [[[$decoder getRule] getNonDefaultRule] getName]
            continue
        }
        if {$pending ne ""} {
            puts $channel $pending
            set pending ""
        }
        switch -- $opcode \
            $::odb::dbWireDecoder_END_DECODE {
                break
            } \
            $::odb::dbWireDecoder_PATH {
                set pending [list path [[$decoder getLayer] getName] [$decoder getWireType] ""]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set pending [list junction [$decoder getJunctionValue] [$decoder getWireType] ""]
            } \
            $::odb::dbWireDecoder_POINT {
                puts $channel [list point $id {*}[$decoder getPoint]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                puts $channel [list point $id {*}[$decoder getPoint_ext]]
            } \
            $::odb::dbWireDecoder_VIA {
                puts $channel [list via $id [[$decoder getVia] getName]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                puts $channel [list tech_via $id [[$decoder getTechVia] getName]]
            } \
            $::odb::dbWireDecoder_RECT {
                puts $channel [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            } \
            default {
                fail "wire of [$net getName]: decoder step $opcode has no replay"
            }
    }
    puts $channel [list end]
}

# Net name to {print steps} from a dump.
proc read_dump {file} {
    set wires [dict create]
    set channel [open $file]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        set step [lindex $line 0]
        if {$step eq "net" && [llength $line] == 3 && $name eq ""} {
            lassign $line step name print
            set steps {}
        } elseif {$step eq "end" && $name ne ""} {
            dict set wires $name [list $print $steps]
            set name ""
        } elseif {$step in {path junction point via tech_via rect} && $name ne ""} {
            lappend steps $line
        } else {
            fail "$file: unparsed line: $line"
        }
    }
    close $channel
    if {$name ne ""} {
        fail "$file: wire of $name has no end"
    }
    return $wires
}

proc replay_wire {net steps} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set wire  [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach step $steps {
        switch -- [lindex $step 0] {
            path - junction {
                lassign $step kind start type rule_name
                if {$kind eq "path"} {
                    set start [$tech findLayer $start]
                    set layer $start
                } else {
                    set start [dict get $ids $start]
                    set layer [lindex [dict get $ids layer_$start] 0]
                }
                if {$rule_name eq ""} {
                    $encoder newPath $start $type
                } else {
                    set rules [$block findNonDefaultRule $rule_name]
                    if {$rules eq "NULL"} {
                        set rules [$tech findNonDefaultRule $rule_name]
                    }
                    if {$rules eq "NULL"} {
                        fail "wire of [$net getName]: no rule $rule_name in the ECO database"
                    }
                    set rule [$rules getLayerRule $layer]
                    $encoder newPath $start $type $rule
                }
                set current $layer
            }
            point {
                set id [$encoder addPoint {*}[lrange $step 2 end]]
                dict set ids [lindex $step 1] $id
                dict set ids layer_$id [list $current]
            }
            via - tech_via {
                lassign $step kind old name
                if {$kind eq "via"} {
                    set via [$block findVia $name]
                    if {$via eq "NULL"} {
                        fail "wire of [$net getName]: no via $name in the ECO database"
                    }
                    set id [$encoder addVia $via]
                } else {
                    set via [$tech findVia $name]
                    set id [$encoder addTechVia $via]
                }
                set current [expr {[$via getTopLayer] eq $current ? [$via getBottomLayer] : [$via getTopLayer]}]
                dict set ids $old $id
                dict set ids layer_$id [list $current]
            }
            rect {
                $encoder addRect {*}[lrange $step 1 end]
            }
        }
    }
    $encoder end
    rename $encoder ""
    return $wire
}

# ============================================================== guides
proc write_guides_of {file} {
    set channel [open_generated $file]
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $channel [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
    }
    close $channel
}

# Net name to its guide lines, for the nets asked for.
proc read_guides_of {file wanted} {
    set guides [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 8} {
            fail "$file: unparsed line: $line"
        }
        if {[dict exists $wanted [lindex $line 0]]} {
            dict lappend guides [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $channel
    return $guides
}

proc restore_guides {net lines} {
    set tech [ord::get_db_tech]
    $net clearGuides
    foreach line $lines {
        lassign $line layer via_layer x0 y0 x1 y1 congested
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested
        odb::delete_Rect $box
    }
}
