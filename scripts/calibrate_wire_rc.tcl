# Wire estimate against extracted parasitics

# Check the inputs
foreach name {CALIBRATE_DB CALIBRATE_SPEF CALIBRATE_ESTIMATE CALIBRATE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "calibrate: FAIL $name is not set"
    exit 1
  }
}
set db_file $::env(CALIBRATE_DB)
set spef_file $::env(CALIBRATE_SPEF)
set estimate $::env(CALIBRATE_ESTIMATE)
set out $::env(CALIBRATE_OUT)
if {$estimate ni {placement global_routing}} {
  puts "calibrate: FAIL CALIBRATE_ESTIMATE is $estimate, not placement or global_routing"
  exit 1
}
# A SPEF of none times the estimate alone, for a database that has no extraction (the tree stage).
set compare [expr {$spef_file ne "none"}]
set inputs [list $db_file]
if {$compare} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "calibrate: FAIL $file is missing"
    exit 1
  }
}
file mkdir $out

# Load the design as the flow does
source flow/setup.tcl
read_db $db_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
apply_design_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Override the signal or clock wire for a trial (CALIBRATE_SIGNAL_RC or CALIBRATE_CLOCK_RC="R C", units of set_wire_rc)
if {[info exists ::env(CALIBRATE_SIGNAL_RC)] && $::env(CALIBRATE_SIGNAL_RC) ne ""} {
  lassign $::env(CALIBRATE_SIGNAL_RC) trial_resistance trial_capacitance
  set_wire_rc -signal -resistance $trial_resistance -capacitance $trial_capacitance
  puts "calibrate: signal wire set to $trial_resistance kohm/um, $trial_capacitance fF/um"
}
if {[info exists ::env(CALIBRATE_CLOCK_RC)] && $::env(CALIBRATE_CLOCK_RC) ne ""} {
  lassign $::env(CALIBRATE_CLOCK_RC) trial_resistance trial_capacitance
  set_wire_rc -clock -resistance $trial_resistance -capacitance $trial_capacitance
  puts "calibrate: clock wire set to $trial_resistance kohm/um, $trial_capacitance fF/um"
}
set scene [sta::cmd_scene]
set signal_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set clock_c [expr {[est::wire_clk_capacitance $scene] * 1e9}]
puts [format "calibrate: estimate per um: signal %.2f ohm %.4f fF, clock %.4f fF" $signal_r $signal_c $clock_c]
if {$signal_r <= 0 || $signal_c <= 0 || $clock_c <= 0} {
  puts "calibrate: FAIL the wire estimate has no resistance or capacitance per um"
  exit 1
}

# Time one set of parasitics: worst slack, failing endpoints and the worst ten endpoints
# Keep the slack of the worst 2,000 endpoints of each path group, so that other runs can be set beside it.
proc timing_summary {label file} {
  global endpoint_slacks
  set wns [worst_slack -max -corner slow]
  set failing [sta::endpoint_violation_count max]
  set lines [list [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints (slow corner)" \
    $label $wns [total_negative_slack -max -corner slow] $failing]]
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] < 10} {
    puts "calibrate: FAIL only [llength $path_ends] setup paths found"
    exit 1
  }
  set handle [open $file w]
  puts $handle "endpoint,slack_ps"
  set slacks [dict create]
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pin [get_full_name [$path_end pin]]
    dict set slacks $pin $slack
    puts $handle "$pin,[format %.1f $slack]"
  }
  close $handle
  foreach path_end [lrange $path_ends 0 9] {
    set pin [get_full_name [$path_end pin]]
    set other ""
    if {[info exists endpoint_slacks] && [dict exists $endpoint_slacks $pin]} {
      set other [format "  (estimate %.1f)" [dict get $endpoint_slacks $pin]]
    }
    lappend lines [format "  %8.1f  %s%s" [dict get $slacks $pin] $pin $other]
  }
  set endpoint_slacks $slacks
  puts [join $lines "\n"]
  return $lines
}

# Estimate and keep the estimate's parasitics as SPEF
puts "calibrate: estimate_parasitics -$estimate on $db_file"
estimate_parasitics -$estimate -spef_file $out/estimate.spef
set estimate_spef $out/estimate_slow.spef
if {![file readable $estimate_spef]} {
  puts "calibrate: FAIL the estimate wrote no $estimate_spef"
  exit 1
}
# Read the constraints again, since the port budgets count from the mean clock arrival on these wires.
read_sdc $::env(FLOW_SDC)
set report [timing_summary "$estimate estimate" $out/endpoints_estimate.csv]

if {!$compare} {
  set handle [open $out/calibrate.txt w]
  puts $handle [join $report "\n"]
  close $handle
  exit 0
}

# Load capacitance of library pins, in fF, by cell and pin
set pin_caps [dict create]
proc pin_cap {cell pin} {
  global pin_caps
  if {![dict exists $pin_caps $cell/$pin]} {
    set lib_pins [get_lib_pins -quiet */$cell/$pin]
    set cap 0.0
    if {[llength $lib_pins] > 0} {
      set cap [get_property [lindex $lib_pins 0] capacitance]
    }
    dict set pin_caps $cell/$pin $cap
  }
  return [dict get $pin_caps $cell/$pin]
}

# Elmore delay in ps from the driver to the slowest load, over a spanning tree of the resistors
proc elmore_delay {driver loads node_caps edges} {
  set parent [dict create $driver {}]
  set order [list $driver]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {![dict exists $edges $node]} continue
    foreach {next resistance} [dict get $edges $node] {
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $resistance]
        lappend order $next
      }
    }
  }
  set below [dict create]
  foreach node [lreverse $order] {
    set cap [expr {[dict exists $node_caps $node] ? [dict get $node_caps $node] : 0.0}]
    if {[dict exists $below $node]} {
      set cap [expr {$cap + [dict get $below $node]}]
    }
    dict set below $node $cap
    set up [dict get $parent $node]
    if {$up ne {}} {
      set up_node [lindex $up 0]
      dict set below $up_node [expr {([dict exists $below $up_node] ? [dict get $below $up_node] : 0.0) + $cap}]
    }
  }
  set delay [dict create $driver 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up_node resistance
    dict set delay $node [expr {[dict get $delay $up_node] + $resistance * [dict get $below $node] * 1e-3}]
  }
  set worst -1.0
  foreach load $loads {
    if {![dict exists $delay $load]} {
      return -1.0
    }
    set worst [expr {max($worst, [dict get $delay $load])}]
  }
  return $worst
}

# Read a SPEF into net name -> {total capacitance fF, total resistance ohm, Elmore delay ps}
proc read_spef_nets {file} {
  set handle [open $file r]
  set cap_scale 1.0
  set res_scale 1.0
  set names [dict create]
  set nets [dict create]
  set section header
  while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    set key [lindex $fields 0]
    switch -- $key {
      *C_UNIT {
        set cap_scale [expr {[lindex $fields 1] * [dict get {PF 1e3 FF 1.0} [lindex $fields 2]]}]
        continue
      }
      *R_UNIT {
        set res_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]]}]
        continue
      }
      *NAME_MAP {
        set section names
        continue
      }
      *D_NET {
        set net [lindex $fields 1]
        set net_key $net
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [string map {\\ {}} $net]
        set total_cap [expr {[lindex $fields 2] * $cap_scale}]
        set total_res 0.0
        set driver {}
        set loads {}
        set node_caps [dict create]
        set edges [dict create]
        set section net
        continue
      }
      *CONN - *CAP - *RES {
        set section [string range $key 1 end]
        continue
      }
      *END {
        if {$driver ne {}} {
          set delay [elmore_delay $driver $loads $node_caps $edges]
        } else {
          set delay -1.0
        }
        dict set nets $net [list $total_cap $total_res $delay]
        set section none
        continue
      }
    }
    switch -- $section {
      names {
        if {[llength $fields] == 2 && [string index $key 0] eq "*"} {
          dict set names $key [lindex $fields 1]
        }
      }
      CONN {
        set pin [lindex $fields 1]
        set direction [lindex $fields 2]
        if {$key eq "*P"} {
          if {$direction eq "I"} {
            set driver $pin
          } else {
            lappend loads $pin
          }
        } elseif {$key eq "*I"} {
          set cell [lindex $fields end]
          if {$direction eq "O"} {
            set driver $pin
          } else {
            lappend loads $pin
            set pin_name [lindex [split $pin :] end]
            dict incr node_caps $pin 0
            dict set node_caps $pin [expr {[dict get $node_caps $pin] + [pin_cap $cell $pin_name]}]
          }
        }
      }
      CAP {
        set node [lindex $fields 1]
        set value [expr {[lindex $fields end] * $cap_scale}]
        if {[llength $fields] == 4 && ![dict exists $node_caps $node] && ![string match "$net_key:*" $node]} {
          set node [lindex $fields 2]
        }
        if {[dict exists $node_caps $node]} {
          dict set node_caps $node [expr {[dict get $node_caps $node] + $value}]
        } else {
          dict set node_caps $node $value
        }
      }
      RES {
        if {[llength $fields] >= 4} {
          lassign [lrange $fields 1 3] from to value
          set value [expr {$value * $res_scale}]
          if {$from ne $to} {
            set total_res [expr {$total_res + $value}]
            dict lappend edges $from $to $value
            dict lappend edges $to $from $value
          }
        }
      }
    }
  }
  close $handle
  return $nets
}

# Read both sets of parasitics
puts "calibrate: reading $estimate_spef"
set estimated [read_spef_nets $estimate_spef]
puts "calibrate: reading $spef_file"
set extracted [read_spef_nets $spef_file]
puts "calibrate: [dict size $estimated] estimated nets, [dict size $extracted] extracted nets"
if {[dict size $estimated] == 0 || [dict size $extracted] == 0} {
  puts "calibrate: FAIL a SPEF holds no nets"
  exit 1
}

# Read each routed net's length by layer from the database that the SPEF was extracted from
set routed_db $db_file
if {[info exists ::env(CALIBRATE_ROUTED_DB)] && $::env(CALIBRATE_ROUTED_DB) ne ""} {
  set routed_db $::env(CALIBRATE_ROUTED_DB)
}
set layer_names {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set routed [dict create]
if {$routed_db eq $db_file} {
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/wire_length.txt
  set handle [open $out/wire_length.txt r]
  gets $handle header
  if {[lrange $header 0 2] ne {tool net total_wl}} {
    puts "calibrate: FAIL unexpected wire length header: $header"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] < 14} continue
    set lengths [lrange $line 5 13]
    set most 0
    for {set i 1} {$i < 9} {incr i} {
      if {[lindex $lengths $i] > [lindex $lengths $most]} {
        set most $i
      }
    }
    dict set routed [string map {\\ {}} [lindex $line 1]] [list [lindex $line 2] [lindex $layer_names $most] [lindex $line 4]]
  }
  close $handle
} else {
  puts "calibrate: routed lengths come from the SPEF's database, which this session has not read, so layers are not given"
}

# Pair the nets and class them
set rows {}
set matched 0
set unmatched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $estimated $name]} continue
  if {![dict exists $extracted $name]} {
    incr unmatched
    continue
  }
  incr matched
  set box [$net getTermBBox]
  set hpwl [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  } elseif {$hpwl < 10} {
    set class "signal <10"
  } elseif {$hpwl <= 50} {
    set class "signal 10-50"
  } else {
    set class "signal >50"
  }
  lassign [dict get $estimated $name] est_cap est_res est_delay
  lassign [dict get $extracted $name] ext_cap ext_res ext_delay
  set length [expr {$est_cap / ($class eq "clock" ? $clock_c : $signal_c)}]
  set routed_length 0.0
  set layer none
  set vias 0
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] routed_length layer vias
  }
  lappend rows [list $name $class $hpwl $length $routed_length $layer $vias $est_cap $ext_cap $est_res $ext_res $est_delay $ext_delay]
}
puts "calibrate: $matched nets matched, $unmatched estimated nets not in the SPEF"

# Write every net
set handle [open $out/nets.csv w]
puts $handle "net,class,hpwl_um,estimate_length_um,routed_length_um,main_layer,vias,estimate_cap_ff,extracted_cap_ff,estimate_res_ohm,extracted_res_ohm,estimate_delay_ps,extracted_delay_ps"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc quantile {values fraction} {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    return 0.0
  }
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Tabulate the ratio of estimate to extraction by class and by main routed layer
proc class_line {label rows} {
  set caps {}
  set resistances {}
  set delays {}
  set lengths {}
  set cap_sum_est 0.0
  set cap_sum_ext 0.0
  foreach row $rows {
    lassign $row name class hpwl length routed_length layer vias est_cap ext_cap est_res ext_res est_delay ext_delay
    lappend lengths $hpwl
    if {$ext_cap > 0} {
      lappend caps [expr {$est_cap / $ext_cap}]
      set cap_sum_est [expr {$cap_sum_est + $est_cap}]
      set cap_sum_ext [expr {$cap_sum_ext + $ext_cap}]
    }
    if {$ext_res > 0} {
      lappend resistances [expr {$est_res / $ext_res}]
    }
    if {$ext_delay > 0 && $est_delay >= 0} {
      lappend delays [expr {$est_delay / $ext_delay}]
    }
  }
  if {[llength $rows] == 0} {
    return [format "%-14s %7d" $label 0]
  }
  return [format "%-14s %7d %8.1f %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f" $label [llength $rows] [median $lengths] \
    [median $caps] [quantile $caps 0.1] [expr {$cap_sum_ext > 0 ? $cap_sum_est / $cap_sum_ext : 0}] \
    [median $resistances] [quantile $resistances 0.1] [median $delays] [quantile $delays 0.1]]
}

set table [list "estimate ($estimate) over extraction, net by net: median and 10th percentile of the ratio" \
  [format "%-14s %7s %8s %6s %6s %6s %6s %6s %6s %6s" class nets hpwl C C10 Csum R R10 delay delay10]]
foreach class {clock "signal <10" "signal 10-50" "signal >50"} {
  lappend table [class_line $class [lsearch -all -inline -index 1 $rows $class]]
}
set signal_rows [lsearch -all -inline -index 1 -glob $rows "signal*"]
if {[dict size $routed] > 0} {
  lappend table "signal nets by the layer that carries most of their routed wire"
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend table [class_line "  $layer" [lsearch -all -inline -index 5 $signal_rows $layer]]
  }
}

# Fit the signal wire: extracted capacitance and resistance per um of the estimate's length
proc per_um {rows column} {
  set values {}
  foreach row $rows {
    set length [lindex $row 3]
    if {$length > 0} {
      lappend values [expr {[lindex $row $column] / $length}]
    }
  }
  return [median $values]
}
lappend table "extracted signal wire per um of the estimate's length (median; resistance in ohm, capacitance in fF)"
foreach class {"signal 10-50" "signal >50"} {
  set class_rows [lsearch -all -inline -index 1 $rows $class]
  lappend table [format "  %-12s R %6.2f  C %.4f" $class [per_um $class_rows 10] [per_um $class_rows 8]]
}
lappend table [format "  %-12s R %6.2f  C %.4f" "in use" $signal_r $signal_c]

puts [join $table "\n"]

# Time on the extracted parasitics of the same database
if {$routed_db eq $db_file} {
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  read_sdc $::env(FLOW_SDC)
  lappend report {*}[timing_summary "extracted" $out/endpoints_extracted.csv]
}

set handle [open $out/calibrate.txt w]
puts $handle [join $table "\n"]
puts $handle [join $report "\n"]
close $handle
puts "calibrate: tables in $out/calibrate.txt, every net in $out/nets.csv"
