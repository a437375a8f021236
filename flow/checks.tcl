proc box_microns {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc boxes_overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Every macro is fixed, on the manufacturing grid, inside the core, clear of the keep-out and of
# every other macro.
proc check_macros {keepout} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [box_microns [$block getCoreArea]]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [box_microns [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        lassign $core cx0 cy0 cx1 cy1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend faults "$name lies outside the core"
        }
        if {[boxes_overlap $box $keepout]} {
            lappend faults "$name enters the keep-out"
        }
        foreach {other other_box} $placed {
            if {[boxes_overlap $box $other_box]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend placed $name $box
    }
    if {![llength $placed]} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n  [join $faults "\n  "]"
    }
    puts "check_macros: [expr {[llength $placed] / 2}] macros legal"
}

# Every supply pin of every instance is on a supply net, and each net forms one grid.
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check_supplies: every supply pin connected"
}

# The timer finds no unconstrained endpoint, no unclocked register and no loop.
proc check_constrained {mode} {
    set report [with_output_to_variable text { check_setup -verbose }]
    if {[string trim $text] ne ""} {
        error "$mode: check_setup is not clean:\n$text"
    }
    puts "check_constrained: $mode clean"
}

proc count_lines {file pattern} {
    set in [open $file]
    set count [regexp -all -line $pattern [read $in]]
    close $in
    return $count
}

# No pin is over its slew, load or fanout limit with the parasitics that the timer holds.
proc check_limits {report} {
    report_check_types -max_capacitance -max_slew -max_fanout -violators -digits 4 > $report
    set count [count_lines $report {\(VIOLATED\)}]
    if {$count} {
        error "$count pins over a limit, see $report"
    }
    puts "check_limits: no pin over a limit"
}

# Each read data pin of every SRAM drives one scan flop and nothing else, within reach microns.
proc check_sram_reads {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faults {}
    set pins 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            incr pins
            set name "[$macro getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "$name is unconnected"
                continue
            }
            set loads [lmap term [$net getITerms] { if {$term eq $iterm} continue; set term }]
            if {[llength $loads] != 1} {
                lappend faults "$name drives [llength $loads] pins"
                continue
            }
            set flop [[lindex $loads 0] getInst]
            if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
                lappend faults "$name drives [$flop getName] ([[$flop getMaster] getName])"
                continue
            }
            set pin [$iterm getBBox]
            set box [$flop getBBox]
            set distance [expr {(abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) / 2.0
                + abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax])) / 2.0) / $dbu}]
            if {$distance > $reach} {
                lappend faults [format "%s is %.1f um from %s" $name $distance [$flop getName]]
            }
        }
    }
    if {$pins == 0} {
        lappend faults "no SRAM read data pin found"
    }
    if {[llength $faults]} {
        error "[llength $faults] SRAM reads not at their register:\n  [join [lrange $faults 0 9] "\n  "]"
    }
    puts "check_sram_reads: $pins read data pins, each on one register within $reach um"
}
