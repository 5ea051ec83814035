# Placement density and global-route congestion of a placed layout, as pictures

source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_def $::env(PICTURE_DEF)
set_layers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Regions" visible true

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [um [$die xMax]] [um [$die yMax]]]
foreach {map picture} [list Placement $::env(DENSITY_PICTURE) Routing $::env(CONGESTION_PICTURE)] {
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_heatmap $map rebuild
  gui::set_display_controls "Heat Maps/$map*" visible true
  save_image -area $area -width 400 $picture
}
