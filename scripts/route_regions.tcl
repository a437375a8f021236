source flow/common.tcl

proc need {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL route_regions: $message"
        exit 1
    }
}

proc out_file {name} {
    return [open $::out/$name w]
}

need {[info exists ::env(REGIONS_DB)] && [file readable $::env(REGIONS_DB)]} \
    "REGIONS_DB does not name a readable database"
need {[info exists ::env(REGIONS_OUT)]} "REGIONS_OUT names no folder for the tables"
set out $::env(REGIONS_OUT)
file mkdir $out
set reroute [expr {[info exists ::env(REGIONS_ROUTE)] && $::env(REGIONS_ROUTE) eq "1"}]

read_libraries
read_db $::env(REGIONS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# GLOBAL ROUTE WITH THE FLOW'S SETTINGS
# The session log of the route holds the router's resource tables and per-layer totals, so each
# route is run under tee into a file of its own.
# The routing stage's set-up, for a database after the clock tree
if {$reroute} {
    set plan [file join [file dirname $::env(REGIONS_DB)] floorplan_plan.tcl]
    need {[file readable $plan]} "no floorplan plan beside $::env(REGIONS_DB)"
    source $plan
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set_wire_values
    set_routing_layers -signal $signal_layers
    set_dont_use $placement_dont_use
    optimizer_settings
    unset_dont_use $hold_cells
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach clock {pclk rclk} {
        trunk_routing [lmap net [$block getNets] {
            if {![string match ${clock}_trunk_* [$net getName]]} continue
            $net getName
        }]
    }
    tee -file $out/global_route.log [list global_route -congestion_report_file $out/congestion.rpt -verbose]
    # With no edge over its capacity the router writes no report, and the log's final table is
    # then all zero, which the report script checks.
}

# LAYOUT
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
need {[llength $macros] > 0} "the layout places no macro"
set grid [$block getGCellGrid]
need {$grid ne "NULL" && [llength [$grid getGridX]] > 1} "the layout holds no global route grid"

set file [out_file layout.tsv]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $file "units\t$dbu"
puts $file "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $file "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
puts $file "gcell_x\t[join [$grid getGridX] \t]"
puts $file "gcell_y\t[join [$grid getGridY] \t]"
foreach name $grid_layers {
    set layer [$tech findLayer $name]
    set tracks [$block findTrackGrid $layer]
    need {$tracks ne "NULL"} "no tracks on $name"
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$tracks getGridPatternY 0] origin count step
    } else {
        lassign [$tracks getGridPatternX 0] origin count step
    }
    puts $file "layer\t$name\t[$layer getDirection]\t$origin\t$count\t$step\t[$layer getWidth]\t[$layer getSpacing]"
}
close $file

# MACROS AND THEIR OBSTRUCTIONS
set file [out_file macros.tsv]
foreach inst $macros {
    set box [$inst getBBox]
    puts $file "macro\t[$inst getName]\t[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $grid_layers} continue
        set rect [$obstruction getBox]
        $transform apply $rect
        puts $file "obstruction\t[$inst getName]\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
    }
}
close $file

# POWER GRID
set file [out_file power.tsv]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set shapes [$box getViaBoxes]
            } else {
                set shapes [list $box]
            }
            foreach shape $shapes {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $grid_layers} continue
                puts $file "[$layer getName]\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
            }
        }
    }
}
close $file

# GLOBAL ROUTE BY GCELL AND LAYER
# Capacity is the gcell's track count. Usage holds the wires and the tracks that obstructions and
# the layer adjustment take, so usage over capacity is the router's own overflow.
set file [out_file gcells.tsv]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach name $routing_layers {
    set layer [$tech findLayer $name]
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity [expr {int([$grid getCapacity $layer $x $y])}]
            set usage [expr {int([$grid getUsage $layer $x $y])}]
            if {$capacity > 0 || $usage > 0} {
                puts $file "$name\t$x\t$y\t$capacity\t$usage"
            }
        }
    }
}
close $file
write_guides $out/guides.txt

# NETS, PINS AND CELLS
# Wire length is that of the detailed routes, 0 where a net has none.
set file [out_file nets.tsv]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $file "net\t[$net getName]\t$type\t$length"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $file "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t$x\t$y\t[$box yMin]\t[$box yMax]"
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        puts $file "port\t[$bterm getName]\t[$bterm getIoType]\t[$box xMin]\t[$box yMin]"
    }
}
close $file

# Cell masters and the layers of their signal pins
set file [out_file cells.tsv]
foreach inst [$block getInsts] {
    puts $file "cell\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL"} {
                    lappend layers [$layer getName]
                }
            }
        }
        puts $file "master\t[$master getName]\t[$master getType]\t[$mterm getName]\t[join [lsort -unique $layers] ,]"
    }
}
close $file

# ROUTE WITHOUT ADJUSTMENTS
# Only the router's resource table and totals are kept from it.
if {$reroute} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer 0
    }
    tee -file $out/global_route_bare.log [list global_route -congestion_report_file $out/congestion_bare.rpt -verbose]
}
puts "route_regions: tables written to $out"
