source flow/common.tcl
source flow/checks.tcl
read_libraries
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $build/reports/eco_extracted.spef
check_limits $build/reports/good_load.rpt

# One buffer output gets 0.5 pF more load.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm X] getNet]
        set_load 0.5 [get_nets [$net getName]]
        break
    }
}
check_limits $build/reports/bad_load.rpt
