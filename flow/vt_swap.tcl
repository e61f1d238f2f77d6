# Window buffer setup touch-up by Vt swap
#
# Rerouting the ECO's changes moves wires near the repaired paths, so a few picoseconds of setup can be
# lost again in the whole detailed route (run r12: -0.7 ps at one endpoint). This stage swaps LVT cells
# on the failing paths to their SLVT twins, whose pins have the same shapes, so no cell moves and no wire
# changes. It stops with an error if a swap would cost hold at the fast corner or the margin is not met.

source flow/setup.tcl
source flow/report.tcl
set out $::env(FLOW_OUT)

# Read the design after the ECO's route
read_db $out/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
apply_design_settings
set block [ord::get_db_block]
set db [ord::get_db]

# Time on the parasitics that the ECO's route extracted
read_spef -corner slow $out/5_3_eco.spef
read_spef -corner fast $out/5_3_eco.spef
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
puts [format "vt swap: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Pin shapes of a master, as a sorted list
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The SLVT twin of an LVT master, if it is allowed and has the same size and pin shapes
proc slvt_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return ""
  }
  set twin_name [string range $name 0 end-1]SL
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $twin_name]} {
      return ""
    }
  }
  set twin [$::db findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  if {[pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

# Swap the LVT cells on the worst path, one round at a time, until it clears the margin
# The margin covers the small difference between this extraction and sign-off's.
set margin_ps $::env(FLOW_VT_SWAP_MARGIN_PS)
set swapped {}
for {set round 1} {$round <= 20} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set slack [sta::time_sta_ui [$path_end slack]]
  set endpoint [get_full_name [$path_end pin]]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} break
    if {[$pin is_driver]} {
      lappend drivers [get_full_name [$pin instance]]
    }
  }
  if {$slack >= $margin_ps} {
    break
  }
  # Walk the data path back from the endpoint and stop at the launching register or port, so that no
  # register or clock buffer is swapped
  set round_swaps {}
  foreach name $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set old [$inst getMaster]
    set twin [slvt_twin $old]
    if {$twin eq ""} continue
    $inst swapMaster $twin
    lappend round_swaps [list $inst $old]
  }
  if {[llength $round_swaps] == 0} {
    error [format "vt swap: the worst path (%.1f ps, %s) has no LVT cell left to swap" $slack $endpoint]
  }

  # Undo a round that costs hold, and stop
  set hold [worst_slack -min -corner fast]
  if {$hold < min(0.0, $hold_before)} {
    foreach swap $round_swaps {
      lassign $swap inst old
      $inst swapMaster $old
    }
    error [format "vt swap: round %d would leave hold at %.1f ps" $round $hold]
  }
  puts [format "vt swap: round %d, %d cells on the path to %s (%.1f ps)" $round [llength $round_swaps] $endpoint $slack]
  lappend swapped {*}$round_swaps
}

# Judge the result
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
set summary [format "vt swap: %d cells to SLVT, setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
  [llength $swapped] $setup_before $setup_after $hold_before $hold_after]
puts $summary
if {$setup_after < $margin_ps} {
  error "vt swap: setup stays under the $margin_ps ps margin"
}
foreach swap $swapped {
  lassign $swap inst old
  puts "vt swap: [$inst getName] [$old getName] -> [[$inst getMaster] getName]"
}

write_db $out/5_4_vt.odb
write_stage_report vt_swap [list $summary]
