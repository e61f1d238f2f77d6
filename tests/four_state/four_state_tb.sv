// Four-state reset testbench

`timescale 1ps / 100fs

module four_state_tb;

  localparam real CORE_PERIOD = 943.0;
  localparam real RING_PERIOD = 10000.0;
  localparam real RING_PHASE = 3700.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 5000;
  localparam int RING_CHECK_CYCLES = 400;
  localparam int OUTPUTS = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [15:0] scan_out;
  wire refill_tready;
  wire [255:0] drain_tdata;
  wire drain_tvalid;
  wire drain_tlast;
  wire [511:0] tap_data;
  wire tap_valid;
  wire [1:0] tap_step;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  // Run the clocks with no fixed phase between them
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Hold every input but the resets idle and known
  window_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .refill_tdata(256'd0),
    .refill_tvalid(1'b0),
    .refill_tlast(1'b0),
    .refill_tready(refill_tready),
    .drain_tdata(drain_tdata),
    .drain_tvalid(drain_tvalid),
    .drain_tlast(drain_tlast),
    .drain_tready(1'b1),
    .tap_data(tap_data),
    .tap_valid(tap_valid),
    .tap_step(tap_step),
    .writeback_data(256'd0),
    .writeback_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // Control outputs: four on clk, then ring_out_frame on ring_clk
  string output_name [OUTPUTS] = '{"tap_valid", "refill_tready", "drain_tvalid", "drain_tlast", "ring_out_frame"};
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  int first_unknown_cycle [OUTPUTS];
  logic first_unknown_value [OUTPUTS];
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  task automatic sample(input int index, input logic value, input int cycle);
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns[index] == 0) begin
        first_unknown_cycle[index] = cycle;
        first_unknown_value[index] = value;
        $display("four state: %s is %b in cycle %0d after its reset pin rose (%0t)",
                 output_name[index], value, cycle, $realtime);
      end
      unknowns[index]++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknowns[i] = 0;
      first_unknown_cycle[i] = 0;
    end

    // Show the outputs before any reset has acted, which should be unknown
    @(negedge clk);
    $display("four state: at %0t tap_valid %b, refill_tready %b, drain_tvalid %b, drain_tlast %b, ring_out_frame %b",
             $realtime, tap_valid, refill_tready, drain_tvalid, drain_tlast, ring_out_frame);
  end

  // Core reset, then sample the core outputs in the middle of every clk cycle
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("four state: rst_n released at %0t after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
    for (int cycle = 1; cycle <= CORE_CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample(0, tap_valid, cycle);
      sample(1, refill_tready, cycle);
      sample(2, drain_tvalid, cycle);
      sample(3, drain_tlast, cycle);
      if (cycle % 1000 == 0) begin
        $display("four state: clk cycle %0d of %0d", cycle, CORE_CHECK_CYCLES);
      end
    end
    core_done = 1'b1;
  end

  // Ring reset, then sample ring_out_frame in the middle of every ring_clk cycle
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four state: ring_rst_n released at %0t after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
    for (int cycle = 1; cycle <= RING_CHECK_CYCLES; cycle++) begin
      @(negedge ring_clk);
      sample(4, ring_out_frame, cycle);
      if (cycle % 100 == 0) begin
        $display("four state: ring_clk cycle %0d of %0d", cycle, RING_CHECK_CYCLES);
      end
    end
    ring_done = 1'b1;
  end

  // Report each output and the verdict
  initial begin
    int failures;

    wait (core_done && ring_done);
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknowns[i] == 0 && samples[i] > 0) begin
        $display("%-15s %5d samples, none unknown  PASS", output_name[i], samples[i]);
      end else begin
        $display("%-15s %5d samples, %0d unknown, first %b in cycle %0d  FAIL",
                 output_name[i], samples[i], unknowns[i], first_unknown_value[i], first_unknown_cycle[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("four state: PASS");
      $finish;
    end
    $display("four state: FAIL");
    $fatal(1, "four state: %0d control outputs unknown after reset", failures);
  end

  // Stop a hung simulation
  initial begin
    #(RING_PHASE + RING_PERIOD * (RING_RESET_CYCLES + RING_CHECK_CYCLES + 10) + CORE_PERIOD * (CORE_RESET_CYCLES + CORE_CHECK_CYCLES + 10));
    $display("four state: FAIL");
    $fatal(1, "four state: time-out");
  end

endmodule
