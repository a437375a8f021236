source flow/common.tcl
source flow/annotation.tcl

set corner $::env(PORT_CORNER)
set work $::env(PORT_WORK)

if {![info exists ::env(PORT_MODEL)]} {
    # BLOCK
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $build/final.odb
    read_spef $::env(PORT_SPEF)
    set ::clock_tree_built 1
    read_constraints $::env(PORT_SDC)

    set unannotated [lindex [annotation_gaps] 0]
    if {[llength $unannotated]} {
        error "$corner: $::env(PORT_SPEF) does not cover the final database: [llength $unannotated] unannotated drivers, first [lindex $unannotated 0]"
    }
    set out $work/block_$corner.tsv

    # Wrapper of the model for the second session, with this session's clocks, derates, loads
    # and case analysis. Port delays and exceptions name inner pins and are left out.
    set widths {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : 0}]
            dict set widths $base [list $direction [expr {max($bit + 1, $width)}]]
        } else {
            dict set widths $name [list $direction 0]
        }
    }
    set wrapper [open $work/wrapper.v w]
    puts $wrapper "module stw_top ([join [dict keys $widths] {, }]);"
    dict for {name shape} $widths {
        lassign $shape direction width
        puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    puts $wrapper "  stw u_stw ([join [lmap name [dict keys $widths] { string cat .$name ( $name ) }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    write_sdc $work/block_$corner.sdc
    set in [open $work/block_$corner.sdc]
    set commands [split [string map [list "\\\n" " "] [read $in]] \n]
    close $in
    set kept [open $work/wrapper_$corner.sdc w]
    foreach command $commands {
        if {[lindex [split [string trim $command]] 0] in {create_clock set_propagated_clock set_timing_derate set_load
                set_case_analysis}} {
            puts $kept $command
        }
    }
    close $kept
} else {
    # MODEL
    read_liberty $::env(PORT_MODEL)
    read_verilog $work/wrapper.v
    link_design stw_top
    source $work/wrapper_$corner.sdc
    set in [open $work/block_$corner.tsv]
    foreach row [lrange [split [string trim [read $in]] \n] 1 end] {
        lassign [split $row \t] name direction check clock
        if {$clock eq "" || $direction eq "clock" || $check ne "max"} {
            continue
        }
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock [get_ports $name]
        }
    }
    close $in
    set out $work/model_$corner.tsv
}

# The timing model carries no clock uncertainty, so it is taken out here as well.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# PORT ARCS
# One row per port and check: the worst slack with its clock, and the arrival and slew at the
# port. Ports without a timed path get a row with an empty clock.
set rows [list [join {port direction check clock period slack arrival slew endpoint} \t]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    if {$direction eq "input" && [llength [get_clocks -quiet $name]]} {
        lappend rows [join [list $name clock latency $name [get_property [get_clocks $name] period] {} {} \
            [get_property $port slew_max] {}] \t]
        continue
    }
    foreach check {max min} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst {}
        foreach end [find_timing_paths $option $port -path_delay $check -group_path_count 4] {
            set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
            if {$clock eq ""} {
                continue
            }
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 1]} {
                set worst [list [get_property $clock full_name] $slack [get_full_name [get_property $end endpoint]]]
            }
        }
        if {$worst eq ""} {
            lappend rows [join [list $name $direction $check {} {} {} {} {} {}] \t]
            continue
        }
        lassign $worst clock slack endpoint
        lappend rows [join [list $name $direction $check $clock [get_property [get_clocks $clock] period] $slack \
            [get_property $port arrival_$check] [get_property $port slew_$check] $endpoint] \t]
    }
}

set written [open $out w]
puts $written [join $rows \n]
close $written
puts "port_timing: $corner, [expr {[llength $rows] - 1}] rows in $out"
