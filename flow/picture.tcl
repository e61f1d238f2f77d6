# Window buffer layout picture

source flow/picture_marks.tcl
set database $::env(FLOW_PICTURE_DB)
set picture $::env(FLOW_PICTURE)
set width $::env(FLOW_PICTURE_WIDTH)
read_db $database

# Show cells, SRAMs, pins and blockages, without supply wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Show the signal wiring of a routed block, with fill hidden
if {[info exists ::env(FLOW_PICTURE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
}

# Label the banks and outline the keep-out, in text that scales with the picture
set text_size [expr {max(8, $width / 80)}]
mark_floorplan black $text_size

save_die_picture $picture $width

# Write the congestion estimate as a second picture
if {[info exists ::env(FLOW_CONGESTION_PICTURE)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_die_picture $::env(FLOW_CONGESTION_PICTURE) $width
}
