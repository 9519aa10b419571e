# Clock trunk tapers

# Check the inputs
foreach name {CLOCK_TRUNK_LAYERS REPORTS_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "trunk_tapers: $name is not set"
    }
}
if {![file isdirectory $::env(REPORTS_DIR)] || ![file writable $::env(REPORTS_DIR)]} {
    error "trunk_tapers: can't write to $::env(REPORTS_DIR)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "trunk_tapers: no design is loaded"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the trunk rule on each trunk layer
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    error "trunk_tapers: the design has no non-default rule clock_trunk"
}
lassign [split $::env(CLOCK_TRUNK_LAYERS) -] bottom top
foreach name [list $bottom $top] {
    if {$name eq "" || [$tech findLayer $name] eq "NULL"} {
        error "trunk_tapers: no layer '$name' in CLOCK_TRUNK_LAYERS $::env(CLOCK_TRUNK_LAYERS)"
    }
}
set layer_rules {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
        error "trunk_tapers: clock_trunk gives [$layer getName] no width above the layer's own"
    }
    dict set layer_rules $layer $layer_rule
}

# Gather the trunks
set trunks {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunks $net
    }
}
if {[llength $trunks] == 0} {
    error "trunk_tapers: no net carries the rule clock_trunk"
}
puts "Trunk tapers: [llength $trunks] nets with the rule clock_trunk, widening on [join [lmap layer [dict keys $layer_rules] {$layer getName}] { and }]"

# Measure the trunk wire on the trunk layers
# A piece counts as wide when its narrow side reaches the rule's width, as the layout targets check counts it.
proc measure_trunks {} {
    global trunks layer_rules dbu
    set result [dict create wide_pieces 0 wide_um 0.0 narrow_pieces 0 narrow_um 0.0 longest 0.0 longest_net none]
    dict for {layer layer_rule} $layer_rules {
        dict set result [$layer getName] {0 0.0}
    }
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk_tapers: trunk [$net getName] has no wire"
        }
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                set layer [$piece cget -layer]
                if {[$shape isVia] || ![dict exists $layer_rules $layer]} {
                    continue
                }
                set width [expr {min([$shape getDX], [$shape getDY])}]
                set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
                if {$width >= [[dict get $layer_rules $layer] getWidth]} {
                    dict incr result wide_pieces
                    dict set result wide_um [expr {[dict get $result wide_um] + $length}]
                    continue
                }
                dict incr result narrow_pieces
                dict set result narrow_um [expr {[dict get $result narrow_um] + $length}]
                lassign [dict get $result [$layer getName]] count total
                dict set result [$layer getName] [list [incr count] [expr {$total + $length}]]
                if {$length > [dict get $result longest]} {
                    dict set result longest $length
                    dict set result longest_net "[$net getName] on [$layer getName]"
                }
            }
        }
    }
    return $result
}

# Count the narrow pieces of one trunk on the trunk layers
proc narrow_pieces {net} {
    global layer_rules
    set count 0
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set layer [$piece cget -layer]
            if {![$shape isVia] && [dict exists $layer_rules $layer] &&
                min([$shape getDX], [$shape getDY]) < [[dict get $layer_rules $layer] getWidth]} {
                incr count
            }
        }
    }
    return $count
}

# Print a measurement
proc report_trunks {label result} {
    global layer_rules
    set layers [lmap layer [dict keys $layer_rules] {
        lassign [dict get $result [$layer getName]] count total
        format "%s %d (%.1f um)" [$layer getName] $count $total
    }]
    puts [format "Trunk tapers: %s: %d pieces, %.1f um at the rule's width; %d pieces, %.1f um narrower (%s), longest %.2f um (%s)" \
        $label [dict get $result wide_pieces] [dict get $result wide_um] [dict get $result narrow_pieces] \
        [dict get $result narrow_um] [join $layers {, }] [dict get $result longest] [dict get $result longest_net]]
}

# Run the router's rule check and count its markers
# A stale marker category is removed first, so that a check that writes nothing can't pass on old counts.
proc check_rules {label} {
    global block trunks
    set category [$block findMarkerCategory DRC]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    set file [file join $::env(REPORTS_DIR) trunk_tapers_$label.rpt]
    if {[catch {drt::check_drc -output_file $file} message]} {
        error "trunk_tapers: the rule check failed ($label): $message"
    }
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL" || ![file exists $file]} {
        error "trunk_tapers: the rule check left no markers and no report ($label)"
    }
    set trunk_names {}
    foreach net $trunks {
        dict set trunk_names [$net getName] 1
    }
    set total 0
    set on_trunks 0
    set kinds {}
    set nets {}
    set places {}
    foreach marker [concat [$category getMarkers] {*}[lmap kind [$category getMarkerCategories] {$kind getMarkers}]] {
        incr total
        set sources [lmap source [$marker getSources] {
            expr {[$source getTypeName] eq "dbNet" ? [$source getName] : ""}
        }]
        set touched [lsearch -all -inline -regexp [lmap name $sources {expr {[dict exists $trunk_names $name] ? $name : ""}}] .]
        if {[llength $touched]} {
            incr on_trunks
            set box [$marker getBBox]
            lappend places [list [$marker getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach name $touched {
                dict set nets $name 1
            }
        }
        set kind [[$marker getCategory] getName]
        dict incr kinds $kind
    }
    puts "Trunk tapers: rule check $label: $total violations, $on_trunks of them on [dict size $nets] trunks[expr {$total ? " ($kinds)" : ""}], report $file"
    return [list $total $on_trunks $places]
}

# Read a wire as a list of ops
# Points and vias carry their junction id in the wire, which later junction ops name.
proc read_wire {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set ops {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
            } $::odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
            } $::odb::dbWireDecoder_SHORT {
                lappend ops [list short [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
            } $::odb::dbWireDecoder_VWIRE {
                lappend ops [list vwire [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
            } $::odb::dbWireDecoder_RULE {
                lappend ops [list rule [$decoder getRule]]
            } $::odb::dbWireDecoder_POINT {
                if {[$decoder getProperty] != 0} {
                    error "trunk_tapers: [$net getName] has a point with a property, which the rewrite would lose"
                }
                lappend ops [list point [$decoder getJunctionId] [$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext [$decoder getJunctionId] [$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_VIA {
                lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            } $::odb::dbWireDecoder_RECT {
                lappend ops [list rect [$decoder getRect]]
            } $::odb::dbWireDecoder_ITERM {
                lappend ops [list iterm [$decoder getITerm]]
            } $::odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [$decoder getBTerm]]
            } default {
                error "trunk_tapers: [$net getName] has wire op $op, which the rewrite does not know"
            }
    }
    return $ops
}

# Write a wire from a list of ops and read it back
# A rule op belongs to the path op before it. Junctions get the new wire's ids, and the new wire must
# match the list op for op.
proc write_wire {net ops} {
    set count [llength $ops]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    set junctions {}
    set expected {}
    for {set index 0} {$index < $count} {incr index} {
        set op [lindex $ops $index]
        lassign $op kind
        switch $kind {
            path - junction - short - vwire {
                lassign $op kind layer type old
                set rule ""
                if {$index + 1 < $count && [lindex $ops $index+1 0] eq "rule"} {
                    set rule [lindex $ops $index+1 1]
                }
                if {$kind eq "path"} {
                    set start [list $layer $type]
                    lappend expected [list path $layer $type]
                } else {
                    if {![dict exists $junctions $old]} {
                        error "trunk_tapers: [$net getName] starts a path at junction $old before the wire reaches it"
                    }
                    set junction [dict get $junctions $old]
                    set start [expr {$kind eq "junction" ? [list $junction $type] : [list $junction $layer $type]}]
                    lappend expected [list $kind $layer $type $junction]
                }
                set command [dict get {path newPath junction newPath short newPathShort vwire newPathVirtualWire} $kind]
                if {$rule eq ""} {
                    $encoder $command {*}$start
                } else {
                    $encoder $command {*}$start $rule
                    lappend expected [list rule $rule]
                }
            }
            rule {
            }
            point {
                dict set junctions [lindex $op 1] [$encoder addPoint {*}[lindex $op 2]]
                lappend expected [lreplace $op 1 1]
            }
            point_ext {
                dict set junctions [lindex $op 1] [$encoder addPoint {*}[lindex $op 2] 0]
                lappend expected [lreplace $op 1 1]
            }
            via {
                dict set junctions [lindex $op 1] [$encoder addVia [lindex $op 2]]
                lappend expected [lreplace $op 1 1]
            }
            tech_via {
                dict set junctions [lindex $op 1] [$encoder addTechVia [lindex $op 2]]
                lappend expected [lreplace $op 1 1]
            }
            rect {
                $encoder addRect {*}[lindex $op 1]
                lappend expected $op
            }
            iterm {
                $encoder addITerm [lindex $op 1]
                lappend expected $op
            }
            bterm {
                $encoder addBTerm [lindex $op 1]
                lappend expected $op
            }
        }
    }
    $encoder end

    set found [lmap op [read_wire $net] {
        expr {[lindex $op 0] in {point point_ext via tech_via} ? [lreplace $op 1 1] : $op}
    }]
    if {$found ne $expected} {
        set index 0
        while {[lindex $found $index] eq [lindex $expected $index]} {
            incr index
        }
        error "trunk_tapers: the new wire of [$net getName] differs at op $index: [lindex $found $index] for [lindex $expected $index]"
    }
}

# Give every path of a trunk on the trunk layers the trunk rule
# Every point, extension, via, patch and terminal stays as it was. Each widened piece between two points
# is remembered by its net, layer and points, for the spacing remedy below.
proc widen_trunk {net} {
    global layer_rules widened_pieces
    set ops [read_wire $net]
    set count [llength $ops]
    set rewritten {}
    set widened 0
    for {set index 0} {$index < $count} {incr index} {
        set op [lindex $ops $index]
        set kind [lindex $op 0]
        if {$kind eq "rule"} {
            continue
        }
        lappend rewritten $op
        if {$kind ni {path junction short vwire}} {
            continue
        }
        set layer [lindex $op 1]
        set rule ""
        if {$index + 1 < $count && [lindex $ops $index+1 0] eq "rule"} {
            set rule [lindex $ops $index+1 1]
        }
        if {[dict exists $layer_rules $layer] && $rule ne [dict get $layer_rules $layer]} {
            set rule [dict get $layer_rules $layer]
            incr widened
            set next [lrange $ops $index+1 $index+3]
            set next [expr {[lindex $next 0 0] eq "rule" ? [lrange $next 1 2] : [lrange $next 0 1]}]
            if {$kind eq "path" && [lmap each $next {lindex $each 0}] eq {point point}} {
                lappend widened_pieces [list $net $layer [lindex $next 0 2] [lindex $next 1 2]]
            }
        }
        if {$rule ne ""} {
            lappend rewritten [list rule $rule]
        }
    }
    if {$widened} {
        write_wire $net $rewritten
    }
    return $widened
}

# Count the rule violations in a box
proc violations_in {box} {
    global block
    set category [$block findMarkerCategory DRC]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    set file [file join $::env(REPORTS_DIR) trunk_tapers_box.rpt]
    if {[catch {drt::check_drc -box $box -output_file $file} message]} {
        error "trunk_tapers: the rule check failed in $box: $message"
    }
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} {
        error "trunk_tapers: the rule check left no markers in $box"
    }
    return [llength [concat [$category getMarkers] {*}[lmap kind [$category getMarkerCategories] {$kind getMarkers}]]]
}

# Split a wire into its pieces
# Each piece is its kind (segment, via, patch or other), its layers and the indices of its point ops.
proc wire_pieces {ops} {
    set pieces {}
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $ops $index] kind layer
        set points {}
        set tail {}
        for {set next [expr {$index + 1}]} {$next < $count && [lindex $ops $next 0] ni {path junction short vwire}} {incr next} {
            switch [lindex $ops $next 0] {
                point - point_ext {
                    lappend points $next
                }
                rule {
                }
                default {
                    lappend tail $next
                }
            }
        }
        set tail_kinds [lmap each $tail {lindex $ops $each 0}]
        if {$kind eq "path" && [llength $points] == 2 && $tail eq ""} {
            lappend pieces [list segment [list $layer] $points]
        } elseif {$kind eq "path" && [llength $points] == 1 && $tail_kinds in {via tech_via}} {
            set via [lindex $ops $tail 2]
            lappend pieces [list via [list [$via getBottomLayer] [$via getTopLayer]] $points]
        } elseif {$kind eq "path" && [llength $points] == 1 && $tail_kinds eq "rect"} {
            lappend pieces [list patch [list $layer] $points]
        } else {
            lappend pieces [list other [list $layer] $points]
        }
        set index [expr {$next - 1}]
    }
    return $pieces
}

# Count the segment ends that meet no other segment or via
proc loose_ends {ops} {
    set meetings {}
    foreach piece [wire_pieces $ops] {
        lassign $piece kind layers points
        if {$kind ni {segment via}} {
            continue
        }
        foreach layer $layers {
            foreach index $points {
                dict lappend meetings [list $layer {*}[lrange [lindex $ops $index 2] 0 1]] $kind
            }
        }
    }
    set count 0
    dict for {place kinds} $meetings {
        incr count [expr {$kinds eq "segment"}]
    }
    return $count
}

# Take the joints of a moved piece along
# The router writes every segment and via as a path of its own, joined to the next only where their end
# points meet, so a piece that merely overlaps its neighbour is a dead end to the router although the
# rule check and LVS pass. A segment across the move is stretched to the new end, and a segment or a
# trunk-layer via along it moves too. Returns nothing where the move reaches another via, an op of
# another kind or more than eight joints.
proc carry_joints {ops layer ends dx dy} {
    global layer_rules
    set pieces [wire_pieces $ops]
    if {[lsearch -index 0 $pieces other] >= 0} {
        return ""
    }
    set joints [lmap end $ends {list $layer {*}$end}]
    set done {}
    while {[llength $joints]} {
        set joints [lassign $joints joint]
        if {[dict exists $done $joint]} {
            continue
        }
        dict set done $joint 1
        if {[dict size $done] > 8} {
            return ""
        }
        lassign $joint joint_layer x y
        set new_x [expr {$x + $dx}]
        set new_y [expr {$y + $dy}]
        foreach piece $pieces {
            lassign $piece kind layers points
            if {$joint_layer ni $layers} {
                continue
            }
            foreach index $points {
                lassign [lindex $ops $index 2] point_x point_y
                if {$point_x != $x || $point_y != $y} {
                    continue
                }
                lset ops $index 2 0 $new_x
                lset ops $index 2 1 $new_y
                if {$kind eq "segment"} {
                    set other [lindex $points [expr {$index == [lindex $points 0]}]]
                    lassign [lindex $ops $other 2] other_x other_y
                    if {$other_x == $new_x && $other_y == $new_y} {
                        return ""
                    }
                    if {$other_x != $new_x && $other_y != $new_y} {
                        lappend joints [list $joint_layer $other_x $other_y]
                    }
                } elseif {$kind eq "via"} {
                    if {![dict exists $layer_rules [lindex $layers 0]] || ![dict exists $layer_rules [lindex $layers 1]]} {
                        return ""
                    }
                    lappend joints [list [lsearch -inline -not -exact $layers $joint_layer] $x $y]
                }
            }
        }
    }
    return $ops
}

# Widen, move and route the trunks, and go through once more where pieces stay narrow
# The second pass tries the moves on the pieces that the router wrote narrow again, which the
# first pass could only widen in place.
foreach pass {1 2} {
    puts "Trunk tapers: pass $pass"

    # Measure and check before the rewrite
    set before [measure_trunks]
    report_trunks "before" $before
    lassign [check_rules before] violations_before

    # Widen every trunk
    set widened_pieces {}
    set widened_paths 0
    set widened_nets 0
    foreach net $trunks {
        set paths [widen_trunk $net]
        incr widened_paths $paths
        incr widened_nets [expr {$paths > 0}]
    }
    puts "Trunk tapers: gave the rule to $widened_paths paths of $widened_nets trunks"

    # Measure and check after the rewrite
    set widened [measure_trunks]
    report_trunks "widened" $widened
    lassign [check_rules widened] violations_widened on_trunks places

    # Widen toward the free side where the rule breaks spacing
    # A widened piece next to a violation is moved by the added half width, so that one edge stays where it
    # was, or keeps its old ends, or both, and its joints go along with it. Where a jog meets a piece at the
    # violation both must move, so the moves of up to three pieces are tried together, fewest first, and
    # the first that clears the violations around them and leaves no segment end loose is kept.
    set moved 0
    set narrowed 0
    set unjoined 0
    set ::trunk_rerouted {}
    foreach place $places {
        lassign $place layer xmin ymin xmax ymax
        set half [expr {[[dict get $layer_rules $layer] getWidth] / 2}]
        set added [expr {$half - [$layer getWidth] / 2}]
        set old_end [expr {[$layer getWidth] / 2}]

        # Find the widened pieces at the violation in the wire as it is now
        set near {}
        set box [list $xmin $ymin $xmax $ymax]
        foreach piece $widened_pieces {
            lassign $piece net piece_layer first second
            lassign $first x1 y1
            lassign $second x2 y2
            if {$piece_layer ne $layer || ($x1 != $x2 && $y1 != $y2) || [llength $near] == 3} {
                continue
            }
            if {min($x1, $x2) - $half > $xmax || max($x1, $x2) + $half < $xmin || min($y1, $y2) - $half > $ymax || max($y1, $y2) + $half < $ymin} {
                continue
            }
            set ops [read_wire $net]
            for {set index 0} {$index + 3 < [llength $ops]} {incr index} {
                if {[lindex $ops $index 0] eq "path" && [lindex $ops $index 1] eq $layer && [lindex $ops $index+1 0] eq "rule" &&
                    [lindex $ops $index+2 2] eq $first && [lindex $ops $index+3 2] eq $second} {
                    lappend near [list $net [expr {$index + 2}] $first $second]
                    lset box 0 [expr {min([lindex $box 0], $x1, $x2)}]
                    lset box 1 [expr {min([lindex $box 1], $y1, $y2)}]
                    lset box 2 [expr {max([lindex $box 2], $x1, $x2)}]
                    lset box 3 [expr {max([lindex $box 3], $y1, $y2)}]
                    break
                }
            }
        }
        if {[llength $near] == 0} {
            puts "Trunk tapers: no widened piece found at the violation on [$layer getName] at ($xmin $ymin)"
            continue
        }
        set box [list [expr {[lindex $box 0] - 2000}] [expr {[lindex $box 1] - 2000}] [expr {[lindex $box 2] + 2000}] [expr {[lindex $box 3] + 2000}]]
        set found [violations_in $box]
        if {$found == 0} {
            continue
        }
        set originals {}
        foreach piece $near {
            set net [lindex $piece 0]
            if {![dict exists $originals $net]} {
                dict set originals $net [read_wire $net]
            }
        }

        # List the moves of the pieces together, fewest moved pieces first
        set choices [list {0 new} [list $added new] [list [expr {-$added}] new] {0 old} [list $added old] [list [expr {-$added}] old]]
        set trials {{}}
        foreach piece $near {
            set longer {}
            foreach trial $trials {
                foreach choice $choices {
                    lappend longer [concat $trial [list $choice]]
                }
            }
            set trials $longer
        }
        set trials [lsort -integer -command {apply {{a b} {
            expr {[llength [lsearch -all -not -exact $a {0 new}]] - [llength [lsearch -all -not -exact $b {0 new}]]}
        }}} [lrange $trials 1 end]]

        # Try them until one clears the violations
        set loose {}
        dict for {net ops} $originals {
            dict set loose $net [loose_ends $ops]
        }
        set kept ""
        foreach trial $trials {
            set wires $originals
            set shifts {}
            foreach piece $near choice $trial {
                lassign $piece net start first second
                lassign $choice shift ends
                lassign [expr {[lindex $first 1] == [lindex $second 1] ? [list 0 $shift] : [list $shift 0]}] dx dy
                set ops [dict get $wires $net]
                foreach offset {0 1} point [list $first $second] {
                    lassign $point x y
                    set id [lindex $ops $start+$offset 1]
                    if {$ends eq "new"} {
                        lset ops $start+$offset [list point $id [list [expr {$x + $dx}] [expr {$y + $dy}]]]
                    } else {
                        lset ops $start+$offset [list point_ext $id [list [expr {$x + $dx}] [expr {$y + $dy}] $old_end]]
                    }
                }
                dict set wires $net $ops
                if {$shift != 0} {
                    lappend shifts [list $net $first $second $dx $dy]
                }
            }

            # Take the joints along once every piece has its place
            # A piece that stays can still have an end on a moved one, so the joints follow only after all
            # pieces are set.
            set joined 1
            foreach move $shifts {
                lassign $move net first second dx dy
                set ops [carry_joints [dict get $wires $net] $layer [list $first $second] $dx $dy]
                if {$ops eq ""} {
                    set joined 0
                    break
                }
                dict set wires $net $ops
            }
            dict for {net ops} $wires {
                if {$joined && [loose_ends $ops] > [dict get $loose $net]} {
                    set joined 0
                }
            }
            if {!$joined} {
                incr unjoined
                continue
            }

            # Check around every point that moved
            set trial_box $box
            set carried 0
            dict for {net ops} $wires {
                foreach op $ops old [dict get $originals $net] {
                    if {[lindex $op 0] ni {point point_ext} || [lrange [lindex $op 2] 0 1] eq [lrange [lindex $old 2] 0 1]} {
                        continue
                    }
                    incr carried
                    foreach point [list [lindex $op 2] [lindex $old 2]] {
                        lassign $point x y
                        lset trial_box 0 [expr {min([lindex $trial_box 0], $x - 2000)}]
                        lset trial_box 1 [expr {min([lindex $trial_box 1], $y - 2000)}]
                        lset trial_box 2 [expr {max([lindex $trial_box 2], $x + 2000)}]
                        lset trial_box 3 [expr {max([lindex $trial_box 3], $y + 2000)}]
                    }
                }
            }
            dict for {net ops} $wires {
                write_wire $net $ops
            }
            if {[violations_in $trial_box] == 0} {
                set kept $trial
                break
            }
            dict for {net ops} $originals {
                write_wire $net $ops
            }
        }
        set names [lsort -unique [lmap piece $near {[lindex $piece 0] getName}]]
        set where [format "(%.3f %.3f)" [expr {double($xmin) / $dbu}] [expr {double($ymin) / $dbu}]]
        if {$kept eq ""} {
            puts "Trunk tapers: no move of [llength $near] pieces of [join $names {, }] clears the violation on [$layer getName] at $where"

            # Take the wire off the other nets at the violation
            # They are routed again below around the wide trunk, since the router keeps every sound wire.
            dict for {net ops} $originals {
                write_wire $net $ops
            }
            violations_in $box
            set channel [open [file join $::env(REPORTS_DIR) trunk_tapers_box.rpt] r]
            set text [read $channel]
            close $channel
            set others {}
            foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
                set other [$block findNet $name]
                if {$other ne "NULL" && [$other getNonDefaultRule] eq "NULL" && ![$other isSpecial] && [$other getWire] ne "NULL"} {
                    lappend others $other
                }
            }
            set others [lsort -unique $others]
            if {[llength $others] == 0} {
                error "trunk_tapers: the violation at $where names no signal net to route again"
            }
            foreach other $others {
                odb::dbWire_destroy [$other getWire]
                lappend ::trunk_rerouted [$other getName]
            }
            puts "Trunk tapers: kept [join $names {, }] wide and took the wire off [join [lmap other $others {$other getName}] {, }]"
            continue
        }
        foreach piece $near choice $kept {
            if {$choice ne {0 new}} {
                incr moved
                puts [format "Trunk tapers: moved a piece of %s on %s at %s by %.3f um with %s ends" \
                    [[lindex $piece 0] getName] [$layer getName] $where [expr {double([lindex $choice 0]) / $dbu}] [lindex $choice 1]]
            }
        }
        set joints [expr {$carried - 2 * [llength $shifts]}]
        if {$joints > 0} {
            puts "Trunk tapers: took $joints end points of joining pieces and vias along at $where"
        }
    }
    if {$unjoined > 0} {
        puts "Trunk tapers: left out $unjoined tries whose joints could not follow the move"
    }
    set moved_result [measure_trunks]
    report_trunks "moved" $moved_result
    lassign [check_rules moved] violations_moved on_trunks places

    # Let the router repair what is left
    # The router keeps the rule where it can and writes the rest at the layer's own width.
    set repaired $moved_result
    set violations_repaired $violations_moved
    if {$violations_moved > 0 || [llength $::trunk_rerouted] > 0} {
        puts "Trunk tapers: routing again around $violations_moved violations and [llength $::trunk_rerouted] nets without wire"
        detailed_route -verbose 1 -output_drc [file join $::env(REPORTS_DIR) trunk_tapers_route.rpt]
        set repaired [measure_trunks]
        report_trunks "routed" $repaired
        lassign [check_rules routed] violations_repaired

        # Widen once more what the router wrote narrow, one trunk at a time, where the rules still hold
        set again 0
        foreach net $trunks {
            if {[narrow_pieces $net] == 0} {
                continue
            }
            set ops [read_wire $net]
            widen_trunk $net
            lassign [check_rules again] violations_again
            if {$violations_again > 0} {
                write_wire $net $ops
                puts "Trunk tapers: [$net getName] stays as routed, since widening it again breaks $violations_again rules"
            } else {
                incr again
            }
        }
        if {$again > 0} {
            puts "Trunk tapers: widened $again trunks again after routing"
        }
        lassign [check_rules final] violations_repaired
        set repaired [measure_trunks]
        report_trunks "final" $repaired
    }

    # Summary
    puts [format "Trunk tapers: widened %d pieces, %.1f um, on %d trunks, moved %d of them and left %d narrow; %d pieces, %.1f um, left narrower on the trunk layers" \
        [expr {[dict get $before narrow_pieces] - [dict get $repaired narrow_pieces]}] \
        [expr {[dict get $before narrow_um] - [dict get $repaired narrow_um]}] $widened_nets $moved $narrowed \
        [dict get $repaired narrow_pieces] [dict get $repaired narrow_um]]
    puts "Trunk tapers: violations $violations_before before, $violations_widened widened, $violations_moved moved, $violations_repaired at the end"
    if {[dict get $repaired narrow_pieces] == 0} {
        break
    }
}
