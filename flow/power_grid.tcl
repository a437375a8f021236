source flow/common.tcl
source flow/checks.tcl
read_libraries
read_db $build/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top straps are centred in the core, so the outermost pairs run close to the north and south
# edges, where the supply pins sit.
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set tm1_pair [expr {2 * $tm1_width + $tm1_spacing}]
set tm2_pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm1_room [expr {$core_x1 - $core_x0 - $tm1_pair}]
set tm2_room [expr {$core_y1 - $core_y0 - $tm2_pair}]
set tm1_offset [expr {($tm1_room - floor($tm1_room / $tm1_pitch) * $tm1_pitch) / 2}]
set tm2_offset [expr {($tm2_room - floor($tm2_room / $tm2_pitch) * $tm2_pitch) / 2}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $tm2_offset
# An extra pair halfway between the first two, over the west macro column, halves the rail spans
# at the mouths of the channels, where the sensor inputs and the clock trunks enter. It was placed
# for trunk drivers that stood further east on the first floorplan.
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset [expr {$tm1_offset + $tm1_pitch / 2}] -number_of_straps $tm1_entry_pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps cross the macros' Metal4 supply pins. VDD! covers the lower part of the macro and
# VDDARRAY! the upper part, so the strap pitch puts VDD straps over both.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# Each rail is fed at five TopMetal2 taps, on the outermost strap of its net at the north and
# south edges. VSS sits on the strap next to VDD, at the same place along the edge.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
# Pins are snapped to the 5 nm manufacturing grid, which the kit's rules check on TopMetal2 pins too.
set grid [[ord::get_db_tech] getManufacturingGrid]
set layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
            lappend straps [list [$sbox yMin] [$sbox yMax]]
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach {edge fractions} [list north $supply_pins_north south $supply_pins_south] {
        lassign [expr {$edge eq "north" ? [lindex $straps end] : [lindex $straps 0]}] y0 y1
        foreach fraction $fractions {
            set middle [expr {round($fraction * $die_width * $dbu / $grid) * $grid}]
            set half [expr {round($supply_pin_length * $dbu / 2)}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [expr {$middle - $half}] $y0 [expr {$middle + $half}] $y1
            $bpin setPlacementStatus FIRM
        }
    }
}

check_supplies
save_stage power_grid
