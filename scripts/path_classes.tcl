# Setup paths by register class

# Check the inputs
foreach name {CLASS_DB CLASS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "path_classes: FAIL $name is not set"
    exit 1
  }
}
set db_file $::env(CLASS_DB)
set out $::env(CLASS_OUT)
set count [expr {[info exists ::env(CLASS_COUNT)] ? $::env(CLASS_COUNT) : 200}]
set tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]
if {![file readable $db_file]} {
  puts "path_classes: FAIL $db_file is missing"
  exit 1
}
file mkdir [file dirname $out]

# Load the design as the flow does
# On a tree database the constraints are read with the tree marked built, so that the clocks are
# propagated and the port budgets count from the mean register arrival, as at global route.
source flow/setup.tcl
read_db $db_file
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
apply_design_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# Take a global placement to where the place stage starts its setup repair (CLASS_UNREPAIRED=1)
if {[info exists ::env(CLASS_UNREPAIRED)] && $::env(CLASS_UNREPAIRED)} {
  repair_design
  detailed_placement
  estimate_parasitics -placement
}

# Read the constraints again once the wires are estimated, because the mean clock arrival that the
# port budgets count from depends on them (run r19)
if {$tree_built} {
  read_sdc $::env(FLOW_SDC)
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      puts "path_classes: FAIL clock [get_name $clock] is not propagated on a tree database"
      exit 1
    }
  }
}
set block [ord::get_db_block]
puts [format "path_classes: %s, setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $db_file [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [sta::endpoint_violation_count max]]

# Find the database net on a path pin, an instance pin or a port
proc db_net {pin} {
  set net NULL
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    puts "path_classes: FAIL no net on [get_full_name $pin]"
    exit 1
  }
  return $net
}

# Name a register group from a pin: bits, banks and the two wings fold together
proc group_of {name} {
  regsub {\$_[A-Za-z0-9_]+_} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {^u_(west|east)_wing\.} $name {u_*_wing.} name
  if {[regexp {^(.*)/(CLK|QN|Q|D|SI|SE)$} $name -> instance pin]} {
    return $instance
  }
  return $name
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

# Walk the buffer tree below a net: levels of buffers and the loads that are not buffers
proc tree_of {net} {
  set levels 0
  set loads 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[is_buffer [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr loads
        }
      }
      foreach bterm [$current getBTerms] {
        incr loads
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set nets $next
  }
  return [list $levels $loads]
}

# Read one path's report: pins with their cell, time and fanout, and the two clock network delays
proc path_steps {end_pin} {
  sta::redirect_string_begin
  report_checks -to $end_pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 \
    -fields {fanout} -digits 2
  set text [sta::redirect_string_end]
  set steps {}
  set latencies {}
  foreach line [split $text "\n"] {
    if {[regexp {clock network delay \((ideal|propagated)\)} $line]} {
      regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network} $line -> delay time
      lappend latencies $delay
    } elseif {[regexp {^\s*([0-9]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \((\S+)\)$} $line -> fanout delay time pin master]} {
      lappend steps [list output $pin $master $time $fanout]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \((\S+)\)$} $line -> delay time pin master]} {
      lappend steps [list input $pin $master $time 0]
    }
  }
  if {[llength $latencies] != 2 || [llength $steps] < 2} {
    puts "path_classes: FAIL could not read the report of [get_full_name $end_pin]:\n$text"
    exit 1
  }
  return [list $steps $latencies]
}

# Class the worst endpoints of the core clock
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -path_group clk]
if {[llength $path_ends] < $count} {
  puts "path_classes: FAIL only [llength $path_ends] setup paths found, $count asked"
  exit 1
}
puts "path_classes: classing [llength $path_ends] endpoints"
set paths [open $out.paths.txt w]
puts $paths "slack_ps start end start_group end_group cells buffers launch_ps capture_ps tree_root tree_levels tree_loads tree_ps"

# Keep what each path gives before any report, since a report frees the found paths
set records {}
foreach path_end $path_ends {
  set pin_objects [dict create]
  foreach pin [[$path_end path] pins] {
    dict set pin_objects [get_full_name $pin] $pin
  }
  lappend records [list [sta::time_sta_ui [$path_end slack]] [get_full_name [[[$path_end path] start_path] pin]] \
    [$path_end pin] $pin_objects]
}

foreach record $records {
  lassign $record slack start end_pin pin_objects
  set end [get_full_name $end_pin]
  lassign [path_steps $end_pin] steps latencies
  lassign $latencies launch capture

  # Count cells on the path and keep the buffer run with the most loads below its root
  set cells 0
  set buffers 0
  set best {none 0 0 0.0}
  set outputs [lsearch -all -inline -index 0 $steps output]
  set previous [lrange [lindex $outputs 0] 1 3]
  set run_root {}
  foreach step [concat [lrange $outputs 1 end] {{output {} END 0 0}}] {
    lassign $step kind pin master time fanout
    if {$master ne "END"} {
      incr cells
    }
    if {[is_buffer $master]} {
      incr buffers
      if {$run_root eq {}} {
        set run_root $previous
      }
      set run_end $time
    } elseif {$run_root ne {}} {
      lassign $run_root root_pin root_master root_time
      set net [db_net [dict get $pin_objects $root_pin]]
      lassign [tree_of $net] levels loads
      if {$loads > [lindex $best 2]} {
        set best [list [$net getName] $levels $loads [expr {$run_end - $root_time}]]
      }
      set run_root {}
    }
    set previous [list $pin $master $time]
  }

  # With no buffer run, take the widest net that the path drives
  if {[lindex $best 0] eq "none"} {
    foreach step [lrange $outputs 0 end-1] {
      lassign $step kind pin master time fanout
      if {$fanout > [lindex $best 2]} {
        set net [db_net [dict get $pin_objects $pin]]
        set best [list [$net getName] 0 $fanout 0.0]
      }
    }
  }
  lassign $best root levels loads tree_delay

  set start_group [group_of $start]
  set end_group [group_of $end]
  puts $paths [format "%.1f %s %s %s %s %d %d %.1f %.1f %s %d %d %.1f" $slack $start $end $start_group $end_group \
    $cells $buffers $launch $capture $root $levels $loads $tree_delay]

  # Keep each class's worst slack and its ranges
  set key "$start_group -> $end_group"
  if {![info exists class_count($key)]} {
    set class_count($key) 0
    set class_worst($key) $slack
    set class_root($key) $root
  }
  incr class_count($key)
  lappend class_cells($key) $cells
  lappend class_skew($key) [expr {$launch - $capture}]
  lappend class_levels($key) $levels
  lappend class_loads($key) $loads
  lappend class_tree($key) $tree_delay
}
close $paths

# Write the classes, worst first
proc span {values format} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {[format $format $low] eq [format $format $high]} {
    return [format $format $low]
  }
  return "[format $format $low] to [format $format $high]"
}
set summary [open $out.classes.txt w]
puts $summary [format "%s: worst %d core clock endpoints by start and end register group" $db_file $count]
puts $summary "count | worst slack ps | cells | launch - capture ps | tree levels | tree loads | tree ps | worst tree root | class"
set keys [lsort -real -index 1 [lmap key [array names class_count] { list $key $class_worst($key) }]]
foreach entry $keys {
  set key [lindex $entry 0]
  puts $summary [format "%d | %.1f | %s | %s | %s | %s | %s | %s | %s" $class_count($key) $class_worst($key) \
    [span $class_cells($key) %d] [span $class_skew($key) %.1f] [span $class_levels($key) %d] \
    [span $class_loads($key) %d] [span $class_tree($key) %.1f] $class_root($key) $key]
}
close $summary
puts "path_classes: wrote $out.paths.txt and $out.classes.txt"
