// Tile sequencer

module tile_sequencer
  import window_buffer_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic commit_pending,
  input  logic [CONFIG_BITS-1:0] commit_fields,
  output logic commit_take,
  output logic [7:0] status,

  output logic sweep_preparing,
  output logic sweep_start,
  output logic sweep_running,
  output logic [4:0] rows,
  output logic [7:0] tiles,
  output logic [4:0] round_trip,
  output logic [7:0] tiles_started,

  input  logic tap_present,
  input  logic tap_load,
  input  logic tap_grant,
  input  logic waited_valid,
  input  logic fresh_grant,
  input  logic row_written,
  input  logic refill_load,
  input  logic refill_plane_done,
  input  logic drain_load,
  input  logic drain_plane_done,

  output logic [2:0] tap_now,
  output logic [2:0] tap_event,
  output logic tap_next_present,
  output logic [BANKS-1:0] tap_next_mask,
  output logic [2:0] tap_next_now,
  output logic [2:0] tap_next_event,
  output logic [BANKS-1:0][7:0] tap_next_address,
  output logic [BANKS-1:0][1:0] tap_next_word,
  output logic bundle_valid,
  output logic bundle_first_odd,
  output logic [1:0] bundle_step,

  input  logic writeback_accept,
  input  logic writeback_error,
  output logic [BANKS-1:0] writeback_mask,
  output logic writeback_row_last,
  output logic [BANKS-1:0][7:0] writeback_address,
  output logic writeback_first_odd,

  input  logic beat_valid,
  input  logic [3:0] beat_row,
  input  logic beat_completes_plane,
  input  logic frame_error,
  output logic refill_offer,
  output logic [3:0][BANKS-1:0] refill_word_mask,
  output logic refill_completes,
  output logic [BANKS-1:0][7:0] refill_address,
  output logic [BANKS-1:0][1:0] refill_word_index,
  output logic refill_first_odd,

  input  logic place_free,
  input  logic last_sent,
  input  logic packet_open,
  output logic drain_offer,
  output logic drain_present,
  output logic drain_rows_ready,
  output logic [3:0][BANKS-1:0] drain_word_mask,
  output logic drain_row_last,
  output logic [BANKS-1:0][7:0] drain_address,
  output logic [BANKS-1:0][1:0] drain_word_index
);

  localparam int FRAGMENTS = BANKS / 2;
  localparam logic [4:0] BANK_COUNT = 5'(BANKS);
  localparam logic [4:0] COLUMN_COUNT = 5'(2 * BANKS);

  // Take the working snapshot
  logic [CONFIG_BITS-1:0] snapshot;
  logic [2:0] steps;
  logic [3:0] stride;
  logic [3:0] offset;
  logic [4:0][7:0] bases;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot <= reset_config(BANKS);
    end else if (commit_take) begin
      snapshot <= commit_fields;
    end
  end

  assign rows = snapshot[ROWS_LSB +: 5];
  assign steps = snapshot[STEPS_LSB +: 3];
  assign stride = snapshot[STRIDE_LSB +: 4];
  assign offset = snapshot[OFFSET_LSB +: 4];
  assign round_trip = snapshot[ROUND_TRIP_LSB +: 5];
  assign tiles = snapshot[TILES_LSB +: 8];
  assign bases = snapshot[BASE0_LSB +: 40];

  // Register the sweep constants, so that the drain skew's multiply has a
  // cycle of its own. The sweep starts a cycle after the snapshot for this.
  // The lag start 1 - 2 * ROWS is odd, so only its upper seven bits are held.
  logic [3:0] drain_skew;
  logic [4:0] drain_column;
  logic [7:1] lag_start;
  logic [6:0] level_skew_product;
  logic [6:0] level_skew_high;
  logic [6:0] level_skew_middle;
  logic [3:0] level_skew_low;

  assign level_skew_product = 7'(offset) * 7'(steps);
  assign level_skew_high = (level_skew_product >= 7'(4 * BANKS)) ? level_skew_product - 7'(4 * BANKS) : level_skew_product;
  assign level_skew_middle = (level_skew_high >= 7'(2 * BANKS)) ? level_skew_high - 7'(2 * BANKS) : level_skew_high;
  assign level_skew_low = (level_skew_middle >= 7'(BANKS)) ? 4'(level_skew_middle - 7'(BANKS)) : 4'(level_skew_middle);

  always_ff @(posedge clk) begin
    drain_skew <= level_skew_low;
    drain_column <= COLUMN_COUNT - 5'(steps);
    lag_start <= 7'd0 - {2'b00, rows};
  end

  // Run the sweep
  logic preparing;
  logic [7:0] packets_left;
  logic sweep_end;

  assign commit_take = commit_pending && !preparing && !sweep_running && !reset;
  assign sweep_end = last_sent && packets_left == 8'd1;
  assign sweep_preparing = preparing;

  always_ff @(posedge clk) begin
    if (reset) begin
      preparing <= 1'b0;
      sweep_start <= 1'b0;
      sweep_running <= 1'b0;
      packets_left <= '0;
    end else begin
      preparing <= commit_take;
      sweep_start <= preparing;
      if (preparing) begin
        sweep_running <= 1'b1;
        packets_left <= tiles;
      end else if (sweep_end) begin
        sweep_running <= 1'b0;
      end
      if (last_sent && !preparing) begin
        packets_left <= packets_left - 8'd1;
      end
    end
  end

  // Collect status
  logic core_reset_seen;
  logic frame_error_seen;
  logic drain_cut_seen;
  logic writeback_error_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_seen <= 1'b1;
      frame_error_seen <= 1'b0;
      writeback_error_seen <= 1'b0;
    end else if (commit_take) begin
      core_reset_seen <= 1'b0;
      frame_error_seen <= 1'b0;
      writeback_error_seen <= 1'b0;
    end else begin
      frame_error_seen <= frame_error_seen || frame_error;
      writeback_error_seen <= writeback_error_seen || writeback_error;
    end
  end

  // Keep DRAIN_CUT through the reset that sets it. The first reset cycle still
  // sees the open packet, because the drain path clears it at that cycle's end.
  // A packet is open once one of its beats has been taken at the port and
  // until its last beat has been, so DRAIN_CUT means that the DMA holds part
  // of a packet.
  always_ff @(posedge clk) begin
    if (reset && packet_open) begin
      drain_cut_seen <= 1'b1;
    end else if (commit_take) begin
      drain_cut_seen <= 1'b0;
    end
  end

  always_comb begin
    status = '0;
    status[STATUS_BUSY] = preparing || sweep_running;
    status[STATUS_CORE_RESET] = core_reset_seen;
    status[STATUS_FRAME_ERROR] = frame_error_seen;
    status[STATUS_DRAIN_CUT] = drain_cut_seen;
    status[STATUS_WB_ERROR] = writeback_error_seen;
  end

  // Generate tap bundles
  logic tap_next_first_odd;
  logic [1:0] tap_next_level;
  logic tap_next_level_first;
  logic tap_next_level_last;
  logic tap_next_tile_first;
  logic tap_next_tile_last;

  address_generator #(
    .BANKS(BANKS),
    .HALVES(2),
    .WORDS(4)
  ) u_tap_generator (
    .clk(clk),
    .reset(reset),
    .start(sweep_start),
    .advance(tap_load),
    .rows(rows),
    .levels(steps),
    .first_level(3'd0),
    .first_skew(4'd0),
    .first_column(COLUMN_COUNT - 5'd2),
    .stride(stride),
    .offset(offset),
    .tiles(tiles),
    .bases(bases),
    .present(tap_next_present),
    .word_mask(),
    .hit(tap_next_mask),
    .address(tap_next_address),
    .word_index(tap_next_word),
    .first_odd(tap_next_first_odd),
    .level(tap_next_level),
    .level_first(tap_next_level_first),
    .level_last(tap_next_level_last),
    .row_last(),
    .half_last(),
    .tile_first(tap_next_tile_first),
    .tile_last(tap_next_tile_last)
  );

  // Remember the requested bundle
  logic [1:0] tap_step;
  logic tap_first_odd;
  logic tap_level_first;
  logic tap_level_last;
  logic tap_tile_first;
  logic tap_tile_last;

  always_ff @(posedge clk) begin
    if (tap_load) begin
      tap_step <= tap_next_level;
      tap_first_odd <= tap_next_first_odd;
      tap_level_first <= tap_next_level_first;
      tap_level_last <= tap_next_level_last;
      tap_tile_first <= tap_next_tile_first;
      tap_tile_last <= tap_next_tile_last;
    end
  end

  // Count dependencies. The lag is bundles granted less write-backs granted,
  // biased by 1 - 2 * ROWS, so that a bundle of level 2 or more has its
  // write-back granted while the lag is at most 0.
  logic signed [7:0] lag;
  logic [2:0] planes_ahead;
  logic signed [3:0] drains_ahead;
  logic [6:0] rows_to_drain;
  logic tile_done;

  assign tile_done = tap_grant && tap_tile_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      lag <= '0;
      planes_ahead <= '0;
      drains_ahead <= '0;
      rows_to_drain <= '0;
      tiles_started <= '0;
    end else if (sweep_start) begin
      lag <= {lag_start, 1'b1};
      planes_ahead <= '0;
      drains_ahead <= 4'(FRAGMENTS - 1);
      rows_to_drain <= '0;
      tiles_started <= '0;
    end else begin
      lag <= lag + 8'(tap_grant) - 8'(waited_valid) - 8'(fresh_grant);
      planes_ahead <= planes_ahead + 3'(refill_plane_done) - 3'(tile_done);
      drains_ahead <= drains_ahead + 4'(drain_plane_done) - 4'(tile_done);
      rows_to_drain <= rows_to_drain + 7'(row_written) - 7'(drain_load);
      tiles_started <= tiles_started + 8'(tap_grant && tap_tile_first);
    end
  end

  // Judge the requested bundle and the next one. Each dependency is met now,
  // or by an event in this cycle that every arbiter copy sees for itself.
  logic [1:0] current_limit;
  logic [1:0] next_limit;
  logic next_tile;
  logic current_lag_ok;
  logic current_lag_event;
  logic next_lag_ok;
  logic next_lag_event;
  logic current_plane_ok;
  logic current_plane_event;
  logic next_plane_ok;
  logic next_plane_event;
  logic current_drain_ok;
  logic current_drain_event;
  logic next_drain_ok;
  logic next_drain_event;

  assign current_limit = 2'd1 + 2'(waited_valid);
  assign next_limit = current_limit - 2'(tap_present);
  assign next_tile = tap_present && tap_tile_last;

  assign current_lag_ok = lag < $signed({6'd0, current_limit});
  assign current_lag_event = lag == $signed({6'd0, current_limit});
  assign next_lag_ok = lag < $signed({6'd0, next_limit});
  assign next_lag_event = lag == $signed({6'd0, next_limit});

  assign current_plane_ok = planes_ahead != '0;
  assign current_plane_event = planes_ahead == '0;
  assign next_plane_ok = planes_ahead > 3'(next_tile);
  assign next_plane_event = planes_ahead == 3'(next_tile);

  assign current_drain_ok = !drains_ahead[3];
  assign current_drain_event = drains_ahead == -4'sd1;
  assign next_drain_ok = drains_ahead >= $signed({3'd0, next_tile});
  assign next_drain_event = drains_ahead == $signed({3'd0, next_tile}) - 4'sd1;

  assign tap_now[0] = tap_level_first || current_lag_ok;
  assign tap_now[1] = !tap_level_first || current_plane_ok;
  assign tap_now[2] = !tap_level_last || current_drain_ok;
  assign tap_event[0] = !tap_level_first && current_lag_event;
  assign tap_event[1] = tap_level_first && current_plane_event;
  assign tap_event[2] = tap_level_last && current_drain_event;

  assign tap_next_now[0] = tap_next_level_first || next_lag_ok;
  assign tap_next_now[1] = !tap_next_level_first || next_plane_ok;
  assign tap_next_now[2] = !tap_next_level_last || next_drain_ok;
  assign tap_next_event[0] = !tap_next_level_first && next_lag_event;
  assign tap_next_event[1] = tap_next_level_first && next_plane_event;
  assign tap_next_event[2] = tap_next_level_last && next_drain_event;

  // Carry the bundle to the south edge
  logic [4:1] stage_valid;
  logic [4:1] stage_first_odd;
  logic [4:1][1:0] stage_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], tap_grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_first_odd <= {stage_first_odd[3:1], tap_first_odd};
    stage_step <= {stage_step[3:1], tap_step};
  end

  assign bundle_valid = stage_valid[4];
  assign bundle_first_odd = stage_first_odd[4];
  assign bundle_step = stage_step[4];

  // Generate write-back banks
  logic writeback_level_last;
  logic writeback_half_last;

  address_generator #(
    .BANKS(BANKS),
    .HALVES(2),
    .WORDS(2)
  ) u_writeback_generator (
    .clk(clk),
    .reset(reset),
    .start(sweep_start),
    .advance(writeback_accept),
    .rows(rows),
    .levels(steps),
    .first_level(3'd1),
    .first_skew(offset),
    .first_column(COLUMN_COUNT - 5'd1),
    .stride(stride),
    .offset(offset),
    .tiles(tiles),
    .bases(bases),
    .present(),
    .word_mask(),
    .hit(writeback_mask),
    .address(writeback_address),
    .word_index(),
    .first_odd(writeback_first_odd),
    .level(),
    .level_first(),
    .level_last(writeback_level_last),
    .row_last(),
    .half_last(writeback_half_last),
    .tile_first(),
    .tile_last()
  );

  assign writeback_row_last = writeback_level_last && writeback_half_last;

  // Map the refill head beat. Beats come in row order, and a plane repeats
  // from row 0 after a framing error, so the row skew restarts at every row 0.
  logic [4:0] plane_column;
  logic [3:0] row_skew;
  logic [3:0] head_skew;
  logic [4:0] head_skew_sum;
  logic [5:0] plane_column_sum;
  logic [7:0] head_row_address;

  assign head_skew = (beat_row == '0) ? '0 : row_skew;
  assign head_skew_sum = 5'(head_skew) + 5'(stride);
  assign plane_column_sum = 6'(plane_column) + 6'd4;
  assign head_row_address = bases[0] + {3'd0, beat_row, 1'b0};

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      plane_column <= '0;
      row_skew <= '0;
    end else if (refill_load) begin
      row_skew <= (head_skew_sum >= BANK_COUNT) ? 4'(head_skew_sum - BANK_COUNT) : 4'(head_skew_sum);
      if (beat_completes_plane) begin
        plane_column <= (plane_column_sum >= 6'(2 * BANKS)) ? 5'(plane_column_sum - 6'(2 * BANKS)) : 5'(plane_column_sum);
      end
    end
  end

  bank_map #(
    .BANKS(BANKS),
    .WORDS(4)
  ) u_refill_map (
    .column(plane_column),
    .skew(head_skew),
    .row_address(head_row_address),
    .word_mask(refill_word_mask),
    .hit(),
    .address(refill_address),
    .word_index(refill_word_index),
    .first_odd(refill_first_odd)
  );

  assign refill_offer = beat_valid;
  assign refill_completes = beat_completes_plane;

  // Generate drain beats
  logic drain_next_present;

  address_generator #(
    .BANKS(BANKS),
    .HALVES(1),
    .WORDS(4)
  ) u_drain_generator (
    .clk(clk),
    .reset(reset),
    .start(sweep_start),
    .advance(drain_load),
    .rows(rows),
    .levels(3'd1),
    .first_level(steps),
    .first_skew(drain_skew),
    .first_column(drain_column),
    .stride(stride),
    .offset(offset),
    .tiles(tiles),
    .bases(bases),
    .present(drain_next_present),
    .word_mask(drain_word_mask),
    .hit(),
    .address(drain_address),
    .word_index(drain_word_index),
    .first_odd(),
    .level(),
    .level_first(),
    .level_last(),
    .row_last(drain_row_last),
    .half_last(),
    .tile_first(),
    .tile_last()
  );

  assign drain_offer = drain_next_present && place_free;
  assign drain_present = drain_next_present;
  assign drain_rows_ready = rows_to_drain != '0;

endmodule
