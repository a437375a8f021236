# Drivers that the parasitics leave out, but for output pins without a net, such as a spare gate's,
# which have no wire to annotate. Returns the names left out and the count of open outputs.
proc annotation_gaps {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.*Found \d+ partially unannotated drivers} $annotation - listed]} {
        error "cannot read the parasitic annotation report:\n$annotation"
    }
    set open_outputs 0
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
            incr open_outputs
        } else {
            lappend missing $name
        }
    }
    if {$open_outputs > $listed} {
        error "cannot read the parasitic annotation report:\n$annotation"
    }
    return [list $missing $open_outputs]
}
