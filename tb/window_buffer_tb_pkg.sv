// Window buffer testbench types and formats

package window_buffer_tb_pkg;

  localparam int BANKS = 10;

  // configuration of one sweep, as committed
  typedef struct packed {
    logic [7:0] rows;
    logic [7:0] steps;
    logic [7:0] stride;
    logic [7:0] offset;
    logic [7:0] round_trip;
    logic [7:0] tiles;
    logic [4:0][7:0] base;
    logic [15:0] serial;
    logic uncertain;
  } sweep_config_t;

  // one refill beat as the DMA offers it
  typedef struct packed {
    logic [255:0] data;
    logic last;
    logic [15:0] serial;
  } refill_beat_t;

  // a packet that a test asks the DMA for
  typedef struct packed {
    logic [15:0] serial;
    logic [7:0] beats;
    logic [7:0] corner_percent;
    logic corner_sequence;
  } packet_request_t;

  // one bundle waiting in the lanes
  typedef struct packed {
    logic [63:0] due;
    logic [31:0] bundle;
    logic [15:0] serial;
  } lane_entry_t;

  // one ring frame as the ring master sends it
  typedef struct packed {
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] data;
    logic [7:0] response;
    logic [7:0] length;
    logic [7:0] gap;
    logic [1:0] refusal;
    logic after_reset;
    logic in_reset;
    logic trap;
    logic [15:0] id;
  } ring_frame_t;

  localparam logic [1:0] REFUSAL_NONE = 2'd0;
  localparam logic [1:0] REFUSAL_EXPECTED = 2'd1;
  localparam logic [1:0] REFUSAL_UNKNOWN = 2'd2;

  // register addresses
  localparam int ROWS = 0;
  localparam int STEPS = 1;
  localparam int STRIDE = 2;
  localparam int OFFSET = 3;
  localparam int ROUND_TRIP = 4;
  localparam int TILES = 5;
  localparam int BASE0 = 6;
  localparam int CONTROL = 11;
  localparam int STATUS = 12;
  localparam int RING_STATUS = 13;
  localparam int ID = 14;
  localparam int RESERVED = 15;

  // status bits
  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int FRAME_ERROR = 2;
  localparam int DRAIN_CUT = 3;
  localparam int WB_ERROR = 4;

  // register reset values, with the stride table's skews for a round trip of 12
  function automatic logic [7:0] register_reset_value(input int address);
    case (address)
      ROWS: return 8'd16;
      STEPS: return 8'd4;
      STRIDE: return (BANKS == 10) ? 8'd2 : 8'd4;
      OFFSET: return (BANKS == 10) ? 8'd5 : 8'd2;
      ROUND_TRIP: return 8'd12;
      TILES: return 8'd1;
      6, 7, 8, 9, 10: return 8'(32 * (address - BASE0));
      ID: return 8'(BANKS);
      default: return 8'd0;
    endcase
  endfunction

  // check a write value against the register table
  function automatic bit write_in_range(input int address, input logic [7:0] value);
    case (address)
      ROWS: return value >= 1 && value <= 16;
      STEPS: return value >= 1 && value <= 4;
      STRIDE, OFFSET: return int'(value) < BANKS;
      ROUND_TRIP: return value >= 4 && value <= 24;
      TILES: return value >= 1;
      6, 7, 8, 9, 10: return value <= 224;
      CONTROL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // widen binary16 to FP32
  function automatic logic [31:0] widen_half(input logic [15:0] half);
    logic sign;
    logic [4:0] exponent;
    logic [9:0] fraction;
    logic [31:0] shifted;
    int lead;

    sign = half[15];
    exponent = half[14:10];
    fraction = half[9:0];
    if (exponent == 5'h1f) return {sign, 8'hff, fraction, 13'b0};
    if (exponent != 0) return {sign, 8'(int'(exponent) + 112), fraction, 13'b0};
    if (fraction == 0) return {sign, 31'b0};

    // normalize a subnormal
    lead = 9;
    while (!fraction[lead]) lead--;
    shifted = 32'(fraction) << (23 - lead);
    return {sign, 8'(lead + 103), shifted[22:0]};
  endfunction

  // round FP32 to binary16, nearest even
  function automatic logic [15:0] round_single(input logic [31:0] single);
    logic sign;
    int exponent;
    int shift;
    longint significand;
    longint kept;
    longint remainder;
    longint half_unit;
    longint magnitude;

    sign = single[31];
    if (single[30:23] == 8'hff) return (single[22:0] != 0) ? 16'h7e00 : {sign, 15'h7c00};
    if (single[30:23] == 8'h00) return {sign, 15'h0000};
    exponent = int'(single[30:23]) - 127;
    if (exponent > 15) return {sign, 15'h7c00};

    // keep 11 bits, fewer below the normal range
    significand = longint'({1'b1, single[22:0]});
    shift = (exponent >= -14) ? 13 : 13 - 14 - exponent;
    if (shift > 24) return {sign, 15'h0000};
    kept = significand >>> shift;
    remainder = significand & ((64'sd1 <<< shift) - 1);
    half_unit = 64'sd1 <<< (shift - 1);
    if (remainder > half_unit || (remainder == half_unit && kept[0])) kept++;
    if (exponent < -14) return {sign, 15'(kept)};

    // carry into the exponent, then overflow
    magnitude = (longint'(exponent) + 64'sd15) * 64'sd1024 + kept - 64'sd1024;
    if (magnitude >= 'h7c00) return {sign, 15'h7c00};
    return {sign, 15'(magnitude)};
  endfunction

  // binary16 corner values for refill
  localparam int HALF_CORNERS = 26;
  localparam logic [15:0] HALF_CORNER_TABLE [HALF_CORNERS] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h03ff, 16'h83ff, 16'h0200, 16'h0400,
    16'h8400, 16'h7bff, 16'hfbff, 16'h7c00, 16'hfc00, 16'h7c01, 16'hfc01, 16'h7dff,
    16'h7e00, 16'hfe00, 16'h7fff, 16'hffff, 16'h7d55, 16'h3c00, 16'hbc00, 16'h3555,
    16'h0155, 16'hc248
  };

  // FP32 corner values for write-backs
  localparam int SINGLE_CORNERS = 34;
  localparam logic [31:0] SINGLE_CORNER_TABLE [SINGLE_CORNERS] = '{
    32'h00000000, 32'h80000000, 32'h3f800000, 32'h3f801000, 32'h3f803000, 32'h3f801001,
    32'h3f800fff, 32'h477fe000, 32'h477fefff, 32'h477ff000, 32'hc77ff000, 32'h7f7fffff,
    32'h47800000, 32'h38800000, 32'h387fc000, 32'h387fe000, 32'h33800000, 32'h33000000,
    32'h33000001, 32'hb3000001, 32'h32ffffff, 32'hb2800000, 32'h33c00000, 32'h34200000,
    32'h00000001, 32'h80400000, 32'h7f800000, 32'hff800000, 32'h7f800001, 32'hffc00000,
    32'h7fffffff, 32'hffffffff, 32'h3eaaaaab, 32'h40490fdb
  };

  function automatic logic [15:0] corner_half(input int index);
    return HALF_CORNER_TABLE[index % HALF_CORNERS];
  endfunction

  function automatic logic [31:0] corner_single(input int index);
    return SINGLE_CORNER_TABLE[index % SINGLE_CORNERS];
  endfunction

  // draw a binary16 point, corners with the given percentage
  function automatic logic [15:0] random_half(input int corner_percent);
    if ($urandom_range(99) < corner_percent) return corner_half($urandom_range(HALF_CORNERS - 1));
    return 16'($urandom);
  endfunction

  // draw an FP32 point, special classes with the given percentage
  function automatic logic [31:0] random_single(input int corner_percent);
    logic [31:0] value;
    logic [15:0] half;

    value = $urandom;
    if ($urandom_range(99) >= corner_percent) return value;
    case ($urandom_range(7))
      0: return corner_single($urandom_range(SINGLE_CORNERS - 1));
      1: return {value[31], 8'hff, value[22:0] | 23'd1};
      2: return {value[31], 8'hff, 23'd0};
      3: return {value[31], 8'(102 + $urandom_range(10)), value[22:0]};
      4: begin
        half = 16'($urandom);
        half[14:10] = 5'(1 + $urandom_range(29));
        return widen_half(half) | 32'h00001000;
      end
      5: return {value[31], 8'(141 + $urandom_range(2)), value[22:0]};
      6: return {value[31], 8'h00, value[22:0]};
      default: return {value[31], 8'(113 + $urandom_range(28)), value[22:0]};
    endcase
  endfunction

endpackage
