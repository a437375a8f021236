# A rail span between two TopMetal1 via stacks takes its current through those two stacks, and
# the stacks' cuts dominate its drop. Clock buffers switch every cycle, and where the tree builder
# or the legaliser put several on one span, that span made the worst drop under the virus load.
# Each rail span therefore takes a bounded load of clock cells, weighted by drive, and a cell over
# the bound moves to the nearest row whose two rails have room in that span.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RAIL SPANS
set stacks {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
        lappend stacks [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
}
set stacks [lsort -integer -unique $stacks]
if {[llength $stacks] < 2} {
    error "clock_spread: no TopMetal1 straps on VDD"
}

proc rail_span {x} {
    set span 0
    foreach stack $::stacks {
        if {$x >= $stack} {
            incr span
        }
    }
    return $span
}

# ROWS
# Rows are cut at the macros, so a row is kept as a list of segments at its height.
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set row_index {}
foreach y $row_ys {
    dict set row_index $y [dict size $row_index]
}

proc row_holds {y x0 x1} {
    foreach segment [dict get $::row_segments $y] {
        lassign $segment low high
        if {$x0 >= $low && $x1 <= $high} {
            return 1
        }
    }
    return 0
}

# CLOCK CELLS
proc clock_weight {master} {
    foreach {pattern weight} $::clock_spread_weights {
        if {[string match $pattern $master]} {
            return $weight
        }
    }
    return 0
}

set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set weight [clock_weight $master]
    if {$weight == 0} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![string match *clk* [[$output getNet] getName]] && ![string match *clock* [[$output getNet] getName]]
        && ![string match *pclk* [$inst getName]] && ![string match *rclk* [$inst getName]]
        && ![string match *lgcp* $master]} continue
    lappend cells [list $weight $inst]
}
set cells [lsort -real -decreasing -index 0 $cells]

# SPREAD
# Rail r lies under row r and over row r - 1, so a cell in row r loads rails r and r + 1.
set load {}
set moved 0
set distance 0.0
foreach entry $cells {
    lassign $entry weight inst
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set span [rail_span [expr {($x0 + $x1) / 2}]]
    set home [$box yMin]
    if {![dict exists $row_index $home]} continue
    set row [dict get $row_index $home]
    set placed 0
    foreach step $clock_spread_steps {
        set candidate [expr {$row + $step}]
        if {$candidate < 0 || $candidate >= [llength $row_ys]} continue
        set y [lindex $row_ys $candidate]
        if {![row_holds $y $x0 $x1]} continue
        set low_key "$candidate,$span"
        set high_key "[expr {$candidate + 1}],$span"
        set low [expr {[dict exists $load $low_key] ? [dict get $load $low_key] : 0}]
        set high [expr {[dict exists $load $high_key] ? [dict get $load $high_key] : 0}]
        if {$low + $weight > $clock_spread_limit || $high + $weight > $clock_spread_limit} continue
        dict set load $low_key [expr {$low + $weight}]
        dict set load $high_key [expr {$high + $weight}]
        if {$step != 0} {
            $inst setLocation $x0 $y
            incr moved
            set distance [expr {max($distance, abs($y - $home) / double($dbu))}]
        }
        set placed 1
        break
    }
    if {!$placed} {
        puts "clock_spread: no room near [$inst getName], left in place"
    }
}
puts "clock_spread: [llength $cells] clock cells, $moved moved, at most [format %.2f $distance] um"
detailed_placement
