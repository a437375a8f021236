set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A place on a row that no macro or placement blockage covers
proc free_place {x y} {
    set block [ord::get_db_block]
    set on_row 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 0
        }
    }
    return 1
}

# Cuts points {name x y} across the longer side of their extent until each part holds one group,
# and returns for each part the middle of its extent, kept a group's width inside the core, or
# else the cell nearest that middle. A point named pin:* stands for a port buffer still to come.
proc spare_places {points groups} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$groups == 1} {
        set core [[ord::get_db_block] getCoreArea]
        set margin [expr {round($::spare_core_margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set middle_x [expr {min(max(($x0 + $x1) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
        set middle_y [expr {($y0 + $y1) / 2}]
        if {[free_place $middle_x $middle_y]} {
            return [list [list "" $middle_x $middle_y]]
        }
        set best ""
        foreach point $points {
            lassign $point name x y
            if {[string match pin:* $name]} continue
            set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set place $point
            }
        }
        return [list $place]
    }
    set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set low [expr {$index == 1 ? $x0 : $y0}]
    set high [expr {$index == 1 ? $x1 : $y1}]
    set first_groups [expr {$groups / 2}]
    set cut [expr {$low + ($high - $low) * double($first_groups) / $groups}]
    set sorted [lsort -integer -index $index $points]
    set count 0
    foreach point $sorted {
        if {[lindex $point $index] >= $cut} break
        incr count
    }
    set count [expr {max(1, min([llength $sorted] - 1, $count))}]
    return [concat [spare_places [lrange $sorted 0 $count-1] $first_groups] \
        [spare_places [lrange $sorted $count end] [expr {$groups - $first_groups}]]]
}

# REGIONS
# The bands between the line-store rows come from the macros' places: channel A lies between rows
# 0 and 1, channel B between rows 2 and 3, and the north band above row 3.
set row_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $line_store_master} continue
    set box [$inst getBBox]
    dict set row_boxes [$box yMin] [list [$box yMin] [$box yMax]]
}
set rows [lsort -integer -index 0 [dict values $row_boxes]]
if {[llength $rows] != 4} {
    error "spares: [llength $rows] line-store rows found, 4 expected"
}
set bands [dict create \
    a [list [lindex $rows 0 1] [lindex $rows 1 0]] \
    b [list [lindex $rows 2 1] [lindex $rows 3 0]] \
    n [list [lindex $rows 3 1] [[$block getCoreArea] yMax]]]

set points [dict create n {} r {} a {} b {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    lassign [centre $inst] x y
    set point [list [$inst getName] $x $y]
    if {[string match $spare_ring_cells [$inst getName]]} {
        dict lappend points r $point
        continue
    }
    dict for {region band} $bands {
        if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
            dict lappend points $region $point
        }
    }
}

# Port buffers are added at placement, beside their pins, so a signal pin in the north band counts
# as one of its cells. The pixel outputs on the east edge lie farther from the band's logic than
# the reach. In the channels the port registers already stand beside their pins.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [lindex [dict get $bands n] 0] && $y < [lindex [dict get $bands n] 1]} {
        dict lappend points n [list "pin:[$bterm getName]" $x $y]
    }
}

# FLOPS BY CLOCK
# A spare flop takes reset and scan enable from the nearest flop of its clock on the reset tree,
# which excludes the flops with a tied reset and the reset synchronizers, fed by the port.
set flops {pclk {} rclk {}}
foreach clock {pclk rclk} {
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset eq "NULL"} continue
        set tied 0
        foreach iterm [$reset getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied || [llength [$reset getBTerms]]} continue
        dict lappend flops $clock [concat $inst [centre $inst]]
    }
}

proc nearest_flop {flops x y} {
    set best ""
    foreach flop $flops {
        lassign $flop inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $inst
        }
    }
    return $found
}

# GROUPS
set clock_nets [dict create pclk [[$block findBTerm pclk] getNet] rclk [[$block findBTerm rclk] getNet]]
set added 0
dict for {region groups} $spare_groups {
    set index 0
    foreach place [spare_places [dict get $points $region] $groups] {
        incr index
        lassign $place near x y
        set group [format "%s%02d" $region $index]
        set clock [expr {$region eq "r" ? "rclk" : "pclk"}]

        # Ties and their nets
        set tie_nets [dict create]
        foreach {tie cell} $spare_ties {
            set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${group}_$tie"]
            set net [odb::dbNet_create $block "spare_${group}_${tie}_net"]
            [$inst getFirstOutput] connect $net
            $inst setDoNotTouch 1
            dict set tie_nets $tie $net
        }

        # Gates and the flop, side by side on the row of the nearest cell
        set members [lmap {tie cell} $spare_ties { $block findInst "spare_${group}_$tie" }]
        foreach {name cell tie} $spare_members {
            set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${group}_$name"]
            if {[string match sg13g2_sdf* $cell]} {
                [$inst findITerm D] connect [dict get $tie_nets $tie]
                [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                set neighbour [nearest_flop [dict get $flops $clock] $x $y]
                [$inst findITerm RESET_B] connect [[$neighbour findITerm RESET_B] getNet]
                [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $tie_nets $tie]
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend members $inst
        }
        foreach net [dict values $tie_nets] {
            $net setDoNotTouch 1
        }
        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set row_y $y
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set row_y [$box yMin]
            }
        }
        set left [expr {$x - $width / 2}]
        foreach inst $members {
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
            incr added
        }
        puts [format "spares: group %s at (%.1f, %.1f) um%s" $group \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$near eq "" ? "" : ", by $near"}]]
    }
}
global_connect
puts "spares: $added cells in [::tcl::mathop::+ {*}[dict values $spare_groups]] groups"
