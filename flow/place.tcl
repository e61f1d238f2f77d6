# Window buffer detailed placement

source flow/setup.tcl
source flow/report.tcl
set out $::env(FLOW_OUT)

# Read the global placement
read_db $out/3_1_place_gp.odb
read_sdc $::env(FLOW_SDC)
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

# Report
write_stage_report place

write_db $out/3_place.odb
