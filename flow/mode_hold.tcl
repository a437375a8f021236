source flow/common.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
if {$corner eq "fast"} {
    foreach lib $fast_libs {
        read_liberty $lib
    }
    set margin $fast_hold_margin
} else {
    read_libraries
    set margin $hold_margin
}
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $placement_dont_use
optimizer_settings
unset_dont_use $hold_cells

# HOLD IN ONE MODE AND CORNER
# The main pass repairs func at the slow corner. The scan inputs and scan data pins are timed in
# shift only, and short paths such as a scan hop between neighbouring flops miss hold first at the
# fast corner, so each gets a pass of its own. Setup is guarded at this corner alone, which the
# small margin keeps harmless.
estimate_parasitics -placement
repair_timing -hold -hold_margin $margin
detailed_placement
check_placement -verbose
report_worst_slack -min > $build/reports/cts_${mode}_${corner}_hold.rpt

save_stage cts
