set eco_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_spef $build/reports/eco_extracted.spef

# Extraction takes its via resistance from the database, so every cut layer, the contacts too,
# gets its LEF value, which sign-off extracts with, before each extraction.
proc restore_cut_resistance {} {
    dict for {layer ohms} [lef_cut_resistance] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extracts with sign-off's rules and hands each scene a copy with the capacitance scaled as
# sign-off scales it for maximum and minimum RC. Scenes come as pairs of name and corner.
proc read_eco_wires {scenes} {
    restore_cut_resistance
    extract_parasitics -ext_model_file $::eco_rules
    write_spef $::eco_spef
    set in [open $::eco_spef]
    set text [read $in]
    close $in
    foreach {corner scale} [list slow $::eco_slow_cap_scale fast $::eco_fast_cap_scale] {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "$::eco_spef has no capacitance unit of 1 PF"
        }
        set out [open $::eco_spef.$corner w]
        puts -nonewline $out $scaled
        close $out
    }
    foreach {scene corner} $scenes {
        read_spef -corner $scene $::eco_spef.$corner
    }
}

# Every pin against its load, slew and fanout limit in one scene, as kind, pin, value and limit
proc limit_rows {scene} {
    with_output_to_variable text {
        report_check_types -max_capacitance -max_slew -max_fanout -scenes $scene \
            -max_count 100000000 -digits 5 -no_line_splits
    }
    set kind ""
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value]} continue
        if {$kind eq ""} {
            error "eco: a limit row before any heading in the report of $scene"
        }
        lappend rows [list $kind $pin $value $limit]
    }
    if {![llength $rows]} {
        error "eco: no limit rows read for $scene"
    }
    return $rows
}

# Pins over their load or slew limit less the ECO's margin, or over their fanout limit, in one
# scene. Each is returned as pin, net, kind, value and limit, and the report lists them.
proc eco_over_limits {scene report} {
    set margins [dict create capacitance $::eco_cap_margin slew $::eco_slew_margin fanout 0]
    set over {}
    set lines {}
    set worst [dict create]
    foreach row [limit_rows $scene] {
        lassign $row kind pin value limit
        if {$limit > 0 && (![dict exists $worst $kind] || $value / $limit > [lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list [expr {$value / $limit}] $pin $value $limit]
        }
        if {$value <= $limit * (1 - [dict get $margins $kind] / 100.0)} continue
        set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
        set net [get_property [get_nets -of_objects $object] full_name]
        lappend over [list $pin $net $kind $value $limit]
        lappend lines "$net $kind $pin $value $limit"
    }
    set out [open $report w]
    puts $out "# pins over a limit less $::eco_cap_margin% (load) and $::eco_slew_margin% (slew), or over the fanout limit, in $scene"
    dict for {kind found} $worst {
        lassign $found ratio pin value limit
        set line [format "worst %s %.3f of the limit, %s %s of %s" $kind $ratio $pin $value $limit]
        puts $out "# $line"
        puts "eco: $scene $line"
    }
    puts $out "# net kind pin value limit"
    puts $out [join $lines \n]
    close $out
    return $over
}

# Worst slack of one scene, setup (max) or hold (min), in ns
proc scene_slack {scene side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 -digits 5
    }
    set worst ""
    foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco: no $side paths timed in $scene"
    }
    return $worst
}
