# Damaged placed database for the flow checks

# Move one SRAM onto its neighbour and cut one cell's ground pin
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set first [lindex $srams 0]
set second [lindex $srams 1]
set location [$second getLocation]
$first setPlacementStatus PLACED
$first setLocation [expr {[lindex $location 0] + 100}] [expr {[lindex $location 1] + 100}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm disconnect
      break
    }
  }
  break
}
write_db $::env(CHECK_DB)
