# Spare cell groups of sea_spike

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
set mix {
    flop sg13g2_sdfrbpq_1 2
    nand sg13g2_nand2_1   2
    nor  sg13g2_nor2_1    2
    inv  sg13g2_inv_1     2
    mux  sg13g2_mux2_1    1
    xor  sg13g2_xor2_1    1
    aoi  sg13g2_a21oi_1   1
    buf  sg13g2_buf_2     1
}
set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi

# Check the cells in both libraries
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet $name]] == 0} {
        error "spare cells: $name is missing from the LEF or the Liberty library"
    }
    return $master
}
set members {}
foreach {role name count} $mix {
    set master [spare_master $name]
    for {set n 0} {$n < $count} {incr n} {
        lappend members $role$n $master
    }
}
set tie_low_master [spare_master $tie_low_cell]
set tie_high_master [spare_master $tie_high_cell]

# Find the only signal output of a master
proc output_pin {master} {
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    if {[llength $outputs] != 1} {
        error "spare cells: [$master getName] has outputs {$outputs}, where one is needed"
    }
    return [lindex $outputs 0]
}
set tie_low_pin [output_pin $tie_low_master]
set tie_high_pin [output_pin $tie_high_master]

# Sort the input pins by tie level
# RESET_B goes high and every other input but the clock low. A tie cell drives at most 8 pins, the
# library's default fanout limit, so gate inputs that would need one more tie-low cell go to the room left
# on the tie-high cell instead. A spare gate's input level does not matter.
set fanout 8
set fixed_low {}
set fixed_high {}
set free {}
foreach {role master} $members {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [list $role [$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK"} {
            continue
        } elseif {[$mterm getName] eq "RESET_B"} {
            lappend fixed_high $pin
        } elseif {[string match flop* $role]} {
            lappend fixed_low $pin
        } else {
            lappend free $pin
        }
    }
}
set high_ties [expr {max(1, ([llength $fixed_high] + $fanout - 1) / $fanout)}]
set high_room [expr {$high_ties * $fanout - [llength $fixed_high]}]
set low_ties [expr {max(1, ([llength $fixed_low] + [llength $free] - $high_room + $fanout - 1) / $fanout)}]
set low_count [expr {$low_ties * $fanout - [llength $fixed_low]}]
set tie_pins [list low [concat $fixed_low [lrange $free 0 [expr {$low_count - 1}]]] \
    high [concat $fixed_high [lrange $free $low_count end]]]
for {set n 0} {$n < $low_ties} {incr n} {
    lappend members tielo$n $tie_low_master
}
for {set n 0} {$n < $high_ties} {incr n} {
    lappend members tiehi$n $tie_high_master
}
set logic_per_group 0
foreach {role name count} $mix {
    incr logic_per_group $count
}

# Lay out a group in two rows
# The flip-flops fill the lower row, the gates and ties the upper one.
set row_height 0
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    break
}
if {$row_height == 0} {
    error "spare cells: the block has no rows"
}
set offsets {}
set widths {0 0}
foreach {role master} $members {
    set level [expr {[string match flop* $role] ? 0 : 1}]
    dict set offsets $role [list [lindex $widths $level] $level]
    lset widths $level [expr {[lindex $widths $level] + [$master getWidth]}]
}
set group_width [expr {max([lindex $widths 0], [lindex $widths 1])}]
set group_height [expr {2 * $row_height}]

# Collect the row pieces by height
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect the keep-outs: macros with their halos, and every placement blockage
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the group origin nearest a centre point, or nothing where the group does not fit
# The group must lie on two row pieces and clear every keep-out and every group already placed. The
# flow sources this script inside a procedure, so these procedures reach the caller's variables by upvar.
proc group_origin {x y occupied} {
    upvar 1 core core row_height row_height site_width site_width group_width group_width \
        group_height group_height row_pieces row_pieces keepouts keepouts
    set x0 [expr {$x - $group_width / 2}]
    set y0 [expr {$y - $group_height / 2}]
    set y0 [expr {[$core yMin] + round(double($y0 - [$core yMin]) / $row_height) * $row_height}]
    set x0 [expr {[$core xMin] + round(double($x0 - [$core xMin]) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + $group_height}]
    foreach bottom [list $y0 [expr {$y0 + $row_height}]] {
        set inside 0
        if {[dict exists $row_pieces $bottom]} {
            foreach piece [dict get $row_pieces $bottom] {
                if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            return {}
        }
    }
    foreach box [concat $keepouts $occupied] {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return {}
        }
    }
    return [list $x0 $y0]
}
proc group_box {origin} {
    upvar 1 group_width group_width group_height group_height
    lassign $origin x0 y0
    return [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
}

# Count the standard-cell instances, taps and ties aside
# A cell without a signal input is a tap, tie, fill or decap.
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            incr logic_cells
            break
        }
    }
}
puts "Spare cells: $logic_cells standard-cell instances, taps and ties aside"

# Find the registers and their units
# A register belongs to the deepest unit instance in its hierarchical name, so the spectrum's registers
# under the spike test count for the spectrum.
set units {
    u_ingress_history ingress_history
    u_spectrum        spectrum
    u_spike_test      spike_test
    u_ar_interpolator ar_interpolator
    u_refilter        refilter
    u_register_ring   register_ring
}
set registers {}
set unit_count {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set unit ""
    foreach part [split [$inst getName] .] {
        if {[dict exists $units $part]} {
            set unit [dict get $units $part]
        }
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
    if {$unit ne ""} {
        dict incr unit_count $unit
    }
}
foreach {instance unit} $units {
    if {![dict exists $unit_count $unit]} {
        error "spare cells: no placed register belongs to $instance"
    }
}
set unit_registers 0
foreach unit [dict keys $unit_count] {
    incr unit_registers [dict get $unit_count $unit]
}

# Lay each unit's groups on a grid
# A group at the centre of a grid bin lies within one pitch (Manhattan) of every point of its bin. A unit
# takes the free bin centres that hold most of its registers. Where its registers fill fewer bins than it
# has groups, its grid is halved until they fit.
set pitch [expr {round(200 * $dbu)}]
set total_groups [expr {round(0.01 * $logic_cells / $logic_per_group)}]
set groups {}
set occupied {}
foreach unit [dict values $units] {
    set quota [expr {max(1, round(double($total_groups) * [dict get $unit_count $unit] / $unit_registers))}]
    set unit_pitch $pitch
    while 1 {
        set bin_count {}
        foreach register $registers {
            lassign $register x y register_unit
            if {$register_unit eq $unit} {
                dict incr bin_count [list [expr {($x - [$core xMin]) / $unit_pitch}] [expr {($y - [$core yMin]) / $unit_pitch}]]
            }
        }
        set ranked {}
        dict for {bin count} $bin_count {
            lassign $bin i j
            set x [expr {min([$core xMin] + $i * $unit_pitch + $unit_pitch / 2, [$core xMax] - $group_width / 2)}]
            set y [expr {min([$core yMin] + $j * $unit_pitch + $unit_pitch / 2, [$core yMax] - $group_height / 2)}]
            lappend ranked [list $count $x $y]
        }
        set chosen {}
        foreach item [lsort -integer -decreasing -index 0 $ranked] {
            lassign $item count x y
            set origin [group_origin $x $y [concat $occupied $chosen]]
            if {$origin ne {}} {
                lappend chosen [group_box $origin]
            }
            if {[llength $chosen] == $quota} {
                break
            }
        }
        if {[llength $chosen] == $quota} {
            break
        }
        if {$unit_pitch / 2 < 2 * $group_width} {
            error "spare cells: $unit has room for [llength $chosen] of its $quota groups"
        }
        set unit_pitch [expr {$unit_pitch / 2}]
    }
    foreach box $chosen {
        lappend occupied $box
        lappend groups [list $unit {*}[lrange $box 0 1]]
    }
    puts [format "Spare cells: %s has %d registers and %d groups at a pitch of %.0f um" $unit [dict get $unit_count $unit] $quota \
        [expr {double($unit_pitch) / $dbu}]]
}

# Measure each register's distance to its nearest group
proc group_centre {group} {
    upvar 1 group_width group_width group_height group_height
    lassign $group unit x y
    return [list [expr {$x + $group_width / 2}] [expr {$y + $group_height / 2}]]
}
set distances {}
foreach register $registers {
    lappend distances inf
}
proc update_distances {group} {
    upvar 1 registers registers distances distances group_width group_width group_height group_height
    lassign [group_centre $group] gx gy
    set index 0
    foreach register $registers {
        set distance [expr {abs([lindex $register 0] - $gx) + abs([lindex $register 1] - $gy)}]
        if {$distance < [lindex $distances $index]} {
            lset distances $index $distance
        }
        incr index
    }
}
foreach group $groups {
    update_distances $group
}

# Add groups until every register lies within one pitch
# Each new group goes to the free spot nearest the centre of the registers still out of reach around the
# farthest one, and takes that register's unit, or the nearest group's for a register outside the units.
set reach $pitch
set step [expr {round(10 * $dbu)}]
set added 0
while 1 {
    set worst -1
    set farthest 0
    set index 0
    foreach distance $distances {
        if {$distance > $farthest} {
            set farthest $distance
            set worst $index
        }
        incr index
    }
    if {$farthest <= $reach} {
        break
    }
    lassign [lindex $registers $worst] wx wy unit
    set sum_x 0
    set sum_y 0
    set near 0
    set index 0
    foreach register $registers {
        lassign $register x y
        if {[lindex $distances $index] > $reach && abs($x - $wx) + abs($y - $wy) <= $reach} {
            incr sum_x $x
            incr sum_y $y
            incr near
        }
        incr index
    }
    set tx [expr {$sum_x / $near}]
    set ty [expr {$sum_y / $near}]
    set candidates {}
    set span [expr {$reach / $step}]
    for {set i -$span} {$i <= $span} {incr i} {
        for {set j -$span} {$j <= $span} {incr j} {
            set x [expr {$tx + $i * $step}]
            set y [expr {$ty + $j * $step}]
            if {abs($x - $wx) + abs($y - $wy) <= $reach - $step} {
                lappend candidates [list [expr {abs($x - $tx) + abs($y - $ty)}] $x $y]
            }
        }
    }
    set origin {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        set origin [group_origin $x $y $occupied]
        if {$origin ne {}} {
            break
        }
    }
    if {$origin eq {}} {
        error "spare cells: no room for a group within [expr {$reach / $dbu}] um of the register at ([expr {$wx / $dbu}], [expr {$wy / $dbu}]) um"
    }
    if {$unit eq ""} {
        set nearest inf
        foreach group $groups {
            lassign [group_centre $group] gx gy
            if {abs($gx - $wx) + abs($gy - $wy) < $nearest} {
                set nearest [expr {abs($gx - $wx) + abs($gy - $wy)}]
                set unit [lindex $group 0]
            }
        }
    }
    set group [list $unit {*}$origin]
    lappend groups $group
    lappend occupied [group_box $origin]
    update_distances $group
    incr added
}
set worst_distance 0
foreach distance $distances {
    set worst_distance [expr {max($worst_distance, $distance)}]
}
puts "Spare cells: $added groups added for reach, worst register distance [format %.1f [expr {double($worst_distance) / $dbu}]] um"

# Hold the count near 1% of the instances
set logic_spares [expr {[llength $groups] * $logic_per_group}]
set percent [expr {100.0 * $logic_spares / $logic_cells}]
if {$percent < 0.8 || $percent > 1.3} {
    error "spare cells: [llength $groups] groups hold $logic_spares gates and flip-flops, [format %.2f $percent]% of the instances, outside 0.8 to 1.3%"
}

# Find the root clock nets
# The register ring's groups take ring_clk, on which most of the ring's registers run, and all others clk.
set clock_nets {}
foreach port {clk ring_clk} {
    set clock_port [$block findBTerm $port]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "spare cells: no net on the $port port"
    }
    dict set clock_nets $port [$clock_port getNet]
}

# Create, tie and place the groups
set numbers {}
set created_insts {}
set created_nets {}
set report_lines {}
foreach group $groups {
    lassign $group unit x0 y0
    set number [expr {[dict exists $numbers $unit] ? [dict get $numbers $unit] : 0}]
    dict set numbers $unit [expr {$number + 1}]
    set prefix spare_${unit}_$number
    lappend report_lines [format "%-32s %-16s %10.2f %10.2f" $prefix $unit [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]

    # Create the cells
    foreach {role master} $members {
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        if {$inst eq "NULL"} {
            error "spare cells: cannot create ${prefix}_$role"
        }
        lappend created_insts $inst
        lassign [dict get $offsets $role] offset level
        set bottom [expr {$y0 + $level * $row_height}]
        foreach piece [dict get $row_pieces $bottom] {
            if {[lindex $piece 0] <= $x0 && $x0 < [lindex $piece 1]} {
                $inst setOrient [lindex $piece 2]
            }
        }
        $inst setLocation [expr {$x0 + $offset}] $bottom
        $inst setPlacementStatus PLACED
    }

    # Tie the inputs, each tie cell to its own net
    foreach {level cell_role} {low tielo high tiehi} {
        set pins [dict get $tie_pins $level]
        set net_level [expr {$level eq "low" ? "tie0" : "tie1"}]
        set ties [expr {$level eq "low" ? $low_ties : $high_ties}]
        for {set n 0} {$n < $ties} {incr n} {
            set net [odb::dbNet_create $block ${prefix}_${net_level}_$n]
            lappend created_nets $net
            set tie [$block findInst ${prefix}_$cell_role$n]
            [$tie findITerm [expr {$level eq "low" ? $tie_low_pin : $tie_high_pin}]] connect $net
            foreach pin [lrange $pins [expr {$n * $fanout}] [expr {$n * $fanout + $fanout - 1}]] {
                lassign $pin role name
                [[$block findInst ${prefix}_$role] findITerm $name] connect $net
            }
        }
    }

    # Clock the flip-flops from the root net, so that the tree takes them as sinks
    set clock_net [dict get $clock_nets [expr {$unit eq "register_ring" ? "ring_clk" : "clk"}]]
    foreach {role master} $members {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                [[$block findInst ${prefix}_$role] findITerm [$mterm getName]] connect $clock_net
            }
        }
    }
}

# Connect the supplies
global_connect
foreach inst $created_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spare cells: [$inst getName] has [[$iterm getMTerm] getName] unconnected"
        }
    }
}

# Keep the spares out of repair
set names {}
foreach inst $created_insts {
    lappend names [$inst getName]
}
set_dont_touch [get_cells $names]
set names {}
foreach net $created_nets {
    lappend names [$net getName]
}
set_dont_touch [get_nets $names]

# Write the group report
if {[info exists ::env(REPORTS_DIR)] && $::env(REPORTS_DIR) ne ""} {
    set file [open $::env(REPORTS_DIR)/spare_cells.rpt w]
    puts $file [format "%-32s %-16s %10s %10s" group unit x_um y_um]
    foreach line $report_lines {
        puts $file $line
    }
    close $file
}
puts "Spare cells: groups by unit: $numbers"
puts [format "Spare cells: %d groups, %d cells (%d gates and flip-flops, %.2f%% of %d instances), pitch %.0f um, worst register distance %.1f um (reach %.0f um)" \
    [llength $groups] [llength $created_insts] $logic_spares $percent $logic_cells [expr {double($pitch) / $dbu}] \
    [expr {double($worst_distance) / $dbu}] [expr {double($reach) / $dbu}]]
