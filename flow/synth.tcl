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

# Elaborate and flatten, keeping every register as the RTL names and encodes it, so that the final
# netlist matches the RTL register by register. This is the stock synth script (Yosys 0.69, 'help synth')
# up to the techmap with three changes: no fsm pass, which recoded state registers; opt's passes (as
# 'help opt' lists them) run with opt_merge kept off the registers, so that no two equal registers are
# merged; and memory merges no register into a read port (-nordff), which had replaced the drain head
# register with unnamed copies. Constant and unread registers are still removed. Run r09's sign-off
# found 205 RTL registers without a partner in the final netlist, all recoded or merged.
set not_registers [list * {t:$*dff*} %d {t:$_*DFF*} %d]
proc opt_apart {args} {
  set fast [expr {[lsearch -exact $args -fast] >= 0}]
  set flags [lsearch -all -inline -not -exact $args -fast]
  set expr_flags [lsearch -all -inline -regexp $flags {^-(full|fine|mux_undef|mux_bool|undriven)$}]
  set dff_flags [lsearch -all -inline -regexp $flags {^-(nodffe|nosdff)$}]
  set clean_flags [lsearch -all -inline -exact $flags -purge]
  for {set round 0} {$round < 4} {incr round} {
    opt_expr {*}$expr_flags
    if {!$fast} {
      opt_merge -nomux {*}$::not_registers
      opt_muxtree
      opt_reduce {*}[lsearch -all -inline -exact $flags -full]
    }
    opt_merge {*}$::not_registers
    opt_dff {*}$dff_flags
    opt_clean {*}$clean_flags
  }
  opt_expr {*}$expr_flags
}
yosys proc
check
flatten
opt_expr
opt_clean
check
opt_apart -nodffe -nosdff
opt_apart
wreduce
peepopt
opt_clean
alumacc
share
opt_apart
memory -nomap -nordff
opt_clean
opt_apart -fast -full
memory_map
opt_apart -full
techmap
opt_apart -fast
hierarchy -check
check
opt_apart -purge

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
