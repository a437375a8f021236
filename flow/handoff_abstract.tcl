source flow/common.tcl
source $build/floorplan_plan.tcl
read_db $build/final.odb

set lef $::env(HANDOFF_DIR)/stw.lef
write_abstract_lef -bloat_occupied_layers $lef

# KEEP-OUT
# The abstract closes every layer in use over the whole outline. Below TopMetal1 the fuse-bank
# keep-out is opened again, because the chip routes through it and the block has no shape there.
set open_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
if {$keep_x1 != $die_x1 || $keep_y1 != $die_y1} {
    error "keep-out $keepout is not at the north-east corner of $die_area"
}
set open_rects [list [list $die_x0 $die_y0 $die_x1 $keep_y0] [list $die_x0 $keep_y0 $keep_x0 $die_y1]]

set in [open $lef]
set text [read $in]
close $in
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text block body]} {
    error "$lef has no obstruction block"
}
set layers {}
foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
    }
}
foreach layer $open_layers {
    if {$layer ni $layers} {
        error "$lef has no obstruction on $layer"
    }
}

set obstruction "\n  OBS\n"
foreach layer $layers {
    append obstruction "    LAYER $layer ;\n"
    set rects [expr {$layer in $open_layers ? $open_rects : [list $die_area]}]
    foreach rect $rects {
        append obstruction "     RECT  [join $rect { }] ;\n"
    }
}
append obstruction "  END\n"
set text [string replace $text [lindex $block 0] [lindex $block 1] $obstruction]

set out [open $lef w]
puts -nonewline $out $text
close $out
puts "handoff: $lef open below TopMetal1 over the keep-out $keepout"
