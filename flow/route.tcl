# Window buffer detailed route

source flow/setup.tcl
source flow/report.tcl
set out $::env(FLOW_OUT)

# Read the global route
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
apply_design_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on 12 threads, within the layers set above
set_thread_count 12
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# Save before extraction, which drops the router's patches
write_db $out/5_2_route.odb

# Extract and time both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_2_route.spef
read_spef -corner slow $out/5_2_route.spef
read_spef -corner fast $out/5_2_route.spef

# Report
write_stage_report route [list "detailed route: $violations violations (build/flow/route_drc.rpt)" \
  "timing from extracted parasitics (OpenRCX, the platform's rules)"]
