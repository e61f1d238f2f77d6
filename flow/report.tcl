# Stage report

# Write build/flow/STAGE.txt and print it: timing at both corners, size and flavour mix,
# the given extra lines, and the worst setup and hold paths
proc write_stage_report {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Count cells, area and flavours, with taps, fill and SRAMs apart
  set cells 0
  set slvt 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  set lines [list "$stage"]
  lappend lines [format "setup at the slow corner: WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  lappend lines [format "hold at the fast corner: WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  lappend lines {*}$extra
  lappend lines [format "cells %d, area %.1f um2, utilization %.1f%% (cells, taps and SRAMs over the core)" \
    $cells $cell_area [expr {100 * $used_area / $core_area}]]
  lappend lines [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

  # List the worst paths by endpoint
  foreach {delay corner title} {max slow setup min fast hold} {
    lappend lines "worst $title paths at the $corner corner (slack ps, startpoint, endpoint):"
    set path_ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 8 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 7] {
      lappend lines [format "  %8.1f  %s  %s" [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    }
  }

  set handle [open $::env(FLOW_OUT)/$stage.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
