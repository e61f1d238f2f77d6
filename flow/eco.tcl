# Window buffer ECO on the routed database
#
# Closes what detailed routing left open, on extracted parasitics: clock drivers whose sinks see a slow
# edge, setup at the slow corner and hold at the fast one (with the SRAM inputs' extra margin). Cells that
# the repair does not touch stay where they are; new and resized cells are legalized around them, the nets
# whose pins changed are routed globally again, and the design is written with those nets' wires dropped
# for the detailed route (flow/eco_route.tcl).

source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
source flow/eco_clock.tcl
set out $::env(FLOW_OUT)

# Read the routed design
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
apply_design_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco_before.spef
read_spef -corner slow $out/5_3_eco_before.spef
read_spef -corner fast $out/5_3_eco_before.spef
set before [format "before the ECO: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts "eco: $before"

# The pins on a net, as one sorted list
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Note every cell's master, place and status and every signal net's pins, and lock the placed cells
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Global routing state for the incremental reroute
pin_access
global_route -start_incremental

# Signal slew and capacitance on the extracted parasitics, to the grade's margin inside the limits
# (flow/grades.tcl). Run r15's sign-off
# read 24 pins over the 320 ps slew limit at the slow corner (worst 366.8 ps at
# u_west_wing.u_slot_gate.u_icg_part5/SE), on a scan enable net of 48 pins whose BUFx5 lay 44 to 70 um
# from its far clock gates; the global route stage had repaired that net on the global route estimate
# only. A buffer added here drives a net without extracted parasitics until the ECO's route (EST-0027),
# so the repair sees that net on the placement estimate.
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN_PCT) -cap_margin $::env(FLOW_ECO_SLEW_MARGIN_PCT) -max_utilization 68
puts "eco: slew misses $slew_before to [sta::max_slew_violation_count], capacitance misses $cap_before to [sta::max_capacitance_violation_count]"

# Move registers still far from their clock driver
# The global route stage moves them before the detailed route, so this finds nothing on a route made
# since. On an older route (run r17's) the moved clock nets would keep their extraction from before the
# move, and the scan path u_drain_path.g_narrow[3].u_west_narrow.sign to exponent[6] read +11.4 ps of hold
# here against +0.2 ps at sign-off. Each changed net therefore gets a placement estimate. The estimator
# crashes (signal 11) unless a repair has run in the session, so this step follows repair_design.
set moved_nets [move_far_clock_sinks 40 25]
foreach net $moved_nets {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
if {[llength $moved_nets] > 0} {
  sta::delays_invalid
  puts "eco: [llength $moved_nets] clock nets changed after the route, timed on a placement estimate until the ECO's route"
}

# Repairs: the clock drivers first, then setup and hold on the changed tree
# Run r10 repaired the clock drivers last, at a 62 ps limit: clock slew then passed, but hold missed by
# up to 9.5 ps at four registers behind the branches that it had changed. Here the timing repairs see
# those branches. Drivers are only resized, since a resized driver keeps its extracted wire, while a new
# clock buffer would drive a net without parasitics (EST-0027 in run r12).
# 62 ps at the slow corner: run r09's sign-off read 68.5 ps at the typical corner on sinks that its ECO
# had left at 75.5 ps at the slow corner, and the limit is 60 ps at the typical corner.
repair_clock_slew 62 4 0

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
# Repair setup by sizing and Vt swaps alone. In run r12 rebuffering stopped the stage with RSZ-0074
# (a net's global route reached 1 of its 3 pins), and the routed design already meets setup.
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_utilization 68 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
add_sram_hold_margin 10
# 8 ps of hold margin: the whole route after this stage moves hold slack by a few picoseconds. In run r15
# the ECO left hold at +4.0 ps against a 4 ps margin (34 endpoints repaired, 20 buffers), and after the
# whole route one scan path read -1.0 ps at the fast corner. On r15's final database 280 endpoints lay
# under 8 ps and 95 under 6.
repair_hold $::env(FLOW_ECO_HOLD_MARGIN_PS) 68
report_clock_slew_worst

# Free the new and resized cells, legalize them around the rest, and lock nothing afterwards
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend touched $inst
    $inst setPlacementStatus PLACED
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend touched $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    set old_status [lindex [dict get $start $name] 2]
    if {[$inst getPlacementStatus] eq "LOCKED" && $old_status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getLocation] ne [lindex [dict get $start $name] 1] && [lsearch -exact $touched $inst] < 0} {
      error "eco: [$inst getName] moved, though it was neither new nor resized"
    }
  }
}
set removed 0
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Count the nets that the ECO changed: new, with other pins, or on a new or resized cell
set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
global_connect
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
set summary "[llength $touched] cells new or resized, $removed removed, [dict size $nets] nets changed"
puts "eco: $summary"

# Drop the wires of the changed nets, keeping the global route's guides, for a detailed route in a
# session of its own. Run r09 rerouted the changed nets in the repair session itself and stopped with a
# segmentation fault 12 minutes into detailed_route (32.9 GB); the route stage's session is the one
# that has always finished. If that route fails, flow/eco_route.tcl is run again with every wire dropped.
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $out/5_3_eco_grt.odb
set handle [open $out/eco_summary.txt w]
puts $handle $before
puts $handle $summary
close $handle
