source flow/common.tcl
source flow/checks.tcl
read_db $build/place.odb
source $build/floorplan_plan.tcl

# The second phase table is moved onto the first one.
set tables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_phase\d} [$inst getName]]} {
        lappend tables [list [$inst getName] $inst]
    }
}
lassign [lmap entry [lsort -index 0 $tables] { lindex $entry 1 }] first second
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 1000}] $y
$second setPlacementStatus FIRM
check_macros $keepout
