# Window buffer clock tree picture

source flow/picture_marks.tcl
set picture $::env(FLOW_PICTURE)
set width $::env(FLOW_PICTURE_WIDTH)
read_db $::env(FLOW_PICTURE_DB)
set block [ord::get_db_block]

# Walk each clock from its port through buffers, inverters and clock gates to the registers and SRAMs
# A root buffer is the first driver on a path from the port whose net has more than one load. The tree
# stage builds the clock gates' tree and the registers' tree apart, with a chain of delay buffers in front
# of the registers' root, so the core clock can have two roots. Buffers without an output are the tree
# builder's dummy loads, which are counted but not marked.
set clock_nets {}
set roots {}
set buffers {}
set gates {}
set sinks 0
set dummy_loads 0
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock picture: no net on port $port"
  }
  set pending [list [$bterm getNet] 1]
  set port_roots 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net trunk]
    lappend clock_nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {$trunk && [llength $loads] > 1 && $driver ne "NULL"} {
      lappend roots [$driver getInst]
      incr port_roots
      set trunk 0
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          incr dummy_loads
        } else {
          lappend buffers $inst
          lappend pending $output $trunk
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
        lappend pending [[$inst findITerm GCLK] getNet] 0
      } else {
        incr sinks
      }
    }
  }
  if {$port_roots == 0} {
    error "clock picture: no root buffer on the $port tree"
  }
}
foreach root $roots {
  set buffers [lsearch -all -inline -not -exact $buffers $root]
}
puts [format "clock picture: %d nets, %d root buffers, %d clock buffers, %d clock gates, %d registers and SRAMs, %d dummy loads" \
  [llength $clock_nets] [llength $roots] [llength $buffers] [llength $gates] $sinks $dummy_loads]

# Show the SRAMs and the registers faintly, and no other cell or wire
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Sequential" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Draw every clock net as lines from its driver to each load
# The tree stage leaves no routing, and only the nets that existed before it keep the guides of the
# placement's trial route. Clearing those guides in this session draws every net the same way.
foreach net $clock_nets {
  $net clearGuides
  gui::highlight_net [$net getName] 2
}

# Mark the root buffers, clock buffers and clock gates, each with a symbol over the cell
# The many clock buffers get the smallest symbol, so that the clock gates stay visible among them.
set text_size [expr {max(8, $width / 80)}]
set mark_size [expr {max(4, $width / 200)}]
set dbu [$block getDbUnitsPerMicron]
set marks [list \
  1 yellow "\u25cf" $mark_size $buffers \
  3 magenta "\u25c6" [expr {2 * $mark_size}] $gates \
  4 red "\u25a0" [expr {3 * $mark_size}] $roots]
foreach {group color symbol size cells} $marks {
  foreach inst $cells {
    gui::highlight_inst [$inst getName] $group
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color $color -size $size $symbol
  }
}

mark_floorplan white $text_size

# Write the legend in a strip below the die
set strip 12.0
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu) + 4}]
set step [expr {([$die xMax] - [$die xMin]) / double($dbu) / 4}]
set legend_y [expr {[$die yMin] / double($dbu) - $strip / 2}]
set legend [list \
  cyan "\u2015" "clock nets" \
  red "\u25a0" "root buffers ([llength $roots])" \
  yellow "\u25cf" "clock buffers ([llength $buffers])" \
  magenta "\u25c6" "clock gates, ICG ([llength $gates])"]
set column 0
foreach {color symbol text} $legend {
  set x [expr {$left + $column * $step}]
  add_label -position [list $x $legend_y] -anchor "left center" -color $color -size $text_size "$symbol $text"
  incr column
}

save_die_picture $picture $width $strip
