# Window buffer hand-off views

source flow/setup.tcl
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
file mkdir $views

# Read the final database and its extracted parasitics
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/window_buffer_handoff.sdc
read_spef $out/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing view of this corner alone
# The view counts the clock latency from the port, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name window_buffer_$corner $views/window_buffer_$corner.lib

# Write the abstract, netlist and constraints once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/window_buffer.lef
  file copy -force $out/6_final.v $views/window_buffer.v
  file copy -force $out/6_final.spef $views/window_buffer.spef
  file copy -force $out/6_final.gds $views/window_buffer.gds
  file copy -force constraints/window_buffer_func.sdc $views/window_buffer_func.sdc
  file copy -force constraints/window_buffer_shift.sdc $views/window_buffer_shift.sdc
  file copy -force $out/scan_chains.txt $views/window_buffer_scan_chains.txt
}
