source flow/common.tcl
read_libraries
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

proc scan_twin {master} {
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        return $master
    }
    return [[ord::get_db] findMaster [string map {sg13g2_ sg13g2_s} $name]]
}

# SWAP
# The scan twin has two more pins than the plain flop, so each flop is rebuilt under its own name
# with every connection carried over.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]]} continue
    set twin [scan_twin $master]
    if {$twin eq "NULL" || $twin eq ""} {
        error "[$inst getName]: [$master getName] has no scan twin"
    }
    if {$twin eq $master} {
        foreach pin {SCE SCD} {
            [$inst findITerm $pin] disconnect
        }
        [$inst findITerm SCE] connect $scan_enable
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# Tie cells left without a load after the swap go.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

puts "scan_swap: $swapped flops swapped, $kept already scan flops"
save_stage scan
