# Window buffer global placement

source flow/setup.tcl
source flow/scan.tcl
set out $::env(FLOW_OUT)

# Read the floorplan
read_db $out/2_floorplan.odb
read_sdc constraints/window_buffer_flow.sdc
apply_design_settings

# Routing layers for the estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer every port next to its pin
buffer_ports -inputs -outputs

# Place, timing- and routability-driven
global_placement -timing_driven -routability_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1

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
