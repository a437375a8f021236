source flow/common.tcl

set mode $::env(SPEED_MODE)
set corner $::env(SPEED_CORNER)
set periods $::env(SPEED_PERIODS)
set layout $::env(SPEED_LAYOUT)
set spef $::env(SPEED_SPEF)
set work $::env(SPEED_WORK)
foreach input [list $layout $spef constraints/$mode.sdc] {
    if {![file readable $input]} {
        error "cannot read $input"
    }
}

# Reports go through a file, because output captured in a variable came back empty at times.
proc report_text {args} {
    {*}$args > $::work/report.txt
    set in [open $::work/report.txt]
    set text [read $in]
    close $in
    return $text
}

# LAYOUT AND PARASITICS
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_spef $spef

# The port budgets are taken against the mean clock arrival, which needs the parasitics when the
# constraints are read, and the SPEF is read again after them as sign-off reads it.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $spef

source flow/annotation.tcl
set unannotated [lindex [annotation_gaps] 0]
if {[llength $unannotated]} {
    error "$spef does not cover $layout: [llength $unannotated] unannotated drivers, first [lindex $unannotated 0]"
}

# One row for the worst path of each endpoint that a search finds. The search frees its paths when
# the next one starts, so each is written out before the next.
proc write_endpoints {out period check args} {
    set count 0
    foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint {*}$args] {
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        puts $out [join [list $period $check [format %.6f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}] \
            [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]] \t]
        incr count
    }
    if {!$count} {
        error "no $check paths $args at $period ns"
    }
    return $count
}

set summary [open $work/session_${mode}_$corner.tsv w]
set endpoints [open $work/endpoints_${mode}_$corner.tsv w]
set paths [open $work/paths_${mode}_$corner.rpt w]
puts $summary "kind\tperiod\tname\tvalue\tdetail"
puts $endpoints "period\tcheck\tslack\tstart\tend\tstart_clock\tend_clock"

# SRAM CLOCK TO OUTPUT
# Each macro's A_CLK to A_DOUT arc from its Liberty at the clock slew and output load of this
# layout, without derate, worst pin per macro
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_clocks [get_pins -of_objects $macros -filter "name == A_CLK"]
if {[string match slow* $corner]} {
    foreach macro $macros {
        set name [get_full_name $macro]
        set worst {}
        foreach pin [get_pins $name/A_DOUT*] {
            set text [report_text report_dcalc -from [get_pins $name/A_CLK] -to $pin -max -digits 4]
            set delays [regexp -all -inline {\nDelay = ([0-9.]+)} $text]
            set slews [regexp -all -inline {input_net_transition = ([0-9.]+)} $text]
            set loads [regexp -all -inline {total_output_net_capacitance = ([0-9.]+)} $text]
            if {[llength $delays] != 4 || [llength $slews] < 2 || [llength $loads] < 2} {
                error "cannot read the clock-to-output arc of [get_full_name $pin]:\n$text"
            }
            set delay [expr {max([lindex $delays 1], [lindex $delays 3])}]
            if {$worst eq "" || $delay > [lindex $worst 0]} {
                set worst [list $delay [get_full_name $pin] [lindex $slews 1] [lindex $loads 1] \
                    [lindex $delays 1] [lindex $delays 3]]
            }
        }
        lassign $worst delay pin slew load rise fall
        set detail "[get_property $macro ref_name] $pin rise $rise fall $fall slew $slew load $load"
        puts $summary "sram\t\t$name\t$delay\t$detail"
    }
}

# PERIODS
# Only the pclk period changes, by defining the clock again on its port. Its uncertainty and the
# port delays are read back from the path of every sensor input and pixel output at each period.
foreach period $periods {
    create_clock -name pclk -period $period [get_ports pclk]
    set defined [get_property [get_clocks pclk] period]
    if {abs($defined - $period) > 1e-4} {
        error "pclk has period $defined after it was set to $period"
    }

    # PORT BUDGETS
    foreach port [get_ports {sensor_* out_*}] {
        set name [get_full_name $port]
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set text [report_text report_checks -path_delay max $option $port -digits 4]
        if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*(input|output) external delay} $text -> delay]
                || ![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
            error "no external delay or uncertainty in the path of $name at $period ns:\n$text"
        }
        puts $summary "budget\t$period\t$name\t[expr {abs($delay)}]\tuncertainty [expr {abs($uncertainty)}]"
    }

    # WORST AND TOTAL
    foreach check {max min} {
        puts $summary "wns\t$period\t$check\t[format %.6f [worst_slack -$check]]\t"
        puts $summary "tns\t$period\t$check\t[format %.6f [total_negative_slack -$check]]\t"
    }

    # EVERY ENDPOINT
    # The worst path of each endpoint in each path group, and again from the sensor inputs and the
    # macros alone, whose paths can hide behind a worse one into the same register
    foreach check {max min} {
        set count [write_endpoints $endpoints $period $check]
        incr count [write_endpoints $endpoints $period $check -from [get_ports sensor_*]]
        incr count [write_endpoints $endpoints $period $check -from $macro_clocks]
        puts $summary "paths\t$period\t$check\t$count\t"
    }

    # PATHS FOR THE RECORD
    puts $paths "PERIOD $period"
    puts $paths [report_text report_checks -path_delay max -digits 4 -fields {slew cap}]
    puts $paths [report_text report_checks -path_delay max -digits 4 -from $macros -fields {slew cap}]
    puts $paths [report_text report_checks -path_delay max -digits 4 -to $macros]
    puts $paths [report_text report_checks -path_delay min -digits 4]
}

puts $summary "end\t\t\t\t"
close $summary
close $endpoints
close $paths
puts "speed_study: $mode $corner, periods $periods, worst setup [format %.4f [worst_slack -max]] ns and hold\
    [format %.4f [worst_slack -min]] ns at the last"
