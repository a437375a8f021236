source flow/common.tcl
source flow/eco_views.tcl

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set out $build/reports/timing_${mode}_$corner.tsv

# ONE MODE AND CORNER
# One corner a session, with sign-off's Liberty, extraction rules and corner scaling, so that each
# figure here pairs with one of sign-off's timing runs.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build/final.odb
set_wire_values

set scale [dict get [list slow_1p08V_125C $eco_slow_cap_scale typ_1p20V_25C 1.0 fast_1p32V_m40C $eco_fast_cap_scale] $corner]
restore_cut_resistance
extract_parasitics -ext_model_file $eco_rules
set spef $build/reports/timing_${mode}_$corner.spef
write_spef $spef
scale_spef_capacitance $spef $scale
read_spef $spef

# The constraints ask for the mean clock arrival at the registers, which the timer computes on the
# parasitics that it holds when the file is read, so they come after the SPEF, and the SPEF again
# after them, as sign-off reads them.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $spef

# WORST AND TOTAL SLACK
set table [open $out w]
puts $table "kind\tside\tvalue\tendpoint"
foreach side {max min} {
    puts $table "wns\t$side\t[format %.4f [worst_slack -$side]]\t"
    puts $table "tns\t$side\t[format %.4f [total_negative_slack -$side]]\t"
}

# WORST SETUP ENDPOINTS
# The 200 worst endpoints of each path group, one row each, so that sign-off's worst 20 can be
# found among them
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format end -digits 4
}
set count 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> endpoint slack]} {
        puts $table "endpoint\tmax\t$slack\t$endpoint"
        incr count
    }
}
close $table
if {!$count} {
    error "no setup endpoints read for $mode at $corner"
}
puts "timing_report: $mode $corner, [format %.4f [worst_slack -max]] ns setup, [format %.4f [worst_slack -min]] ns hold"
