# Window buffer floorplan

source flow/setup.tcl
source flow/scan.tcl
set out $::env(FLOW_OUT)

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_verilog $out/1_synth.v
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
apply_design_settings

# Swap in scan flops before the core is sized
swap_scan_flops

# Sum cell and SRAM area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at 1.2:1 and the starting utilization
# Height and width snap to 2.16 um and 0.432 um, where the row, site and M4 track grids meet,
# so that SRAMs flush with either core edge keep their pins on tracks.
set utilization $::env(FLOW_UTILIZATION)
set sram_width 16.72
set sram_height 84.0
set channel 15.0
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set height [expr {round(sqrt($core_area / 1.2) / 2.16) * 2.16}]

# Keep at least 8 um between the SRAM rows for the west pins and the ring node.
# A smaller design then runs below the starting utilization, which the floorplan check reports.
set least_height [expr {ceil((2 * $sram_height + 8) / 2.16) * 2.16}]
if {$height < $least_height} {
  puts [format "floorplan: %.2f um is too short for the SRAM rows, using %.2f um" $height $least_height]
  set height $least_height
}
set width [expr {round(1.2 * $height / 0.432) * 0.432}]

# The outline is frozen with the RTL (Window buffer plan, RTL freeze): the sizing above gave this core for
# the netlist of run r09. A later netlist keeps its outline, and its utilization, which the floorplan
# check bounds at 46 +- 1.5%, shows the difference.
puts [format "floorplan: the starting utilization gives a core of %.3f x %.3f um; the frozen core is used" $width $height]
set height 194.40
set width 233.28
set margin 2.16
set core_x [list $margin [expr {$margin + $width}]]
set core_y [list $margin [expr {$margin + $height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" $cell_area $sram_area $width $height]

# Find the SRAMs and sort them into wings by bank index
set wings {west {} east {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {west|east} $name wing] || ![regexp {(\d+)\D*$} $name -> index]} {
    error "floorplan: $name names no wing (west or east) and bank index"
  }
  dict lappend wings $wing [list $index $inst]
}

# Place each wing as two columns of two, lower SRAMs on the south edge and upper ones on the north edge
# Outer column first: positions 0 and 1 are outer lower and upper, 2 and 3 inner lower and upper.
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set lower_y [lindex $core_y 0]
set upper_y [expr {[lindex $core_y 1] - $sram_height}]
set west_columns [list [lindex $core_x 0] [expr {[lindex $core_x 0] + $sram_width + $channel}]]
set east_columns [list [expr {[lindex $core_x 1] - $sram_width}] [expr {[lindex $core_x 1] - 2 * $sram_width - $channel}]]

# Stand banks 8 and 9 back to back at the north edge, 2.16 um apart, around the core's center line
set center [expr {[lindex $core_x 0] + $width / 2}]
set north_pair [list [expr {$center - 1.08 - $sram_width}] [expr {$center + 1.08}]]
foreach wing {west east} {
  set wing_srams [lsort -integer -index 0 [dict get $wings $wing]]
  if {[llength $wing_srams] ni {4 5}} {
    error "floorplan: the $wing wing has [llength $wing_srams] SRAMs"
  }
  set columns [expr {$wing eq "west" ? $west_columns : $east_columns}]
  set orient [expr {$wing eq "west" ? "MY" : "R0"}]
  foreach position {0 1 2 3} {
    set inst [lindex $wing_srams $position 1]
    set x [lindex $columns [expr {$position / 2}]]
    set y [expr {$position % 2 ? $upper_y : $lower_y}]
    place_sram $inst $x $y $orient
  }

  # With ten banks, bank 8 faces the west wing (R0, pins west) and bank 9 the east wing (MY, pins east).
  if {[llength $wing_srams] == 5} {
    set inst [lindex $wing_srams 4 1]
    if {$wing eq "west"} {
      place_sram $inst [lindex $north_pair 0] $upper_y R0
    } else {
      place_sram $inst [lindex $north_pair 1] $upper_y MY
    }
  }
}
set ten_banks [expr {[llength [dict get $wings west]] == 5}]

# Monitor keep-out, 20 x 20 um, centred one third of the block's width from its west edge, at
# mid-height. The block's edges are the die outline, which lies $margin outside the core.
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set keepout_x [expr {$die_width / 3 - 10}]
set keepout_y [expr {$die_height / 2 - 10}]
set keepout [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + 20}] [expr {$keepout_y + 20}]] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Cut the rows at the keep-out, so that no rail or tap enters it
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box yMax] <= $keepout_bottom} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($keepout_left - $row_left) / $site_width}]
  set right_start [expr {$row_left + (($keepout_right - $row_left + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_right - $right_start) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_left [$box yMin] $orient HORIZONTAL $left_sites $site_width
  odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $site_width
}

# Place pins evenly along one edge, in the order given
proc place_edge_pins {ports layer edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($high - $low) / [llength $ports]}]
  set position [expr {$low + $step / 2}]
  foreach port $ports {
    switch $edge {
      west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Refill in the west half and drain in the east half of the north edge, controls at the center
# With ten banks the refill pins end west of bank 8 and the drain pins start east of bank 9,
# so that neither bus runs over the pair to reach its logic.
set west_wing_edge [expr {[lindex $west_columns 1] + $sram_width}]
set east_wing_edge [lindex $east_columns 1]
if {$ten_banks} {
  set refill_end [expr {[lindex $north_pair 0] - 2}]
  set drain_start [expr {[lindex $north_pair 1] + $sram_width + 2}]
} else {
  set refill_end [expr {$center - 1}]
  set drain_start [expr {$center + 1}]
}
place_edge_pins [concat [bus refill_tdata 256] refill_tvalid refill_tlast refill_tready] M5 north \
  [expr {$west_wing_edge + 2}] $refill_end
place_edge_pins [concat drain_tready drain_tvalid drain_tlast [bus drain_tdata 256]] M5 north \
  $drain_start [expr {$east_wing_edge - 2}]

# South edge in point order, each write-back point beside the tap point that it updates (tap point p + 4)
set south_ports {}
for {set point 0} {$point < 16} {incr point} {
  if {$point == 8} {
    lappend south_ports tap_valid {tap_step[0]} {tap_step[1]} writeback_valid
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend south_ports "tap_data\[[expr {32 * $point + $bit}]\]"
    if {$point >= 4 && $point < 12} {
      lappend south_ports "writeback_data\[[expr {32 * ($point - 4) + $bit}]\]"
    }
  }
}
place_edge_pins $south_ports M5 south [expr {$west_wing_edge + 2}] [expr {$east_wing_edge - 2}]

# West edge in the gap between the SRAM rows: scan, ring, clocks and resets
set west_ports [concat [bus scan_in 16] [bus ring_in_data 8] ring_in_frame ring_rst_n ring_clk \
  clk rst_n scan_enable ring_out_frame [bus ring_out_data 8] [bus scan_out 16]]
place_edge_pins $west_ports M4 west [expr {$lower_y + $sram_height + 1}] [expr {$upper_y - 1}]

# Tap cells, with rows cut 2 um around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Power grid
source flow/pdn.tcl

# Report and save
set core_box [$block getCoreArea]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set report [open $out/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height \
  [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts $report [format "cells %.1f um2 with scan flops, SRAMs %.1f um2, utilization %.1f%% with taps" \
  $cell_area $sram_area [expr {100 * $placed_area / ($width * $height)}]]
puts $report [format "keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout { expr {double($value) / $dbu} }]]
close $report
puts [exec cat $out/floorplan.txt]
write_db $out/2_floorplan.odb
