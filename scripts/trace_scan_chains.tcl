# Scan chain description traced from a database

set database $::env(TRACE_DB)
set output $::env(TRACE_OUT)
if {![file exists $database]} {
  puts "trace_scan_chains: FAIL  $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Walk a flop's clock back through buffers and clock gates to its port
proc clock_port {flop_name} {
  set block [ord::get_db_block]
  set flop [$block findInst [string map {[ \\[ ] \\]} $flop_name]]
  if {$flop eq "NULL"} {
    return "none"
  }
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

# Follow each chain from its scan_in port through SI and QN to its scan_out port
set handle [open $output w]
puts $handle "# chain clock scan_in scan_out length; then one flop per line from scan_in to scan_out; every stage inverts (QN)"
set failures 0
for {set chain 0} {$chain < 16} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    puts "trace_scan_chains: FAIL  chain $chain has no scan_in or scan_out port"
    incr failures
    continue
  }
  set net [$in_port getNet]
  set flops {}
  set clock ""
  set visited [dict create]
  while {1} {
    # Find the next scan input on this net, through buffers
    set next ""
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    if {[dict exists $visited [$next getName]]} {
      puts "trace_scan_chains: FAIL  chain $chain loops at [$next getName]"
      incr failures
      break
    }
    dict set visited [$next getName] 1
    lappend flops [string map {\\[ [ \\] ]} [$next getName]]
    set net [[$next findITerm QN] getNet]
  }

  # Check that the last flop reaches the scan_out port
  set reaches 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq [$out_port getNet]} {
      set reaches 1
      break
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]])} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {!$reaches || [llength $flops] == 0} {
    puts "trace_scan_chains: FAIL  chain $chain ends without reaching scan_out\[$chain\] after [llength $flops] flops"
    incr failures
  }
  set clock [clock_port [lindex $flops 0]]
  puts $handle "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach flop $flops {
    puts $handle $flop
  }
  puts "trace_scan_chains: chain $chain, [llength $flops] flops"
}
close $handle

# Report the verdict
if {$failures > 0} {
  puts "trace_scan_chains: $failures chains failed"
  exit 1
}
puts "trace_scan_chains: wrote $output"
exit 0
