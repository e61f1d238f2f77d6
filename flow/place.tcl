# Window buffer detailed placement

source flow/setup.tcl
set out $::env(FLOW_OUT)

# Read the global placement
read_db $out/3_1_place_gp.odb
read_sdc constraints/window_buffer_flow.sdc
apply_design_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement

# Repair setup at the slow corner, where SLVT may replace LVT on critical paths
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 60

# Legalize again
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Tie the supply pins of repair buffers and check both grids
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Count cells, area and flavours, taps and SRAMs apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set total_area [expr {$total_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Report
set report [open $out/place.txt w]
puts $report [format "cells %d, area %.1f um2, utilization %.1f%% (cells, taps and SRAMs over the core)" \
  $cells $cell_area [expr {100 * $total_area / $core_area}]]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup at the slow corner: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "worst paths (slack ps, startpoint, endpoint):"
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
  puts $report [format "  %8.1f  %s  %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
close $report
puts [exec cat $out/place.txt]

write_db $out/3_place.odb
