source flow/common.tcl
source flow/checks.tcl
read_libraries
read_db $build/eco.odb

# FILL
# Plain fill cells only, because the decap cells break the kit's Metal1 rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_sram_reads $sram_read_reach

save_stage final
write_verilog $build/final.v
