# Window buffer hand-off views

source flow/setup.tcl
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set views $::env(HANDOFF_VIEWS)
set corner $::env(FLOW_CORNER)
set scratch $views/scratch
file mkdir $scratch

# Read the database with this corner alone
read_db $database
set ::clock_tree_built 1
puts "handoff: $database at the $corner corner"

# Strip the port drivers and loads from this corner's functional constraints
# write_timing_model counts the clock port's driving cell into every arc, and it counts an output load
# twice into every clock-to-output arc (about 11 ps at SS for 4 fF), so the view is written without either.
set mode_sdc $views/window_buffer_func_$corner.sdc
set view_sdc $scratch/window_buffer_view_$corner.sdc
set source [open $mode_sdc]
set target [open $view_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match set_driving_cell* $line] || [string match set_load* $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped != 2} {
  error "handoff: $mode_sdc holds $dropped driver and load lines, expected one of each"
}
read_sdc $view_sdc

# Read the extracted parasitics, or estimate them on a database that has no routing
if {$spef ne ""} {
  read_spef $spef
  puts "handoff: parasitics from $spef"
} else {
  apply_design_settings
  estimate_parasitics -placement
  puts "handoff: no SPEF given, parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# Write the timing view of this corner
# The view counts the clock latency from the port, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name window_buffer_$corner $views/window_buffer_$corner.lib
puts "handoff: wrote $views/window_buffer_$corner.lib"

# Write the abstract and the netlist once, in the slow session
if {$corner ne "slow"} {
  exit
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef -bloat_occupied_layers $scratch/window_buffer_bloated.lef

# Find the monitor keep-out from its M1 obstruction
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M1"} continue
  set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}
if {[llength $keepout] != 4} {
  error "handoff: no M1 obstruction for the monitor keep-out in $database"
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
puts [format "handoff: keep-out %.3f %.3f %.3f %.3f um" {*}$keepout]

# Replace the obstructions with the outline on every metal, open over the keep-out on M1 to M4
# The bloated abstract covers each occupied layer with one rectangle that stops at the core's east edge, and
# it would also close the keep-out that the chip's monitor needs.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend obstructions "    LAYER $layer ;"
  if {$layer in {M1 M2 M3 M4}} {
    set rects [list \
      [list 0 0 $keepout_left $die_height] \
      [list $keepout_right 0 $die_width $die_height] \
      [list $keepout_left 0 $keepout_right $keepout_bottom] \
      [list $keepout_left $keepout_top $keepout_right $die_height]]
  } else {
    set rects [list [list 0 0 $die_width $die_height]]
  }
  foreach rect $rects {
    lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
}
lappend obstructions "  END"

# Put them in place of the written ones
set source [open $scratch/window_buffer_bloated.lef]
set text [read $source]
close $source
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "handoff: no obstruction section in the written abstract"
}
set output [string replace $text [lindex $span 0] [lindex $span 1] "\n[join $obstructions \n]\n"]
set target [open $views/window_buffer.lef w]
puts -nonewline $target $output
close $target
puts "handoff: wrote $views/window_buffer.lef"

# Write the netlist without fill and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/window_buffer.v
puts "handoff: wrote $views/window_buffer.v"
