set block [ord::get_db_block]
set db [ord::get_db]
set tie_masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]

# Halves along the longer side, in whole groups, until each holds no more than size loads within
# span (half perimeter, database units)
proc group_loads {loads size span} {
    set count [llength $loads]
    set xs [lmap load $loads { lindex $load 2 }]
    set ys [lmap load $loads { lindex $load 3 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $loads]
    if {$count <= $size} {
        set first [expr {($count + 1) / 2}]
    } else {
        set groups [expr {($count + $size - 1) / $size}]
        set first [expr {(($groups + 1) / 2) * $size}]
    }
    return [concat [group_loads [lrange $sorted 0 $first-1] $size $span] \
        [group_loads [lrange $sorted $first end] $size $span]]
}

# COLLECT
set ties {}
set loads {}
set ::tree_cells {}
set ::tree_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    set value [string match sg13g2_tiehi [[$inst getMaster] getName]]
    set cells_before [llength $::tree_cells]
    set nets_before [llength $::tree_nets]
    set found [tree_loads $net $value]
    set ports 0
    foreach tree_net [concat $net [lrange $::tree_nets $nets_before end]] {
        incr ports [llength [$tree_net getBTerms]]
    }
    # A constant that reaches a port keeps its own driver.
    if {$ports} {
        set ::tree_cells [lrange $::tree_cells 0 [expr {$cells_before - 1}]]
        set ::tree_nets [lrange $::tree_nets 0 [expr {$nets_before - 1}]]
        continue
    }
    lappend ties $inst
    lappend ::tree_nets $net
    lappend loads {*}$found
}
set old_ties [llength $ties]
set old_cells [llength [lsort -unique $::tree_cells]]

# REMOVE
foreach load $loads {
    [lindex $load 0] disconnect
}
foreach inst [concat $ties [lsort -unique $::tree_cells]] {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $::tree_nets] {
    odb::dbNet_destroy $net
}

# SHARE
# Later repairs would give each macro pin its own tie again, so the shared nets are dont_touch.
set span [expr {round($tie_span * [$block getDbUnitsPerMicron])}]
# The pins of a macro share ties only among themselves, placed at its pin edge.
set sets {}
foreach load $loads {
    set inst [[lindex $load 0] getInst]
    set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
    dict lappend sets [list [lindex $load 1] $owner] $load
}
set index 0
dict for {key tied} $sets {
    set master [dict get $tie_masters [lindex $key 0]]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    foreach group [group_loads $tied $tie_fanout $span] {
        set tie [odb::dbInst_create $block $master "shared_tie_$index"]
        set net [odb::dbNet_create $block "shared_tie_net_$index"]
        [$tie getFirstOutput] connect $net
        set x 0
        set y 0
        foreach load $group {
            [lindex $load 0] connect $net
            incr x [lindex $load 2]
            incr y [lindex $load 3]
        }
        $net setDoNotTouch 1
        set count [llength $group]
        $tie setLocation [expr {$x / $count - $half_width}] [expr {$y / $count - $half_height}]
        $tie setPlacementStatus PLACED
        incr index
    }
}
global_connect

puts "share_ties: $old_ties ties and $old_cells buffers and inverters behind them replaced by\
    $index ties for [llength $loads] pins"
