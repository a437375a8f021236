# The release ECO stage on the patched layout. Every cell of the release database is held in size
# and place, so the stage may buffer their nets and size the new cells, but neither resizes nor
# moves a start cell. Repair legalizes its own buffers and moved held cells that were only
# dont_touch, so they are also locked until the database is written.
source flow/common.tcl
set start_file [open $build/start_cells.txt]
set ::start_cells [split [string trim [read $start_file]] \n]
close $start_file
if {[llength $::start_cells] < 1000} {
    error "eco_repair: $build/start_cells.txt names only [llength $::start_cells] cells"
}

rename read_db release_read_db
proc read_db {path} {
    release_read_db $path
    set block [ord::get_db_block]
    set ::held {}
    foreach name $::start_cells {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::held $inst
        }
    }
    set_dont_touch [get_cells $::start_cells]
    puts "eco_repair: [llength $::start_cells] start cells held"
}

rename write_db release_write_db
proc write_db {path} {
    foreach inst $::held {
        $inst setPlacementStatus PLACED
    }
    release_write_db $path
}
source flow/eco.tcl
