source flow/common.tcl
source flow/checks.tcl
read_db $build/place.odb

# One cell loses its VDD connection.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    [$inst findITerm VDD] disconnect
    break
}
check_supplies
