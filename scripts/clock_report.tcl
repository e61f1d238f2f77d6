# Clock skew at the port registers

source flow/setup.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set database [expr {[info exists ::env(FLOW_CLOCK_DB)] ? $::env(FLOW_CLOCK_DB) : "$out/4_cts.odb"}]
set spef [expr {[info exists ::env(FLOW_CLOCK_SPEF)] ? $::env(FLOW_CLOCK_SPEF) : ""}]
set report_file [expr {[info exists ::env(FLOW_CLOCK_REPORT)] ? $::env(FLOW_CLOCK_REPORT) : "$out/clock_report.txt"}]

# Read the design in functional mode, where every data port has its budget
if {![file exists $database]} {
  puts "clock_report: FAIL  $database is missing"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
apply_design_settings
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

# Find the clock arrival at a pin on one corner, early (min) or late (max)
proc arrival {pin corner side clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {![llength $found]} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Collect the flops of each clock, without clock gates and SRAMs
set flops {clk {} ring_clk {}}
foreach clock {clk ring_clk} {
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    dict lappend flops $clock $pin
  }
}

# Collect the flops on port paths, all data ports but the clocks, resets and scan enable
set skipped {clk ring_clk rst_n ring_rst_n scan_enable}
set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == input"] { get_name $port }] "^([join $skipped |])\$"]
set port_flops {}
foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[$pin instance] ne "NULL"} {
    dict set port_flops [get_name [$pin instance]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [[[$path_end path] start_path] pin]
  if {[$pin instance] ne "NULL"} {
    dict set port_flops [get_name [$pin instance]] 1
  }
}

# Judge each clock at each corner against the tighter of 30 ps and 5% of the period
set lines [list "clock_report: $database[expr {$spef ne "" ? ", $spef" : ", placement estimate"}]"]
set failures 0
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set bound [expr {min(30.0, 0.05 * $period)}]
  foreach corner {slow fast} {
    set latencies {}
    set port_latencies {}
    foreach pin [dict get $flops $clock] {
      set early [arrival $pin $corner min $clock]
      set late [arrival $pin $corner max $clock]
      if {$early eq "" || $late eq ""} continue
      set latency [expr {($early + $late) / 2}]
      lappend latencies $latency
      set name [get_name [$pin instance]]
      if {[dict exists $port_flops $name]} {
        lappend port_latencies [list $latency $name]
      }
    }
    if {[llength $latencies] == 0 || [llength $port_latencies] == 0} {
      lappend lines "  FAIL  $clock $corner: no propagated arrival at [llength $latencies] flops, [llength $port_latencies] port flops"
      incr failures
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set worst [lindex $port_latencies 0]
    foreach entry $port_latencies {
      if {abs([lindex $entry 0] - $mean) >= abs([lindex $worst 0] - $mean)} {
        set worst $entry
      }
    }
    set offset [expr {[lindex $worst 0] - $mean}]

    # A tree that was never built shows no insertion delay
    set passed [expr {abs($offset) <= $bound && $mean > 1.0}]
    if {!$passed} {
      incr failures
    }
    lappend lines [format "  %-4s  %-8s %-4s insertion mean %6.1f ps (%.1f to %.1f over %d flops); %d port flops, worst %+6.1f ps from the mean at %s, bound %.1f ps" \
      [expr {$passed ? "ok" : "FAIL"}] $clock $corner $mean $low $high [llength $latencies] [llength $port_latencies] $offset [lindex $worst 1] $bound]
  }
}

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$failures} {
  puts "clock_report: $failures clock and corner pair(s) failed"
  exit 1
}
puts "clock_report: all port flops within bounds"
exit 0
