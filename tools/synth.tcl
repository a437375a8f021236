set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The platform's cell Liberty, which layout and sign-off read too. The SRAM views are the kit's,
# whose tables equal the platform's and whose output load limit is written as a plain number.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELL CHOICE
# Flops are swapped for their scan twins after the floorplan, so only the plain flop with the
# cheapest twin (dfrbpq) is offered. Delay cells are left to hold repair in layout.
set_dont_use {
    sg13g2_sdfrbp* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# With keep, every register of the RTL keeps its own flop; with free, registers that are constant,
# equal or complementary from reset on are dropped or joined. Polarity is kept either way, so the
# netlist pairs with the RTL register by register in the equivalence checks.
set registers [expr {[info exists ::env(SYNTH_REGISTERS)] ? $::env(SYNTH_REGISTERS) : "keep"}]
set_register_policy $registers
if {$registers eq "keep"} {
    set_keep_registers
}
set_design_rules -same_polarity

# UNITS BUILT APART
# With SYNTH_UNITS apart these modules are mapped each on its own and the netlist is flattened when
# it is written. A flat build is one draw over the whole design, so moving the sensor port register
# moved u_blend by 111 cells and u_mapper1 by 155, as another seed does. The mappers and the
# sequencer stay flat inside stw_line_path because their paths cross between them. The ring,
# register file and synchronizers stay in the flat top, as the crossing constraints name their
# registers. The head builds flat, since the netlist built apart placed with 5% more wire and did
# not route.
set units [expr {[info exists ::env(SYNTH_UNITS)] ? $::env(SYNTH_UNITS) : "flat"}]
if {$units eq "apart"} {
    set_keep_hierarchy -ports {
        stw_line_path stw_memory_side stw_sensor_in stw_row_align stw_line_store stw_phase_table
        stw_mbist stw_tap_select stw_fir
    }
} elseif {$units ne "flat"} {
    error "SYNTH_UNITS is $units, not apart or flat"
}

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A constraint that fails is only a warning (SDC-002) here. A missing or unknown speed grade leaves
# pclk undefined, and the run would go on untimed, so it stops unless both clocks exist.
foreach clock {pclk rclk} {
    if {![llength [get_clocks -quiet $clock]]} {
        error "$::env(SYNTH_SDC) defines no clock $clock, see the SDC-002 warnings above"
    }
}
puts [format "synth: pclk period %.3f ns" [get_property [get_clocks pclk] period]]

# Every clock gate of the RTL stays, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synthesize {*}$options -stages $out/stages

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist -flat $out/synth.v

# NAMES
# The flat netlist names the made-up cells and nets of a module built apart by the module's path
# (u_line_path.gen_lane[0].u_fir._0012_). They are numbered on after the top's own (_12345_), the
# form that layout and the checks know.
set handle [open $out/synth.v]
set text [read $handle]
close $handle
set next 0
foreach {- number} [regexp -all -inline {[\s(,{]_(\d+)_[\s),}]} $text] {
    set next [expr {max($next, [scan $number %d] + 1)}]
}
set names [dict create]
set pieces {}
set start 0
foreach range [regexp -all -indices -inline {\\[^\s]+\._\d+_ } $text] {
    lassign $range first last
    set name [string range $text $first $last]
    if {![dict exists $names $name]} {
        dict set names $name "_[incr next]_ "
    }
    lappend pieces [string range $text $start [expr {$first - 1}]] [dict get $names $name]
    set start [expr {$last + 1}]
}
lappend pieces [string range $text $start end]
set handle [open $out/synth.v w]
puts -nonewline $handle [join $pieces ""]
close $handle
puts "synth: [dict size $names] names of units built apart numbered on"
