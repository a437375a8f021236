source flow/common.tcl
source flow/checks.tcl
read_db $build/place.odb

# One phase table register moved 100 um off its pin, and a buffer put on another read
set block [ord::get_db_block]
set macro [$block findInst u_memory_side.u_phase0.u_macro.u_macro]
set first [[[$macro findITerm {A_DOUT[0]}] getNet] getITerms]
foreach term $first {
    set inst [$term getInst]
    if {$inst ne $macro} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y - 100000}]
    }
}
set net [[$macro findITerm {A_DOUT[1]}] getNet]
set load [lindex [lmap term [$net getITerms] { if {[$term getInst] eq $macro} continue; set term }] 0]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] bad_read_buffer]
set new_net [odb::dbNet_create $block bad_read_net]
$load disconnect
$load connect $new_net
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $new_net
check_sram_reads $sram_read_reach
