source flow/common.tcl
source flow/checks.tcl

# Routes the nets that the logic patch touched, on the routed start database, and leaves every
# other wire as it is.
file delete -force $build/route.odb $build/route.def
read_libraries
read_db $build/eco_placed.odb
source $build/floorplan_plan.tcl
source $build/eco_touched.tcl
set ::clock_tree_built 1
set_mode func
read_constraints constraints/func.sdc
define_scene func_slow -mode func -liberty $slow_libs
set_wire_values
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
lassign $detail_layers bottom_layer top_layer

# GLOBAL ROUTE
# A touched net loses its old wire, and each of its pins is joined again, which marks it for the
# incremental router. New nets have no wire yet.
global_route -start_incremental
set missing 0
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
if {$missing} {
    error "eco_route: $missing touched nets are not in the database"
}
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
# Antennas are repaired only where the detailed routes break the rule. Repair on the global routes
# would also reroute old nets that the start database routed within the rule.
check_placement -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/eco_route_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/reports/eco_route_antennas.rpt]
}
set drc_lines [count_lines $build/reports/eco_route_drc.rpt {\S}]
puts "eco_route: [llength $eco_touched] nets routed again, router report lines $drc_lines, antenna nets $antennas"
if {$drc_lines || $antennas} {
    error "eco_route: the router left markers in $build/reports/eco_route_drc.rpt or $antennas antenna nets"
}

# SETUP ON THE ROUTES
# The new logic is timed on sign-off's extraction rules and corner scaling, as the ECO stage times
# it, and its setup is repaired there. Start cells stay held in size and place, so repair sizes
# and buffers only the new logic, and each round routes again what it changed.
source flow/eco_views.tcl
set start_file [open $build/start_cells.txt]
set start_cells [split [string trim [read $start_file]] \n]
close $start_file
set start_status [dict create]
foreach name $start_cells {
    set inst [$block findInst $name]
    dict set start_status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_dont_touch [get_cells $start_cells]
set setup_margin 0.05
set setup_rounds 3
for {set round 1} {1} {incr round} {
    read_eco_wires {func_slow slow}
    set slack [scene_slack func_slow max]
    puts "eco_route: round $round, setup $slack ns in func at the slow corner on the extracted routes"
    if {$slack >= $setup_margin || $round > $setup_rounds} break

    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/reports/eco_route_antennas.rpt]
    set drc_lines [count_lines $build/reports/eco_route_drc.rpt {\S}]
    puts "eco_route: round $round, [dict size $changed] nets routed again, router report lines $drc_lines, antenna nets $antennas"
    if {$drc_lines || $antennas} {
        error "eco_route: the router left markers in $build/reports/eco_route_drc.rpt or $antennas antenna nets"
    }
}
if {$slack < 0} {
    error "eco_route: setup still $slack ns after $setup_rounds rounds"
}
unset_dont_touch [get_cells $start_cells]
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
check_macros $keepout
check_supplies
save_stage route
