set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc buffer_or_inverter {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A root is a net whose driver is a port, a port buffer or a cell other than a buffer or inverter.
proc root_net {net} {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [clock_net $net]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        return [expr {![buffer_or_inverter $inst] || [string match input* [$inst getName]]}]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# Levels of buffers, each driving at most fanout_tree_size loads that lie close together, from the
# loads up to the driver. Returns the count of buffers.
proc build_tree {net loads name buffers span} {
    set span [expr {round($span * $::dbu)}]
    set count 0
    set level 0
    while {[llength $loads] > $::fanout_tree_size} {
        set cell [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]
        set master [[ord::get_db] findMaster $cell]
        set half_width [expr {[$master getWidth] / 2}]
        set half_height [expr {[$master getHeight] / 2}]
        set next {}
        foreach group [group_loads $loads $::fanout_tree_size $span] {
            set buffer [odb::dbInst_create $::block $master "${name}_$count"]
            set output [odb::dbNet_create $::block "${name}_net_$count"]
            [$buffer findITerm X] connect $output
            set x 0
            set y 0
            foreach load $group {
                [lindex $load 0] connect $output
                incr x [lindex $load 2]
                incr y [lindex $load 3]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
            $buffer setPlacementStatus PLACED
            lappend ::tree_buffers $buffer
            lappend next [list [$buffer findITerm A] 0 $x $y]
            incr count
        }
        set loads $next
        set span [expr {$span * 2}]
        incr level
    }
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    return $count
}

# Share of a tree's loads on scan enable and reset pins
proc relaxed_share {loads} {
    set relaxed 0
    foreach load $loads {
        if {[[[lindex $load 0] getMTerm] getName] in $::fanout_tree_relaxed_pins} {
            incr relaxed
        }
    }
    return [expr {double($relaxed) / [llength $loads]}]
}

# COLLECT
set roots {}
if {!$fanout_tree_min} {
    return
}
foreach net [$block getNets] {
    if {![root_net $net]} continue
    set ::tree_cells {}
    set ::tree_nets {}
    set loads [tree_loads $net 0]
    if {[llength $loads] <= $fanout_tree_min} continue
    # A tree that reaches a port keeps its buffers.
    set ports 0
    foreach tree_net $::tree_nets {
        incr ports [llength [$tree_net getBTerms]]
    }
    if {$ports} continue
    set relaxed [expr {[relaxed_share $loads] >= $fanout_tree_relaxed_share}]
    if {!$relaxed && !$fanout_tree_timed} continue
    lappend roots [list $net $loads $::tree_cells $::tree_nets $relaxed]
}

# REBUILD
# The inverted loads hang from one inverter at the root.
set inverter_master [$db findMaster sg13g2_inv_2]
set ::tree_buffers {}
set old_cells 0
set new_cells 0
set load_count 0
set index 0
set relaxed_count 0
foreach root $roots {
    lassign $root net loads cells nets relaxed
    if {$relaxed} {
        set buffers $fanout_tree_relaxed_buffers
        set span $fanout_tree_relaxed_span
        incr relaxed_count
    } else {
        set buffers $fanout_tree_buffers
        set span $fanout_tree_span
    }
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    incr old_cells [llength [lsort -unique $cells]]
    foreach inst [lsort -unique $cells] {
        odb::dbInst_destroy $inst
    }
    foreach tree_net [lsort -unique $nets] {
        odb::dbNet_destroy $tree_net
    }
    set plain [lsearch -all -inline -index 1 $loads 0]
    set inverted [lsearch -all -inline -index 1 $loads 1]
    incr new_cells [build_tree $net $plain fanout_tree_${index} $buffers $span]
    if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block $inverter_master "fanout_tree_${index}_inverter"]
        set inverted_net [odb::dbNet_create $block "fanout_tree_${index}_inverted"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        set x 0
        set y 0
        foreach load $inverted {
            incr x [lindex $load 2]
            incr y [lindex $load 3]
        }
        set x [expr {$x / [llength $inverted]}]
        set y [expr {$y / [llength $inverted]}]
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        incr new_cells [expr {1 + [build_tree $inverted_net $inverted fanout_tree_${index}_inverted $buffers $span]}]
    }
    incr load_count [llength $loads]
    incr index
}
foreach buffer $::tree_buffers {
    $buffer setDoNotTouch $fanout_tree_keep
}
global_connect
puts "fanout_trees: $index nets with $load_count loads, $old_cells buffers and inverters\
    replaced by $new_cells, $relaxed_count of the nets into scan enable and reset pins"
