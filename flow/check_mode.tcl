source flow/common.tcl
source flow/checks.tcl
set mode $::env(FLOW_MODE)
read_libraries
read_db $build/place.odb
if {[info exists ::env(FLOW_SDC)]} {
    read_constraints $::env(FLOW_SDC)
} else {
    read_constraints constraints/$mode.sdc
}
set_wire_values

check_constrained $mode

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 3 > $build/reports/place_$mode.rpt
report_checks -path_delay max -group_path_count 3 -format end > $build/reports/place_${mode}_ends.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $build/reports/place_${mode}_ends.rpt
report_wns > $build/reports/place_${mode}_summary.rpt
report_tns >> $build/reports/place_${mode}_summary.rpt
report_worst_slack -max >> $build/reports/place_${mode}_summary.rpt
report_worst_slack -min >> $build/reports/place_${mode}_summary.rpt
