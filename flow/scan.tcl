# Scan insertion

# Swap every plain flop for its scan twin and hang its enable on scan_enable
# odb refuses swapMaster between masters with different pins, so each flop is rebuilt under its own name.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavor]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "scan: $master has no scan twin ([$inst getName])"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for SDFH"
}

# Order one band of flops from the west end out along its lower half and back along its upper half
proc order_by_location {flops} {
  set ys [lsort -real [lmap flop $flops { lindex [$flop getLocation] 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set outward {}
  set back {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$y < $middle} {
      lappend outward [list $x $flop]
    } else {
      lappend back [list $x $flop]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 $outward] {
    lappend order [lindex $entry 1]
  }
  foreach entry [lsort -real -decreasing -index 0 $back] {
    lappend order [lindex $entry 1]
  }
  return $order
}

# Order a band's flops so that flops behind one clock gate follow each other, the groups from west to east
# Neighbours on a chain then share a clock branch, and shift paths need few hold buffers once the tree is built.
proc order_band {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set placed {}
  dict for {clock members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
    }
    lappend placed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $placed] {
    lappend order {*}[order_by_location [lindex $entry 1]]
  }
  return $order
}

# A first synchronizer stage samples a reset pin or a register of the other clock, through buffers at most.
proc is_first_sync_stage {flop ring_flops} {
  set in_ring [dict exists $ring_flops $flop]
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n ring_rst_n}} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [expr {[dict exists $ring_flops $driver] != $in_ring}]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Remove the tie cell and buffers that held a scan output low in the RTL
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# A place inside the core next to a pin, for the buffer that meets it; detailed placement legalizes it
proc beside_pin {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "scan: [$bterm getName] has no placed pin"
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Stitch 16 chains by location: 15 bands of core flops and one chain of ring flops
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set ring_flops {}
  foreach cell [all_registers -clock ring_clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set ring_flops $inst 1
    }
  }
  set core_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $ring_flops $inst]} {
      lappend core_flops $inst
    }
  }

  # Cut the core flops into 15 bands of equal count, south to north
  set by_height [lmap entry [lsort -real -index 0 [lmap flop $core_flops { list [lindex [$flop getLocation] 1] $flop }]] { lindex $entry 1 }]
  set chains {}
  set total [llength $by_height]
  for {set band 0} {$band < 15} {incr band} {
    set first [expr {$band * $total / 15}]
    set last [expr {($band + 1) * $total / 15 - 1}]
    lappend chains [order_band [lrange $by_height $first $last]]
  }
  lappend chains [order_band [dict keys $ring_flops]]

  set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set handle [open $chain_file w]
  puts $handle "# chain clock scan_in scan_out length; then one flop per line from scan_in to scan_out; every stage inverts (QN)"
  for {set index 0} {$index < 16} {incr index} {
    set order [lindex $chains $index]

    # Move a first synchronizer stage away from the chain end
    for {set back [expr {[llength $order] - 1}]} {$back > 0} {incr back -1} {
      if {![is_first_sync_stage [lindex $order $back] $ring_flops]} break
    }
    set order [concat [lreplace $order $back $back] [list [lindex $order $back]]]

    # Connect scan_in through a buffer beside its pin, as every other input meets a buffer
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    set buffer [odb::dbInst_create $block $scan_buffer scan_in_buffer_$index]
    $buffer setLocation {*}[beside_pin $scan_in]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $net

    # Connect the flops
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_${index}_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }
    # Connect scan_out through a buffer beside its pin
    set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$index]
    $buffer setLocation {*}[beside_pin [$block findBTerm "scan_out\[$index\]"]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_buffered_$index]
    [$buffer findITerm Y] connect $net
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL"} {
      remove_dead_driver $tied
    }

    set clock [expr {$index == 15 ? "ring_clk" : "clk"}]
    puts $handle "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
    foreach flop $order {
      puts $handle [string map {\\ ""} [$flop getName]]
    }
    puts "scan: chain $index on $clock, [llength $order] flops"
  }
  close $handle
}
