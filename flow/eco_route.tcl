# Window buffer detailed route after the ECO

source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
set out $::env(FLOW_OUT)

# Read the repaired design with its guides and no signal wires
read_db $out/5_3_eco_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
apply_design_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# Drop every signal wire when asked, for a whole route from the guides after an incremental one failed
set whole [expr {[info exists ::env(FLOW_ECO_WHOLE)] && $::env(FLOW_ECO_WHOLE)}]
if {$whole} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco route: every signal wire dropped, whole route from the guides"
}

# Every signal net with two pins or more needs its guides
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco route: $unguided signal nets have no global route guides"
}

# Route on 12 threads, within the layers set above
set_thread_count 12
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {!$whole && $violations > 0} {
  error "eco route: $violations violations after the incremental route"
}

# Save before extraction, which drops the router's patches
write_db $out/5_3_eco.odb

# Extract and time both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
read_spef -corner slow $out/5_3_eco.spef
read_spef -corner fast $out/5_3_eco.spef
report_clock_slew_worst

# Report
set summary [split [string trim [exec cat $out/eco_summary.txt]] "\n"]
write_stage_report eco [list {*}$summary \
  "detailed route ([expr {$whole ? "whole" : "changed nets"}]): $violations violations (build/flow/eco_drc.rpt)" \
  "timing from extracted parasitics (OpenRCX, the platform's rules)"]
