// Wavefront window buffer

module window_buffer
  import window_buffer_pkg::*;
#(
  parameter int BANKS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [255:0] refill_tdata,
  input  logic refill_tvalid,
  input  logic refill_tlast,
  output logic refill_tready,

  output logic [255:0] drain_tdata,
  output logic drain_tvalid,
  output logic drain_tlast,
  input  logic drain_tready,

  output logic [511:0] tap_data,
  output logic tap_valid,
  output logic [1:0] tap_step,

  input  logic [255:0] writeback_data,
  input  logic writeback_valid,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame
);

  // Tie off the scan chains, which the flow stitches after placement
  assign scan_out = '0;

  // Synchronize the resets
  logic reset;
  logic ring_reset;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(reset)
  );

  reset_synchronizer u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_reset)
  );

  // Tell the refill framing that a reset of the core is also a reset of the
  // ring, as at power-up, so that it forgets a refill packet open at the pins.
  logic ring_reset_seen;

  synchronizer u_ring_reset_sync (
    .clk(clk),
    .data_in(ring_reset),
    .data_out(ring_reset_seen)
  );

  // Cross to the configuration ring
  logic commit_request;
  logic [CONFIG_BITS-1:0] commit_config;
  logic commit_acknowledge;
  logic status_request;
  logic [7:0] status_transfer;
  logic status_acknowledge;
  logic commit_pending;
  logic [CONFIG_BITS-1:0] commit_fields;
  logic commit_take;
  logic [7:0] status;

  ring_node #(
    .BANKS(BANKS)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .commit_request(commit_request),
    .commit_config(commit_config),
    .commit_acknowledge(commit_acknowledge),
    .status_request(status_request),
    .status_transfer(status_transfer),
    .status_acknowledge(status_acknowledge)
  );

  core_handshake u_core_handshake (
    .clk(clk),
    .reset(reset),
    .commit_request(commit_request),
    .commit_config(commit_config),
    .commit_acknowledge(commit_acknowledge),
    .status_request(status_request),
    .status_transfer(status_transfer),
    .status_acknowledge(status_acknowledge),
    .commit_pending(commit_pending),
    .commit_fields(commit_fields),
    .commit_take(commit_take),
    .status(status)
  );

  // Sequence the tiles
  logic sweep_preparing;
  logic sweep_start;
  logic sweep_running;
  logic [4:0] rows;
  logic [7:0] tiles;
  logic [4:0] round_trip;
  logic [7:0] tiles_started;

  logic tap_present;
  logic tap_load;
  logic tap_grant;
  logic waited_valid;
  logic fresh_grant;
  logic row_written;
  logic refill_load;
  logic refill_plane_done;
  logic drain_load;
  logic drain_plane_done;

  logic [2:0] tap_now;
  logic [2:0] tap_event;
  logic tap_next_present;
  logic [BANKS-1:0] tap_next_mask;
  logic [2:0] tap_next_now;
  logic [2:0] tap_next_event;
  logic [BANKS-1:0][7:0] tap_next_address;
  logic [BANKS-1:0][1:0] tap_next_word;
  logic bundle_valid;
  logic bundle_first_odd;
  logic [1:0] bundle_step;

  logic writeback_accept;
  logic writeback_error;
  logic [BANKS-1:0] writeback_mask;
  logic writeback_row_last;
  logic [BANKS-1:0][7:0] writeback_address;
  logic writeback_first_odd;
  logic [127:0] west_writeback_word;
  logic [127:0] east_writeback_word;

  logic beat_valid;
  logic [REFILL_BEAT_BITS-1:0] beat_data;
  logic [3:0] beat_row;
  logic beat_completes_plane;
  logic frame_error;
  logic refill_offer;
  logic [3:0][BANKS-1:0] refill_word_mask;
  logic refill_completes;
  logic [BANKS-1:0][7:0] refill_address;
  logic [BANKS-1:0][1:0] refill_word_index;
  logic refill_first_odd;

  logic place_free;
  logic drain_present;
  logic [1:0] reserve_place;
  logic last_sent;
  logic packet_open;
  logic drain_offer;
  logic drain_rows_ready;
  logic [3:0][BANKS-1:0] drain_word_mask;
  logic drain_row_last;
  logic [BANKS-1:0][7:0] drain_address;
  logic [BANKS-1:0][1:0] drain_word_index;

  tile_sequencer #(
    .BANKS(BANKS)
  ) u_sequencer (
    .clk(clk),
    .reset(reset),
    .commit_pending(commit_pending),
    .commit_fields(commit_fields),
    .commit_take(commit_take),
    .status(status),
    .sweep_preparing(sweep_preparing),
    .sweep_start(sweep_start),
    .sweep_running(sweep_running),
    .rows(rows),
    .tiles(tiles),
    .round_trip(round_trip),
    .tiles_started(tiles_started),
    .tap_present(tap_present),
    .tap_load(tap_load),
    .tap_grant(tap_grant),
    .waited_valid(waited_valid),
    .fresh_grant(fresh_grant),
    .row_written(row_written),
    .refill_load(refill_load),
    .refill_plane_done(refill_plane_done),
    .drain_load(drain_load),
    .drain_plane_done(drain_plane_done),
    .tap_now(tap_now),
    .tap_event(tap_event),
    .tap_next_present(tap_next_present),
    .tap_next_mask(tap_next_mask),
    .tap_next_now(tap_next_now),
    .tap_next_event(tap_next_event),
    .tap_next_address(tap_next_address),
    .tap_next_word(tap_next_word),
    .bundle_valid(bundle_valid),
    .bundle_first_odd(bundle_first_odd),
    .bundle_step(bundle_step),
    .writeback_accept(writeback_accept),
    .writeback_error(writeback_error),
    .writeback_mask(writeback_mask),
    .writeback_row_last(writeback_row_last),
    .writeback_address(writeback_address),
    .writeback_first_odd(writeback_first_odd),
    .beat_valid(beat_valid),
    .beat_row(beat_row),
    .beat_completes_plane(beat_completes_plane),
    .frame_error(frame_error),
    .refill_offer(refill_offer),
    .refill_word_mask(refill_word_mask),
    .refill_completes(refill_completes),
    .refill_address(refill_address),
    .refill_word_index(refill_word_index),
    .refill_first_odd(refill_first_odd),
    .place_free(place_free),
    .last_sent(last_sent),
    .packet_open(packet_open),
    .drain_offer(drain_offer),
    .drain_present(drain_present),
    .drain_rows_ready(drain_rows_ready),
    .drain_word_mask(drain_word_mask),
    .drain_row_last(drain_row_last),
    .drain_address(drain_address),
    .drain_word_index(drain_word_index)
  );

  // Decide the central grants
  logic [15:0] central_decision;

  bank_arbiter #(
    .BANKS(BANKS)
  ) u_central_arbiter (
    .clk(clk),
    .reset(reset),
    .tap_now(tap_now),
    .tap_event(tap_event),
    .tap_next_present(tap_next_present),
    .tap_next_mask(tap_next_mask),
    .tap_next_now(tap_next_now),
    .tap_next_event(tap_next_event),
    .writeback_accept(writeback_accept),
    .writeback_mask(writeback_mask),
    .writeback_row_last(writeback_row_last),
    .refill_offer(refill_offer),
    .refill_word_mask(refill_word_mask),
    .refill_completes(refill_completes),
    .drain_offer(drain_offer),
    .drain_rows_ready(drain_rows_ready),
    .drain_word_mask(drain_word_mask),
    .drain_row_last(drain_row_last),
    .tap_present(tap_present),
    .tap_load(tap_load),
    .tap_gate_open(),
    .tap_grant(tap_grant),
    .fresh_valid(),
    .waited_valid(waited_valid),
    .fresh_grant(fresh_grant),
    .row_written(row_written),
    .refill_load(refill_load),
    .refill_plane_done(refill_plane_done),
    .drain_load(drain_load),
    .drain_plane_done(drain_plane_done),
    .refill_grant(),
    .drain_grant(),
    .bank_enable(),
    .bank_write(),
    .select_waited(),
    .select_fresh(),
    .select_tap(),
    .select_refill(),
    .select_drain(),
    .bank_request(),
    .bank_write_request(),
    .decision(central_decision)
  );

  // Widen and buffer refill beats
  refill_path #(
    .BANKS(BANKS)
  ) u_refill_path (
    .clk(clk),
    .reset(reset),
    .ring_reset_seen(ring_reset_seen),
    .scan_enable(scan_enable),
    .refill_tdata(refill_tdata),
    .refill_tvalid(refill_tvalid),
    .refill_tlast(refill_tlast),
    .refill_tready(refill_tready),
    .sweep_preparing(sweep_preparing),
    .sweep_start(sweep_start),
    .sweep_running(sweep_running),
    .rows(rows),
    .tiles(tiles),
    .tiles_started(tiles_started),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_row(beat_row),
    .beat_plane(),
    .beat_completes_plane(beat_completes_plane),
    .beat_pop(refill_load),
    .frame_error(frame_error)
  );

  // Take write-backs at the south edge
  writeback_input u_writeback_input (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .writeback_data(writeback_data),
    .writeback_valid(writeback_valid),
    .tap_valid(tap_valid),
    .round_trip(round_trip),
    .first_odd(writeback_first_odd),
    .west_word(west_writeback_word),
    .east_word(east_writeback_word),
    .accept(writeback_accept),
    .error(writeback_error)
  );

  // Build both wings
  logic [1:0][127:0] west_slot;
  logic [1:0][127:0] east_slot;
  logic west_drain_valid;
  logic [1:0] west_drain_place;
  logic [1:0] west_drain_word;
  logic [127:0] west_drain_data;
  logic east_drain_valid;
  logic [1:0] east_drain_place;
  logic [1:0] east_drain_word;
  logic [127:0] east_drain_data;
  logic [15:0] west_decision;
  logic [15:0] east_decision;

  bank_wing #(
    .BANKS(BANKS),
    .SIDE(0)
  ) u_west_wing (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .tap_now(tap_now),
    .tap_event(tap_event),
    .tap_next_present(tap_next_present),
    .tap_next_mask(tap_next_mask),
    .tap_next_now(tap_next_now),
    .tap_next_event(tap_next_event),
    .tap_next_address(tap_next_address),
    .tap_next_word(tap_next_word),
    .writeback_accept(writeback_accept),
    .writeback_mask(writeback_mask),
    .writeback_row_last(writeback_row_last),
    .writeback_address(writeback_address),
    .writeback_word(west_writeback_word),
    .refill_offer(refill_offer),
    .refill_word_mask(refill_word_mask),
    .refill_completes(refill_completes),
    .refill_address(refill_address),
    .refill_word_index(refill_word_index),
    .refill_first_odd(refill_first_odd),
    .refill_data(beat_data),
    .drain_offer(drain_offer),
    .drain_present(drain_present),
    .drain_rows_ready(drain_rows_ready),
    .drain_word_mask(drain_word_mask),
    .drain_row_last(drain_row_last),
    .drain_address(drain_address),
    .drain_word_index(drain_word_index),
    .drain_place(reserve_place),
    .tap_slot(west_slot),
    .drain_valid(west_drain_valid),
    .drain_word_place(west_drain_place),
    .drain_word(west_drain_word),
    .drain_data(west_drain_data),
    .decision(west_decision)
  );

  bank_wing #(
    .BANKS(BANKS),
    .SIDE(1)
  ) u_east_wing (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .tap_now(tap_now),
    .tap_event(tap_event),
    .tap_next_present(tap_next_present),
    .tap_next_mask(tap_next_mask),
    .tap_next_now(tap_next_now),
    .tap_next_event(tap_next_event),
    .tap_next_address(tap_next_address),
    .tap_next_word(tap_next_word),
    .writeback_accept(writeback_accept),
    .writeback_mask(writeback_mask),
    .writeback_row_last(writeback_row_last),
    .writeback_address(writeback_address),
    .writeback_word(east_writeback_word),
    .refill_offer(refill_offer),
    .refill_word_mask(refill_word_mask),
    .refill_completes(refill_completes),
    .refill_address(refill_address),
    .refill_word_index(refill_word_index),
    .refill_first_odd(refill_first_odd),
    .refill_data(beat_data),
    .drain_offer(drain_offer),
    .drain_present(drain_present),
    .drain_rows_ready(drain_rows_ready),
    .drain_word_mask(drain_word_mask),
    .drain_row_last(drain_row_last),
    .drain_address(drain_address),
    .drain_word_index(drain_word_index),
    .drain_place(reserve_place),
    .tap_slot(east_slot),
    .drain_valid(east_drain_valid),
    .drain_word_place(east_drain_place),
    .drain_word(east_drain_word),
    .drain_data(east_drain_data),
    .decision(east_decision)
  );

  // Compare the arbiter copies from the first reset on, because they start
  // apart at power-up. Each decides alone, so they must agree from then on.
  logic copies_aligned;

  initial begin
    copies_aligned = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copies_aligned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (copies_aligned && !reset) begin
      assert (west_decision == central_decision && east_decision == central_decision)
        else $error("bank arbiter copies disagree: west %h central %h east %h", west_decision, central_decision, east_decision);
    end
  end

  // Assemble the tap bundle
  tap_assembly u_tap_assembly (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .west_slot(west_slot),
    .east_slot(east_slot),
    .bundle_valid(bundle_valid),
    .first_odd(bundle_first_odd),
    .step(bundle_step),
    .tap_data(tap_data),
    .tap_valid(tap_valid),
    .tap_step(tap_step)
  );

  // Narrow and send drain beats
  drain_path u_drain_path (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .place_free(place_free),
    .reserve_place(reserve_place),
    .reserve(drain_load),
    .reserve_last(drain_row_last),
    .west_valid(west_drain_valid),
    .west_place(west_drain_place),
    .west_word(west_drain_word),
    .west_data(west_drain_data),
    .east_valid(east_drain_valid),
    .east_place(east_drain_place),
    .east_word(east_drain_word),
    .east_data(east_drain_data),
    .drain_tdata(drain_tdata),
    .drain_tvalid(drain_tvalid),
    .drain_tlast(drain_tlast),
    .drain_tready(drain_tready),
    .last_sent(last_sent),
    .packet_open(packet_open)
  );

endmodule
