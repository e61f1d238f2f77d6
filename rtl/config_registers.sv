// Configuration registers

module config_registers
  import window_buffer_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic [3:0] address,
  output logic [7:0] read_data,
  input  logic write_enable,
  input  logic [7:0] write_data,
  output logic write_refused,
  output logic commit_request,
  output logic [CONFIG_BITS-1:0] commit_config,
  input  logic commit_acknowledge,
  input  logic status_request,
  input  logic [7:0] status_transfer,
  output logic status_acknowledge
);

  localparam int LEVELS = 5;
  localparam logic [7:0] BASE_LIMIT = 8'd224;

  logic [CONFIG_BITS-1:0] settings;
  logic [7:0] status_copy;
  logic refused;
  logic commit_start;
  logic commit_busy;
  logic commit_write;
  logic acknowledge_seen;
  logic status_request_seen;
  logic [4:0] rows;
  logic [2:0] steps;
  logic [3:0] stride;
  logic [3:0] offset;
  logic [4:0] round_trip;
  logic [7:0] tiles;
  logic [7:0] base [LEVELS];
  logic base_address;
  logic [2:0] base_index;
  logic in_range;

  // Core handshake levels
  synchronizer u_commit_acknowledge_sync (
    .clk(ring_clk),
    .data_in(commit_acknowledge),
    .data_out(acknowledge_seen)
  );

  synchronizer u_status_request_sync (
    .clk(ring_clk),
    .data_in(status_request),
    .data_out(status_request_seen)
  );

  // Range checks
  assign base_address = address >= ADDR_BASE0 && address < ADDR_BASE0 + 4'(LEVELS);

  always_comb begin
    case (address)
      ADDR_ROWS: in_range = write_data >= 8'd1 && write_data <= 8'd16;
      ADDR_STEPS: in_range = write_data >= 8'd1 && write_data <= 8'd4;
      ADDR_STRIDE: in_range = write_data < 8'(BANKS);
      ADDR_OFFSET: in_range = write_data < 8'(BANKS);
      ADDR_ROUND_TRIP: in_range = write_data >= 8'd4 && write_data <= 8'd24;
      ADDR_TILES: in_range = write_data != 8'd0;
      ADDR_CONTROL: in_range = !commit_busy;
      default: in_range = base_address && write_data <= BASE_LIMIT;
    endcase
  end

  assign write_refused = !in_range;

  // Register writes
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      settings <= reset_config(BANKS);
    end else if (write_enable && in_range) begin
      case (address)
        ADDR_ROWS: settings[ROWS_LSB +: 5] <= write_data[4:0];
        ADDR_STEPS: settings[STEPS_LSB +: 3] <= write_data[2:0];
        ADDR_STRIDE: settings[STRIDE_LSB +: 4] <= write_data[3:0];
        ADDR_OFFSET: settings[OFFSET_LSB +: 4] <= write_data[3:0];
        ADDR_ROUND_TRIP: settings[ROUND_TRIP_LSB +: 5] <= write_data[4:0];
        ADDR_TILES: settings[TILES_LSB +: 8] <= write_data;
        default: ;
      endcase
      for (int level = 0; level < LEVELS; level++) begin
        if (address == ADDR_BASE0 + 4'(level)) begin
          settings[BASE0_LSB + 8 * level +: 8] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      refused <= 1'b0;
    end else if (write_enable) begin
      refused <= write_refused;
    end
  end

  // Register fields
  assign rows = settings[ROWS_LSB +: 5];
  assign steps = settings[STEPS_LSB +: 3];
  assign stride = settings[STRIDE_LSB +: 4];
  assign offset = settings[OFFSET_LSB +: 4];
  assign round_trip = settings[ROUND_TRIP_LSB +: 5];
  assign tiles = settings[TILES_LSB +: 8];

  for (genvar level = 0; level < LEVELS; level++) begin : g_base
    assign base[level] = settings[BASE0_LSB + 8 * level +: 8];
  end

  // Read multiplexer
  assign base_index = 3'(address - ADDR_BASE0);

  always_comb begin
    case (address)
      ADDR_ROWS: read_data = 8'(rows);
      ADDR_STEPS: read_data = 8'(steps);
      ADDR_STRIDE: read_data = 8'(stride);
      ADDR_OFFSET: read_data = 8'(offset);
      ADDR_ROUND_TRIP: read_data = 8'(round_trip);
      ADDR_TILES: read_data = tiles;
      ADDR_STATUS: read_data = status_copy;
      ADDR_RING_STATUS: read_data = {6'd0, refused, commit_busy};
      ADDR_ID: read_data = 8'(BANKS);
      default: read_data = base_address ? base[base_index] : 8'd0;
    endcase
  end

  // Commit request
  assign commit_busy = commit_start || commit_request || acknowledge_seen;
  assign commit_write = write_enable && address == ADDR_CONTROL && in_range;

  // The transfer register has no reset, so a ring reset never changes it
  // under a request that the core may already have seen.
  always_ff @(posedge ring_clk) begin
    if (commit_write) begin
      commit_config <= settings;
    end
  end

  // Raise the request a cycle after the load
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_start <= 1'b0;
    end else begin
      commit_start <= commit_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_request <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
    end else if (acknowledge_seen) begin
      commit_request <= 1'b0;
    end
  end

  // Status copy
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_copy <= '0;
    end else if (status_request_seen) begin
      status_copy <= status_transfer;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_seen;
    end
  end

endmodule
