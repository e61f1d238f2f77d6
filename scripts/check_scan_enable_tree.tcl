# Scan enable tree check

# Walk the buffer tree of scan_enable and fail on any hold delay cell in it
set database $::env(SCAN_ENABLE_DB)
if {![file exists $database]} {
  puts "scan enable tree: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set root [$block findNet scan_enable]
if {$root eq "NULL"} {
  puts "scan enable tree: FAIL, no net scan_enable in $database"
  exit 1
}

set queue [list $root]
set buffers 0
set hold_cells {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    incr buffers
    if {[string match HB* $master]} {
      lappend hold_cells "[$inst getName] ($master)"
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Report
puts "scan enable tree: $buffers buffers and inverters below the port in $database"
if {[llength $hold_cells] > 0} {
  puts "scan enable tree: FAIL, hold delay cells in the tree: [join $hold_cells {, }]"
  exit 1
}
puts "scan enable tree: pass, no hold delay cell"
