# Timing view read back in OpenSTA

source scripts/handoff_timing_ports.tcl
set lib_file $::env(CHECK_LIB)
set netlist_file $::env(CHECK_NETLIST)
set reference_file $::env(CHECK_REFERENCE)
set wrapper_file $::env(CHECK_WRAPPER)
set tolerance $::env(CHECK_TOLERANCE_PS)
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "check_handoff_lib: ok    $name: $detail"
  } else {
    puts "check_handoff_lib: FAIL  $name: $detail"
    incr ::failures
  }
}

foreach file [list $lib_file $netlist_file $reference_file] {
  if {![file exists $file]} {
    puts "check_handoff_lib: FAIL  $file is missing"
    exit 1
  }
}

# Wrap the view in a top of its own, with the ports of the netlist
set declarations {}
set connections {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  if {[string match *endmodule* $line]} break
}
close $handle
set names [lmap connection $connections { regsub {^\s*\.(\w+)\(.*$} $connection {\1} }]
set handle [open $wrapper_file w]
puts $handle "module handoff_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  window_buffer u_window_buffer ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

# Read the view and link the wrapper
read_liberty $lib_file
read_verilog $wrapper_file
link_design handoff_top
puts "check_handoff_lib: $lib_file linked under handoff_top, [llength $names] port names"

# Clocks at the wrapper's ports, propagated
# The view gives the block's clock insertion delay as its clock tree path, which an ideal clock leaves out
# of the clock-to-output delays.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Read the reference
set reference {}
set handle [open $reference_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  if {[llength $line] != 5} {
    puts "check_handoff_lib: FAIL  unparsed reference line: $line"
    exit 1
  }
  lassign $line kind port clock load value
  dict set reference "$kind $port $load" $value
}

# Compare every sampled port with the reference, judged with no output load and noted at 4 fF
# The view is exact at the load that it was written with. Away from it, a clock-to-output table follows the
# output driver's first arc, which need not be the arc of the worst path.
foreach load {0 4} {
  set_load $load [all_outputs]
  foreach entry [sample_ports $load] {
    lassign $entry kind port clock - value
    set label [expr {$kind eq "setup" ? "setup" : "clock_to_output"}]
    if {![dict exists $reference "$kind $port $load"]} {
      result "$label $port" 0 "no reference figure at $load fF"
      continue
    }
    set reference_value [dict get $reference "$kind $port $load"]
    if {$value eq "none" || $reference_value eq "none"} {
      result "$label $port" 0 "no path from $clock at $load fF: view $value, block $reference_value"
      continue
    }
    set difference [expr {$value - $reference_value}]
    set detail [format "view %.2f ps, block %.2f ps, difference %+.2f ps" $value $reference_value $difference]
    if {$load == 0} {
      result "$label $port" [expr {abs($difference) <= $tolerance}] "$detail against $tolerance ps"
    } elseif {$kind eq "output"} {
      puts "check_handoff_lib: note  $label $port at $load fF: $detail"
    }
  }
}

# Report the verdict
if {$failures} {
  puts "check_handoff_lib: $failures checks failed"
  exit 1
}
puts "check_handoff_lib: PASS"
