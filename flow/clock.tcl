# Window buffer clock and hold repair helpers, sourced by the tree, global route and ECO stages

# Drive strengths that a clock driver may step up through, weakest first
set clock_driver_steps {
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
   BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
   ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}

# The next stronger cell of a clock driver, or "" at the top of its steps
proc stronger_clock_driver {master} {
  foreach steps $::clock_driver_steps {
    set index [lsearch -exact $steps $master]
    if {$index >= 0} {
      return [lindex $steps [expr {$index + 1}]]
    }
  }
  return ""
}

# Clock pins of registers, clock gates and SRAMs, with the driver of each one's net
proc clock_sink_drivers {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
      set pin_name CLK
    } elseif {$master eq $::sram_master} {
      set pin_name clk
    } else {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    dict lappend drivers $driver "[$inst getName]/$pin_name"
  }
  return $drivers
}

# Put a clock buffer at the centre of each group of nearby sinks of one driver that see a slew above limit_ps
# The tree builder leaves a few registers on long branch nets (run r09 after the tree: a register 63 um
# from a BUFx24, and four registers 80 um from another), where no driver is strong enough.
# The slow sinks of one net can lie in two places: in run r27 one buffer at the centre of 15 slow sinks of
# a west wing drain gate copy stood 110 um from four drain path registers, which sign-off then read at
# 85.0 ps against 60 at TT. A slow sink therefore joins the first group whose first sink lies within
# group_um of it, and each group gets its own buffer.
proc buffer_slow_clock_sinks {driver sinks limit_ps {group_um 20.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [[$driver findITerm GCLK] getNet]
  }
  # Each group: {seed_x seed_y sum_x sum_y terms}, in database units
  set groups {}
  set reach [expr {$group_um * $dbu}]
  foreach sink $sinks {
    set pin [get_pins -quiet $sink]
    if {[get_property $pin slew_max] <= $limit_ps} continue
    set iterm [$block findITerm $sink]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock slew: no location for $sink"
    }
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y sum_x sum_y terms
      if {hypot($x - $seed_x, $y - $seed_y) <= $reach} {
        lset groups $index [list $seed_x $seed_y [expr {$sum_x + $x}] [expr {$sum_y + $y}] [concat $terms [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group seed_x seed_y sum_x sum_y terms
    set count [llength $terms]
    set x [expr {double($sum_x) / $count}]
    set y [expr {double($sum_y) / $count}]
    # Built in the database: the resizer's insert_buffer crashed on a single load once the global router's
    # incremental mode was on (Signal 8 in dpl::Opendp::pointOffMacro, ECO trial on run r09's global route).
    set name "clock_slew_buffer_[incr ::clock_slew_buffers]"
    while {[$block findInst $name] ne "NULL"} {
      set name "clock_slew_buffer_[incr ::clock_slew_buffers]"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "${name}_net"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach sink $terms {
      $sink disconnect
      $sink connect $buffered
    }
    puts [format "clock slew: %s drives %d slow sinks of %s at (%.1f, %.1f)" $name $count [$driver getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
set clock_slew_buffers 0

# Upsize each clock driver whose sinks see a slew above limit_ps at the slow corner.
# Sign-off judges the clock pins at the typical corner, where slews are lower.
# Returns the number of drivers resized; the caller legalizes the placement.
# With allow_buffers 0, a driver at the top of its steps is only reported, so that no clock net without
# parasitics appears in a session that times on extracted ones (EST-0027 in run r12's ECO).
proc repair_clock_slew {limit_ps {passes 4} {allow_buffers 1}} {
  set resized 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    set worst 0.0
    dict for {driver sinks} [clock_sink_drivers] {
      set slew 0.0
      foreach sink $sinks {
        set pin [get_pins -quiet $sink]
        if {[llength $pin] != 1} {
          error "clock slew: no pin $sink"
        }
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $slew} {
          set slew $pin_slew
        }
      }
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew <= $limit_ps} continue
      set master [[$driver getMaster] getName]
      set stronger [stronger_clock_driver $master]
      if {$stronger eq ""} {
        if {!$allow_buffers} {
          puts [format "clock slew: %s %s at the top of its steps, %.1f ps at %d sinks, left" [$driver getName] $master $slew [llength $sinks]]
          continue
        }
        # The wire, not the driver, limits the edge: give the slow sinks a buffer of their own
        buffer_slow_clock_sinks $driver $sinks $limit_ps
        incr changed
        continue
      }
      replace_cell [$driver getName] $stronger
      puts [format "clock slew: %s %s -> %s, %.1f ps at %d sinks" [$driver getName] $master $stronger $slew [llength $sinks]]
      incr changed
    }
    puts [format "clock slew: pass %d, worst sink slew %.1f ps, %d drivers resized" $pass $worst $changed]
    incr resized $changed
    if {$changed == 0} break
  }
  return $resized
}

# Extra hold margin at the SRAM inputs, for the flow's repair sessions only
# The SRAM's hold check rests on its typical-only view, and after routing sign-off read these inputs about
# 10 ps worse than the flow's own estimate. A hold uncertainty on the SRAM clock pins asks the repair
# for that much more there without adding buffers anywhere else. Sign-off's SDC does not carry it.
proc add_sram_hold_margin {margin_ps} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] != 1} {
      error "hold margin: no clock pin found on [$inst getName]"
    }
    set_clock_uncertainty -hold [expr {8 + $margin_ps}] $pin
    incr count
  }
  if {$count == 0} {
    error "hold margin: no SRAM found"
  }
  puts "hold margin: $count SRAM clock pins hold against [expr {8 + $margin_ps}] ps of uncertainty"
}

# Repair hold at the fast corner with LVT buffers and the kit's delay cells
# The delay cells (HB*xp67) carry more delay per area than a buffer; the platform bars every *xp* cell,
# so they are freed here for hold repair alone.
proc repair_hold {margin_ps max_utilization} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $margin_ps -max_buffer_percent 40 -max_utilization $max_utilization -verbose
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}

# Print the worst clock sink slew at the slow corner, after the repairs that follow the clock repair
proc report_clock_slew_worst {} {
  set worst 0.0
  set worst_pin ""
  dict for {driver sinks} [clock_sink_drivers] {
    foreach sink $sinks {
      set pin [get_pins -quiet $sink]
      if {[llength $pin] != 1} {
        error "clock slew: no pin $sink"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $sink
      }
    }
  }
  if {$worst_pin eq ""} {
    error "clock slew: no clock sink found"
  }
  puts [format "clock slew: worst sink slew %.1f ps at %s" $worst $worst_pin]
}

# Split a list of {iterm x y} into count groups of near-equal size by bisection along the wider side
proc bisect_sinks {sinks count} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_count [expr {$count / 2}]
  set split [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  return [concat \
    [bisect_sinks [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
    [bisect_sinks [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

# Give each clock gate with more than max_sinks registers a copy for every group of nearby registers
proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set added 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set count [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
    if {$count <= 1} continue
    set groups [bisect_sinks $sinks $count]
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    set index 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      if {$index == 0} {
        $gate setLocation $x $y
        incr index
        continue
      }
      set name "[$gate getName]_part$index"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "${name}_gclk"]
      $copy_net setSigType CLOCK
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
      incr added
    }
    puts [format "clock gates: %s split into %d gates of about %d registers" [$gate getName] $count [expr {[llength $sinks] / $count}]]
  }
  puts "clock gates: $added copies added"
  return $added
}

# Split a list of {iterm x y} into spatial clusters of at most max_sinks and max_diameter (dbu)
# Each cut falls along the wider side where the two halves' spread is least (a 2-means cut in one
# dimension), so that a gap between two register groups becomes the boundary between two copies.
proc cluster_sinks {sinks max_sinks max_diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count <= 1 || ($count <= $max_sinks && $width + $height <= $max_diameter)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set values [lmap sink $sorted {lindex $sink $axis}]

  # Find the cut with the least sum of squares on both sides
  set total 0.0
  set total_squares 0.0
  foreach value $values {
    set total [expr {$total + $value}]
    set total_squares [expr {$total_squares + double($value) * $value}]
  }
  set left 0.0
  set left_squares 0.0
  set best_cost inf
  set best_split 1
  for {set index 1} {$index < $count} {incr index} {
    set value [lindex $values [expr {$index - 1}]]
    set left [expr {$left + $value}]
    set left_squares [expr {$left_squares + double($value) * $value}]
    set right [expr {$total - $left}]
    set right_squares [expr {$total_squares - $left_squares}]
    set cost [expr {$left_squares - $left * $left / $index + $right_squares - $right * $right / ($count - $index)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_split $index
    }
  }
  return [concat \
    [cluster_sinks [lrange $sorted 0 [expr {$best_split - 1}]] $max_sinks $max_diameter] \
    [cluster_sinks [lrange $sorted $best_split end] $max_sinks $max_diameter]]
}

# Give each clock gate a copy at the center of every cluster of its registers
proc cluster_clock_gates {max_sinks max_diameter_um} {
  set block [ord::get_db_block]
  set max_diameter [expr {$max_diameter_um * [$block getDbUnitsPerMicron]}]
  set added 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} continue
    set groups [cluster_sinks $sinks $max_sinks $max_diameter]
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    set index 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      if {$index == 0} {
        $gate setLocation $x $y
        incr index
        continue
      }
      set name "[$gate getName]_part$index"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "${name}_gclk"]
      $copy_net setSigType CLOCK
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
      incr added
    }
    if {[llength $groups] > 1} {
      puts [format "clock gates: %s split into %d clusters of %s registers" [$gate getName] [llength $groups] \
        [join [lmap group $groups {llength $group}] ,]]
    }
  }
  puts "clock gates: $added copies added"
  return $added
}

# Stand flops in for every clock gate while the tree is built
# The tree builder puts clock gates on a shallow tree of their own and then builds a tree below each,
# so that a gate led its registers by about 94 ps (run r17). With count stand-in flops at each gate,
# the register tree gives the gate a leaf buffer of its own, which hang_clock_gates then replaces.
proc stand_in_clock_gates {count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
  set step [expr {[$block getDbUnitsPerMicron] / 2}]
  set stand_ins {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} continue
    lassign [$clock_pin getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set stand_in [odb::dbInst_create $block $master "[$gate getName]_stand_in$index"]
      # Spread the stand-ins on a 0.5 um grid, since the tree builder keeps one sink of a place
      $stand_in setLocation [expr {$x + ($index % 4) * $step}] [expr {$y + ($index / 4) * $step}]
      $stand_in setPlacementStatus PLACED
      [$stand_in findITerm CLK] connect $clock_net
      dict lappend stand_ins $gate $stand_in
    }
    $clock_pin disconnect
  }
  puts "clock gates: [dict size $stand_ins] gates stood in for by $count flops each"
  return $stand_ins
}

# Put each gate in place of the leaf buffer that drives most of its stand-ins
# The gate then drives its registers directly from the level above the leaves, so they see the clock
# about when the free registers do. Leaf buffers left with no load are removed.
proc hang_clock_gates {stand_ins} {
  set block [ord::get_db_block]
  set leaves {}
  set removed 0
  dict for {gate flops} $stand_ins {
    set counts {}
    foreach flop $flops {
      set net [[$flop findITerm CLK] getNet]
      if {$net eq "NULL"} {
        puts "clock gates: [$flop getName] left with no clock net"
        continue
      }
      dict incr counts $net
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set target $leaf
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set target [[[$iterm getInst] findITerm A] getNet]
      }
    }
    foreach net [dict keys $counts] {
      dict set leaves $net 1
    }
    foreach flop $flops {
      odb::dbInst_destroy $flop
    }
    [$gate findITerm CLK] connect $target
  }
  foreach leaf [dict keys $leaves] {
    if {[llength [$leaf getITerms]] != 1} continue
    set driver [[lindex [$leaf getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    incr removed
  }
  puts "clock gates: [dict size $stand_ins] gates hung in place of leaf buffers, $removed leaf buffers removed"
}

# Clock buffers and gates among the loads of a net, and the register pins
proc clock_net_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master] || [string match INV* $master]} {
      lappend buffers [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}

# Leaf nets below a net, through buffers only
proc leaf_nets_below {net} {
  lassign [clock_net_loads $net] buffers registers
  if {[llength $buffers] == 0} {
    return [list $net]
  }
  set leaves {}
  foreach buffer $buffers {
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set below [[$buffer findITerm Y] getNet]
    if {$below eq "NULL"} continue
    lappend leaves {*}[leaf_nets_below $below]
  }
  return $leaves
}

# Move each register that the tree left on a net of buffers to the nearest leaf net below it
proc move_registers_to_leaves {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_net_loads $net] buffers registers
    if {[llength $buffers] == 0 || [llength $registers] == 0} continue
    set leaves [leaf_nets_below $net]
    if {[llength $leaves] == 0} continue
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set best inf
      foreach leaf $leaves {
        foreach other [$leaf getITerms] {
          if {![$other isOutputSignal]} continue
          lassign [$other getAvgXY] found driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$distance < $best} {
            set best $distance
            set nearest $leaf
          }
        }
      }
      if {$nearest eq ""} continue
      $iterm disconnect
      $iterm connect $nearest
      incr moved
      puts [format "clock leaves: %s/%s from %s to %s (driver %.1f um away)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$nearest getName] [expr {$best / [$block getDbUnitsPerMicron]}]]
    }
  }
  puts "clock leaves: $moved registers moved to leaf nets"
  return $moved
}

# Clock arrival of each gate against the mean arrival of its registers, at the slow corner, late
proc report_gate_arrivals {} {
  set block [ord::get_db_block]
  set offsets {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gate_pin [get_pins [$gate getName]/CLK]
    set gate_arrival [clock_arrival $gate_pin]
    set sum 0.0
    set count 0
    foreach leaf [leaf_nets_below [[$gate findITerm GCLK] getNet]] {
      lassign [clock_net_loads $leaf] buffers registers
      foreach iterm $registers {
        set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count == 0 || $gate_arrival eq ""} continue
    lappend offsets [list [expr {$sum / $count - $gate_arrival}] [$gate getName] $count]
  }
  set offsets [lsort -real -index 0 $offsets]
  set values [lmap entry $offsets {lindex $entry 0}]
  puts [format "gate arrivals: %d gates, registers after their gate by %.1f to %.1f ps, mean %.1f" [llength $offsets] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  foreach entry [lrange $offsets end-9 end] {
    puts [format "gate arrivals:   %6.1f ps  %s (%d registers)" {*}$entry]
  }
}

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*slow*" [$path tag]]} continue
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {![llength $found]} { return "" }
  return [tcl::mathfunc::max {*}$found]
}

# Mid-point of the early and late clock arrival of one clock at a pin, at the slow corner, as the port
# skew report reads it, or "" where that clock has no propagated arrival
proc mid_clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne "slow" || $path_clock ne $clock} continue
      lappend found [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
    if {![llength $found]} {
      return ""
    }
    lappend result [tcl::mathfunc::$side {*}$found]
  }
  return [expr {([lindex $result 0] + [lindex $result 1]) / 2.0}]
}

# Registers of clk on port paths: the endpoints of paths from the data inputs and the start points of
# paths to the outputs (clocks, resets and the scan enable left out), as the port skew report counts them.
# registers is a dict from each flop of clk (no clock gate, no SRAM) to its clock pin.
proc port_path_registers {registers} {
  set skipped {clk ring_clk rst_n ring_rst_n scan_enable}
  set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == input"] { get_name $port }] \
    "^([join $skipped |])\$"]
  set found [dict create]
  foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin instance] eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $registers $inst]} {
      dict set found $inst 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [[[$path_end path] start_path] pin]
    if {[$pin instance] eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $registers $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# The clock gate above a clock net, through buffers, or "" for the free-running tree
proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Move each port path register of clk whose clock arrival lies more than bound_ps from the mean register
# arrival (slow corner, mid-point of early and late, as the port skew report reads it) to a nearby leaf net
# of the same clock gate, or of the free-running tree, whose registers see the clock near the mean.
# Run r29's tree stage put last_sent 22.9 ps after the mean, at the far end of a BUFx24 that drives 23 leaf
# buffers over 92 um at the monitor keep-out's north-west corner; the extracted route then read 31.2 ps,
# over the port skew bound of 30 ps that the clock report holds (sign-off's limit is 47.15 ps). The tree
# builder balances all registers alike and knows nothing of the ports, so the port registers get this
# tighter bound here, with room for what routing adds.
# Only flops of clk move, and only between leaf nets that hold flops of clk alone; a leaf qualifies when
# its driver is a buffer within reach_um of the register and it has fewer than max_sinks loads. The
# nearest leaf within half the bound of the mean is taken, else the leaf closest to the mean if that gains
# at least 5 ps. Returns the number of registers moved.
proc balance_port_registers {bound_ps reach_um {max_sinks 32}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The flops of clk and their arrivals; every other clock sink marks its net as no candidate
  set registers [dict create]
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || $master eq $::sram_master} continue
    set arrival [mid_clock_arrival $pin clk]
    if {$arrival eq ""} continue
    dict set registers $inst $pin
    dict set arrivals $inst $arrival
  }
  if {[dict size $arrivals] == 0} {
    error "port registers: no propagated clock arrival at any register of clk"
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  # Candidate leaf nets: driven by a buffer, loaded by flops of clk only
  set leaves [dict create]
  dict for {inst arrival} $arrivals {
    dict lappend leaves [[$inst findITerm CLK] getNet] $arrival
  }
  set candidates {}
  dict for {net values} $leaves {
    set driver ""
    set loads 0
    set foreign 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      if {![dict exists $arrivals [$iterm getInst]]} {
        set foreign 1
      }
    }
    if {$foreign || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $loads $x $y \
      [clock_gate_above $net]]
  }
  set moved 0
  set worst 0.0
  set left 0
  foreach inst [port_path_registers $registers] {
    set offset [expr {[dict get $arrivals $inst] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) <= $bound_ps} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set gate [clock_gate_above $net]
    lassign [$iterm getAvgXY] found x y
    set near ""
    set near_distance inf
    set closest ""
    set closest_offset inf
    foreach candidate $candidates {
      lassign $candidate leaf leaf_arrival loads driver_x driver_y leaf_gate
      if {$leaf eq $net || $leaf_gate ne $gate || $loads >= $max_sinks} continue
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > $reach_um} continue
      set leaf_offset [expr {$leaf_arrival - $mean}]
      if {abs($leaf_offset) <= $bound_ps / 2.0 && $distance < $near_distance} {
        set near $leaf
        set near_distance $distance
      }
      if {abs($leaf_offset) < abs($closest_offset)} {
        set closest $leaf
        set closest_offset $leaf_offset
      }
    }
    set target $near
    if {$target eq "" && $closest ne "" && abs($closest_offset) <= abs($offset) - 5.0} {
      set target $closest
    }
    if {$target eq ""} {
      incr left
      continue
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
    puts [format "port registers: %s %+.1f ps from the mean, from %s to %s" [$inst getName] $offset [$net getName] [$target getName]]
  }
  puts [format "port registers: mean arrival %.1f ps over %d flops of clk; worst port register %+.1f ps before the moves; %d moved, %d over %.1f ps with no better leaf within %.0f um" \
    $mean [dict size $arrivals] $worst $moved $left $bound_ps $reach_um]
  return $moved
}
