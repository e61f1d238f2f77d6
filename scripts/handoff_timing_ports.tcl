# Ports sampled by the timing view check

# Setup arcs, a few inputs of each interface, by clock
set setup_ports {
  clk {writeback_data[0] writeback_data[255] writeback_valid refill_tdata[0] refill_tdata[255] refill_tvalid refill_tlast drain_tready scan_in[0]}
  ring_clk {ring_in_data[0] ring_in_data[7] ring_in_frame scan_in[15]}
}

# Clock-to-output arcs, a few outputs of each interface, by clock
set output_ports {
  clk {tap_data[0] tap_data[511] tap_valid tap_step[1] refill_tready drain_tdata[0] drain_tdata[255] drain_tvalid scan_out[0]}
  ring_clk {ring_out_data[0] ring_out_frame scan_out[15]}
}

# Functional periods, ps
set periods [list clk $::env(FLOW_PERIOD_PS) ring_clk 10000]

# Time each sampled port from its clock: an input's setup margin and an output's clock-to-output delay
# The port gets a delay of 0 against its clock, so the margin or delay is the period less the slack.
# Each result carries the output load in fF that the caller has set.
proc sample_ports {load} {
  set results {}
  foreach {kind ports_by_clock} [list setup $::setup_ports output $::output_ports] {
    dict for {clock ports} $ports_by_clock {
      set period [dict get $::periods $clock]
      foreach port $ports {
        if {$kind eq "setup"} {
          set_input_delay 0 -clock $clock [get_ports $port]
          set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
        } else {
          set_output_delay 0 -clock $clock [get_ports $port]
          set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
        }
        if {![llength $paths]} {
          lappend results [list $kind $port $clock $load none]
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend results [list $kind $port $clock $load [format %.2f [expr {$period - $slack}]]]
      }
    }
  }
  return $results
}
