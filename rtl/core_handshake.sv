// Core side of the ring handshakes

module core_handshake (
  input  logic clk,
  input  logic reset,
  input  logic commit_request,
  input  logic [window_buffer_pkg::CONFIG_BITS-1:0] commit_config,
  output logic commit_acknowledge,
  output logic status_request,
  output logic [7:0] status_transfer,
  input  logic status_acknowledge,
  output logic commit_pending,
  output logic [window_buffer_pkg::CONFIG_BITS-1:0] commit_fields,
  input  logic commit_take,
  input  logic [7:0] status
);

  localparam int HOLDOFF_CYCLES = 64;
  localparam int HOLDOFF_BITS = $clog2(HOLDOFF_CYCLES);
  localparam logic [HOLDOFF_BITS-1:0] HOLDOFF_LAST = HOLDOFF_BITS'(HOLDOFF_CYCLES - 1);

  logic request_seen;
  logic acknowledge_seen;
  logic [HOLDOFF_BITS-1:0] holdoff_count;
  logic settled;
  logic capture;
  logic status_load;
  logic status_loaded;

  // Ring handshake levels
  synchronizer u_commit_request_sync (
    .clk(clk),
    .data_in(commit_request),
    .data_out(request_seen)
  );

  synchronizer u_status_acknowledge_sync (
    .clk(clk),
    .data_in(status_acknowledge),
    .data_out(acknowledge_seen)
  );

  // Hold both handshakes for 64 cycles after a reset. The ring may still
  // act on a level from before the reset for up to three ring cycles, and
  // neither transfer register may change or be read on a stale level then.
  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff_count <= '0;
    end else if (!settled) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  assign settled = holdoff_count == HOLDOFF_LAST;

  // Commit capture
  assign capture = settled && request_seen && !commit_pending && !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (capture) begin
      commit_fields <= commit_config;
    end
  end

  // A request that falls before it is taken was withdrawn by a ring reset,
  // so the captured commit is dropped with it.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (capture) begin
      commit_pending <= 1'b1;
    end else if (!request_seen || commit_take) begin
      commit_pending <= 1'b0;
    end
  end

  // Keep the acknowledge through a core reset. A commit taken just before
  // the reset would otherwise be taken again while the ring still requests.
  always_ff @(posedge clk) begin
    if (commit_take && commit_pending) begin
      commit_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // Status transfer
  assign status_load = settled && !status_loaded && !status_request && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_transfer <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_loaded <= 1'b0;
    end else begin
      status_loaded <= status_load;
    end
  end

  // Status request
  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (status_loaded) begin
      status_request <= 1'b1;
    end else if (acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

endmodule
