// Rotating address generator

module address_generator #(
  parameter int BANKS = 8,
  parameter int HALVES = 2,
  parameter int WORDS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic advance,
  input  logic [4:0] rows,
  input  logic [2:0] levels,
  input  logic [2:0] first_level,
  input  logic [3:0] first_skew,
  input  logic [4:0] first_column,
  input  logic [3:0] stride,
  input  logic [3:0] offset,
  input  logic [7:0] tiles,
  input  logic [4:0][7:0] bases,
  output logic present,
  output logic [WORDS-1:0][BANKS-1:0] word_mask,
  output logic [BANKS-1:0] hit,
  output logic [BANKS-1:0][7:0] address,
  output logic [BANKS-1:0][1:0] word_index,
  output logic first_odd,
  output logic [1:0] level,
  output logic level_first,
  output logic level_last,
  output logic row_last,
  output logic half_last,
  output logic tile_first,
  output logic tile_last
);

  localparam logic [4:0] BANK_COUNT = 5'(BANKS);
  localparam logic [4:0] COLUMN_LAST = 5'(2 * BANKS - 1);

  // Wrap a column sum into 0 to 2*BANKS-1
  function automatic logic [4:0] column_plus(input logic [4:0] value, input logic [2:0] amount);
    logic [5:0] sum;
    sum = 6'(value) + 6'(amount);
    return (sum > 6'(COLUMN_LAST)) ? 5'(sum - 6'(COLUMN_LAST) - 6'd1) : 5'(sum);
  endfunction

  function automatic logic [3:0] skew_plus(input logic [3:0] value, input logic [3:0] amount);
    logic [4:0] sum;
    sum = 5'(value) + 5'(amount);
    return (sum >= BANK_COUNT) ? 4'(sum - BANK_COUNT) : 4'(sum);
  endfunction

  // Position one item ahead
  logic position_valid;
  logic [7:0] tiles_left;
  logic [2:0] level_count;
  logic [2:0] level_number;
  logic [3:0] row;
  logic half;
  logic [4:0] column;
  logic [3:0] skew;
  logic [7:0] row_address;
  logic [4:0] level_column;
  logic [3:0] level_skew;
  logic [4:2] tile_column_high;
  logic [4:0] tile_column;

  logic [3:0] last_row;
  logic at_half_end;
  logic at_row_end;
  logic at_level_end;
  logic at_tile_end;
  logic load;

  logic [7:0] next_tiles_left;
  logic [2:0] next_level_count;
  logic [2:0] next_level_number;
  logic [3:0] next_row;
  logic next_half;
  logic [4:0] next_column;
  logic [3:0] next_skew;
  logic [7:0] next_row_address;
  logic [4:0] next_level_column;
  logic [3:0] next_level_skew;
  logic [4:0] next_tile_column;

  logic [WORDS-1:0][BANKS-1:0] map_word_mask;
  logic [BANKS-1:0] map_hit;
  logic [BANKS-1:0][7:0] map_address;
  logic [BANKS-1:0][1:0] map_word_index;
  logic map_first_odd;

  assign last_row = 4'(rows - 5'd1);
  assign at_half_end = (HALVES == 1) || half;
  assign at_row_end = row == last_row;
  assign at_level_end = level_count == levels - 3'd1;
  assign at_tile_end = at_half_end && at_row_end && at_level_end;
  assign load = advance || !present;

  // Keep the low tile column bits of the first column. A tile moves four
  // columns on, modulo 2*BANKS, which is a multiple of four, so those bits
  // never change while the first column holds through the sweep.
  assign tile_column = {tile_column_high, first_column[1:0]};

  // Step to the next item
  always_comb begin
    next_tiles_left = tiles_left;
    next_level_count = level_count;
    next_level_number = level_number;
    next_row = row;
    next_half = half;
    next_column = column;
    next_skew = skew;
    next_row_address = row_address;
    next_level_column = level_column;
    next_level_skew = level_skew;
    next_tile_column = tile_column;
    if (!at_half_end) begin
      next_half = 1'b1;
      next_column = column_plus(column, 3'd2);
    end else if (!at_row_end) begin
      next_half = 1'b0;
      next_row = row + 4'd1;
      next_column = level_column;
      next_skew = skew_plus(skew, stride);
      next_row_address = row_address + 8'd2;
    end else if (!at_level_end) begin
      next_half = 1'b0;
      next_row = '0;
      next_level_count = level_count + 3'd1;
      next_level_number = level_number + 3'd1;
      next_level_column = (level_column == '0) ? COLUMN_LAST : level_column - 5'd1;
      next_column = next_level_column;
      next_level_skew = skew_plus(level_skew, offset);
      next_skew = next_level_skew;
      next_row_address = bases[level_number + 3'd1];
    end else begin
      next_half = 1'b0;
      next_row = '0;
      next_level_count = '0;
      next_level_number = first_level;
      next_tile_column = column_plus(tile_column, 3'd4);
      next_level_column = next_tile_column;
      next_column = next_tile_column;
      next_level_skew = first_skew;
      next_skew = first_skew;
      next_row_address = bases[first_level];
      next_tiles_left = tiles_left - 8'd1;
    end
  end

  // Map the next item to banks
  bank_map #(
    .BANKS(BANKS),
    .WORDS(WORDS)
  ) u_bank_map (
    .column(column),
    .skew(skew),
    .row_address(row_address),
    .word_mask(map_word_mask),
    .hit(map_hit),
    .address(map_address),
    .word_index(map_word_index),
    .first_odd(map_first_odd)
  );

  // Update the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      present <= 1'b0;
      position_valid <= 1'b0;
    end else if (start) begin
      present <= 1'b0;
      position_valid <= 1'b1;
    end else if (load) begin
      present <= position_valid;
      if (at_tile_end && tiles_left == '0) begin
        position_valid <= 1'b0;
      end
    end
  end

  // Advance the position
  always_ff @(posedge clk) begin
    if (start) begin
      tiles_left <= tiles - 8'd1;
      level_count <= '0;
      level_number <= first_level;
      row <= '0;
      half <= 1'b0;
      column <= first_column;
      skew <= first_skew;
      row_address <= bases[first_level];
      level_column <= first_column;
      level_skew <= first_skew;
      tile_column_high <= first_column[4:2];
    end else if (load && position_valid) begin
      tiles_left <= next_tiles_left;
      level_count <= next_level_count;
      level_number <= next_level_number;
      row <= next_row;
      half <= next_half;
      column <= next_column;
      skew <= next_skew;
      row_address <= next_row_address;
      level_column <= next_level_column;
      level_skew <= next_level_skew;
      tile_column_high <= next_tile_column[4:2];
    end
  end

  // Load the next item
  always_ff @(posedge clk) begin
    if (load) begin
      word_mask <= map_word_mask;
      hit <= map_hit;
      address <= map_address;
      word_index <= map_word_index;
      first_odd <= map_first_odd;
      level <= level_number[1:0];
      level_first <= level_count == '0;
      level_last <= at_level_end;
      row_last <= at_row_end;
      half_last <= at_half_end;
      tile_first <= level_count == '0 && row == '0 && !half;
      tile_last <= at_tile_end;
    end
  end

endmodule
