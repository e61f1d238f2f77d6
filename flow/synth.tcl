# Window buffer synthesis

yosys -import
source flow/setup.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
set period $::env(FLOW_PERIOD_PS)

# Read cells and SRAM as black boxes
foreach lib [concat $slow_libs $sram_lib] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
read_slang -j 4 --top $top -G BANKS=$::env(BANKS) --ignore-assertions -D SYNTHESIS {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# Drop initial values, which no ASAP7 flop can hold
setattr -unset init

# Elaborate and flatten
synth -top $top -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -noabc -run fine:check
opt -purge

# Name each flop after the register it holds
yosys rename -wire

# Map flops to the LVT library
set lvt_libs [lsearch -all -inline $slow_libs *_LVT_SS_*]
set lvt_seq [lsearch -inline $lvt_libs *SEQ_LVT*]
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $lvt_seq {*}$dont_use
opt

# Map logic for delay at the slow corner
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $constraints -D $period \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
