source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design stw
source $build/floorplan_plan.tcl

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um across, 0.42 um along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0.0 -y_pitch 0.42 -y_offset 0.0
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUT
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] x0 y0 x1 y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
# The placement blockage reaches one row further south. The rail on the keep-out's edge would
# otherwise run half inside the Metal1 blockage, and its cells would lose their supply.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
odb::dbBlockage_create $block $x0 [expr {$y0 - $row_height}] $x1 $y1
foreach box $macro_blockages {
    lassign [lmap value $box { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
    odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Streets beside the rows keep their tracks for wires, so their cell rows go.
foreach box $street_blockages {
    lassign [lmap value $box { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $by0 || [$row_box yMax] > $by1} continue
        if {[$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} continue
        set name [$row getName]
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set orient [$row getOrient]
        set row_end [$row_box xMax]
        odb::dbRow_destroy $row
        set left [expr {($bx0 - $row_x) / $site_width}]
        if {$left * $site_width >= $row_min_width * $dbu} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $site_width
        }
        set east_x [expr {$row_x + int(ceil(double($bx1 - $row_x) / $site_width)) * $site_width}]
        set right [expr {($row_end - $east_x) / $site_width}]
        if {$right * $site_width >= $row_min_width * $dbu} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $right $site_width
        }
    }
}

# Rows under the keep-out end at its west edge.
set blocked_y [expr {$y0 - $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box yMax] <= $blocked_y} continue
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set sites [expr {($x0 - $row_x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# PINS
foreach place $pin_places {
    lassign $place name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

source flow/checks.tcl
check_macros $keepout
save_stage floorplan
