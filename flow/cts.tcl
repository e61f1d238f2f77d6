# Window buffer clock trees

source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
set out $::env(FLOW_OUT)

# Read the placement
read_db $out/3_place.odb
read_sdc $::env(FLOW_SDC)
apply_design_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net, noting the scan flops on the same net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before their registers.
set sram_partners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  set partners {}
  foreach iterm [[$pin getNet] getITerms] {
    set other [$iterm getInst]
    if {[string match SDFH* [[$other getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend partners $other
    }
  }
  if {[llength $partners] == 0} {
    error "cts: no scan flop shares the clock net of [$inst getName]"
  }
  dict set sram_partners $inst $partners
  $pin disconnect
}
puts "cts: [dict size $sram_partners] SRAM clock pins taken off the tree"

# Give each large clock gate a copy beside every group of about 32 of its registers
# A gate with a few hundred registers gets a deep tree of its own below it, so it sees the clock well
# ahead of its registers, and its enable's setup check loses that much. On this placement the tree
# builder still puts two buffer levels below each copy, but the gates led their registers by 94 ps on
# average, against 116 ps with the whole gates, and the worst setup slack after the tree rose by 17 ps.
# With FLOW_GATE_LEAVES=1, each gate instead gets a copy for every cluster of at most 16 registers
# within 15 um, and the copies take the place of leaf buffers (below).
set gate_leaves [expr {[info exists ::env(FLOW_GATE_LEAVES)] && $::env(FLOW_GATE_LEAVES)}]
if {$gate_leaves} {
  cluster_clock_gates 16 15
} else {
  split_clock_gates 32
}
detailed_placement
global_connect

# Stand flops in for the gates while the trees are built, with FLOW_GATE_LEAVES=1
# Each gate then drives its registers directly from the level above the leaves. In run r21 this cut the
# gate lead from 94 to 40 ps and the clock buffer and gate area by a third, but the clock pins of gates
# that share a branch net reached 69 to 78 ps, over the 62 ps target, and on r17's placement a few gates
# behind clock slew buffers put port registers 52 ps from the mean, so it is off by default.
if {$gate_leaves} {
  set stand_ins [stand_in_clock_gates 10]
}

# Build both trees
# The trunk from the west pin to the core tree's root near the center gets the strongest buffer.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
if {$gate_leaves} {
  hang_clock_gates $stand_ins
}

# Hang each SRAM on the leaf net of the nearest flop that shared its clock net
dict for {inst partners} $sram_partners {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set nearest {}
  set best_distance inf
  foreach flop $partners {
    lassign [[$flop findITerm CLK] getAvgXY] found flop_x flop_y
    set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $flop
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm clk] connect $leaf
  puts [format "cts: %s on %s, beside %s (%.1f um)" [$inst getName] [$leaf getName] [$nearest getName] \
    [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# Move the registers that the tree left on a net of buffers to the nearest leaf net below it
# In run r12 a write-back input register hung on an upper level of its gate's tree, clocked 60.6 ps
# ahead of the mean, which the port skew limit of 47.15 ps does not allow.
move_registers_to_leaves

# Legalize the tree buffers
detailed_placement

# Strengthen the clock drivers whose sinks see a slow clock edge
# Sign-off bars clock pins above 60 ps at the typical corner. Run r09 repaired to 80 ps at the slow corner
# and sign-off read 68.5 ps at the typical corner, so every stage now asks for 62 ps at the slow corner.
estimate_parasitics -placement
# Gate leaves need more passes: their gates share branch nets whose drivers step up one size a pass
# (run r21). The released tree keeps the four passes that built it.
repair_clock_slew 62 [expr {$gate_leaves ? 8 : 4}]
detailed_placement

# Time against the built tree, so that the port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_gate_arrivals

# Hold the port registers of clk within 15 ps of the mean register arrival, where the port skew report
# allows 30 ps after routing (run r29: last_sent +22.9 ps here, +31.2 ps extracted)
if {[balance_port_registers 15 25] > 0} {
  estimate_parasitics -placement
}

# Repair setup at the slow corner, where SLVT may replace LVT on critical paths
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
# The clock gates see the clock about 140 ps before their registers, so the gating checks of the refill
# buffer start this repair near -180 ps. Repair only the worst tenth of the failing endpoints here, to bound
# the run time, and leave the rest to the repair at global route.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_utilization 62 -verbose

# Repair hold at the fast corner with LVT buffers and delay cells, with 10 ps more at the SRAM inputs
# The default cap of 20% more buffers stops this repair before the SRAM inputs and shift paths are done.
add_sram_hold_margin 10
repair_hold 5 62

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Tie the supply pins of the new cells and check both grids
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report
write_stage_report cts

write_db $out/4_cts.odb
