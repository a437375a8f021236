source flow/common.tcl
source flow/checks.tcl
read_libraries
read_db $build/cts.odb
source $build/floorplan_plan.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $placement_dont_use
optimizer_settings
unset_dont_use $hold_cells

# GLOBAL ROUTE
# The router takes off obstructions and supply shapes itself. The adjustments stand for what it
# cannot see, which is pin access on Metal2 (specification, Floorplan, Routing layers).
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock trunks keep their layers and matched length in this session too, each clock's apart, since
# a trunk is two halves as long as its clock's others and the clocks' lengths differ.
foreach clock {pclk rclk} {
    trunk_routing [lmap net [[ord::get_db_block] getNets] {
        if {![string match ${clock}_trunk_* [$net getName]]} continue
        $net getName
    }]
}
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Nets between the channels and the north band run along a channel to a street, which only the
# global routes show, so slew, load, setup and hold are repaired again here.
estimate_parasitics -global_routing
report_wns > $build/reports/groute_before_repair.rpt
report_tns >> $build/reports/groute_before_repair.rpt
report_worst_slack -min >> $build/reports/groute_before_repair.rpt
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup {*}$setup_repair_options
# Drivers were sized on placement estimates, which miss the detours round the macro rows. Sized
# again on the global routes, paths within the margin gain drive and no cell.
if {$route_sizing_margin > 0} {
    repair_timing -setup -setup_margin $route_sizing_margin -sequence size -few_cells
}
if {$power_recovery > 0} {
    repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/groute_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/groute_hold.rpt
report_wns > $build/reports/groute_summary.rpt
report_tns >> $build/reports/groute_summary.rpt
report_worst_slack -max >> $build/reports/groute_summary.rpt
report_worst_slack -min >> $build/reports/groute_summary.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
save_stage groute

# DETAILED ROUTE
lassign $detail_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/route_drc.rpt -verbose 1

# REPAIR ON THE ROUTES
# Some detours show only in the detailed routes and push a few nets over their load limit, so
# repair runs once more on the extracted wires and routes what it changes. Sign-off extracts the
# slow corner with maximum RC, about 11% over these nominal rules, hence the load margin.
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
repair_on_routes $rcx_rules $routed_repair_margin $fast_hold_margin $bottom_layer $top_layer
check_antennas -report_file $build/reports/route_antennas.rpt
check_macros $keepout
check_supplies
save_stage route

# ROUTED TIMING
# The database and DEF are saved first, because extraction drops the router's patches.
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/route_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/route_hold.rpt
report_wns > $build/reports/route_summary.rpt
report_tns >> $build/reports/route_summary.rpt
report_worst_slack -max >> $build/reports/route_summary.rpt
report_worst_slack -min >> $build/reports/route_summary.rpt
report_design_area >> $build/reports/route_summary.rpt
report_clock_skew -digits 3 > $build/reports/route_skew.rpt
