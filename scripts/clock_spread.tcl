source flow/common.tcl

set corner $::env(CHECK_CORNER)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# LAYOUT
# Without CHECK_DEF the design already loaded in the session is measured.
if {$layout ne ""} {
    if {[catch {corner_libs $corner} views]} {
        puts "FAIL clock_spread $corner: $views"
        exit 1
    }
    foreach path [concat [list $layout] $spef] {
        if {![file isfile $path]} {
            puts "FAIL clock_spread $corner: cannot read $path"
            exit 1
        }
    }
    foreach lib $views {
        read_liberty $lib
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $layout
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    if {$spef ne ""} {
        read_spef $spef
    } else {
        set_wire_values
        estimate_parasitics -placement
    }
}

set block [ord::get_db_block]

# Clock path of a sink pin, from the sink back to the pclk port, as a list of instances.
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ne "pclk"} {
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend path $inst
        set next "NULL"
        foreach name {A CLK} {
            set term [$inst findITerm $name]
            if {$term ne "NULL"} {
                set next $term
                break
            }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return $path
}

# SINKS
set sinks {}
foreach pin [all_registers -rise_clock pclk -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] register
}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            dict set sinks [get_full_name $pin] sram
        }
    }
}

# ARRIVALS BY GROUP
set groups {}
set extremes {}
dict for {name kind} $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set iterm [$block findITerm $name]
    set path [clock_path $iterm]
    set region "none"
    set gated 0
    foreach inst $path {
        set inst_name [$inst getName]
        if {[regexp {^pclk_region_buffer_(\S+)$} $inst_name - found]} {
            set region $found
        }
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            set gated 1
        }
    }
    if {$kind eq "register" && $gated} {
        set kind gated
    }
    dict lappend groups "$region $kind" $arrival
    lappend extremes [list $arrival $name [llength $path]]
}

puts "clock_spread $corner, [expr {$layout eq "" ? "loaded design" : $layout}], [expr {$spef eq "" ? "estimated wires" : $spef}]"
puts [format "%-10s %-9s %6s %8s %8s %8s" region kind sinks earliest latest spread]
foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "%-10s %-9s %6d %8.3f %8.3f %8.3f" {*}$key [llength $values] $low $high [expr {$high - $low}]]
}
foreach kind {sram gated register} {
    set values {}
    dict for {key list} $groups {
        if {[lindex $key 1] eq $kind} {
            lappend values {*}$list
        }
    }
    if {![llength $values]} continue
    set values [lsort -real $values]
    puts [format "%-10s %-9s %6d %8.3f %8.3f %8.3f" all $kind [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}

# EARLIEST AND LATEST PATHS
set extremes [lsort -real -index 0 $extremes]
foreach entry [list [lindex $extremes 0] [lindex $extremes end]] {
    lassign $entry arrival name levels
    puts [format "path to %s, %.3f ns, %d levels" $name $arrival $levels]
    foreach inst [lreverse [clock_path [$block findITerm $name]]] {
        set output [lindex [lmap term [$inst getITerms] {
            if {[$term isOutputSignal]} { set term } else continue
        }] 0]
        set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set x [expr {[lindex [$inst getLocation] 0] / double([$block getDbUnitsPerMicron])}]
        set y [expr {[lindex [$inst getLocation] 1] / double([$block getDbUnitsPerMicron])}]
        puts [format "  %8.3f %-16s %-40s %7.1f %7.1f fanout %d" [get_property $out_pin arrival_max_rise] \
            [[$inst getMaster] getName] [$inst getName] $x $y [llength [[$output getNet] getITerms]]]
    }
}
