source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set stage [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "place"}]
read_def $build/$stage.def
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 2.0 $build/$stage.png
