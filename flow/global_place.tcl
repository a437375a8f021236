source flow/common.tcl
read_libraries
read_db $build/power_grid.odb
read_constraints constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $placement_dont_use
optimizer_settings

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_repair_overflow

# WINDOW BANKS AND RING NODE
# A bank takes one read word and feeds the tap select's crossbar, a bus four times as wide, so it
# belongs in the north band. Placement pulls some of its registers down to the read words in the
# channels. Those are moved straight up to the band's south edge and held there while the other
# cells settle again. The ring node's byte registers are pulled towards the ring pins at the feet
# of the streets, away from the node and its spare groups, so every ring node cell is held in the
# band while the others settle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $line_store_master} {
        set band_y [expr {max($band_y, [[$inst getBBox] yMax])}]
    }
}
set band_y [expr {$band_y + round($window_band_offset * $dbu)}]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set ring [string match $ring_node_cells $name]
    if {![string match $window_bank_cells $name] && !$ring} continue
    lassign [$inst getLocation] x y
    if {$y < $band_y} {
        $inst setLocation $x $band_y
    } elseif {!$ring} {
        continue
    }
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "global_place: [llength $held] window bank and ring node cells held in the north band"
if {[llength $held] > 0} {
    global_placement -incremental -timing_driven -density $place_density \
        -keep_resize_below_overflow $place_repair_overflow
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# SPARE CELLS
source flow/spares.tcl

# SCAN FLOPS
# Each scan flop with its place, its clock and whether it is the first stage of a synchronizer:
# a flop of the other clock drives its data input, or, inside a synchronizer instance, it drives
# the data input of the next stage.
set domain {}
foreach clock {pclk rclk} {
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set out [open $build/scan_flops.tsv w]
puts $out "name\tx\ty\tclock\tfirst_stage"
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "$name is clocked by neither pclk nor rclk"
    }
    set clock [dict get $domain $name]
    set first_stage 0
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach driver [$data getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [[$driver getInst] getName]
            if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
                set first_stage 1
            }
        }
    }
    set prefix [string range $name 0 [string last . $name]]
    set output [[$inst findITerm Q] getNet]
    if {[string match *sync* $prefix] && $output ne "NULL"} {
        foreach load [$output getITerms] {
            set next [[$load getInst] getName]
            if {[[$load getMTerm] getName] eq "D" && $next ne $name && [string first $prefix $next] == 0} {
                set first_stage 1
            }
        }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [format "%s\t%.3f\t%.3f\t%s\t%d" $name $x $y $clock $first_stage]
}
close $out

save_stage global_place
