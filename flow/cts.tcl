source flow/common.tcl
source flow/checks.tcl
read_libraries
read_db $build/place.odb
source $build/floorplan_plan.tcl
read_constraints constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $placement_dont_use
optimizer_settings

# CLOCK TRUNKS
source flow/clock_regions.tcl

# CLOCK TREES
# Leaf clusters of 8 sinks keep every leaf buffer within the fanout limit and at the middle of
# its own registers, so the leaves spread as the registers do. The skew bound stops the builder
# from spending skew on timing.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew {*}$clock_tree_options
set_propagated_clock [all_clocks]

# BALANCE AT GLOBAL ROUTE
# The builder balances on placement estimates. Routed, its long north-band wires land on the
# upper layers while channel branches detour round the rows, which left the bands up to 0.25 ns
# apart and the SRAM clock pins earliest. The tree is therefore timed on a trial global route,
# and early bands, then early SRAM pins, get single buffers.
source flow/clock_balance.tcl

# CLOCK CELLS BY RAIL SPAN
source flow/clock_spread.tcl

# PORT TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_values
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts_skew.rpt

# TIMING REPAIR
unset_dont_use $hold_cells
repair_timing -setup {*}$setup_repair_options
source flow/sram_hold.tcl
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros $keepout
check_supplies

# TREE TIMING
estimate_parasitics -placement
report_clock_skew -digits 3 >> $build/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/cts_hold.rpt
report_wns > $build/reports/cts_summary.rpt
report_tns >> $build/reports/cts_summary.rpt
report_worst_slack -max >> $build/reports/cts_summary.rpt
report_worst_slack -min >> $build/reports/cts_summary.rpt
report_design_area >> $build/reports/cts_summary.rpt

save_stage cts
