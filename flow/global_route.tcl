# Window buffer global route

source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
source flow/eco_clock.tcl
set out $::env(FLOW_OUT)

# Read the clock trees
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
apply_design_settings

# Route signals on M2 to M7 and clocks on M4 to M7, so that M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route, stopping on any overflow
pin_access
global_route -congestion_report_file $out/congestion_grt.rpt -verbose

# Repair slew and capacitance on the routed estimate, clock drivers included
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_grt_design.rpt

# Repair setup at the slow corner, where SLVT may replace LVT on critical paths
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
# A margin of 8 ps covers what detailed routing cost the last run (r08: -0.6 ps at global route, -8.4 ps extracted).
repair_timing -setup -setup_margin $::env(FLOW_GLOBAL_ROUTE_SETUP_MARGIN_PS) -repair_tns 25 -max_utilization 64 -verbose

# Repair hold at the fast corner with LVT buffers and delay cells, with 10 ps more at the SRAM inputs
add_sram_hold_margin 10
repair_hold 5 64

# Keep the repaired design before the clock driver repair, so that a crash in the last steps costs
# only those steps (run r14 lost its two hours of repair to one)
write_db $out/5_1_grt_repaired.odb

# Move far registers to a nearer buffer of their clock gate
# Done here, before the detailed route, so that the route and its extraction draw the moved clock nets.
# In run r17 the ECO moved them on the routed design and timed them on the route's extraction: the scan
# path u_drain_path.g_narrow[3].u_west_narrow.sign to exponent[6] read +11.4 ps of hold there and +0.2 ps
# at sign-off, so the ECO left it alone.
global_route -start_incremental
move_far_clock_sinks 40 25
global_route -end_incremental -congestion_report_file $out/congestion_grt_sinks.rpt
estimate_parasitics -global_routing

# Strengthen the clock drivers whose sinks see a slow clock edge
# This comes last: its database edits leave the parasitics estimate unusable for a later repair in this
# session (EST-0104 in the ECO trial on run r09's global route). The ECO repairs hold again after its own
# clock repair. 62 ps at the slow corner, as at the tree (see flow/cts.tcl). Drivers are only resized
# here. In run r14 the legalization after this repair stopped with a segmentation fault in
# grt::GlobalRouter::addDirtyNet, and a clock buffer that this repair builds with odb drives a net
# that the global router has never routed. The log's last lines were lost with the crash, so that
# cause is likely but not shown.
repair_clock_slew 62 4 0

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_grt_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Tie the supply pins of the new cells
global_connect

# Report
# global_route stops with GRT-0118 on overflow, so a report is only written when there is none.
write_stage_report global_route [list "global route overflow 0 (M2 to M7 signals, M4 to M7 clocks)"]

write_db $out/5_1_grt.odb
