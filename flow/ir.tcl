# Window buffer static IR drop estimate

source flow/setup.tcl
set out $::env(FLOW_OUT)

# Read the placed design
read_db $out/3_place.odb
read_sdc constraints/window_buffer_func.sdc
apply_design_settings
estimate_parasitics -placement

# Take each SRAM at 3.5 mW, the specification's full-rate estimate
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power 3.5e-3 -corner slow
  }
}

# Feed each rail from 16 um bumps 50 um apart on M9
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
report_power -corner slow
analyze_power_grid -net VDD -corner slow -source_type BUMPS -voltage_file $out/ir_VDD.csv
analyze_power_grid -net VSS -corner slow -source_type BUMPS -voltage_file $out/ir_VSS.csv
