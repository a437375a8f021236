source flow/common.tcl
source flow/checks.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/final.def

# The cells that the ECO added, and the nets they drive, are highlighted in yellow over the layout.
set names [split [string trim [read [open $build/eco_added.txt]]] \n]
set block [ord::get_db_block]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: no cell $name in $build/final.def"
    }
    gui::highlight_inst $name 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            gui::highlight_net [[$iterm getNet] getName] 1
        }
    }
}
set die [box_microns [$block getDieArea]]
save_image -area $die -width 900 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
    $build/eco_added.png
puts "eco_picture: [llength $names] added cells marked"
