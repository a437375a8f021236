source flow/common.tcl

set work $::env(BIST_WORK)
set corner typ_1p20V_25C

# VIEWS
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(BIST_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BIST_SPEF)

# ACTIVITY
# The dump comes from the RTL, so it is matched by name: nets named after an RTL signal take it at
# their driver, and macro pins take the signal of the model port. Other nets are propagated.
set drivers {}
foreach net [get_nets *] {
    dict set drivers [string map {\\ {}} [get_full_name $net]] $net
}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_pins {}
foreach macro $macros {
    set instance [string map {\\ {}} [get_full_name $macro]]
    foreach pin [get_pins -of_objects $macro] {
        dict set macro_pins $instance.[get_property $pin lib_pin_name] $pin
    }
}

set signals 0
set matched_pins 0
set matched_nets 0
set activity [open $::env(BIST_ACTIVITY)]
while {[gets $activity line] >= 0} {
    lassign $line name density duty
    incr signals
    if {[dict exists $macro_pins $name]} {
        set_power_activity -pins [dict get $macro_pins $name] -density $density -duty $duty
        incr matched_pins
    } elseif {[dict exists $drivers $name]} {
        set net [dict get $drivers $name]
        set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ports]} {
            set_power_activity -input_ports $ports -density $density -duty $duty
        }
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        incr matched_nets
    }
}
close $activity
puts "BIST activity: $signals signal bits, $matched_nets on nets, $matched_pins on macro pins"

# POWER
report_power > $work/power.rpt
report_power -format json > $work/power.json
report_power -instances $macros -format json > $work/macro_power.json
puts "BIST power written"

# IR DROP
if {$::env(BIST_IR) eq "1"} {
    analyze_power_grid -net VDD -vsrc $::env(BIST_VSRC) -voltage_file $work/VDD.voltage.csv
    puts "BIST ir done"
}
