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
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synthesize {*}$options -stages $out/stages

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v
