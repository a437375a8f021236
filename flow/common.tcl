source flow/settings.tcl
if {![info exists ::env(FLOW_HOOKS)] || ![file readable $::env(FLOW_HOOKS)]} {
    error "FLOW_HOOKS does not name a readable file of the tool's own steps"
}
source $::env(FLOW_HOOKS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach macro $macro_masters {
    lappend cell_lefs $kit/sg13g2_sram/lef/$macro.lef
}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macro_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
file mkdir $build/reports

set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# A constraint that matches nothing is an error here, not a warning.
proc read_constraints {sdc} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query loose_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query {}
        rename loose_$query $query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
