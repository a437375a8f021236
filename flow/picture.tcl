source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set stage [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "place"}]
read_def $build/$stage.def
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Microns per pixel. A small picture for the records takes about 4.
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 2.0}]
set picture [expr {[info exists ::env(FLOW_PICTURE_FILE)] ? $::env(FLOW_PICTURE_FILE) : "$build/$stage.png"}]
save_image -resolution $resolution $picture
