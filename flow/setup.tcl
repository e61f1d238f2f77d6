# Window buffer flow setup

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Liberty by corner
set slow_libs {}
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt SS]
    lappend fast_libs $lib_dir/asap7sc7p5t_[format $group $vt FF]
  }
}

# The SRAM has a typical view only, which serves both corners and is derated by 10% in the SDC.
set sram_master fakeram_256x128
set sram_lib $lib_dir/$sram_master.lib

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $lef_dir/$sram_master.lef

# Cells the flow never places
# DFFHQx4 has no scan twin, and the flow swaps DFFHQN for SDFH itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDFL*}

# Synthesis reads only the lists above.
if {[info commands read_db] eq ""} {
  return
}

# Threads
set_thread_count 4

# Libraries and corners
# A session that writes a timing view loads its one corner alone (FLOW_CORNER), since with both loaded
# the fast view takes the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
if {[info exists ::env(FLOW_CORNER)]} {
  set corner_libs [dict create slow $slow_libs fast $fast_libs]
  foreach lib [dict get $corner_libs $::env(FLOW_CORNER)] {
    read_liberty $lib
  }
  read_liberty $sram_lib
} else {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_liberty -corner slow $sram_lib
  read_liberty -corner fast $sram_lib
}

# Cell choice and parasitics estimate, once a design is loaded
# SLVT stays barred until setup repair, which may use it on critical paths only.
proc apply_design_settings {} {
  set_dont_use $::dont_use_cells
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets run on M5 and above, not at the platform's 51 ohm/um average.
  set_wire_rc -clock -layer M5
  # Signal wires at 43.2 ohm/um, the extracted median per um of estimated length over the 10 to 50 um
  # nets of run r17's detailed route (the platform gives 32.3, from other designs). Its capacitance
  # already matched within 6% in the median, so it stays. The placement estimate then reads the long
  # grant nets nearer the extraction (run r19).
  set_wire_rc -signal -resistance 4.32e-02 -capacitance 1.73323e-01
}
