set work $::env(BIST_WORK)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner typ_1p20V_25C
set_thread_count $::env(BIST_THREADS)

# VIEWS
set masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
# The platform's Liberty, which sign-off's power check reads
set liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $liberty_dir/sg13g2_stdcell_$corner.lib
foreach master $masters {
    read_liberty $liberty_dir/${master}_$corner.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(BIST_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BIST_SPEF)

# NAMES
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

# WINDOWS
foreach window $::env(BIST_WINDOWS) {
    set signals 0
    set matched_pins 0
    set matched_nets 0
    set activity [open $work/$window.activity]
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
    set pin_count [dict size $macro_pins]
    puts "BIST activity $window: $signals signal bits, $matched_nets on nets, $matched_pins of $pin_count macro pins"

    report_power -digits 4 > $work/$window.power.rpt
    report_power -digits 6 -format json > $work/$window.power.json
    report_power -instances $macros -digits 6 -format json > $work/$window.timer_macros.json

    # Macros take the power priced from their pin states, the cells keep the timer's.
    set priced [open $work/$window.macros]
    while {[gets $priced line] >= 0} {
        lassign $line instance watts
        set_pdnsim_inst_power -inst $instance -power $watts
    }
    close $priced

    foreach net {VDD VSS} {
        puts "BIST ir $window $net"
        analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$window.$net.csv
    }
}
puts "BIST power done"
