# Window buffer congestion picture

source flow/picture_marks.tcl
set picture $::env(FLOW_PICTURE)
set width $::env(FLOW_PICTURE_WIDTH)
read_db $::env(FLOW_PICTURE_DB)
set block [ord::get_db_block]

# Sum capacity, usage and overflow by layer over the global router's gcell grid
# The router stores blocked tracks as used, so usage here includes the power straps and the SRAM obstructions.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: the database has no gcell grid, so it was never globally routed"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
puts [format "congestion: %d x %d gcells" $columns $rows]
puts [format "congestion: %-6s %10s %10s %7s %9s %12s" layer capacity usage usage% overflow "gcells over"]
set total_capacity 0
set total_overflow 0
set total_over_cells 0
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  set capacity 0
  set usage 0
  set overflow 0
  set over_cells 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set cell_capacity [$grid getCapacity $layer $x $y]
      set cell_usage [$grid getUsage $layer $x $y]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
        incr over_cells
      }
    }
  }
  if {$capacity == 0} continue
  puts [format "congestion: %-6s %10.0f %10.0f %6.1f%% %9.0f %12d" [$layer getName] $capacity $usage \
    [expr {100.0 * $usage / $capacity}] $overflow $over_cells]
  set total_capacity [expr {$total_capacity + $capacity}]
  set total_overflow [expr {$total_overflow + $overflow}]
  incr total_over_cells $over_cells
}
if {$total_capacity == 0} {
  error "congestion: the gcell grid holds no capacity, so the database was never globally routed"
}
puts [format "congestion: overflow %.0f in %d layer gcells" $total_overflow $total_over_cells]

# Show the congestion map over the cells and SRAMs
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

mark_floorplan white [expr {max(8, $width / 80)}]
save_die_picture $picture $width
