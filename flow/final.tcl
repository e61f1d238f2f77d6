# Window buffer fill and final views

source flow/setup.tcl
source flow/report.tcl
set out $::env(FLOW_OUT)

# Read the routed design after its ECO and Vt swaps
read_db $out/5_4_vt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
apply_design_settings

# Fill every row gap, taps kept
# The detailed placer wants fill of each flavour that the rows hold, and setup repair placed SLVT cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Tie the supply pins of the fill and check both grids
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF for streaming and the netlist without physical cells
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# Extract and time both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef

# Report
write_stage_report final [list "timing from extracted parasitics (OpenRCX, the platform's rules)"]
