# FLOORPLAN
# Outline fixed at RTL freeze (specification, Floorplan, Outline): die width and height in um. It
# came from a starting utilization of 0.54 at an aspect ratio of 1.5 on the TAPS = 6 netlist.
set die_size {2132.16 1421.28}
set utilization 0.54
set aspect_ratio 1.5
set core_margin_x 10.08
set core_margin_y 11.34
set keepout_share 0.2
# Heights of channels A and B in um. Channel B also takes the BIST controller, the row alignment
# and channel A's words on their way to the streets.
set channel_heights {150.0 187.0}
set south_gap 7.56
set north_gap 7.56
set macro_gap 4.8
# Macro columns stand a street apart, so that wires between the channels and the north band
# cross the rows there (specification, Floorplan).
set street_width 145.9
set west_gap 30.0
set east_gap_min 0.0
set table_gap 10.08
set macro_halo 2.4
# Most distance from an SRAM read pin to the middle of its capture register
set sram_read_reach 40.0
set row_min_width 20.0
set pin_pitch 4.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set signal_layers Metal2-Metal5

# POWER GRID
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set tm1_width 4.0
set tm1_spacing 6.0
set tm1_pitch 60.0
set tm1_entry_pairs 1
set tm2_width 4.0
set tm2_spacing 6.0
set tm2_pitch 60.0
set supply_pins_north {0.15 0.40 0.65}
set supply_pins_south {0.30 0.70}
set supply_pin_length 20.0

# PLACEMENT
set place_density 0.60
set line_store_master RM_IHPSG13_1P_256x48_c2_bm_bist
# Window bank and ring node cells below the north band are held this far, in um, above the
# line-store rows
set window_bank_cells u_line_path.gen_window*
set ring_node_cells u_ring.*
set window_band_offset 10.0

# SPARE CELLS
# Groups in each region (specification, Spare cells): north band, ring node, channels A and B.
set spare_groups {n 15 r 4 a 5 b 6}
set spare_ring_cells u_ring.*
# A group's middle stays this far, in um, inside the core's sides, half a group's width and more
set spare_core_margin 40.0
# Members of a group: name, cell and the tie cell of its inputs. The flop's other pins are joined by
# the flow, and tie_2 is a tie-high.
set spare_members {
    flop sg13g2_sdfrbpq_1 tie_0
    nand2_0 sg13g2_nand2_1 tie_2
    nand2_1 sg13g2_nand2_1 tie_2
    nor2_0 sg13g2_nor2_1 tie_0
    nor2_1 sg13g2_nor2_1 tie_0
    inv_0 sg13g2_inv_1 tie_2
    inv_1 sg13g2_inv_1 tie_2
    mux2 sg13g2_mux2_1 tie_1
    xnor2 sg13g2_xnor2_1 tie_0
    aoi22 sg13g2_a22oi_1 tie_1
    buf sg13g2_buf_4 tie_2
}
set spare_ties {tie_0 sg13g2_tielo tie_1 sg13g2_tielo tie_2 sg13g2_tiehi}
# Timing-driven placement keeps the buffers and sizes of its repair passes up to this overflow
set place_repair_overflow 0
# Timed placement and setup repair give slack beyond the target to area and power (1) or keep it (0)
set spend_slack 0
# Repair also buffers nets into resets and blocks against neighbours that switch (1), which no limit
# of sign-off asks for, or leaves them to the limits alone (0)
set noise_cures 0
# Percent of area that 1% of power is worth to placement and repair; empty leaves the tool's price
set area_per_power {}
# Options of every setup repair, such as -skip_buffering for repair by sizing alone
set setup_repair_options {}
set tie_fanout 8
set tie_span 200.0
# Nets of more loads than this (scan enable, the reset behind its test bypass) are built again as
# trees of at most fanout_tree_size loads a buffer, within fanout_tree_span um at the leaves; 0 keeps
# the trees of repair. The buffers grow by level from the leaves.
set fanout_tree_min 64
set fanout_tree_size 8
set fanout_tree_span 300.0
set fanout_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Trees whose loads are nearly all scan enable and reset pins are built of smaller buffers over a
# wider span. Scan enable is timed only in shift, at 40 ns, and the reset only by recovery against
# one pclk period, so slew within the cells' limit is all that they need (flow notes, Placement).
set fanout_tree_relaxed_pins {SCE RESET_B}
set fanout_tree_relaxed_share 0.95
set fanout_tree_relaxed_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set fanout_tree_relaxed_span 400.0
# Trees are built for nets on timed paths too (1), or only for scan enable and reset nets (0)
set fanout_tree_timed 1
# Later repairs may take the trees' buffers out and size them (0), or keep them (1)
set fanout_tree_keep 1
# Delay cells are kept for hold repair after the clock tree.
set placement_dont_use {sg13g2_dl* sg13g2_sdf* sg13g2_dfrbp* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.3
# Further options of the tree builder, such as the slew its leaves aim at
set clock_tree_options {-max_slew 0.11}
set clock_band_min 20.0
set clock_band_entry 20.0
set clock_gate_cells sg13g2_*lgcp_*
set clock_trunk_layers Metal4-Metal5
set clock_trunk_match 20.0
set clock_balance_band_buffer sg13g2_buf_16
set clock_balance_pin_buffer sg13g2_buf_2
set clock_balance_step 0.08
# An SRAM clock pin this far below the earliest register gets a buffer. The spread bar below counts
# the SRAM pins, and a pin buffer adds about 0.09 ns where the SRAM reads keep over 0.5 ns.
set clock_balance_pin_step 0.0
set clock_balance_rounds 6
set clock_balance_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Most spread over all pclk sinks on the trial route. On the 150 MHz trial the foretold arrivals of
# the band behind the line store channel read up to 0.185 ns earlier than sign-off's, so 0.35 ns
# here keeps sign-off's slow corner at or under 0.55 ns.
set clock_balance_spread 0.35
# Share of the clock-path transition limit that tree nets keep to on the balance step's trial route
set clock_slew_share 0.85
# Most slew at the registers, in ns, that a leaf keeps on the trial route when it goes a size down
set clock_leaf_slew 0.15
# and arrives at least this much, in ns, before the latest pclk sink
set clock_leaf_step 0.1
# Clock cells per rail span between two TopMetal1 stacks, weighted by drive
set clock_spread_weights {sg13g2_buf_16 4 sg13g2_buf_8 2 sg13g2_buf_4 1 sg13g2_buf_2 0.5 sg13g2_*lgcp_* 0.5}
set clock_spread_limit 4
set clock_spread_steps {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8}
set hold_margin 0.1
set fast_hold_margin 0.05
set sram_hold_stages 3
set hold_cells sg13g2_dlygate4sd*

# ROUTING
set route_adjustments {Metal2 0.06 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set detail_layers {Metal1 Metal5}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_repair_margin 10
set routed_repair_margin 15
# Setup slack, in ns, that sizing alone aims for on the global routes
set route_sizing_margin 0.2
# Share of the paths with slack, in percent, whose cells give it to power and area after setup
# repair at global route; 0 leaves them
set power_recovery 0
# Setup slack, in ns, that power recovery leaves on the global routes for the detailed ones
set power_recovery_margin 0.0

# ECO
set eco_slow_cap_scale 1.12
set eco_fast_cap_scale 0.88
set eco_modes {func mbist shift}
# Held at 0 by case analysis in func, which leaves their nets without slew. Limits are repaired
# and checked with them free.
set eco_free_ports {scan_en test_mode scan_in*}
# Percent of each limit kept in hand, against a spread of up to 5% between the stage's view and
# sign-off's (run record ECO correlation with sign-off, Margins)
set eco_cap_margin 5
set eco_slew_margin 5
# Hold slack kept at the fast corner on the extracted wires. The passes after the clock tree keep
# fast_hold_margin on placement estimates only, and routing took up to 86 ps of it at SRAM data pins.
set eco_hold_margin 0.05
# Cells moved along their rows, in um, at the start of the ECO stage, with their nets routed again,
# because sign-off's check of the routes found a Metal1 spacing marker at their pin access that
# the router's own check passes. The layout of release 2.4 had one, at a flop's Q pin, and needed
# a move of 0.96 um.
set marker_moves {}
# Setup slack, in ns, that the ECO stage repairs to where the extracted wires leave less. Its view
# read 0.06 ns under sign-off's on the streets floorplan, and 0.25 keeps sign-off's slack at 150 MHz
# above release 2.1's +0.229 ns.
set eco_setup_margin 0.25
set eco_rounds 3

# METAL-ONLY ECO
# Instances that a spare patch may join, by name
set metal_spares {spare_*}

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_chains_pclk 7
set scan_chains_rclk 1
set scan_length_tolerance 0.05
