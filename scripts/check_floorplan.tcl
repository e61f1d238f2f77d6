# Floorplan and scan check

set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set placed_file [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$out/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(FLOW_CHECK_FLOORPLAN_DB)] ? $::env(FLOW_CHECK_FLOORPLAN_DB) : "$out/2_floorplan.odb"}]
set chain_file [expr {[info exists ::env(FLOW_CHECK_CHAINS)] ? $::env(FLOW_CHECK_CHAINS) : "$out/scan_chains.txt"}]
set banks [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 10}]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "check_floorplan: ok    $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# List a routed wire as segments {level x1 y1 x2 y2}, each via as a point on both its layers
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous]} {
        lappend segments [concat [[$decoder getLayer] getRoutingLevel] $previous $point]
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && [llength $previous]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend segments [concat [$layer getRoutingLevel] $previous $previous]
      }
    }
  }
  return $segments
}

# Follow a net back through buffers, inverters and clock gates to its source pin or port
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {none}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [string match SDFH* $master]} {
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none}
}

# Loads of a net seen through buffers and inverters: scan inputs and scan outputs
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        }
        continue
      }
      set inputs 0
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$inputs == 1 && $output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

# Read the floorplan and the placed design
foreach file [list $floorplan_file $placed_file $chain_file] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL  $file is missing"
    exit 1
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts "check_floorplan: $placed_file, core [format %.3f $core_width] x [format %.3f $core_height] um"

# Outline
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - 1.2) <= 0.01}] [format "core aspect %.3f, target 1.2 wider east-west" $aspect]

# Utilization at the floorplan and the flow's setting
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100 * $used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
result utilization [expr {abs($utilization - 46) <= 1.5}] [format "%.1f%% at the floorplan (cells, taps and SRAMs), target 46%%" $utilization]
set setting [exec grep -E {^FLOW_UTILIZATION \?=} flow/flow.mk]
result utilization_setting [string match {*= 0.46} $setting] $setting

# SRAM wings, orientation and edges
# The last number in an SRAM's name is its place in the wing, and place 4 is bank 8 (west) or 9 (east).
set srams {west {} east {}}
set north_pair {}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  incr sram_count
  set name [$inst getName]
  if {![regexp {west|east} $name wing] || ![regexp {(\d+)\D*$} $name -> index]} {
    result sram_wing 0 "$name names no wing and place"
    continue
  }
  if {$index == 4} {
    dict set north_pair $wing $inst
  } else {
    dict lappend srams $wing $inst
  }
}
result sram_count [expr {$sram_count == $banks}] "$sram_count SRAMs for $banks banks"

# Find which side of an SRAM its signal pins are on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
set inner_edges {}
foreach wing {west east} {
  set orient [expr {$wing eq "west" ? "MY" : "R0"}]
  set facing [expr {$wing eq "west" ? "east" : "west"}]
  set columns {}
  foreach inst [dict get $srams $wing] {
    set box [$inst getBBox]
    set name [$inst getName]
    set half [expr {[$box xMax] <= $core_center ? "west" : ([$box xMin] >= $core_center ? "east" : "center")}]
    result sram_side [expr {$half eq $wing}] "$name in the $half half"
    result sram_orient [expr {[$inst getOrient] eq $orient}] "$name [$inst getOrient], expected $orient"
    set side [pin_side $inst]
    result sram_pins [expr {$side eq $facing}] "$name pins on its $side edge, towards the center"
    set flush [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
    result sram_edge $flush "$name flush with the [expr {[$box yMin] == [$core yMin] ? "south" : "north"}] core edge"
    dict lappend columns [$box xMin] $inst
  }
  set lefts [lsort -integer [dict keys $columns]]
  result sram_columns [expr {[llength $lefts] == 2}] "$wing wing in [llength $lefts] columns, at most two"
  if {[llength $lefts] != 2} continue
  set sram_width [[[lindex [dict get $columns [lindex $lefts 0]] 0] getMaster] getWidth]
  if {$wing eq "west"} {
    result outer_column [expr {[lindex $lefts 0] == [$core xMin]}] "west outer column at x [microns [lindex $lefts 0]], core edge [microns [$core xMin]]"
    dict set inner_edges west [expr {[lindex $lefts 1] + $sram_width}]
  } else {
    result outer_column [expr {[lindex $lefts 1] + $sram_width == [$core xMax]}] "east outer column ends at x [microns [expr {[lindex $lefts 1] + $sram_width}]], core edge [microns [$core xMax]]"
    dict set inner_edges east [lindex $lefts 0]
  }
  set channel [microns [expr {[lindex $lefts 1] - [lindex $lefts 0] - $sram_width}]]
  result channel [expr {abs($channel - 15) < 0.01}] "$wing channel [format %.3f $channel] um, target 15"
  foreach left $lefts {
    set boxes [lsort -integer -index 0 [lmap inst [dict get $columns $left] { list [[$inst getBBox] yMin] [$inst getBBox] }]]
    set lower [lindex $boxes 0 1]
    set upper [lindex $boxes end 1]
    set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
    result mid_gap [expr {[llength $boxes] == 2 && $gap >= 8}] "$wing column at x [microns $left]: [llength $boxes] SRAMs, gap [format %.3f $gap] um, at least 8"
  }
}

# Banks 8 and 9 side by side at the north edge between the wings, each facing its own wing
set pair_faults {}
if {$banks == 10} {
  if {[dict size $north_pair] != 2 || [dict size $inner_edges] != 2} {
    lappend pair_faults "banks 8 and 9 or a wing's inner column not found"
  } else {
    set west_box [[dict get $north_pair west] getBBox]
    set east_box [[dict get $north_pair east] getBBox]
    foreach {wing orient} {west R0 east MY} {
      set inst [dict get $north_pair $wing]
      if {[$inst getOrient] ne $orient} {
        lappend pair_faults "[$inst getName] [$inst getOrient], expected $orient"
      }
      if {[pin_side $inst] ne $wing} {
        lappend pair_faults "[$inst getName] pins face [pin_side $inst]"
      }
      if {[[$inst getBBox] yMax] != [$core yMax]} {
        lappend pair_faults "[$inst getName] not flush with the north core edge"
      }
    }
    if {[$west_box yMin] != [$east_box yMin] || [$west_box xMax] > [$east_box xMin] ||
        [microns [expr {[$east_box xMin] - [$west_box xMax]}]] > 5} {
      lappend pair_faults "not side by side, bank 8 west of bank 9"
    }
    if {[microns [expr {[$west_box xMin] - [dict get $inner_edges west]}]] < 13 ||
        [microns [expr {[dict get $inner_edges east] - [$east_box xMax]}]] < 13} {
      lappend pair_faults "less than a 13 um logic strip between the pair and a wing"
    }
  }
} elseif {[dict size $north_pair] != 0} {
  lappend pair_faults "[dict size $north_pair] north SRAMs with $banks banks"
}
result north_pair [expr {[llength $pair_faults] == 0}] "[dict size $north_pair] SRAMs, [llength $pair_faults] faults [lrange $pair_faults 0 3]"

# Monitor keep-out
# The target is taken from the die outline: the requirements place the keep-out's centre one third
# of the block's width from its west edge, at mid-height.
set keepout_x [expr {[microns [$die xMin]] + [microns [$die dx]] / 3}]
set keepout_y [expr {[microns [$die yMin]] + [microns [$die dy]] / 2}]
set found {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} continue
  lappend found $box
}
result keepout_blockage [expr {[llength $found] == 1}] "[llength $found] hard placement blockage(s), expected 1"
if {[llength $found] == 1} {
  set box [lindex $found 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set center_x [microns [expr {($x1 + $x2) / 2.0}]]
  set center_y [microns [expr {($y1 + $y2) / 2.0}]]
  result keepout_place [expr {abs([microns [expr {$x2 - $x1}]] - 20) < 0.01 && abs([microns [expr {$y2 - $y1}]] - 20) < 0.01 &&
    abs($center_x - $keepout_x) < 0.01 && abs($center_y - $keepout_y) < 0.01}] \
    [format "%.3f x %.3f um centered at (%.3f, %.3f), target 20 x 20 at (%.3f, %.3f)" \
      [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] $center_x $center_y $keepout_x $keepout_y]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders [$inst getName]
    }
  }
  result keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      incr rows
    }
  }
  result keepout_rows [expr {$rows == 0}] "$rows rows cross it"
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[[$obstruction_box getTechLayer] getName] eq $layer && [$obstruction_box xMin] <= $x1 && [$obstruction_box yMin] <= $y1 &&
          [$obstruction_box xMax] >= $x2 && [$obstruction_box yMax] >= $y2} {
        set covered 1
      }
    }
    result keepout_obstruction $covered "routing obstruction on $layer over the keep-out"
  }
  set supply_shapes 0
  set signal_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layer [$via getBottomLayer]
        } else {
          set layer [$sbox getTechLayer]
        }
        if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 4 && [overlaps $sbox $x1 $y1 $x2 $y2]} {
          incr supply_shapes
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [wire_segments $wire] {
      lassign $segment level ax ay bx by
      if {$level <= 4 && min($ax, $bx) < $x2 && max($ax, $bx) > $x1 && min($ay, $by) < $y2 && max($ay, $by) > $y1} {
        incr signal_shapes
      }
    }
  }
  result keepout_wiring [expr {$supply_shapes + $signal_shapes == 0}] "$supply_shapes supply and $signal_shapes signal shapes on M1 to M4 inside"
}

# Pin sides per port group
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {}
set positions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box NULL
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
  }
  if {$box eq "NULL"} {
    dict set sides $name none
    continue
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  dict set sides $name $side
  dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
set groups {
  north {refill_* drain_*}
  south {tap_* writeback_*}
  west {ring_* clk rst_n scan_enable scan_in* scan_out*}
}
set misplaced {}
dict for {name side} $sides {
  set expected none
  dict for {edge patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side, expected $expected"
  }
  if {[string match refill_* $name] && [dict get $positions $name] >= $die_center} {
    lappend misplaced "$name in the east half"
  }
  if {[string match drain_* $name] && [dict get $positions $name] <= $die_center} {
    lappend misplaced "$name in the west half"
  }
  if {[dict size $north_pair] == 2} {
    if {[string match refill_* $name] && [dict get $positions $name] >= [[[dict get $north_pair west] getBBox] xMin]} {
      lappend misplaced "$name not west of bank 8"
    }
    if {[string match drain_* $name] && [dict get $positions $name] <= [[[dict get $north_pair east] getBBox] xMax]} {
      lappend misplaced "$name not east of bank 9"
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[dict size $sides] ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# South pins in point order, each write-back point within the tap point that it updates
set starts {}
for {set point 0} {$point < 16} {incr point} {
  set xs {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend xs [dict get $positions "tap_data\[[expr {32 * $point + $bit}]\]"]
  }
  lappend starts [tcl::mathfunc::min {*}$xs]
}
lappend starts [$die xMax]
set order_faults {}
for {set point 0} {$point < 16} {incr point} {
  set low [lindex $starts $point]
  set high [lindex $starts [expr {$point + 1}]]
  if {$high <= $low} {
    lappend order_faults "tap point [expr {$point + 1}] starts west of point $point"
  }
  if {$point < 4 || $point >= 12} continue
  for {set bit 0} {$bit < 32} {incr bit} {
    set x [dict get $positions "writeback_data\[[expr {32 * ($point - 4) + $bit}]\]"]
    if {$x < $low || $x >= $high} {
      lappend order_faults "write-back point [expr {$point - 4}] bit $bit outside tap point $point"
    }
  }
}
result south_order [expr {[llength $order_faults] == 0}] "[llength $order_faults] faults [lrange $order_faults 0 3]"

# Routing layers: the flow's settings and the wiring
set layer_settings [split [string trim [exec grep -h -o {set_routing_layers.*} {*}[glob flow/*.tcl]]] "\n"]
set bad_settings [lsearch -all -inline -regexp $layer_settings {M[89]}]
result layer_settings [expr {[llength $layer_settings] > 0 && [llength $bad_settings] == 0}] "[llength $layer_settings] set_routing_layers lines, none above M7"
set high_signal 0
set high_supply_other 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    foreach segment [wire_segments $wire] {
      if {[lindex $segment 0] > 7} {
        incr high_signal
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7 && !$supply} {
        incr high_supply_other
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_signal
      }
    }
  }
}
result signal_layers [expr {$high_signal == 0}] "$high_signal signal shapes or pins above M7"
result supply_layers [expr {$high_supply_other == 0}] "$high_supply_other non-supply special shapes on M8 or M9"

# Supply pins
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
    }
  }
}
result supply_pins [expr {$open_supply == 0}] "$open_supply cell supply pins off VDD or VSS"

# Scan flops, enables and domains
set ring_flops {}
set core_flops {}
set enable_faults 0
set clock_faults 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
  if {![string match SDFH* $master]} continue
  set clock [source_of [[$inst findITerm CLK] getNet]]
  switch $clock {
    {port ring_clk} { dict set ring_flops $inst 1 }
    {port clk} { dict set core_flops $inst 1 }
    default { incr clock_faults }
  }
  if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_enable}} {
    incr enable_faults
  }
}
result plain_flops [expr {$plain_flops == 0}] "$plain_flops flops without a scan twin"
result scan_clocks [expr {$clock_faults == 0}] "[dict size $core_flops] clk and [dict size $ring_flops] ring_clk scan flops, $clock_faults on neither clock"
result scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops with SE not on scan_enable"

# Chains, traced from scan_in to scan_out
set listed [split [string trim [exec cat $chain_file]] "\n"]
set on_chain {}
for {set index 0} {$index < 16} {incr index} {
  set domain [expr {$index == 15 ? $ring_flops : $core_flops}]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set order {}
  set fault ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        set fault "ends on $object"
      }
      break
    }
    if {[dict exists $on_chain $object]} {
      set fault "[$object getName] is on two chains"
      break
    }
    dict set on_chain $object $index
    if {![dict exists $domain $object]} {
      set fault "[$object getName] is clocked by the other domain"
      break
    }
    lappend order $object
    set net [[$object findITerm QN] getNet]
  }
  if {$net eq "NULL" && $fault eq ""} {
    set fault "open after [llength $order] flops"
  }
  if {$fault eq "" && [llength $order] > 0} {
    set last [lindex $order end]
    set source [source_of [[$last findITerm D] getNet]]
    lassign $source kind object
    set first_stage [expr {($kind eq "port" && $object in {rst_n ring_rst_n}) ||
      ($kind eq "cell" && [string match SDFH* [[$object getMaster] getName]] && [dict exists $domain $object] == 0)}]
    if {$first_stage} {
      set fault "ends on the first stage of a synchronizer, [$last getName]"
    }
  }
  set header [lsearch -inline -regexp $listed "^chain $index "]
  set start [lsearch -regexp $listed "^chain $index "]
  set described [lrange $listed [expr {$start + 1}] [expr {$start + [lindex $header 5]}]]
  set traced [lmap flop $order { string map {\\ ""} [$flop getName] }]
  if {$fault eq "" && $described ne $traced} {
    set fault "differs from the chain description"
  }
  result chain_$index [expr {$fault eq ""}] "[llength $order] flops[expr {$fault eq "" ? "" : ", $fault"}]"
}
set off_chain [expr {[dict size $core_flops] + [dict size $ring_flops] - [dict size $on_chain]}]
result chain_cover [expr {$off_chain == 0}] "$off_chain scan flops on no chain"

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
