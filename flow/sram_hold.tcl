# The net that logic drives, reached from a pin back through repair buffers and inverters, and
# the load on that net that leads to the pin
proc net_root {iterm} {
    set branch $iterm
    set net [$iterm getNet]
    while 1 {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        set branch [$inst findITerm A]
        set net [$branch getNet]
    }
    return [list $net $branch]
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc worst_hold {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]
}

# MACRO INPUTS BY ROOT
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        set pin [sta_pin $iterm]
        if {![string is double -strict [get_property $pin slack_min]]} continue
        lassign [net_root $iterm] root branch
        dict update roots $root entry {
            dict lappend entry pins $pin
            dict lappend entry branches $branch
        }
    }
}

# DELAY AT THE ROOT
# A bus that fans out to several macros gets one delay chain ahead of the fan-out, sized for its
# worst macro pin, instead of one chain for each macro.
set inserted 0
set fixed 0
dict for {root entry} $roots {
    set pins [dict get $entry pins]
    set branches [lsort -unique [dict get $entry branches]]
    set loads [lmap branch $branches { sta_pin $branch }]
    set worst [worst_hold $pins]
    if {$worst >= $hold_margin} continue
    for {set stage 0} {$stage < $sram_hold_stages && $worst < $hold_margin} {incr stage} {
        set needed [expr {$hold_margin - $worst}]
        set cell [expr {$needed > 0.5 ? "sg13g2_dlygate4sd3_1" : $needed > 0.25 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name hold_sram \
            -net_name hold_sram_net]
        set loads [get_pins -of_objects $buffer -filter "direction == input"]
        incr inserted
        set worst [worst_hold $pins]
    }
    incr fixed
}
estimate_parasitics -placement
puts "sram_hold: $inserted delay cells at the roots of $fixed of [dict size $roots] nets into macros"
