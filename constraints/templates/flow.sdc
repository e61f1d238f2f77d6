# Window buffer, flow constraints@GRADE_TITLE@

# Core clock
create_clock -name clk -period @PERIOD_PS@ [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM Liberty is typical only, so its arcs carry twice the cell margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Lanes, south edge
set_input_delay {*}$core_clock -max @LANE_PS@ [get_ports {writeback_data[*] writeback_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {writeback_data[*] writeback_valid}]
set_output_delay {*}$core_clock -max @LANE_PS@ [get_ports {tap_data[*] tap_valid tap_step[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tap_data[*] tap_valid tap_step[*]}]

# Tile DMA, north edge
set_input_delay {*}$core_clock -max @DMA_PS@ [get_ports {refill_tdata[*] refill_tvalid refill_tlast drain_tready}]
set_input_delay {*}$core_clock -min 0 [get_ports {refill_tdata[*] refill_tvalid refill_tlast drain_tready}]
set_output_delay {*}$core_clock -max @DMA_PS@ [get_ports {refill_tready drain_tdata[*] drain_tvalid drain_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {refill_tready drain_tdata[*] drain_tvalid drain_tlast}]

# Configuration ring, west edge
set_input_delay {*}$ring_clock -max 4500 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan enable, west edge
# The enable is left free here so that shift paths through gated registers get hold repair.
# Sign-off holds it constant in each mode, so it arrives with the clock edge and has the whole cycle.
set_input_delay {*}$core_clock -max 0 [get_ports scan_enable]
set_input_delay {*}$core_clock -min 0 [get_ports scan_enable]
# No hold check from the enable: sign-off holds it constant in both modes, so no hold check on it is
# ever signed, and in run r23 the ECO's hold repair put an HB4xp67 near the root of its buffer tree
# (198 ps), which broke the setup of every clock gate's test enable in the west wing by up to 122 ps.
set_false_path -hold -from [get_ports scan_enable]

# Scan ports, west edge
# Chains 0 to 14 hold the core flops and chain 15 the ring flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max @DMA_PS@ $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max @DMA_PS@ $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and ring_clk
# The clocks are asynchronous, and every crossing passes a two-flop synchronizer or a handshake that qualifies a stable transfer register.
# Bound each crossing to one core period, so that a transfer register settles before its request is seen.
set_max_delay -ignore_clock_latency @PERIOD_PS@ -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency @PERIOD_PS@ -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the synchronizers resolve what arrives.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# Both resets are asynchronous at the pins and reach only their reset synchronizers, so each gets the bound of a crossing.
set_max_delay -ignore_clock_latency @PERIOD_PS@ -from [get_ports {rst_n ring_rst_n}]
# A reset pin has no clock to hold against, and its synchronizer resolves what arrives.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# Give each reset pin the clock of its synchronizer, so that the first stage
# counts as a constrained endpoint. The bound above still governs the path.
set_input_delay 0 {*}$core_clock [get_ports rst_n]
set_input_delay 0 {*}$ring_clock [get_ports ring_rst_n]
