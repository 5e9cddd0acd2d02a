# Placement picture

source [file join [file dirname [info script]] pnr_common.tcl]
open_stage 3_place

# Show cells, macros, blockages and pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Draw the clusters as outlines at the bank
if {$level eq "spadefish_corr"} {
  gui::set_display_controls "Layers/*" visible false
}

# Save about 800 pixels wide
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]] -width 800 $::env(PNR_IMAGE)
exit
