// Configuration ring node

module ring_node #(
  parameter int BANKS = 8
) (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,
  output logic commit_request,
  output logic [window_buffer_pkg::CONFIG_BITS-1:0] commit_config,
  input  logic commit_acknowledge,
  input  logic status_request,
  input  logic [7:0] status_transfer,
  output logic status_acknowledge
);

  localparam logic [2:0] BYTE_HOP = 3'd0;
  localparam logic [2:0] BYTE_COMMAND = 3'd1;
  localparam logic [2:0] BYTE_DATA = 3'd2;
  localparam logic [2:0] BYTE_RESPONSE = 3'd3;
  localparam logic [2:0] BYTE_PAYLOAD = 3'd4;

  logic frame_previous;
  logic aligned;
  logic forward;
  logic [2:0] byte_index;
  logic serve;
  logic command_write;
  logic [3:0] command_address;
  logic [7:0] read_data;
  logic write_enable;
  logic write_refused;
  logic [7:0] byte_out;
  logic frame_out;

  // The frame flop has no reset, so the last reset cycle counts as a gap.
  // A frame that starts right after the reset is served, while the tail of
  // a frame cut by the reset is not taken for a new hop count.
  always_ff @(posedge ring_clk) begin
    frame_previous <= ring_in_frame;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      aligned <= 1'b0;
    end else if (!frame_previous) begin
      aligned <= 1'b1;
    end
  end

  assign forward = ring_in_frame && (aligned || !frame_previous) && !ring_reset;

  // Byte position in the frame
  always_ff @(posedge ring_clk) begin
    if (!forward) begin
      byte_index <= BYTE_HOP;
    end else if (byte_index != BYTE_PAYLOAD) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // Hop count and command
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      serve <= 1'b0;
    end else if (forward && byte_index == BYTE_HOP) begin
      serve <= ring_in_data == 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward && byte_index == BYTE_COMMAND) begin
      command_write <= ring_in_data[7];
      command_address <= ring_in_data[3:0];
    end
  end

  // Register access
  assign write_enable = forward && serve && command_write && byte_index == BYTE_RESPONSE;

  config_registers #(
    .BANKS(BANKS)
  ) u_config_registers (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .address(command_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_data(ring_out_data),
    .write_refused(write_refused),
    .commit_request(commit_request),
    .commit_config(commit_config),
    .commit_acknowledge(commit_acknowledge),
    .status_request(status_request),
    .status_transfer(status_transfer),
    .status_acknowledge(status_acknowledge)
  );

  // Outgoing byte
  always_comb begin
    byte_out = ring_in_data;
    case (byte_index)
      BYTE_HOP: byte_out = ring_in_data - 8'd1;
      BYTE_DATA: begin
        if (serve && !command_write) begin
          byte_out = read_data;
        end
      end
      BYTE_RESPONSE: begin
        if (serve) begin
          byte_out = ring_in_data | {6'd0, command_write && write_refused, 1'b1};
        end
      end
      default: ;
    endcase
  end

  // Ring output register
  always_ff @(posedge ring_clk) begin
    frame_out <= forward;
    ring_out_data <= forward ? byte_out : 8'd0;
  end

  // Gate the frame with the reset itself, so that the byte registered just
  // before the reset arrived is not sent in the first reset cycle.
  assign ring_out_frame = frame_out && !ring_reset;

endmodule
