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
read_constraints constraints/func.sdc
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
check_macros $keepout
check_supplies
save_stage route
