# Layout picture

source [file join [file dirname [info script]] pnr_common.tcl]
set stage 3_place
if {[info exists ::env(PNR_IMAGE_STAGE)] && $::env(PNR_IMAGE_STAGE) ne ""} {
  set stage $::env(PNR_IMAGE_STAGE)
}
open_stage $stage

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

# Draw the clusters as outlines at the bank, and at the final stage show
# the routing and supply layers
if {$level eq "spadefish_corr"} {
  gui::set_display_controls "Layers/*" visible false
}
if {$stage eq "6_final"} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# Save about 800 pixels wide
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]] -width 800 $::env(PNR_IMAGE)
exit
