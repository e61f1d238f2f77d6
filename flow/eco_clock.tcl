# Window buffer registers far from their clock driver
#
# The tree stage's slew repair gives a clock buffer of its own to the slow sinks of one driver and puts
# it at their centre. In run r15 one such buffer (clock_slew_buffer_2, under a copy of the west wing's
# drain gate) drove 14 registers beside it and one register 125 um away, next to another buffer of the
# same gate: at global route its sinks saw 146 ps at the slow corner against the 62 ps that the flow
# asks for, and no stronger driver helped. A register takes its clock from any leaf below its own gate
# or root alike, so this step moves such a register to the nearest buffer below the same gate or root.

# The first driver above a clock net that is not a buffer: a clock gate, an inverter, or the clock port
# Only buffers are walked through, so that a moved register keeps the polarity of its clock.
proc clock_root_of {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return "port [[lindex $bterms 0] getName]"
      }
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Move each register whose clock driver is more than far_um away to the nearest buffer-driven clock net
# below the same root, if that buffer is within near_um. Returns the clock nets that lost or gained a
# register, each once.
proc move_far_clock_sinks {far_um near_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Buffer outputs on clock nets, grouped by their root
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set root [clock_root_of $net]
      if {$root eq ""} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend leaves $root [list $net $x $y]
    }
  }

  set moved 0
  set changed [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance <= $far_um} continue
    set root [clock_root_of $net]
    if {$root eq "" || ![dict exists $leaves $root]} {
      error "eco clock: [$inst getName]/CLK is $distance um from its driver, and its clock root is unknown"
    }
    set nearest ""
    set best inf
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net leaf_x leaf_y
      set leaf_distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$leaf_distance < $best} {
        set best $leaf_distance
        set nearest $leaf_net
      }
    }
    if {$nearest eq "" || $nearest eq $net || $best > $near_um} {
      puts [format "eco clock: %s/CLK %.1f um from %s, no buffer of root %s within %.1f um, left" \
        [$inst getName] $distance [[$driver getInst] getName] $root $near_um]
      continue
    }
    $iterm disconnect
    $iterm connect $nearest
    incr moved
    dict set changed [$net getName] $net
    dict set changed [$nearest getName] $nearest
    puts [format "eco clock: %s/CLK from %s (%.1f um) to %s (%.1f um), root %s" [$inst getName] \
      [$net getName] $distance [$nearest getName] $best $root]
  }
  puts "eco clock: $moved registers moved to a nearer buffer of their clock root, [dict size $changed] clock nets changed"
  return [dict values $changed]
}
