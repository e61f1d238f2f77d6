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

# Put a clock buffer at the centre of the sinks of one driver that see a slew above limit_ps
# The tree builder leaves a few registers on long branch nets (run r09 after the tree: a register 63 um
# from a BUFx24, and four registers 80 um from another), where no driver is strong enough.
proc buffer_slow_clock_sinks {driver sinks limit_ps} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [[$driver findITerm GCLK] getNet]
  }
  set slow_terms {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set pin [get_pins -quiet $sink]
    if {[get_property $pin slew_max] <= $limit_ps} continue
    set iterm [$block findITerm $sink]
    lappend slow_terms $iterm
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $slow_terms]
  if {$count == 0} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  # Built in the database: the resizer's insert_buffer crashed on a single load once the global router's
  # incremental mode was on (Signal 8 in dpl::Opendp::pointOffMacro, ECO trial on run r09's global route).
  set name "clock_slew_buffer_[incr ::clock_slew_buffers]"
  while {[$block findInst $name] ne "NULL"} {
    set name "clock_slew_buffer_[incr ::clock_slew_buffers]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${name}_net"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach sink $slow_terms {
    $sink disconnect
    $sink connect $buffered
  }
  puts [format "clock slew: %s drives %d slow sinks of %s at (%.1f, %.1f)" $name $count [$driver getName] $x $y]
}
set clock_slew_buffers 0

# Upsize each clock driver whose sinks see a slew above limit_ps at the slow corner.
# Sign-off judges the clock pins at the typical corner, where slews are lower.
# Returns the number of drivers resized; the caller legalizes the placement.
proc repair_clock_slew {limit_ps {passes 4}} {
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
