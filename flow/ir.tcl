# Window buffer static IR drop estimate

source flow/setup.tcl
set out $::env(FLOW_OUT)

# Read the placed design
read_db $out/3_place.odb
read_sdc $::env(FLOW_FUNC_SDC)
apply_design_settings
estimate_parasitics -placement

# Take each SRAM at the grade's full-rate estimate (3.5 mW at 1.06 GHz, 3.8 mW at 1.15 GHz)
set sram_power [expr {$::env(FLOW_SRAM_MW) * 1e-3}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner slow
  }
}

# Feed each rail from 16 um bumps 50 um apart on M9
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
report_power -corner slow
analyze_power_grid -net VDD -corner slow -source_type BUMPS -voltage_file $out/ir_VDD.csv
analyze_power_grid -net VSS -corner slow -source_type BUMPS -voltage_file $out/ir_VSS.csv
