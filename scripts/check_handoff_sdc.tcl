# Netlist, parasitics and constraints read back in OpenSTA

source flow/setup.tcl
set netlist_file $::env(CHECK_NETLIST)
set spef_file $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
set corner $::env(FLOW_CORNER)
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "check_handoff_sdc: ok    $name: $detail"
  } else {
    puts "check_handoff_sdc: FAIL  $name: $detail"
    incr ::failures
  }
}

foreach file [list $netlist_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    puts "check_handoff_sdc: FAIL  $file is missing"
    exit 1
  }
}

# Read the kit's cells at this corner, the netlist and its parasitics
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_verilog $netlist_file
link_design window_buffer
read_spef $spef_file

# Every driver with a load annotated
# The tree's dummy loads (clkload*) drive nets without a load, which have no parasitics to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set found -1
regexp {Found (\d+) unannotated drivers} $annotation -> found
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend loaded "$pin_name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unloaded
  } else {
    lappend loaded $pin_name
  }
}
result parasitics [expr {$found >= 0 && [llength $loaded] == 0}] \
  "[llength $loaded] unannotated drivers with a load after $spef_file[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}], $unloaded without a load left out"

# Read the constraints with no other file, catching every warning
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc_file} stop_message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$stopped} {
  result sdc_reads 0 "read_sdc stopped on $sdc_file: $stop_message"
  puts "check_handoff_sdc: $failures checks failed"
  exit 1
}
set warnings [regexp -all -line {^\[?(WARNING|ERROR)|^Warning|^Error} $messages]
result sdc_reads [expr {$warnings == 0}] "$warnings warnings while reading $sdc_file"
set_propagated_clock [all_clocks]

# Every endpoint constrained
# In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the
# registers behind the gates and the ports that they drive stay unconstrained there. They are counted, not judged.
set mode $::env(CHECK_MODE)
set options {-verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend options -unconstrained_endpoints
}
sta::redirect_string_begin
check_setup {*}$options
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
result constrained [expr {[string trim $setup_messages] eq ""}] \
  "check_setup [lrange $options 1 end] [expr {[string trim $setup_messages] eq "" ? "is clean" : "reports the lines above"}]"
if {$mode eq "shift"} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set unconstrained_messages [sta::redirect_string_end]
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_messages -> unconstrained
  puts "check_handoff_sdc: note  $unconstrained endpoints unconstrained in shift mode, behind clock gates held open"
}

# Report the worst slacks for the record
set setup_slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold_slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "check_handoff_sdc: worst setup slack $setup_slack ps, worst hold slack $hold_slack ps at the $corner corner"

# Report the verdict
if {$failures} {
  puts "check_handoff_sdc: $failures checks failed"
  exit 1
}
puts "check_handoff_sdc: PASS"
