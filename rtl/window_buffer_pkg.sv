// Window buffer constants

package window_buffer_pkg;

  // configuration bundle, as carried by a commit
  localparam int CONFIG_BITS = 69;

  localparam int ROWS_LSB = 0;
  localparam int STEPS_LSB = 5;
  localparam int STRIDE_LSB = 8;
  localparam int OFFSET_LSB = 12;
  localparam int ROUND_TRIP_LSB = 16;
  localparam int TILES_LSB = 21;
  localparam int BASE0_LSB = 29;

  // register addresses
  localparam logic [3:0] ADDR_ROWS = 4'h0;
  localparam logic [3:0] ADDR_STEPS = 4'h1;
  localparam logic [3:0] ADDR_STRIDE = 4'h2;
  localparam logic [3:0] ADDR_OFFSET = 4'h3;
  localparam logic [3:0] ADDR_ROUND_TRIP = 4'h4;
  localparam logic [3:0] ADDR_TILES = 4'h5;
  localparam logic [3:0] ADDR_BASE0 = 4'h6;
  localparam logic [3:0] ADDR_CONTROL = 4'hB;
  localparam logic [3:0] ADDR_STATUS = 4'hC;
  localparam logic [3:0] ADDR_RING_STATUS = 4'hD;
  localparam logic [3:0] ADDR_ID = 4'hE;

  // reset values
  localparam logic [4:0] RESET_ROWS = 5'd16;
  localparam logic [2:0] RESET_STEPS = 3'd4;
  localparam logic [4:0] RESET_ROUND_TRIP = 5'd12;
  localparam logic [7:0] RESET_TILES = 8'd1;

  // status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_FRAME_ERROR = 2;
  localparam int STATUS_DRAIN_CUT = 3;
  localparam int STATUS_WB_ERROR = 4;

  // refill points as held. Widening leaves the 13 low fraction bits of every
  // point zero, so refill registers hold only the sign, exponent and upper
  // fraction, and the zeros are put back where a word leaves them.
  localparam int REFILL_POINT_BITS = 19;
  localparam int REFILL_WORD_BITS = 4 * REFILL_POINT_BITS;
  localparam int REFILL_BEAT_BITS = 16 * REFILL_POINT_BITS;

  function automatic logic [127:0] refill_word(input logic [REFILL_WORD_BITS-1:0] held);
    logic [127:0] word;
    for (int point = 0; point < 4; point++) begin
      word[32 * point +: 32] = {held[REFILL_POINT_BITS * point +: REFILL_POINT_BITS], 13'd0};
    end
    return word;
  endfunction

  // skews for the reset round trip, from the stride table
  function automatic logic [3:0] reset_stride(input int banks);
    return (banks == 10) ? 4'd2 : 4'd4;
  endfunction

  function automatic logic [3:0] reset_offset(input int banks);
    return (banks == 10) ? 4'd5 : 4'd2;
  endfunction

  function automatic logic [7:0] reset_base(input int level);
    return 8'(32 * level);
  endfunction

  function automatic logic [CONFIG_BITS-1:0] reset_config(input int banks);
    logic [CONFIG_BITS-1:0] bundle;
    bundle = '0;
    bundle[ROWS_LSB +: 5] = RESET_ROWS;
    bundle[STEPS_LSB +: 3] = RESET_STEPS;
    bundle[STRIDE_LSB +: 4] = reset_stride(banks);
    bundle[OFFSET_LSB +: 4] = reset_offset(banks);
    bundle[ROUND_TRIP_LSB +: 5] = RESET_ROUND_TRIP;
    bundle[TILES_LSB +: 8] = RESET_TILES;
    for (int level = 0; level < 5; level++) begin
      bundle[BASE0_LSB + 8 * level +: 8] = reset_base(level);
    end
    return bundle;
  endfunction

endpackage
