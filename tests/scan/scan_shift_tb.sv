// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Bits shifted beyond the longest chain, and the last cycles at which every flop is read back
  localparam int EXTRA_CYCLES = 64;
  localparam int READBACK_CYCLES = 32;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [255:0] drain_tdata;
  wire drain_tvalid;
  wire drain_tlast;
  wire refill_tready;
  wire [511:0] tap_data;
  wire tap_valid;
  wire [1:0] tap_step;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  // Run both clocks at the shift period, in phase
  always #2.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  window_buffer dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .refill_tdata(256'd0),
    .refill_tvalid(1'b0),
    .refill_tlast(1'b0),
    .refill_tready(refill_tready),
    .drain_tdata(drain_tdata),
    .drain_tvalid(drain_tvalid),
    .drain_tlast(drain_tlast),
    .drain_tready(1'b0),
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

  // Chain sizes, flop names and the flop_state probes, written from the chain description
  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = LONGEST_CHAIN + EXTRA_CYCLES;

  logic [15:0] pattern [CHAIN_COUNT];
  logic shifted_in [CHAIN_COUNT * SHIFT_CYCLES];
  logic shifted_out [CHAIN_COUNT * SHIFT_CYCLES];
  int flop_errors [CHAIN_COUNT];
  int flop_unknowns [CHAIN_COUNT];
  int flop_checks [CHAIN_COUNT];

  // Step a 16-bit maximal-length LFSR (x^16 + x^14 + x^13 + x^11 + 1)
  function automatic logic [15:0] next_pattern(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Bit of chain c that entered at cycle n, or 0 before the shift started
  function automatic logic entered(input int c, input int n);
    return (n < 0) ? 1'b0 : shifted_in[c * SHIFT_CYCLES + n];
  endfunction

  // Compare every flop with the bit that should have reached it after cycle n.
  // Stage k holds the bit that entered k cycles earlier, inverted k times, and shows it on QN inverted once more.
  task automatic read_back_flops(input int n);
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      for (int k = 0; k < chain_length(c); k++) begin
        logic expected;
        logic actual;
        expected = entered(c, n - k) ^ ((k + 1) % 2 == 1);
        actual = flop_state[chain_start(c) + k];
        flop_checks[c]++;
        if (actual !== 1'b0 && actual !== 1'b1) begin
          flop_unknowns[c]++;
        end else if (actual !== expected) begin
          if (flop_errors[c] < 3) begin
            $display("scan shift: chain %0d position %0d (%s) holds %b, expected %b after cycle %0d",
                     c, k, flop_name(chain_start(c) + k), actual, expected, n);
          end
          flop_errors[c]++;
        end
      end
    end
  endtask

  // Find the delay that explains what came out of chain c, or 0 if none does
  function automatic int measured_length(input int c);
    int found;
    found = 0;
    for (int length = 1; length <= SHIFT_CYCLES - READBACK_CYCLES && found == 0; length++) begin
      bit consistent;
      consistent = 1'b1;
      for (int n = length - 1; n < SHIFT_CYCLES && consistent; n++) begin
        logic expected;
        expected = entered(c, n - length + 1) ^ (length % 2 == 1);
        if (shifted_out[c * SHIFT_CYCLES + n] !== expected) begin
          consistent = 1'b0;
        end
      end
      if (consistent) begin
        found = length;
      end
    end
    return found;
  endfunction

  initial begin
    int failures;

    failures = 0;

    $display("scan shift: %0d chains, %0d flops, longest chain %0d, shifting %0d cycles",
             CHAIN_COUNT, FLOP_COUNT, LONGEST_CHAIN, SHIFT_CYCLES);
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $display("scan shift: the description has %0d chains for %0d scan_in ports", CHAIN_COUNT, $bits(scan_in));
      failures++;
    end

    // Seed a different pattern on every chain
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      pattern[c] = 16'hACE1 ^ (16'(c) * 16'h1F35);
      flop_errors[c] = 0;
      flop_unknowns[c] = 0;
      flop_checks[c] = 0;
    end

    // Shift, recording what goes in and comes out
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        shifted_in[c * SHIFT_CYCLES + n] = pattern[c][0];
        scan_in[c] = pattern[c][0];
        pattern[c] = next_pattern(pattern[c]);
      end
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        shifted_out[c * SHIFT_CYCLES + n] = scan_out[c];
      end
      if (n >= SHIFT_CYCLES - READBACK_CYCLES) begin
        read_back_flops(n);
      end
      if ((n + 1) % 100 == 0) begin
        $display("scan shift: cycle %0d of %0d", n + 1, SHIFT_CYCLES);
      end
      @(negedge clk);
    end

    // Judge each chain
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      int length;
      int compared;
      int mismatches;
      int unknowns;
      bit chain_passed;

      length = chain_length(c);
      compared = 0;
      mismatches = 0;
      unknowns = 0;
      for (int n = length - 1; n < SHIFT_CYCLES; n++) begin
        logic expected;
        logic actual;
        expected = entered(c, n - length + 1) ^ (length % 2 == 1);
        actual = shifted_out[c * SHIFT_CYCLES + n];
        compared++;
        if (actual !== 1'b0 && actual !== 1'b1) begin
          unknowns++;
        end else if (actual !== expected) begin
          mismatches++;
        end
      end
      chain_passed = (mismatches == 0 && unknowns == 0 && flop_errors[c] == 0 && flop_unknowns[c] == 0);

      $display("chain %2d %-8s %4d flops  scan_out %0d of %0d bits matched, %0d unknown  flops %0d of %0d matched, %0d unknown  %s",
               c, chain_clock(c), length, compared - mismatches - unknowns, compared, unknowns,
               flop_checks[c] - flop_errors[c] - flop_unknowns[c], flop_checks[c], flop_unknowns[c],
               chain_passed ? "PASS" : "FAIL");
      if (!chain_passed) begin
        int measured;
        measured = measured_length(c);
        if (measured == 0) begin
          $display("chain %2d: no single chain length explains scan_out", c);
        end else if (measured != length) begin
          $display("chain %2d: scan_out behaves as a chain of %0d flops, the description lists %0d", c, measured, length);
        end else begin
          $display("chain %2d: scan_out is right, so the flops are not in the described order", c);
        end
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS");
      $finish;
    end
    $display("scan shift: FAIL");
    $fatal(1, "scan shift: %0d failures", failures);
  end

  // Stop a hung simulation
  initial begin
    #(20.0 * (LONGEST_CHAIN + EXTRA_CYCLES + 10));
    $display("scan shift: FAIL");
    $fatal(1, "scan shift: time-out");
  end

endmodule
