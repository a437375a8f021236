# The macro rows block Metal1 to Metal4 and Metal5 runs along them, so a clock wire crosses a row
# only in the end gaps. The tree builder prices wires by straight distance, and its branches
# across the rows came out up to 2 mm longer once routed. Each clock therefore gets fixed trunks
# of equal length, one into each band between the rows, and the tree builder grows one tree from
# the end of each trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# MACRO ROWS
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set key [format %.2f $y0]
    if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] left - right
        dict set rows $key [list [expr {min($left, $x0)}] $y0 [expr {max($right, $x1)}] $y1]
    } else {
        dict set rows $key [list $x0 $y0 $x1 $y1]
    }
}
set rows [lsort -real -index 1 [dict values $rows]]
set west_x [expr {($core_x0 + [lindex $rows 0 0]) / 2}]
set east_x [expr {([lindex $rows 0 2] + $core_x1) / 2}]
set middle_x [expr {([lindex $rows 0 0] + [lindex $rows 0 2]) / 2}]
set north_band [expr {[llength $rows] - 1}]

# VERTICAL WAYS
# A trunk rises in the end gap or street nearest its port. The streets are the gaps between
# neighbouring macros of the lowest row that are wide enough for cells.
set ways [list $west_x $east_x]
set lowest [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_microns [$inst getBBox]]
    if {abs([lindex $box 1] - [lindex $rows 0 1]) > 0.01} continue
    set box
}]]
foreach left [lrange $lowest 0 end-1] right [lrange $lowest 1 end] {
    if {[lindex $right 0] - [lindex $left 2] >= $clock_band_min} {
        lappend ways [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
    }
}

# Region of a point: the band between two rows, or the end gap beside the rows that bound it.
# A band too low for cells belongs to the nearer end gap.
proc clock_region {x y} {
    global rows core_x0 core_y0 core_x1 core_y1 clock_band_min
    set band 0
    foreach row $rows {
        if {$y > ([lindex $row 1] + [lindex $row 3]) / 2} {
            incr band
        }
    }
    set bounds {}
    set low $core_y0
    set high $core_y1
    if {$band > 0} {
        lappend bounds [lindex $rows $band-1]
        set low [lindex $rows $band-1 3]
    }
    if {$band < [llength $rows]} {
        lappend bounds [lindex $rows $band]
        set high [lindex $rows $band 1]
    }
    if {$x < [tcl::mathfunc::min {*}[lmap row $bounds { lindex $row 0 }]]} {
        return west
    }
    if {$x > [tcl::mathfunc::max {*}[lmap row $bounds { lindex $row 2 }]]} {
        return east
    }
    if {$high - $low < $clock_band_min} {
        return [expr {$x - $core_x0 < $core_x1 - $x ? "west" : "east"}]
    }
    return $band
}

# GATE COPIES BY REGION
# A clock gate sits in one band, but its registers can lie in several, and the tree builder
# moves the gate towards them. The branch from the band's tree to the gate, or from the gate to
# its registers, then crosses the macro rows, and such branches came out up to 0.9 ns late at
# global route. A gate whose registers span regions therefore gets a copy with the same inputs in
# each further region, and every gate stands at the middle of its own registers, so that it is
# sorted into their region below.
proc sinks_middle {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

set gate_copies 0
foreach clock {pclk rclk} {
    set root [[$block findBTerm $clock] getNet]
    foreach iterm [$root getITerms] {
        set gate [$iterm getInst]
        if {![string match $clock_gate_cells [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        set groups {}
        foreach sink [$gated getITerms] {
            if {[$sink isOutputSignal]} continue
            lassign [$sink getAvgXY] found x y
            dict lappend groups [clock_region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $sink
        }
        if {![dict size $groups]} continue
        set order [lsort -integer -decreasing -index 1 [lmap {region sinks} $groups { list $region [llength $sinks] }]]
        $gate setLocation {*}[sinks_middle [dict get $groups [lindex $order 0 0]]]
        foreach entry [lrange $order 1 end] {
            set region [lindex $entry 0]
            set sinks [dict get $groups $region]
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
            foreach term [$gate getITerms] {
                if {[$term isOutputSignal] || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
                [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$region"]
            [$copy findITerm GCLK] connect $net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            $copy setLocation {*}[sinks_middle $sinks]
            $copy setPlacementStatus PLACED
            incr gate_copies
        }
    }
}
puts "clock_regions: $gate_copies gate copies"

# TRUNKS
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set half_x [expr {[$trunk_master getWidth] / 2}]
set half_y [expr {[$trunk_master getHeight] / 2}]
foreach clock {pclk rclk} {
    set port [$block findBTerm $clock]
    set root [$port getNet]
    lassign [box_microns [$port getBBox]] port_x port_y
    set near_x [lindex [lsort -real -index 1 [lmap way $ways { list $way [expr {abs($way - $port_x)}] }]] 0 0]
    set near [expr {$near_x == $west_x ? "west" : ($near_x == $east_x ? "east" : "street")}]

    # Sinks by region. Sinks in the end gap on the port side join the band whose entry is
    # nearest, and those in the far gap join the north band, which reaches that gap.
    set entries {}
    for {set band 0} {$band <= [llength $rows]} {incr band} {
        set low [expr {$band > 0 ? [lindex $rows $band-1 3] : $core_y0}]
        set high [expr {$band < [llength $rows] ? [lindex $rows $band 1] : $core_y1}]
        if {$high - $low < $clock_band_min} continue
        dict set entries $band [expr {$band == $north_band ? $low + $clock_band_entry : ($low + $high) / 2}]
    }
    set regions {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set y [expr {double($y) / $dbu}]
        set region [clock_region [expr {double($x) / $dbu}] $y]
        if {$region eq $near} {
            set region [lindex [lsort -real -index 1 [lmap {band entry} $entries {
                list $band [expr {abs($entry - $y)}]
            }]] 0 0]
        } elseif {$region in {west east}} {
            set region $north_band
        }
        dict lappend regions $region $iterm
    }

    # One trunk for each region, from a driver beside the port to a buffer in the band. The
    # trunks run on Metal4 and Metal5 at matched lengths, and each buffer stands as far along its
    # band, towards the middle and beyond, as the nearer bands' trunks are short, so every trunk
    # has the same length.
    set root_y [expr {min(max($port_y, $core_y0 + $clock_band_entry), $core_y1 - $clock_band_entry)}]
    set reach [tcl::mathfunc::max {*}[lmap region [dict keys $regions] {
        expr {abs([dict get $entries $region] - $root_y)}
    }]]
    # The drivers stand two rows apart, one above the other, so that no two share a supply rail.
    # Side by side on one rail, the four pclk drivers made the worst drop under the virus load.
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set driver_step [expr {2 * $row_height}]
    set driver_y [expr {$root_y - ([dict size $regions] - 1) * $driver_step / 2}]
    set buffers {}
    set trunks {}
    dict for {region sinks} $regions {
        set y [dict get $entries $region]
        set direction [expr {$middle_x >= $near_x ? 1 : -1}]
        set x [expr {$near_x + $direction * (abs($middle_x - $near_x) + $reach - abs($y - $root_y))}]
        set driver [odb::dbInst_create $block $trunk_master "${clock}_trunk_driver_$region"]
        set trunk [odb::dbNet_create $block "${clock}_trunk_$region"]
        [$driver findITerm A] connect $root
        [$driver findITerm X] connect $trunk
        $driver setLocation [expr {round($near_x * $dbu) - $half_x}] [expr {round($driver_y * $dbu) - $half_y}]
        set trunk_y $driver_y
        set driver_y [expr {$driver_y + $driver_step}]
        # A repeater halfway along the trunk, on the path that runs up the edge column and then
        # along the band, keeps the band end within the clock-path transition limit. At 1.7 mm one
        # buf_16 gave the region buffer 0.30 ns at the slow corner and 0.25 ns at the typical one.
        set far_trunk [odb::dbNet_create $block "${clock}_trunk_${region}_far"]
        set repeater [odb::dbInst_create $block $trunk_master "${clock}_trunk_repeater_$region"]
        [$repeater findITerm A] connect $trunk
        [$repeater findITerm X] connect $far_trunk
        set rise [expr {$y - $trunk_y}]
        set half [expr {(abs($x - $near_x) + abs($rise)) / 2}]
        if {$half <= abs($rise)} {
            set repeater_x $near_x
            set repeater_y [expr {$trunk_y + ($rise < 0 ? -$half : $half)}]
        } else {
            set repeater_x [expr {$near_x + ($x < $near_x ? -1 : 1) * ($half - abs($rise))}]
            set repeater_y $y
        }
        $repeater setLocation [expr {round($repeater_x * $dbu) - $half_x}] [expr {round($repeater_y * $dbu) - $half_y}]
        set net [odb::dbNet_create $block "${clock}_region_$region"]
        set buffer [odb::dbInst_create $block $trunk_master "${clock}_region_buffer_$region"]
        [$buffer findITerm A] connect $far_trunk
        [$buffer findITerm X] connect $net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {round($x * $dbu) - $half_x}] [expr {round($y * $dbu) - $half_y}]
        lappend buffers $driver $repeater $buffer
        lappend trunks $trunk $far_trunk
        puts "clock_regions: $clock region $region, [llength $sinks] sinks, buffer at [format %.0f $x] [format %.0f $y],\
            repeater at [format %.0f $repeater_x] [format %.0f $repeater_y]"
    }
    foreach buffer $buffers {
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    }
    foreach trunk $trunks {
        $trunk setDoNotTouch 1
    }
    trunk_routing [lmap trunk $trunks { $trunk getName }]
}
global_connect
detailed_placement
