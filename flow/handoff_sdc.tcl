source flow/common.tcl
set mode $::env(HANDOFF_MODE)
set grade $::env(SPEED_GRADE)
read_libraries
read_db $build/final.odb

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc $::env(HANDOFF_DIR)/sdc/stw_${mode}_$grade.sdc
