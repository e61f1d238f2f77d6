# Keep-out moved off its place

# Rebuild the blockage and the M1 to M4 obstructions 0.72 um east
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set shift [expr {round(0.72 * [$block getDbUnitsPerMicron])}]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions [list [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
foreach entry $obstructions {
  odb::dbObstruction_create $block {*}$entry
}
puts "shift_keepout: [llength $blockages] blockage(s) and [llength $obstructions] obstruction(s) moved by $shift database units"
write_db $::env(CHECK_DB)
