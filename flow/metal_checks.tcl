# Reads a spare patch into a dict: new, the nets that it creates, and pins, one list a row of kind
# (spare or move), instance, pin and net. Words are taken as they stand, with no Tcl substitution,
# and a netlist's escape (a leading backslash) is dropped.
proc read_metal_patch {path} {
    if {![file readable $path]} {
        error "metal: cannot read the spare patch $path"
    }
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set new {}
    set pins {}
    set faults {}
    set number 0
    foreach line $lines {
        incr number
        set words [lmap word [regexp -all -inline {\S+} [regsub {#.*$} $line ""]] { regsub {^\\} $word "" }]
        if {![llength $words]} continue
        set kind [lindex $words 0]
        if {$kind eq "new" && [llength $words] == 2} {
            lappend new [lindex $words 1]
        } elseif {$kind in {spare move} && [llength $words] == 4} {
            lappend pins [concat $words $number]
        } else {
            lappend faults "line $number is not 'new NET', 'spare INSTANCE PIN NET' or 'move INSTANCE PIN NET'"
        }
    }
    if {![llength $pins]} {
        lappend faults "no pin to join"
    }
    report_metal_faults $path $faults
    return [dict create new $new pins $pins]
}

proc report_metal_faults {what faults} {
    if {[llength $faults]} {
        error "metal: $what has [llength $faults] faults:\n  [join $faults "\n  "]"
    }
}

# Every row names an instance and a signal pin that exist. A spare row names a spare cell, and a
# move row a functional input that goes to a new net. New nets must not exist yet, and each pin is
# named once.
proc check_metal_patch {rows spares} {
    set block [ord::get_db_block]
    set faults {}
    set new [dict get $rows new]
    foreach name $new {
        if {[$block findNet $name] ne "NULL"} {
            lappend faults "new net $name already exists"
        }
    }
    if {[llength [lsort -unique $new]] != [llength $new]} {
        lappend faults "a new net is named twice"
    }
    set seen [dict create]
    foreach row [dict get $rows pins] {
        lassign $row kind inst_name pin_name net_name line
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            lappend faults "line $line: no instance $inst_name"
            continue
        }
        set name [$inst getName]
        set spare 0
        foreach pattern $spares {
            if {[string match $pattern $name]} {
                set spare 1
            }
        }
        if {$kind eq "spare" && !$spare} {
            lappend faults "line $line: $name is not a spare cell"
        }
        if {$kind eq "move" && $spare} {
            lappend faults "line $line: $name is a spare cell, give it a spare row"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            lappend faults "line $line: [[$inst getMaster] getName] has no pin $pin_name"
            continue
        }
        if {[$iterm getSigType] in {POWER GROUND}} {
            lappend faults "line $line: $name/$pin_name is a supply pin"
        }
        if {$kind eq "move" && ![$iterm isInputSignal]} {
            lappend faults "line $line: only an input of a functional cell may move, not $name/$pin_name"
        }
        if {$kind eq "move" && $net_name ni $new} {
            lappend faults "line $line: $name/$pin_name may move only to a new net, not $net_name"
        }
        if {$net_name ni $new && [$block findNet $net_name] eq "NULL"} {
            lappend faults "line $line: no net $net_name, and it is not a new one"
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && $net_name ni $new && [$old getName] eq [[$block findNet $net_name] getName]} {
            lappend faults "line $line: $name/$pin_name is on $net_name already"
        }
        if {[dict exists $seen $name/$pin_name]} {
            lappend faults "line $line: $name/$pin_name is named again"
        }
        dict set seen $name/$pin_name $line
    }
    foreach name $new {
        if {[lsearch -exact -index 3 [dict get $rows pins] $name] < 0} {
            lappend faults "new net $name joins no pin"
        }
    }
    report_metal_faults "the spare patch" $faults
    puts "metal: patch of [llength [dict get $rows pins]] pins and [llength $new] new nets checked"
}

# Drivers and loads of a net, by instance/pin or port, and the master of its first driving cell
proc net_pins {net} {
    set drivers {}
    set loads {}
    set master ""
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend drivers $name
            set master [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [$bterm getName]
        } else {
            lappend loads [$bterm getName]
        }
    }
    return [list $drivers $loads $master]
}

# After the edits every touched net has exactly one driver and at least one load. Only a tie may be
# left without a load, and it stays in place, open.
proc check_metal_nets {touched rows} {
    set faults {}
    set open {}
    dict for {name net} $touched {
        lassign [net_pins $net] drivers loads master
        if {[llength $drivers] != 1} {
            lappend faults "$name has [llength $drivers] drivers ([join $drivers {, }])"
            continue
        }
        if {![llength $loads]} {
            if {[string match sg13g2_tie* $master]} {
                lappend open $name
            } else {
                lappend faults "$name drives nothing after the patch"
            }
        }
    }
    report_metal_faults "the patched netlist" $faults
    puts "metal: [dict size $touched] nets touched, each with one driver; ties left open: [expr {[llength $open] ? [join $open {, }] : {none}}]"
}

# Master, place, orientation and status of every instance, fill cells included
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# The stage stops unsaved if the instances, their masters or their places differ in any way.
proc compare_cell_places {before after} {
    set faults {}
    set masters_before [dict create]
    set masters_after [dict create]
    dict for {name place} $before {
        dict incr masters_before [lindex $place 0]
        if {![dict exists $after $name]} {
            lappend faults "$name was removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend faults "$name changed from {$place} to {[dict get $after $name]}"
        }
    }
    dict for {name place} $after {
        dict incr masters_after [lindex $place 0]
        if {![dict exists $before $name]} {
            lappend faults "$name was added"
        }
    }
    dict for {master count} $masters_after {
        set start [expr {[dict exists $masters_before $master] ? [dict get $masters_before $master] : 0}]
        if {$count != $start} {
            lappend faults "$master: $start instances at the start, $count now"
        }
    }
    if {[llength $faults]} {
        error "metal: cells differ from the start, nothing saved:\n  [join [lrange $faults 0 19] "\n  "]"
    }
    puts "metal: [dict size $after] instances of [dict size $masters_after] masters, each in its start place"
}

# The net of every signal pin, by instance/pin
proc pin_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $nets
}

# Only the pins of the patch change net, each to the net that the patch gives.
proc compare_pin_nets {before after rows} {
    set block [ord::get_db_block]
    set wanted [dict create]
    foreach row [dict get $rows pins] {
        lassign $row kind inst_name pin_name net_name
        dict set wanted "[[$block findInst $inst_name] getName]/$pin_name" [[$block findNet $net_name] getName]
    }
    set faults {}
    dict for {pin net} $after {
        set start [expr {[dict exists $before $pin] ? [dict get $before $pin] : "(none)"}]
        if {[dict exists $wanted $pin]} {
            if {$net ne [dict get $wanted $pin]} {
                lappend faults "$pin is on '$net', not on [dict get $wanted $pin]"
            }
        } elseif {$net ne $start} {
            lappend faults "$pin moved from '$start' to '$net' outside the patch"
        }
    }
    if {[llength $faults]} {
        error "metal: connections differ from the patch, nothing saved:\n  [join [lrange $faults 0 19] "\n  "]"
    }
    puts "metal: [dict size $wanted] pins on their new nets, every other pin on its start net"
}
