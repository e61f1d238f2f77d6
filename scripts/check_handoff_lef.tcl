# Abstract read back as a placed macro

set lef_file $::env(CHECK_LEF)
set netlist_file $::env(CHECK_NETLIST)
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "check_handoff_lef: ok    $name: $detail"
  } else {
    puts "check_handoff_lef: FAIL  $name: $detail"
    incr ::failures
  }
}

foreach file [list $lef_file $netlist_file] {
  if {![file exists $file]} {
    puts "check_handoff_lef: FAIL  $file is missing"
    exit 1
  }
}

# Die and keep-out of the frozen floorplan (Window buffer plan, Floorplan and RTL freeze), um from the die origin
set die_width 237.60
set die_height 198.72
set keepout {69.20 89.36 89.20 109.36}

# Read the platform's technology and the abstract into a fresh database
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $tech_lef
read_lef $lef_file
set db [ord::get_db]
set master [$db findMaster window_buffer]
if {$master eq "NULL"} {
  puts "check_handoff_lef: FAIL  $lef_file holds no macro window_buffer"
  exit 1
}
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
result macro_class [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
result macro_size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "%.3f x %.3f um, die %.2f x %.2f um" $width $height $die_width $die_height]

# Place the macro in a chip of its own, 50 um in from the origin
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
set offset [expr {round(50 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $offset}] [expr {[$master getHeight] + 2 * $offset}]]
set inst [odb::dbInst_create $block $master u_window_buffer]
$inst setOrient R0
$inst setLocation $offset $offset
$inst setPlacementStatus PLACED
set outline [$inst getBBox]
result placed [expr {[$outline xMin] == $offset && [$outline yMin] == $offset}] \
  [format "u_window_buffer at %.3f %.3f um" [microns [$outline xMin]] [microns [$outline yMin]]]

# Read the ports of the netlist
set ports {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction - high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  if {[string match *endmodule* $line]} break
}
close $handle

# Expected edge of each port, by interface
proc expected_edge {name} {
  if {[regexp {^(refill_|drain_)} $name]} {
    return north
  }
  if {[regexp {^(tap_|writeback_)} $name]} {
    return south
  }
  if {[regexp {^(clk|rst_n|ring_clk|ring_rst_n|ring_in_|ring_out_|scan_)} $name]} {
    return west
  }
  return unknown
}

# Check every signal pin's edge and layer on the placed instance
set pin_names {}
set edge_faults {}
set layer_faults {}
set counts [dict create north 0 south 0 west 0]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend pin_names $name
  set expected [expected_edge $name]
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      set x1 [expr {[$geometry xMin] + $offset}]
      set y1 [expr {[$geometry yMin] + $offset}]
      set x2 [expr {[$geometry xMax] + $offset}]
      set y2 [expr {[$geometry yMax] + $offset}]
      switch $expected {
        north { set on_edge [expr {$y2 == [$outline yMax]}] }
        south { set on_edge [expr {$y1 == [$outline yMin]}] }
        west { set on_edge [expr {$x1 == [$outline xMin]}] }
        default { set on_edge 0 }
      }
      if {!$on_edge} {
        lappend edge_faults "$name ([format "%.3f %.3f" [microns [expr {$x1 - $offset}]] [microns [expr {$y1 - $offset}]]], expected $expected)"
      }
      set layer_ok [expr {$expected in {north south} ? $layer eq "M5" : $layer in {M2 M3 M4 M5 M6 M7}}]
      if {!$layer_ok} {
        lappend layer_faults "$name on $layer"
      }
    }
  }
  if {$expected ne "unknown"} {
    dict incr counts $expected
  }
}
result pin_edges [expr {![llength $edge_faults]}] \
  "[dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west; [llength $edge_faults] off their edge [lrange $edge_faults 0 4]"
result pin_layers [expr {![llength $layer_faults]}] \
  "north and south on M5, west on a signal layer; [llength $layer_faults] faults [lrange $layer_faults 0 4]"
set missing [lmap port $ports { expr {$port in $pin_names ? [continue] : $port} }]
set extra [lmap pin $pin_names { expr {$pin in $ports ? [continue] : $pin} }]
result pins_match_netlist [expr {![llength $missing] && ![llength $extra] && [llength $ports]}] \
  "[llength $ports] netlist ports, [llength $pin_names] signal pins; missing [lrange $missing 0 4], extra [lrange $extra 0 4]"

# Supply pins on M9
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result supply_$name [expr {$layers eq "M9"}] "pin layers: [expr {[llength $layers] ? $layers : "none"}]"
}

# Obstructions: M1 to M7 covered, the keep-out open on M1 to M4 and covered above
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_left keepout_bottom keepout_right keepout_top
set keepout_area [expr {double($keepout_right - $keepout_left) * ($keepout_top - $keepout_bottom)}]
set die_area [expr {double([$master getWidth]) * [$master getHeight]}]
foreach level {1 2 3 4 5 6 7} {
  set layer M$level
  set area 0.0
  set inside 0.0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} continue
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set dx [expr {min([$box xMax], $keepout_right) - max([$box xMin], $keepout_left)}]
    set dy [expr {min([$box yMax], $keepout_top) - max([$box yMin], $keepout_bottom)}]
    if {$dx > 0 && $dy > 0} {
      set inside [expr {$inside + double($dx) * $dy}]
    }
  }
  if {$level <= 4} {
    result obstruction_$layer [expr {$inside == 0 && $area >= 0.98 * ($die_area - $keepout_area)}] \
      [format "%.1f%% of the die outside the keep-out covered, %.1f um2 inside the keep-out" \
        [expr {100 * $area / ($die_area - $keepout_area)}] [expr {$inside / $dbu / $dbu}]]
  } else {
    result obstruction_$layer [expr {$inside >= $keepout_area && $area >= 0.98 * $die_area}] \
      [format "%.1f%% of the die covered, keep-out covered %.1f%%" [expr {100 * $area / $die_area}] [expr {100 * $inside / $keepout_area}]]
  }
}

# Report the verdict
if {$failures} {
  puts "check_handoff_lef: $failures checks failed"
  exit 1
}
puts "check_handoff_lef: PASS"
