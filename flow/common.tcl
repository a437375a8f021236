source flow/settings.tcl
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
    source $::env(FLOW_TRIAL)
}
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

# LIBERTY
# The cell views are the platform's, which sign-off reads at every corner. The SRAM views are the
# kit's: their tables equal the platform's copies, whose output load limit of "6.4e-14" the
# place-and-route tool reads as zero, where sign-off and the kit's copy give 64 fF. The SRAM views
# of the fast corner are characterized at -55 C, the cells at -40 C.
set liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set macro_liberty_dir $kit/sg13g2_sram/lib
proc corner_libs {corner} {
    set libs [list $::liberty_dir/sg13g2_stdcell_$corner.lib]
    set macro_corner [string map {m40C m55C} $corner]
    foreach macro $::macro_masters {
        lappend libs $::macro_liberty_dir/${macro}_$macro_corner.lib
    }
    foreach lib $libs {
        if {![file readable $lib]} {
            error "cannot read the Liberty view $lib"
        }
    }
    return $libs
}
set slow_libs [corner_libs slow_1p08V_125C]
set fast_libs [corner_libs fast_1p32V_m40C]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
file mkdir $build/reports

set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# The resistance of each cut layer in the kit's technology LEF, in ohms, by layer name
proc lef_cut_resistance {} {
    set tech [ord::get_db_tech]
    set in [open $::tech_lef]
    set layer ""
    set cuts [dict create]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set cut [$tech findLayer $layer]
            if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                dict set cuts $layer $ohms
            }
        }
    }
    close $in
    if {[dict size $cuts] < 6} {
        error "found the resistance of only [dict size $cuts] cut layers in $::tech_lef"
    }
    return $cuts
}

# The platform's wire values give each via from Via1 to Via4 2 ohm, a tenth of the kit's LEF,
# which sign-off extracts with. Every cut layer above the contacts gets its LEF value back, in the
# estimates and in the database that extraction reads.
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    dict for {layer ohms} [lef_cut_resistance] {
        if {$layer eq "Cont"} continue
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# The capacitance unit of a written SPEF scaled in place, as sign-off scales its own for maximum
# and minimum RC
proc scale_spef_capacitance {path scale} {
    set in [open $path]
    set text [read $in]
    close $in
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "$path has no capacitance unit of 1 PF"
    }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

# Each load behind the buffers and inverters of a net, with its polarity (flipped by each inverter)
# and place. The cells and nets of the tree are gathered in tree_cells and tree_nets. A dont_touch
# cell or a port buffer is a load, since sign-off asks for a buffer at each port that switches.
proc tree_loads {net polarity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] && ![$inst isDoNotTouch] && ![string match input* [$inst getName]]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            lappend ::tree_cells $inst
            lappend ::tree_nets $output
            set output_polarity [expr {[string match sg13g2_inv_* $master] ? !$polarity : $polarity}]
            lappend loads {*}[tree_loads $output $output_polarity]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $iterm $polarity $x $y]
    }
    return $loads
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
