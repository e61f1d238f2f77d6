# Window buffer global placement

source flow/setup.tcl
source flow/scan.tcl
set out $::env(FLOW_OUT)

# Read the floorplan
read_db $out/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
apply_design_settings

# Routing layers for the estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer every port next to its pin
buffer_ports -inputs -outputs

# Find the flops that meet an SRAM pin, through at most one gate or buffer
proc pin_flops {iterm} {
  set flops {}
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D" && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
            lappend flops [$next getInst]
          }
        }
      }
    }
    return $flops
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $inst]
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach previous [[$input getNet] getITerms] {
        if {[$previous isOutputSignal] && [string match SDFH* [[[$previous getInst] getMaster] getName]]} {
          lappend flops [$previous getInst]
        }
      }
    }
  }
  return $flops
}

# Stand each bank's command and read data registers beside the SRAM pins that they meet
# They are held 2.5 um outside the pin edge, at the pin's height, through global placement,
# so that the outer banks' registers fill the channels and the rest of the logic places around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  set box [$sram getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach flop [pin_flops $iterm] {
      if {[dict exists $held $flop]} continue
      set master [$flop getMaster]
      if {$pin_x < $middle} {
        set x [expr {[$box xMin] - round(2.5 * $dbu) - [$master getWidth]}]
      } else {
        set x [expr {[$box xMax] + round(2.5 * $dbu)}]
      }
      $flop setLocation $x [expr {round($pin_y) - [$master getHeight] / 2}]
      $flop setPlacementStatus FIRM
      dict set held $flop 1
    }
  }
}
puts "global_place: [dict size $held] flops held beside SRAM pins"

# Place, timing- and routability-driven
global_placement -timing_driven -routability_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1

# Release the held flops to the detailed placer
foreach flop [dict keys $held] {
  $flop setPlacementStatus PLACED
}

# Stitch the scan chains by location
stitch_scan_chains $out/scan_chains.txt

# Tie the supply pins of the new port and placement buffers
global_connect

# Estimate congestion and setup
global_route -allow_congestion -verbose -congestion_report_file $out/congestion_gp.rpt
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $out/3_1_place_gp.odb
