# Window buffer picture marks

# Label each SRAM with its bank number and outline the monitor keep-out
# Wing bank q is bank 2q in the west wing and 2q + 1 in the east wing.
proc mark_floorplan {text_color size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {![regexp {u_(west|east)_wing\.g_bank\\?\[([0-9]+)\\?\]} [$inst getName] match wing index]} {
      error "picture: SRAM [$inst getName] is in no wing"
    }
    set bank [expr {2 * $index + ($wing eq "east")}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color $text_color -size $size "bank $bank"
    incr banks
  }

  # Draw the keep-out's outline with rulers, which stay on top of the M5 to M7 wiring that hides the blockage
  set keepouts 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    gui::add_ruler $x0 $y0 $x1 $y0 "" "" 0
    gui::add_ruler $x1 $y0 $x1 $y1 "" "" 0
    gui::add_ruler $x1 $y1 $x0 $y1 "" "" 0
    gui::add_ruler $x0 $y1 $x0 $y0 "" "" 0
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -color white -size [expr {max(6, $size * 2 / 3)}] "keep-out"
    incr keepouts
  }

  if {$banks == 0 || $keepouts == 0} {
    error "picture: found $banks SRAMs and $keepouts keep-outs"
  }
  puts "picture: $banks SRAMs labelled, $keepouts keep-out outlined"
}

# Write the die, and a strip below it when a legend needs one, at the requested width
# The area is given because a GUI that has never been shown has no window size to draw into.
# save_image only warns when it cannot write, so the file is checked here.
proc save_die_picture {path width {strip 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu) - $strip}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  file delete $path
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / $width}] $path
  if {![file exists $path]} {
    error "picture: $path was not written"
  }
  puts "picture: $path"
}
