# The release ECO stage on the patched layout. Every cell of the release database is held, so
# the stage may buffer their nets and size the new cells, but it neither resizes nor moves a start
# cell.
source flow/common.tcl
set start_file [open $build/start_cells.txt]
set ::start_cells [split [string trim [read $start_file]] \n]
close $start_file
if {[llength $::start_cells] < 1000} {
    error "eco_offset_repair: $build/start_cells.txt names only [llength $::start_cells] cells"
}

rename read_db release_read_db
proc read_db {path} {
    release_read_db $path
    set_dont_touch [get_cells $::start_cells]
    puts "eco_offset_repair: [llength $::start_cells] start cells held"
}
source flow/eco.tcl
