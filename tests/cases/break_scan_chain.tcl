# Database with one scan chain cut

# Cut the scan input of the tenth flop after scan_in[3]
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
write_db $::env(CHECK_DB)
