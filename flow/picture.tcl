# Window buffer layout picture

set database $::env(FLOW_PICTURE_DB)
set picture $::env(FLOW_PICTURE)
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
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Show the signal wiring of a routed block, with fill hidden
if {[info exists ::env(FLOW_PICTURE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
}

# Write the die at about 800 pixels across
# The area is given because a GUI that has never been shown has no window size to draw into.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 800}]
save_image -area $area -resolution $resolution $picture
puts "picture: $picture"

# Write the congestion estimate as a second picture
if {[info exists ::env(FLOW_CONGESTION_PICTURE)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -area $area -resolution $resolution $::env(FLOW_CONGESTION_PICTURE)
  puts "picture: $::env(FLOW_CONGESTION_PICTURE)"
}
