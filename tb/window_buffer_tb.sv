// Window buffer testbench

module window_buffer_tb;

  import window_buffer_tb_pkg::*;
  import window_buffer_model_figures::*;

  localparam int DRAIN_HIGH = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_LOW = 2;
  localparam int DRAIN_PLANNED = 3;
  localparam int DRAIN_UNTIL_PLANE = 4;

  localparam int REFILL_BURST = 0;
  localparam int REFILL_RANDOM = 1;
  localparam int REFILL_PACKET_GAPS = 2;

  localparam int IDLE_BEFORE_DROP = 400;
  localparam int TAP_LATENCY = 5;
  localparam int STATUS_POLLS = 40;
  localparam int STATUS_RESET_OFFSETS = 64;
  localparam int STATUS_RESET_SPACING = 900;
  localparam int STATUS_REFRESH_CYCLES = 400;
  localparam int BUSY_OFFSETS = 64;

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_enable;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [255:0] refill_tdata;
  logic refill_tvalid;
  logic refill_tlast;
  logic refill_tready;
  logic [255:0] drain_tdata;
  logic drain_tvalid;
  logic drain_tlast;
  logic drain_tready;
  logic [511:0] tap_data;
  logic tap_valid;
  logic [1:0] tap_step;
  logic [255:0] writeback_data;
  logic writeback_valid;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  window_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .refill_tdata(refill_tdata),
    .refill_tvalid(refill_tvalid),
    .refill_tlast(refill_tlast),
    .refill_tready(refill_tready),
    .drain_tdata(drain_tdata),
    .drain_tvalid(drain_tvalid),
    .drain_tlast(drain_tlast),
    .drain_tready(drain_tready),
    .tap_data(tap_data),
    .tap_valid(tap_valid),
    .tap_step(tap_step),
    .writeback_data(writeback_data),
    .writeback_valid(writeback_valid),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // run settings
  string test_name;
  real core_period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  real watchdog_ns;

  // bench control
  bit bench_ready;
  bit judging;
  bit ring_judging;
  bit failed;
  longint core_cycle;
  longint ring_cycle;

  // reset models
  logic core_sync_first;
  logic core_sync_second;
  logic core_reset_previous;
  logic ring_sync_first;
  logic ring_sync_second;
  logic ring_reset_previous;
  int core_resets;
  int ring_resets;
  int sweeps_started_at_reset;
  longint core_reset_start_cycle;
  longint core_reset_end_cycle;
  longint sweep_ready_cycle;

  // commits and the running sweep
  sweep_config_t commit_queue [$];
  sweep_config_t sweep;
  bit sweep_active;
  int commit_serial;
  int sweeps_started;
  int sweeps_done;
  int commits_dropped;
  int idle_cycles;

  // scoreboard
  logic [127:0] window_word [int];
  longint bundle_cycle [int];
  longint tile_first_cycle [int];
  realtime tile_first_time [int];
  int bundles_seen;
  int planes_complete;
  longint plane_complete_cycle [int];
  int distance_min;
  int distance_max;
  int finished_distance_min;
  int finished_distance_max;
  longint last_bundle_cycle;
  int start_bank_count [BANKS];

  // lanes
  lane_entry_t lane_queue [$];
  int outstanding;
  int snapshot_round_trip;
  longint tap_cycle_history [64];
  int writeback_corner_percent;
  bit writeback_corner_sequence;
  int single_corner_index;
  bit stray_writeback_request;
  bit offslot_request;
  bit first_cycle_writeback;
  bit lanes_reset_with_core;
  longint last_error_writeback_cycle;
  int writebacks_sent;

  // refill DMA
  refill_beat_t refill_queue [$];
  packet_request_t packet_requests [$];
  bit refill_offering;
  bit refill_packet_open;
  bit refill_cut_open;
  int refill_cut_beats;
  int refill_cut_packets;
  int refill_mode;
  int refill_duty;
  int refill_gap_left;
  int sweep_packets;
  int half_corner_index;
  logic [255:0] taken_beats [$];
  int plane_deadline_tile [$];
  longint plane_deadline_cycle [$];
  int frame_errors_seen;
  int refill_beats_taken;
  bit refill_reset_owes;
  bit refill_reset_unknown;
  bit refill_reset_held;
  int refill_unknown_serial;
  bit refill_cut_unknown;
  int refill_planes_repeated;
  int refill_reset_offers;
  int offer_base [4];
  int refill_late_packets;

  // drain sink
  int drain_mode;
  int drain_plan;
  int drain_release;
  int drain_plane;
  int drain_row;
  int drain_stop_plane;
  bit drain_waiting;
  logic [255:0] drain_held_data;
  logic drain_held_last;
  int drain_beats_taken;
  longint drain_first_cycle [int];
  longint drain_last_cycle [int];

  // timing of the running sweep against the model
  string sweep_unmodelled;
  int sweep_drain_plan;
  int sweep_drain_release;
  int sweep_refill_mode;
  longint first_beat_cycle;
  longint first_bundle_cycle;
  longint bundle_cycle_sum;
  longint drain_cycle_sum;
  longint last_drain_cycle;
  longint refill_cycle_sum;
  int sweeps_compared;
  int sweeps_not_compared;

  // expected core status, and the values it has taken while recorded
  logic [4:0] status_value;
  logic [4:0] status_known;
  bit status_recording;
  logic [4:0] history_value [$];
  logic [4:0] history_known [$];

  // ring master
  ring_frame_t ring_queue [$];
  ring_frame_t ring_current;
  bit ring_sending;
  int ring_byte_index;
  int ring_gap_left;
  int ring_reset_end_byte;
  int ring_frame_serial;
  int drive_frame_id;
  int drive_index;
  bit drive_last;
  logic [1:0] drive_refusal;
  logic previous_in_frame;
  logic [7:0] ring_result_data [int];
  logic [7:0] ring_result_response [int];
  bit ring_result_dropped [int];
  bit ring_frame_done [int];

  // ring node model
  logic [7:0] shadow [16];
  bit refused_flag;
  bit node_armed;
  int node_index;
  bit node_served;
  bit node_write;
  int node_address;
  logic [1:0] node_refusal;
  logic [7:0] shadow_write_data;
  int last_commit_serial;
  int byte3_frame_id;

  // expected ring output in the next cycle
  bit expect_set;
  bit expect_frame;
  bit expect_ambiguous;
  logic [7:0] expect_data;
  logic [7:0] expect_mask;
  int expect_frame_id;
  int expect_index;
  bit expect_frame_end;
  int expect_commit;

  // report and stop
  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s (%0.3f ns, core cycle %0d, ring cycle %0d)", reason, $realtime, core_cycle, ring_cycle);
    failed = 1;
    $finish;
  endfunction

  function automatic void progress(input string text);
    if (failed) return;
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic int word_key(input int level, input int row, input int word);
    return (level << 16) | (row << 11) | (word + 8);
  endfunction

  function automatic int modulo(input int value, input int divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  // map a bundle number to its place in the sweep
  function automatic void decode_bundle(input int bundle, output int tile, output int level, output int row, output int first_word);
    int per_tile;
    int index;

    per_tile = 2 * int'(sweep.rows) * int'(sweep.steps);
    tile = bundle / per_tile;
    index = bundle % per_tile;
    level = 1 + index / (2 * int'(sweep.rows));
    row = (index % (2 * int'(sweep.rows))) / 2;
    first_word = 4 * tile - level - 1 + 2 * (index % 2);
  endfunction

  // core side

  always @(posedge clk) begin
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
  end

  always @(negedge clk) begin
    if (bench_ready) core_step();
  end

  function automatic void core_step();
    bit reset_now;
    bit reset_first;
    bit reset_ended;

    core_cycle++;
    if (!judging) begin
      drive_core_idle();
      return;
    end
    reset_now = !core_sync_second;
    reset_first = reset_now && !core_reset_previous;
    reset_ended = !reset_now && core_reset_previous;
    if (reset_ended) core_reset_end_cycle = core_cycle;
    if (reset_first) note_stopped_sweep();

    build_packets();
    check_reset_outputs(reset_now);
    watch_taps(reset_now);
    watch_drain(reset_now, reset_ended);
    drive_refill(reset_now, reset_ended);
    drive_writeback(reset_now, reset_ended);
    check_plane_deadlines();
    watch_stimulus();
    if (reset_first) apply_core_reset();
    watch_refill_reset(reset_now);
    track_idle(reset_now);
    if (status_recording) record_status();
    core_reset_previous = reset_now;
  endfunction

  function automatic void record_status();
    int last;

    last = history_value.size() - 1;
    if (last >= 0 && history_value[last] == status_value && history_known[last] == status_known) return;
    history_value.push_back(status_value);
    history_known.push_back(status_known);
  endfunction

  function automatic void drive_core_idle();
    refill_tvalid = 1'b0;
    refill_tdata = {8{$urandom}};
    refill_tlast = 1'b0;
    drain_tready = 1'b0;
    writeback_valid = 1'b0;
    writeback_data = {8{$urandom}};
  endfunction

  // Hold every valid and ready low from the first reset cycle, the one after the second rising edge.
  function automatic void check_reset_outputs(input bit reset_now);
    if (!reset_now) return;
    if (refill_tready) fail("refill_tready is high during a core reset");
    if (tap_valid) fail("tap_valid is high during a core reset");
    if (drain_tvalid) fail("drain_tvalid is high during a core reset");
  endfunction

  // taps
  function automatic void watch_taps(input bit reset_now);
    lane_entry_t entry;

    if (!tap_valid) return;
    if (!sweep_active) fail("tap_valid is high with no sweep running");
    check_bundle();
    entry.due = 64'(core_cycle + longint'(sweep.round_trip));
    entry.bundle = 32'(bundles_seen);
    entry.serial = sweep.serial;
    lane_queue.push_back(entry);
    tap_cycle_history[6'(core_cycle)] = core_cycle;
    if (!reset_now) outstanding++;
    bundles_seen++;
    last_bundle_cycle = core_cycle;
  endfunction

  function automatic void check_bundle();
    int tile;
    int level;
    int row;
    int first_word;
    int word;
    int key;
    int total;
    int distance;
    int bank;
    logic [127:0] expected;
    logic [127:0] actual;

    total = 2 * int'(sweep.rows) * int'(sweep.steps) * int'(sweep.tiles);
    if (bundles_seen >= total) fail($sformatf("tap bundle %0d appears, but the sweep has %0d", bundles_seen, total));
    decode_bundle(bundles_seen, tile, level, row, first_word);
    if (int'(tap_step) != level - 1) begin
      fail($sformatf("bundle %0d (tile %0d, level %0d, row %0d): tap_step %0d, expected %0d", bundles_seen, tile, level - 1, row, tap_step, level - 1));
    end

    // Require a level 1 bundle to be granted after the beat that completed its plane, which puts
    // it at the pins one tap latency after the following cycle at the earliest.
    if (level == 1) begin
      if (!plane_complete_cycle.exists(tile)) begin
        fail($sformatf("bundle %0d reads refill plane %0d, which is not complete", bundles_seen, tile));
      end
      if (core_cycle < plane_complete_cycle[tile] + 1 + TAP_LATENCY) begin
        fail($sformatf("bundle %0d of plane %0d appears %0d cycles after the plane's last beat, sooner than a grant after it allows",
                       bundles_seen, tile, core_cycle - plane_complete_cycle[tile]));
      end
    end

    // compare every defined point
    for (int q = 0; q < 4; q++) begin
      word = first_word + q;
      if (word < 1 - level) continue;
      key = word_key(level - 1, row, word);
      if (!window_word.exists(key)) begin
        fail($sformatf("bundle %0d reads level %0d row %0d word %0d before it is written", bundles_seen, level - 1, row, word));
      end
      expected = window_word[key];
      actual = tap_data[128*q+:128];
      for (int p = 0; p < 4; p++) begin
        if (actual[32*p+:32] !== expected[32*p+:32]) begin
          fail($sformatf("bundle %0d (tile %0d, level %0d, row %0d), tap_data point %0d: %h, expected %h (level %0d word %0d)",
                         bundles_seen, tile, level - 1, row, 4 * q + p, actual[32*p+:32], expected[32*p+:32], level - 1, word));
        end
      end
    end

    // record timing and the bank that the bundle starts on
    bundle_cycle[bundles_seen] = core_cycle;
    if (bundles_seen == 0) first_bundle_cycle = core_cycle;
    bundle_cycle_sum += core_cycle - first_bundle_cycle;
    if (bundles_seen % (2 * int'(sweep.rows) * int'(sweep.steps)) == 0) begin
      tile_first_cycle[tile] = core_cycle;
      tile_first_time[tile] = $realtime;
    end
    if (level >= 2) begin
      distance = int'(core_cycle - bundle_cycle[bundles_seen - 2 * int'(sweep.rows)]) - int'(sweep.round_trip);
      if (distance < distance_min) distance_min = distance;
      if (distance > distance_max) distance_max = distance;
    end
    bank = modulo(modulo(first_word, 2 * BANKS) + int'(sweep.stride) * row + int'(sweep.offset) * (level - 1), BANKS);
    start_bank_count[bank]++;
  endfunction

  // write-backs
  function automatic void drive_writeback(input bit reset_now, input bit reset_ended);
    lane_entry_t entry;
    logic [255:0] data;
    longint slot;
    bit send;

    send = 1'b0;
    data = {8{$urandom}};
    if (lane_queue.size() > 0 && lane_queue[0].due == 64'(core_cycle)) begin
      entry = lane_queue.pop_front();
      if (offslot_request && sweep_active && entry.serial == sweep.serial
          && !(lane_queue.size() > 0 && lane_queue[0].due == 64'(core_cycle + 1))) begin
        offslot_request = 1'b0;
        not_modelled("a write-back off its slot");
        entry.due = 64'(core_cycle + 1);
        lane_queue.push_front(entry);
        progress($sformatf("lanes: write-back of bundle %0d held one cycle off its slot", entry.bundle));
      end else begin
        send = 1'b1;
        for (int i = 0; i < 8; i++) data[32*i+:32] = next_single();
        if (sweep_active && entry.serial == sweep.serial) store_writeback(int'(entry.bundle), data);
      end
    end else if (stray_writeback_request || (reset_ended && first_cycle_writeback)) begin
      stray_writeback_request = 1'b0;
      send = 1'b1;
      if (outstanding > 0) not_modelled("a write-back that a bundle did not ask for");
      progress("lanes: write-back presented with no bundle waiting for it");
    end
    writeback_valid = send;
    writeback_data = data;
    if (!send) return;
    writebacks_sent++;
    if (reset_now) return;

    // follow the block's own count of bundles waiting for write-backs
    if (outstanding == 0) begin
      note_writeback_error();
    end else begin
      outstanding--;
      slot = core_cycle - longint'(snapshot_round_trip);
      if (tap_cycle_history[6'(slot)] != slot) note_writeback_error();
    end
  endfunction

  function automatic logic [31:0] next_single();
    if (writeback_corner_sequence) begin
      single_corner_index++;
      return corner_single(single_corner_index - 1);
    end
    return random_single(writeback_corner_percent);
  endfunction

  function automatic void store_writeback(input int bundle, input logic [255:0] data);
    int tile;
    int level;
    int row;
    int first_word;

    decode_bundle(bundle, tile, level, row, first_word);
    window_word[word_key(level, row, first_word + 1)] = data[127:0];
    window_word[word_key(level, row, first_word + 2)] = data[255:128];
  endfunction

  // Mark the bit unknown when a commit may be taken in the same cycles, because the take clears it.
  function automatic void note_writeback_error();
    last_error_writeback_cycle = core_cycle;
    if (!sweep_active && commit_queue.size() > 0) begin
      status_known[WB_ERROR] = 1'b0;
    end else begin
      status_value[WB_ERROR] = 1'b1;
      status_known[WB_ERROR] = 1'b1;
    end
  endfunction

  // refill
  function automatic void build_packets();
    packet_request_t request;
    refill_beat_t beat;

    while (packet_requests.size() > 0) begin
      request = packet_requests.pop_front();

      // The DMA sends no packet of a sweep that a core reset has stopped, unless a test makes it learn of the reset late.
      if (!commit_live(int'(request.serial))) begin
        if (refill_late_packets == 0) begin
          progress($sformatf("refill: commit %0d was stopped, its %0d-beat packet is not sent", request.serial, request.beats));
          continue;
        end
        refill_late_packets--;
        progress($sformatf("refill: the DMA starts a %0d-beat packet of commit %0d, which the reset has stopped", request.beats, request.serial));
      end
      for (int row = 0; row < int'(request.beats); row++) begin
        for (int i = 0; i < 16; i++) begin
          if (request.corner_sequence) begin
            beat.data[16*i+:16] = corner_half(half_corner_index);
            half_corner_index++;
          end else begin
            beat.data[16*i+:16] = random_half(int'(request.corner_percent));
          end
        end
        beat.last = row == int'(request.beats) - 1;
        beat.serial = request.serial;
        refill_queue.push_back(beat);
      end
    end
  endfunction

  function automatic void drive_refill(input bit reset_now, input bit reset_ended);
    refill_beat_t beat;
    bit go;

    if (!refill_offering && refill_queue.size() > 0) begin
      go = reset_ended;
      case (refill_mode)
        REFILL_RANDOM: go |= ($urandom_range(99) < refill_duty);
        REFILL_PACKET_GAPS: begin
          if (refill_packet_open || refill_gap_left == 0) go = 1'b1;
          else refill_gap_left--;
        end
        default: go = 1'b1;
      endcase

      // After a reset that stopped a sweep with a plane to take, start no packet of a later sweep before the reset ends.
      if (go && reset_now && !refill_packet_open && (refill_reset_owes || refill_reset_unknown) && commit_live(int'(refill_queue[0].serial))) begin
        go = 1'b0;
        if (!refill_reset_held) progress("refill: the next packet waits for the end of the core reset");
        refill_reset_held = 1'b1;
      end
      refill_offering = go;
    end
    refill_tvalid = refill_offering;
    refill_tdata = refill_offering ? refill_queue[0].data : {8{$urandom}};
    refill_tlast = refill_offering ? refill_queue[0].last : 1'($urandom);

    if (refill_tready) begin
      if (!sweep_active) promote();
      if (planes_complete >= int'(sweep.tiles)) settle_open_commit();
    end

    // Take plane 0 at once. No bundle, write-back or drain word can use a bank before the plane is
    // complete, so the refill buffer never fills and refill_tready stays high through every packet
    // until then, bad ones included. The model takes such a plane in ROWS consecutive cycles.
    if (sweep_active && planes_complete == 0 && !reset_now && !refill_tready) begin
      fail($sformatf("refill_tready fell before plane 0 was complete (%0d beats of its packet taken)", taken_beats.size()));
    end
    if (!(refill_offering && refill_tready)) return;

    // beat taken at the end of this cycle
    beat = refill_queue.pop_front();
    refill_offering = 1'b0;
    refill_packet_open = !beat.last;
    if (beat.last) begin
      refill_gap_left = (refill_mode == REFILL_PACKET_GAPS) ? refill_gap(sweep_packets) : 0;
      sweep_packets++;
    end
    receive_beat(beat);
  endfunction

  // A sweep is live while it runs, while its commit waits, and before its commit is written
  function automatic bit commit_live(input int serial);
    if (serial > commit_serial) return 1'b1;
    if (sweep_active && int'(sweep.serial) == serial) return 1'b1;
    foreach (commit_queue[i]) begin
      if (int'(commit_queue[i].serial) == serial) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void receive_beat(input refill_beat_t beat);
    refill_beats_taken++;

    // discard the rest of a packet open at a core reset
    if (refill_cut_open) begin
      refill_cut_beats++;
      if (!beat.last) return;
      refill_cut_open = 1'b0;
      refill_cut_packets++;
      progress($sformatf("refill: rest of the packet open at the core reset discarded, %0d beats (ROWS %0d)", refill_cut_beats, sweep.rows));
      return;
    end
    taken_beats.push_back(beat.data);
    if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
    refill_cycle_sum += core_cycle - first_beat_cycle;
    if (taken_beats.size() == 1 && planes_complete >= 2) begin
      plane_deadline_tile.push_back(planes_complete - 2);
      plane_deadline_cycle.push_back(core_cycle + 3);
    end
    if (!beat.last) return;
    if (taken_beats.size() == int'(sweep.rows)) begin
      store_plane(planes_complete);
      plane_complete_cycle[planes_complete] = core_cycle;
      planes_complete++;
    end else begin
      frame_errors_seen++;

      // Packets discarded ahead of plane 0 only delay the sweep, so the model's sweep starts with the next beat.
      if (planes_complete == 0) begin
        first_beat_cycle = -1;
        refill_cycle_sum = 0;
      end else begin
        not_modelled("a refill packet of the wrong length after plane 0");
      end
      status_value[FRAME_ERROR] = 1'b1;
      status_known[FRAME_ERROR] = 1'b1;
      progress($sformatf("refill: packet of %0d beats for plane %0d discarded (ROWS %0d)", taken_beats.size(), planes_complete, sweep.rows));
    end
    taken_beats.delete();
  endfunction

  function automatic void store_plane(input int plane);
    logic [127:0] word;

    for (int row = 0; row < int'(sweep.rows); row++) begin
      for (int q = 0; q < 4; q++) begin
        for (int p = 0; p < 4; p++) word[32*p+:32] = widen_half(taken_beats[row][16*(4*q+p)+:16]);
        window_word[word_key(0, row, 4 * plane + q)] = word;
      end
    end
  endfunction

  // Check that the first beat of plane m from 2 on is taken at most three cycles before the first
  // bundle of tile m - 2 reaches the tap pins, that is two cycles or more after its grant.
  function automatic void check_plane_deadlines();
    while (plane_deadline_tile.size() > 0) begin
      if (tile_first_cycle.exists(plane_deadline_tile[0])) begin
        void'(plane_deadline_tile.pop_front());
        void'(plane_deadline_cycle.pop_front());
      end else if (core_cycle > plane_deadline_cycle[0]) begin
        fail($sformatf("refill plane %0d was taken earlier than three cycles before tile %0d's first bundle at the tap pins", plane_deadline_tile[0] + 2, plane_deadline_tile[0]));
        return;
      end else begin
        break;
      end
    end
  endfunction

  // drain
  function automatic void watch_drain(input bit reset_now, input bit reset_ended);
    bit ready;

    case (drain_mode)
      DRAIN_RANDOM: ready = 1'($urandom);
      DRAIN_LOW: ready = 1'b0;
      DRAIN_PLANNED: ready = planned_drain_ready(drain_plan, drain_release, sweep_cycle());
      DRAIN_UNTIL_PLANE: ready = !sweep_active || drain_plane < drain_stop_plane;
      default: ready = 1'b1;
    endcase
    if (reset_ended) ready = 1'b1;
    drain_tready = ready;
    if (sweep_active && ready != planned_drain_ready(sweep_drain_plan, sweep_drain_release, sweep_cycle())) begin
      not_modelled("drain_tready follows the test's own events");
    end

    // hold while waiting
    if (drain_waiting && !reset_now) begin
      if (!drain_tvalid) fail($sformatf("drain_tvalid fell before plane %0d beat %0d was taken", drain_plane, drain_row));
      if (drain_tdata !== drain_held_data || drain_tlast !== drain_held_last) begin
        fail($sformatf("drain beat changed while drain_tready was low: tdata %h, was %h", drain_tdata, drain_held_data));
      end
    end
    drain_waiting = 1'b0;
    if (!drain_tvalid) return;
    if (!sweep_active) fail("drain_tvalid is high with no sweep running");
    check_drain_beat();
    if (!ready) begin
      drain_waiting = 1'b1;
      drain_held_data = drain_tdata;
      drain_held_last = drain_tlast;
      return;
    end

    // beat taken
    drain_beats_taken++;
    last_drain_cycle = core_cycle - first_bundle_cycle;
    drain_cycle_sum += last_drain_cycle;
    if (drain_row == 0) drain_first_cycle[drain_plane] = core_cycle;
    drain_row++;
    if (drain_row < int'(sweep.rows)) return;
    drain_last_cycle[drain_plane] = core_cycle;
    drain_row = 0;
    drain_plane++;
    if (drain_plane == int'(sweep.tiles)) end_sweep();
  endfunction

  function automatic void check_drain_beat();
    int word;
    int key;
    int source;
    logic [15:0] expected;
    logic [15:0] actual;

    if (drain_tlast !== (drain_row == int'(sweep.rows) - 1)) begin
      fail($sformatf("drain plane %0d beat %0d: drain_tlast %0d", drain_plane, drain_row, drain_tlast));
    end

    // Hold the row to 12 cycles or more after its later write-back at the pins
    source = ((drain_plane * int'(sweep.steps) + int'(sweep.steps) - 1) * int'(sweep.rows) + drain_row) * 2 + 1;
    if (bundle_cycle.exists(source) && core_cycle < bundle_cycle[source] + longint'(sweep.round_trip) + 12) begin
      fail($sformatf("drain plane %0d beat %0d appears %0d cycles after its row's later write-back, sooner than 12",
                     drain_plane, drain_row, core_cycle - bundle_cycle[source] - longint'(sweep.round_trip)));
    end
    for (int q = 0; q < 4; q++) begin
      word = 4 * drain_plane - int'(sweep.steps) + q;
      key = word_key(int'(sweep.steps), drain_row, word);
      if (!window_word.exists(key)) begin
        fail($sformatf("drain plane %0d beat %0d holds level %0d word %0d before it is written", drain_plane, drain_row, sweep.steps, word));
      end
      for (int p = 0; p < 4; p++) begin
        expected = round_single(window_word[key][32*p+:32]);
        actual = drain_tdata[16*(4*q+p)+:16];
        if (actual !== expected) begin
          fail($sformatf("drain plane %0d beat %0d, point %0d: %h, expected %h from FP32 %h",
                         drain_plane, drain_row, 4 * q + p, actual, expected, window_word[key][32*p+:32]));
        end
      end
    end
  endfunction

  // sweep start and end
  function automatic void promote();
    if (commit_queue.size() == 0) fail("refill_tready is high with no commit outstanding");
    sweep = commit_queue.pop_front();
    sweep_active = 1'b1;
    sweeps_started++;
    sweep_ready_cycle = core_cycle;
    window_word.delete();
    bundle_cycle.delete();
    tile_first_cycle.delete();
    tile_first_time.delete();
    plane_complete_cycle.delete();
    plane_deadline_tile.delete();
    plane_deadline_cycle.delete();
    bundles_seen = 0;
    planes_complete = 0;
    drain_plane = 0;
    drain_row = 0;
    drain_first_cycle.delete();
    drain_last_cycle.delete();
    distance_min = 1 << 30;
    distance_max = -(1 << 30);
    snapshot_round_trip = int'(sweep.round_trip);
    sweep_unmodelled = "";
    sweep_drain_plan = (drain_mode == DRAIN_PLANNED) ? drain_plan : DRAIN_PLAN_HIGH;
    sweep_drain_release = (drain_mode == DRAIN_PLANNED) ? drain_release : 0;
    sweep_refill_mode = refill_mode;
    sweep_packets = 0;
    first_beat_cycle = -1;
    first_bundle_cycle = 0;
    bundle_cycle_sum = 0;
    drain_cycle_sum = 0;
    last_drain_cycle = 0;
    refill_cycle_sum = 0;
    status_value[BUSY] = 1'b1;
    status_value[CORE_RESET] = 1'b0;
    status_value[FRAME_ERROR] = 1'b0;
    status_value[DRAIN_CUT] = 1'b0;
    status_value[WB_ERROR] = 1'b0;
    status_known = 5'b11111;
    if (core_cycle - last_error_writeback_cycle < 64) status_known[WB_ERROR] = 1'b0;
    progress($sformatf("sweep %0d started: ROWS %0d, STEPS %0d, STRIDE %0d, OFFSET %0d, ROUND_TRIP %0d, TILES %0d",
                       sweep.serial, sweep.rows, sweep.steps, sweep.stride, sweep.offset, sweep.round_trip, sweep.tiles));

    // A commit that runs now was not taken before the reset, so that reset stopped no sweep.
    if (refill_cut_unknown) begin
      refill_cut_unknown = 1'b0;
      if (int'(sweep.serial) == refill_unknown_serial) begin
        progress($sformatf("refill: commit %0d was taken after the core reset, so the packet offered in it is plane 0", sweep.serial));
      end else begin
        progress($sformatf("refill: commit %0d was taken before the core reset and stopped", refill_unknown_serial));
        open_refill_cut();
      end
    end
  endfunction

  function automatic void end_sweep();
    int total;

    total = 2 * int'(sweep.rows) * int'(sweep.steps) * int'(sweep.tiles);
    if (bundles_seen != total) fail($sformatf("sweep ended after %0d of %0d tap bundles", bundles_seen, total));
    if (planes_complete != int'(sweep.tiles)) fail($sformatf("sweep ended after %0d of %0d refill planes", planes_complete, sweep.tiles));
    sweep_active = 1'b0;
    sweeps_done++;
    status_value[BUSY] = 1'b0;
    finished_distance_min = distance_min;
    finished_distance_max = distance_max;
    progress($sformatf("sweep %0d done: %0d bundles and %0d drain beats checked", sweep.serial, bundles_seen, int'(sweep.rows) * int'(sweep.tiles)));
    compare_with_model();
  endfunction

  // model comparison

  function automatic int refill_gap(input int packet);
    return (packet * 53 + 17) % 151;
  endfunction

  function automatic bit scrambled_bit(input longint cycle);
    logic [31:0] value;

    value = 32'(cycle) * 32'd1103515245 + 32'd12345;
    return value[16];
  endfunction

  // cycle of the running sweep as the model counts it, from 1 at the first refill beat
  function automatic longint sweep_cycle();
    return (first_beat_cycle < 0) ? 0 : core_cycle - first_beat_cycle + 1;
  endfunction

  function automatic bit planned_drain_ready(input int plan, input int release_cycle, input longint cycle);
    if (plan == DRAIN_PLAN_HELD) return cycle >= release_cycle;
    if (plan == DRAIN_PLAN_STALL) begin
      if (cycle < STALL_TOGGLE_FROM) return 1'b1;
      if (cycle < STALL_LOW_FROM) return cycle[0];
      if (cycle < STALL_LOW_FROM + STALL_LOW_CYCLES) return 1'b0;
      if (cycle < STALL_SCRAMBLED_UNTIL) return scrambled_bit(cycle);
      return 1'b1;
    end
    if (plan == DRAIN_PLAN_SCRAMBLED) begin
      if (cycle >= SCRAMBLED_LOW_FROM && cycle < SCRAMBLED_LOW_FROM + SCRAMBLED_LOW_CYCLES) return 1'b0;
      return scrambled_bit(cycle);
    end
    return 1'b1;
  endfunction

  function automatic void not_modelled(input string reason);
    if (sweep_active && sweep_unmodelled == "") sweep_unmodelled = reason;
  endfunction

  // The model knows burst refill, fixed packet gaps and drain_tready by a fixed plan, nothing
  // that the test changes on its own events. watch_drain holds drain_tready to the sweep's plan.
  function automatic void watch_stimulus();
    if (!sweep_active) return;
    if (refill_mode != sweep_refill_mode || (refill_mode != REFILL_BURST && refill_mode != REFILL_PACKET_GAPS)) begin
      not_modelled("refill_tvalid with random gaps");
    end
  endfunction

  // Hold drain_tready low from the start of the next sweep to a cycle that the model knows.
  function automatic void hold_drain(input int release_cycle);
    drain_mode = DRAIN_PLANNED;
    drain_plan = DRAIN_PLAN_HELD;
    drain_release = release_cycle;
  endfunction

  // Fail if the hold ended before the test's own steps did, then wait for its end.
  task automatic wait_drain_release(input string steps);
    longint steps_done;

    steps_done = sweep_cycle();
    if (sweep_active && steps_done >= drain_release) begin
      fail($sformatf("drain_tready was released %0d cycles before %s ended; hold it longer", steps_done - drain_release, steps));
    end
    while (!(sweep_active && sweep_cycle() >= drain_release)) @(negedge clk);
    progress($sformatf("drain_tready released in cycle %0d of the sweep, %0d cycles after %s", drain_release, drain_release - steps_done, steps));
    drain_mode = DRAIN_HIGH;
  endtask

  // Hold the sweep's bundle, drain and refill timing to the model's figures, in cycles from its first bundle at the tap pins
  // or from its first refill beat.
  function automatic void compare_with_model();
    int key [MODEL_KEYS];
    int found;
    string listed;
    longint measured [MODEL_FIELDS - MODEL_KEYS];
    string names [MODEL_FIELDS - MODEL_KEYS] = '{"span to the last tile's first bundle", "sum over the bundles", "last drain beat",
                                                 "sum over the drain beats", "first bundle after the first refill beat",
                                                 "sum over the refill beats"};

    if (sweep_unmodelled != "") begin
      sweeps_not_compared++;
      progress($sformatf("sweep %0d not compared with the model: %s", sweep.serial, sweep_unmodelled));
      return;
    end
    key = '{BANKS, int'(sweep.rows), int'(sweep.steps), int'(sweep.stride), int'(sweep.offset), int'(sweep.round_trip),
           int'(sweep.tiles), sweep_drain_plan, sweep_drain_release,
           (sweep_refill_mode == REFILL_PACKET_GAPS) ? REFILL_PLAN_GAPS : REFILL_PLAN_BURST};
    found = -1;
    for (int i = 0; i < MODEL_SWEEPS; i++) begin
      found = i;
      for (int k = 0; k < MODEL_KEYS; k++) begin
        if (MODEL_SWEEP[i][k] != key[k]) found = -1;
      end
      if (found >= 0) break;
    end
    if (found < 0) begin
      listed = "";
      foreach (key[k]) listed = {listed, (k == 0) ? "" : ", ", $sformatf("%0d", key[k])};
      fail($sformatf("no model figures for sweep %0d (BANKS, ROWS, STEPS, STRIDE, OFFSET, ROUND_TRIP, TILES, drain plan, release, refill plan: %s)",
                     sweep.serial, listed));
      return;
    end
    measured = '{tile_first_cycle[int'(sweep.tiles) - 1] - tile_first_cycle[0], bundle_cycle_sum, last_drain_cycle, drain_cycle_sum,
                 first_bundle_cycle - first_beat_cycle, refill_cycle_sum};
    for (int k = 0; k < MODEL_FIELDS - MODEL_KEYS; k++) begin
      if (measured[k] != longint'(MODEL_SWEEP[found][MODEL_KEYS + k])) begin
        fail($sformatf("sweep %0d, %s: %0d cycles, the model %0d", sweep.serial, names[k], measured[k], MODEL_SWEEP[found][MODEL_KEYS + k]));
      end
    end
    sweeps_compared++;
    progress($sformatf("sweep %0d matches the model: tiles 0 to %0d in %0d cycles, last drain beat %0d cycles after the first bundle",
                       sweep.serial, sweep.tiles - 1, measured[0], measured[2]));
  endfunction

  // core reset arrives
  function automatic void apply_core_reset();
    core_resets++;
    core_reset_start_cycle = core_cycle;
    sweeps_started_at_reset = sweeps_started;
    if (sweep_active) begin

      // A drain packet is cut once one of its beats has been taken. An offered beat does not count.
      if (drain_row > 0) begin
        status_value[DRAIN_CUT] = 1'b1;
        status_known[DRAIN_CUT] = 1'b1;
      end
      drop_refill_packets(int'(sweep.serial));
      sweep_active = 1'b0;
      sweeps_not_compared++;
      progress($sformatf("core reset: sweep %0d stopped after %0d bundles, plane %0d beat %0d drained, not compared with the model",
                         sweep.serial, bundles_seen, drain_plane, drain_row));
    end else if (commit_queue.size() > 0) begin
      commit_queue[0].uncertain = 1'b1;
      progress("core reset: a commit may have been taken before it");
    end else begin
      progress("core reset");
    end
    status_value[BUSY] = 1'b0;
    status_value[CORE_RESET] = 1'b1;
    status_value[FRAME_ERROR] = 1'b0;
    status_value[WB_ERROR] = 1'b0;
    status_known[BUSY] = 1'b1;
    status_known[CORE_RESET] = 1'b1;
    status_known[FRAME_ERROR] = 1'b1;
    status_known[WB_ERROR] = 1'b1;
    taken_beats.delete();
    plane_deadline_tile.delete();
    plane_deadline_cycle.delete();
    if (lanes_reset_with_core) lane_queue.delete();
    outstanding = 0;
    snapshot_round_trip = int'(register_reset_value(ROUND_TRIP));
    drain_waiting = 1'b0;
  endfunction

  // A commit that a ring reset left open may have been dropped, so the running sweep may be the
  // next commit. When that one differs only in TILES, more planes taken show that it is.
  function automatic void settle_open_commit();
    sweep_config_t next;

    if (sweep.uncertain && commit_queue.size() > 0) begin
      next = commit_queue[0];
      if (next.rows == sweep.rows && next.steps == sweep.steps && next.stride == sweep.stride && next.offset == sweep.offset
          && next.round_trip == sweep.round_trip && int'(next.tiles) > planes_complete) begin
        progress($sformatf("commit %0d was not carried out, the sweep is commit %0d", sweep.serial, next.serial));
        drop_refill_packets(int'(sweep.serial));
        commits_dropped++;
        sweep = commit_queue.pop_front();
        return;
      end
    end
    fail($sformatf("refill_tready is high after all %0d planes of the sweep", sweep.tiles));
  endfunction

  // Drop the packets of a commit that will not run. The packet on the bus stays, because AXI4-Stream must finish it.
  function automatic void drop_refill_packets(input int serial);
    refill_beat_t kept [$];
    int head_end;

    head_end = -1;
    if (refill_offering || refill_packet_open) begin
      head_end = 0;
      while (head_end < refill_queue.size() - 1 && !refill_queue[head_end].last) head_end++;
    end
    foreach (refill_queue[i]) begin
      if (i <= head_end || int'(refill_queue[i].serial) != serial) kept.push_back(refill_queue[i]);
    end
    refill_queue = kept;
  endfunction

  // Decide at the first reset cycle whether the reset stops a sweep that still has a plane to
  // take. With no sweep seen and a commit outstanding, the core may have taken that commit in the
  // cycles before the reset, which only the next sweep to start shows.
  function automatic void note_stopped_sweep();
    refill_reset_owes = sweep_active && planes_complete < int'(sweep.tiles);
    refill_reset_unknown = !sweep_active && commit_queue.size() > 0;
    refill_reset_held = 1'b0;
    if (refill_reset_unknown) refill_unknown_serial = int'(commit_queue[0].serial);
  endfunction

  // A refill packet is open at a core reset when part of it has been taken, or when one of its
  // beats is offered in a reset cycle and the reset stopped a sweep that still had a plane to take.
  // The next sweep takes the rest of it and discards it. A beat offered in any other reset is the
  // next sweep's plane 0. A reset of both domains resets the DMA as well, which closes the packet.
  function automatic void watch_refill_reset(input bit reset_now);
    if (!reset_now) return;
    if (refill_offering) refill_reset_offers++;
    if (!ring_rst_n) begin
      if (refill_cut_open || refill_cut_unknown) progress("refill: reset of both domains, the open packet is closed");
      refill_cut_open = 1'b0;
      refill_cut_unknown = 1'b0;
      refill_reset_owes = 1'b0;
      refill_reset_unknown = 1'b0;
      return;
    end
    if (refill_cut_open || refill_cut_unknown) return;
    if (refill_packet_open || (refill_offering && refill_reset_owes)) begin
      open_refill_cut();
    end else if (refill_offering && refill_reset_unknown) begin
      refill_cut_unknown = 1'b1;
      progress($sformatf("refill: beat offered in a core reset that may have stopped commit %0d", refill_unknown_serial));
    end
  endfunction

  function automatic void open_refill_cut();
    int head_end;

    if (refill_queue.size() == 0) fail("a refill packet is open at the core reset, but the DMA holds none");
    refill_cut_open = 1'b1;
    refill_cut_beats = 0;
    head_end = 0;
    while (head_end < refill_queue.size() - 1 && !refill_queue[head_end].last) head_end++;
    progress($sformatf("refill: packet of commit %0d open at the core reset, %0d beats left to discard", refill_queue[0].serial, head_end + 1));

    // The packet may be a plane of a commit still to run, so send that plane again behind it.
    if (commit_live(int'(refill_queue[0].serial))) repeat_head_packet(head_end);
  endfunction

  function automatic void repeat_head_packet(input int head_end);
    refill_beat_t beats [$];
    refill_beat_t beat;

    for (int i = 0; i <= head_end; i++) beats.push_back(refill_queue[i]);
    for (int i = 0; i <= head_end; i++) begin
      beat = refill_queue[i];
      for (int p = 0; p < 16; p++) beat.data[16*p+:16] = random_half(5);
      beats.push_back(beat);
    end
    for (int i = head_end + 1; i < refill_queue.size(); i++) beats.push_back(refill_queue[i]);
    refill_queue = beats;
    refill_planes_repeated++;
    progress($sformatf("refill: the plane of commit %0d is sent again after the open packet", refill_queue[0].serial));
  endfunction

  // settle commits whose fate a reset left open
  function automatic void track_idle(input bit reset_now);
    if (!sweep_active && !reset_now && commit_queue.size() > 0) idle_cycles++;
    else idle_cycles = 0;
    if (commit_queue.size() == 0 || idle_cycles < IDLE_BEFORE_DROP) return;
    if (commit_queue[0].uncertain) begin
      progress($sformatf("commit %0d was not carried out", commit_queue[0].serial));
      drop_refill_packets(int'(commit_queue[0].serial));
      void'(commit_queue.pop_front());
      commits_dropped++;
      idle_cycles = 0;
    end else if (idle_cycles > 10 * IDLE_BEFORE_DROP) begin
      fail($sformatf("commit %0d was never taken", commit_queue[0].serial));
    end
  endfunction

  // ring side

  always @(posedge ring_clk) begin
    ring_sync_first <= ring_rst_n;
    ring_sync_second <= ring_sync_first;
  end

  always @(negedge ring_clk) begin
    if (bench_ready) ring_step();
  end

  function automatic void ring_step();
    bit reset_now;
    bit reset_next;
    bit reset_ended;

    ring_cycle++;
    if (!ring_judging) begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
      previous_in_frame = 1'b0;
      return;
    end
    reset_now = !ring_sync_second;
    reset_next = !ring_sync_first;
    reset_ended = !reset_now && ring_reset_previous;

    check_ring_output();
    drive_ring(reset_now, reset_next, reset_ended);
    if (reset_ended) ring_reset_end_byte = drive_index;
    model_ring_node(reset_now, reset_next, reset_ended);

    // The reset arrives at the next edge, so the byte taken now must not come out.
    if (reset_next && !reset_now) expect_frame = 1'b0;
    if (reset_now && !ring_reset_previous) apply_ring_reset();
    ring_reset_previous = reset_now;
    previous_in_frame = ring_in_frame;
  endfunction

  function automatic void check_ring_output();
    if (!expect_set) return;
    if (expect_frame_end && expect_frame_id >= 0) ring_frame_done[expect_frame_id] = 1'b1;

    // a frame that starts in the first cycle after a ring reset is served whole or ignored whole
    if (expect_ambiguous) begin
      if (!ring_out_frame) begin
        node_armed = 1'b0;
        node_index = -1;
        if (expect_frame_id >= 0) ring_result_dropped[expect_frame_id] = 1'b1;
        progress("ring: the frame that began in the first cycle after the reset was ignored");
        return;
      end
      progress("ring: the frame that began in the first cycle after the reset was served");
    end

    if (ring_out_frame !== expect_frame) begin
      fail($sformatf("ring_out_frame %0d, expected %0d (frame %0d byte %0d)", ring_out_frame, expect_frame, expect_frame_id, expect_index));
    end
    if (!expect_frame) return;
    if (((ring_out_data ^ expect_data) & expect_mask) != 8'h00) begin
      fail($sformatf("ring_out_data %h, expected %h under mask %h (frame %0d byte %0d)", ring_out_data, expect_data, expect_mask, expect_frame_id, expect_index));
    end
    if (expect_frame_id >= 0 && expect_index == 2) ring_result_data[expect_frame_id] = ring_out_data;
    if (expect_frame_id >= 0 && expect_index == 3) ring_result_response[expect_frame_id] = ring_out_data;

    // the node decided on a commit that the bench could not predict
    if (expect_commit >= 0) begin
      refused_flag = ring_out_data[1];
      if (ring_out_data[1]) remove_commit(expect_commit);
    end
  endfunction

  function automatic void remove_commit(input int serial);
    foreach (commit_queue[i]) begin
      if (int'(commit_queue[i].serial) == serial) begin
        commit_queue.delete(i);
        return;
      end
    end
    fail($sformatf("commit %0d was refused but has started a sweep", serial));
  endfunction

  function automatic logic [7:0] frame_byte(input ring_frame_t frame, input int index);
    case (index)
      0: return frame.hop;
      1: return frame.command;
      2: return frame.data;
      3: return frame.response;
      default: begin
        if (!frame.trap) return 8'(int'(frame.id) * 29 + index * 13 + 5);
        case (index % 4)
          0: return 8'h00;
          1: return {1'b1, 3'b000, 4'(ROWS)};
          2: return 8'd5;
          default: return 8'h00;
        endcase
      end
    endcase
  endfunction

  function automatic void drive_ring(input bit reset_now, input bit reset_next, input bit reset_ended);
    bit start;

    drive_frame_id = -1;
    drive_index = 0;
    drive_last = 1'b0;
    drive_refusal = REFUSAL_NONE;
    if (!ring_sending) begin
      start = 1'b0;
      if (ring_queue.size() > 0) begin
        if (ring_queue[0].after_reset) start = reset_ended;
        else if (ring_queue[0].in_reset) start = reset_now && !reset_next;
        else start = ring_gap_left == 0 && !reset_now;
      end
      if (ring_gap_left > 0) ring_gap_left--;
      if (start) begin
        ring_current = ring_queue.pop_front();
        ring_sending = 1'b1;
        ring_byte_index = 0;
      end
    end
    if (!ring_sending) begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
      return;
    end

    // next byte of the frame
    ring_in_frame = 1'b1;
    ring_in_data = frame_byte(ring_current, ring_byte_index);
    drive_frame_id = int'(ring_current.id);
    drive_index = ring_byte_index;
    drive_refusal = ring_current.refusal;
    if (ring_byte_index == 3) byte3_frame_id = drive_frame_id;
    ring_byte_index++;
    drive_last = ring_byte_index == int'(ring_current.length);
    if (drive_last) begin
      ring_sending = 1'b0;
      ring_gap_left = int'(ring_current.gap);
    end
  endfunction

  // expected output one ring cycle after this input
  function automatic void model_ring_node(input bit reset_now, input bit reset_next, input bit reset_ended);
    bit refused;

    expect_set = 1'b1;
    expect_frame = 1'b0;
    expect_data = 8'h00;
    expect_mask = 8'hff;
    expect_ambiguous = 1'b0;
    expect_frame_id = drive_frame_id;
    expect_index = drive_index;
    expect_frame_end = drive_last;
    expect_commit = -1;
    if (reset_now) begin
      node_armed = 1'b0;
      node_index = -1;
      return;
    end

    // wait for the frame signal low after a reset
    if (!node_armed) begin
      if (!ring_in_frame) begin
        node_armed = 1'b1;
        node_index = -1;
        return;
      end
      if (!(reset_ended && !previous_in_frame)) return;
      node_armed = 1'b1;
      node_index = -1;
      expect_ambiguous = 1'b1;
    end
    if (!ring_in_frame) begin
      node_index = -1;
      return;
    end

    node_index++;
    expect_frame = 1'b1;
    expect_data = ring_in_data;
    case (node_index)
      0: begin
        node_served = ring_in_data == 8'h00;
        expect_data = ring_in_data - 8'd1;
      end
      1: begin
        node_write = ring_in_data[7];
        node_address = int'(ring_in_data[3:0]);
        node_refusal = drive_refusal;
      end
      2: begin
        if (node_served && node_write) shadow_write_data = ring_in_data;
        if (node_served && !node_write) expect_read_value();
      end
      3: begin
        if (node_served) begin
          expect_data = ring_in_data | 8'h01;
          if (node_write) begin
            if (node_address == CONTROL && node_refusal == REFUSAL_UNKNOWN) begin
              expect_mask = 8'hfd;
              expect_commit = push_commit();
            end else begin
              if (node_address == CONTROL) refused = node_refusal == REFUSAL_EXPECTED;
              else refused = !write_in_range(node_address, shadow_write_data);
              expect_data = expect_data | {6'b0, refused, 1'b0};
              refused_flag = refused;
              if (!refused && node_address < CONTROL) shadow[node_address] = shadow_write_data;
              if (!refused && node_address == CONTROL) void'(push_commit());
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void expect_read_value();
    case (node_address)
      STATUS: begin
        expect_data = 8'h00;
        expect_mask = 8'he0;
      end
      RING_STATUS: begin
        expect_data = {6'b0, refused_flag, 1'b0};
        expect_mask = 8'hfe;
      end
      CONTROL, RESERVED: expect_data = 8'h00;
      ID: expect_data = 8'(BANKS);
      default: expect_data = shadow[node_address];
    endcase
  endfunction

  function automatic int push_commit();
    sweep_config_t commit;

    commit_serial++;
    commit.rows = shadow[ROWS];
    commit.steps = shadow[STEPS];
    commit.stride = shadow[STRIDE];
    commit.offset = shadow[OFFSET];
    commit.round_trip = shadow[ROUND_TRIP];
    commit.tiles = shadow[TILES];
    for (int level = 0; level < 5; level++) commit.base[level] = shadow[BASE0+level];
    commit.serial = 16'(commit_serial);
    commit.uncertain = 1'b0;
    commit_queue.push_back(commit);
    last_commit_serial = commit_serial;
    return commit_serial;
  endfunction

  // ring reset arrives
  function automatic void apply_ring_reset();
    ring_resets++;
    for (int address = 0; address < 16; address++) shadow[address] = register_reset_value(address);
    refused_flag = 1'b0;
    foreach (commit_queue[i]) commit_queue[i].uncertain = 1'b1;
    progress("ring reset");
  endfunction

  // ring master

  function automatic ring_frame_t make_frame(input int hop, input logic [7:0] command, input logic [7:0] data, input int length);
    ring_frame_t frame;

    frame.hop = 8'(hop);
    frame.command = command;
    frame.data = data;
    frame.response = 8'h00;
    frame.length = 8'(length);
    frame.gap = 8'd1;
    frame.refusal = REFUSAL_NONE;
    frame.after_reset = 1'b0;
    frame.in_reset = 1'b0;
    frame.trap = 1'b0;
    frame.id = 16'd0;
    return frame;
  endfunction

  function automatic int ring_send(input ring_frame_t frame);
    ring_frame_serial++;
    frame.id = 16'(ring_frame_serial);
    ring_queue.push_back(frame);
    return ring_frame_serial;
  endfunction

  task automatic ring_wait(input int id);
    int waited;

    waited = 0;
    while (!ring_frame_done.exists(id)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) fail($sformatf("ring frame %0d never came back", id));
    end
  endtask

  task automatic ring_write(input int address, input logic [7:0] value, input logic [1:0] refusal, output logic [7:0] response);
    ring_frame_t frame;
    int id;

    frame = make_frame(0, {1'b1, 3'b000, 4'(address)}, value, 4);
    frame.refusal = refusal;
    id = ring_send(frame);
    ring_wait(id);
    response = ring_result_response.exists(id) ? ring_result_response[id] : 8'h00;
  endtask

  task automatic ring_read(input int address, output logic [7:0] value);
    int id;

    id = ring_send(make_frame(0, {4'b0000, 4'(address)}, 8'h5a, 4));
    ring_wait(id);
    if (!ring_result_data.exists(id)) fail($sformatf("read of register %0d returned nothing", address));
    value = ring_result_data[id];
  endtask

  task automatic write_register(input int address, input int value);
    logic [7:0] response;

    ring_write(address, 8'(value), REFUSAL_NONE, response);
  endtask

  // commit and require that the ring accepts it
  task automatic commit(output int serial);
    logic [7:0] response;

    ring_write(CONTROL, 8'($urandom), REFUSAL_UNKNOWN, response);
    if (response[1]) fail("commit refused with no commit in progress");
    serial = last_commit_serial;
  endtask

  task automatic configure(input int rows, input int steps, input int stride, input int offset, input int round_trip, input int tiles);
    int values [6];

    values = '{rows, steps, stride, offset, round_trip, tiles};
    for (int address = 0; address < 6; address++) begin
      if (int'(shadow[address]) != values[address]) write_register(address, values[address]);
    end
  endtask

  task automatic configure_bases(input int base0, input int base1, input int base2, input int base3, input int base4);
    int values [5];

    values = '{base0, base1, base2, base3, base4};
    for (int level = 0; level < 5; level++) begin
      if (int'(shadow[BASE0+level]) != values[level]) write_register(BASE0 + level, values[level]);
    end
  endtask

  // DMA and status helpers

  // ask the DMA for one packet, built into beats on the core side
  function automatic void queue_packet(input int serial, input int beats, input int corner_percent, input bit corner_sequence);
    packet_request_t request;

    request.serial = 16'(serial);
    request.beats = 8'(beats);
    request.corner_percent = 8'(corner_percent);
    request.corner_sequence = corner_sequence;
    packet_requests.push_back(request);
  endfunction

  function automatic void queue_planes(input int serial, input int rows, input int planes);
    for (int plane = 0; plane < planes; plane++) queue_packet(serial, rows, 5, 1'b0);
  endfunction

  task automatic start_sweep(output int serial);
    commit(serial);
    queue_planes(serial, int'(shadow[ROWS]), int'(shadow[TILES]));
  endtask

  task automatic wait_sweeps(input int count, input int limit);
    int waited;

    waited = 0;
    while (sweeps_done < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("sweep %0d did not finish within %0d cycles", count, limit));
    end
  endtask

  task automatic run_sweep(input int limit);
    int serial;
    int target;

    target = sweeps_done + 1;
    start_sweep(serial);
    wait_sweeps(target, limit);
    check_status(1'b0, "after the sweep");
  endtask

  task automatic labelled_sweep(input int rows, input int steps, input int stride, input int offset, input int round_trip,
                                input int tiles, input string label);
    progress($sformatf("%s: ROWS %0d, STEPS %0d, STRIDE %0d, OFFSET %0d, ROUND_TRIP %0d, %0d tiles",
                       label, rows, steps, stride, offset, round_trip, tiles));
    configure(rows, steps, stride, offset, round_trip, tiles);
    run_sweep(20000);
  endtask

  task automatic wait_sweep_running(input int serial);
    int waited;

    waited = 0;
    while (!(sweep_active && int'(sweep.serial) == serial)) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) fail($sformatf("sweep %0d did not start", serial));
    end
  endtask

  task automatic wait_settled(input int limit);
    int waited;

    waited = 0;
    while (sweep_active || commit_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail("commits did not settle");
    end
  endtask

  task automatic wait_cycles_until_bundles(input int count, input int limit);
    int waited;

    waited = 0;
    while (bundles_seen < count || !sweep_active) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("bundle %0d did not appear", count));
    end
  endtask

  // poll STATUS until it shows what the bench expects
  task automatic check_status(input bit busy, input string where);
    logic [7:0] value;
    logic [4:0] expected;
    logic [4:0] mask;

    for (int attempt = 0; attempt < STATUS_POLLS; attempt++) begin
      ring_read(STATUS, value);
      expected = status_value;
      expected[BUSY] = busy;
      mask = status_known;
      mask[BUSY] = 1'b1;
      if (((value[4:0] ^ expected) & mask) == 5'b0) begin
        progress($sformatf("STATUS %02h %s", value, where));
        return;
      end
    end
    fail($sformatf("STATUS reads %02h, expected %02h under mask %02h %s", value, expected, mask, where));
  endtask

  // Require the model to know every STATUS bit and to agree with the test, then poll for the value
  task automatic check_status_exact(input logic [7:0] expected, input string where);
    if (status_known != 5'b11111) fail($sformatf("the bench cannot tell every STATUS bit %s (known %05b)", where, status_known));
    if ({3'b000, status_value} != expected) fail($sformatf("the bench expects STATUS %02h %s, the test %02h", status_value, where, expected));
    check_status(expected[BUSY], where);
  endtask

  // poll RING_STATUS for COMMIT_BUSY
  task automatic check_commit_busy(input bit busy, input int polls);
    logic [7:0] value;

    for (int attempt = 0; attempt < polls; attempt++) begin
      ring_read(RING_STATUS, value);
      if (value[0] == busy) return;
    end
    fail($sformatf("RING_STATUS reads %02h, COMMIT_BUSY should be %0d", value, busy));
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // Time a core reset to arrive in a given cycle. Wake on rising edges, where the bench's state
  // is settled, and lower rst_n two cycles ahead, since the core enters reset at the second edge.
  task automatic core_reset_at(input longint first_cycle, input int cycles);
    @(posedge clk);
    if (core_cycle > first_cycle - 3) fail($sformatf("a core reset for cycle %0d was asked for in cycle %0d", first_cycle, core_cycle));
    while (core_cycle < first_cycle - 3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (core_reset_start_cycle != first_cycle) fail($sformatf("the core reset began in cycle %0d, not %0d", core_reset_start_cycle, first_cycle));
  endtask

  // Reset both domains at once, and the DMA with them once the core is in reset
  task automatic both_resets_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_dma();
    repeat (cycles) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  function automatic void reset_dma();
    refill_queue.delete();
    packet_requests.delete();
    refill_offering = 1'b0;
    refill_packet_open = 1'b0;
    progress("refill: DMA reset");
  endfunction

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  // read every register in back-to-back frames and let the node model check them
  task automatic read_all_registers();
    int ids [16];
    logic [7:0] value;

    for (int address = 0; address < 16; address++) ids[address] = ring_send(make_frame(0, 8'(address), 8'h00, 4));
    ring_wait(ids[15]);
    value = ring_result_data[ids[RING_STATUS]];
    progress($sformatf("ring: 16 registers read back to back, ID %0d, RING_STATUS %02h", ring_result_data[ids[ID]], value));
  endtask

  // tests

  task automatic test_workload();
    int tap_latency;
    int readability;
    int distance_low;
    int distance_high;
    int serial;
    longint cycles_4_to_12;
    int tile_cycles;

    // latencies from a sweep in which every bundle from level 2 on waits for a write-back
    progress("workload: sweep of ROWS 1, STEPS 4, 4 tiles for the latencies");
    configure(1, 4, 3, 0, 12, 4);
    run_sweep(5000);
    distance_low = finished_distance_min;
    distance_high = finished_distance_max;

    // With two rows some write-backs wait a cycle for a bundle on their bank, which gives the
    // longest readability. Every bundle from level 2 on still waits for its write-back.
    progress("workload: sweep of ROWS 2, STEPS 4, 4 tiles, with write-backs that wait");
    configure(2, 4, 3, 0, 12, 4);
    run_sweep(5000);
    if (finished_distance_min < distance_low) distance_low = finished_distance_min;
    if (finished_distance_max > distance_high) distance_high = finished_distance_max;
    tap_latency = distance_low - 3;
    readability = distance_high - tap_latency;
    progress($sformatf("workload: write-back to bundle distance %0d to %0d cycles", distance_low, distance_high));

    // bundles that wait on write-backs, some of which wait for a bundle
    labelled_sweep(3, 4, 0, 2, 8, 6, "workload");

    // sustained throughput
    progress("workload: 16 tiles of ROWS 16, STEPS 4, ROUND_TRIP 12, reset skews");
    configure(16, 4, int'(register_reset_value(STRIDE)), int'(register_reset_value(OFFSET)), 12, 16);
    refill_mode = REFILL_BURST;
    drain_mode = DRAIN_HIGH;
    start_sweep(serial);
    wait_sweeps(sweeps_done + 1, 20000);
    if (!tile_first_cycle.exists(4) || !tile_first_cycle.exists(12)) fail("tiles 4 and 12 have no first bundle");
    cycles_4_to_12 = tile_first_cycle[12] - tile_first_cycle[4];
    tile_cycles = int'((cycles_4_to_12 + 7) / 8);
    progress($sformatf("workload: tiles 4 to 12 took %0d cycles, %0.2f per tile", cycles_4_to_12, real'(cycles_4_to_12) / 8.0));
    if (!failed) begin
      $display("FIGURE tile_cycles %0d", tile_cycles);
      $display("FIGURE tap_latency_cycles %0d", tap_latency);
      $display("FIGURE writeback_latency_cycles %0d", readability);
      $display("FIGURE tile_start_ns %0d", longint'($floor(tile_first_time[4])));
      $display("FIGURE tile_end_ns %0d", longint'($ceil(tile_first_time[12])));
    end
    check_status(1'b0, "after the 16-tile sweep");
    if (tile_cycles > 150) fail($sformatf("%0d cycles per tile, the bound is 150", tile_cycles));
    if (tap_latency > 6) fail($sformatf("tap latency %0d cycles, the bound is 6", tap_latency));
    if (readability > 4) fail($sformatf("write-back readability %0d cycles, the bound is 4", readability));
    if (distance_low < 8 || distance_high > 9) begin
      fail($sformatf("bundles from level 2 on appear %0d to %0d cycles after their write-backs, not 8 or 9", distance_low, distance_high));
    end
  endtask

  task automatic test_refill();
    int serial;

    // random gaps, short and long packets
    progress("refill: ROWS 8, random tvalid gaps, short and long packets");
    configure(8, 2, 3, 0, 12, 6);
    refill_mode = REFILL_RANDOM;
    refill_duty = 55;
    commit(serial);
    queue_planes(serial, 8, 1);
    queue_packet(serial, 3, 5, 1'b0);
    while (frame_errors_seen < 1) @(negedge clk);
    check_status(1'b1, "after a short packet");
    queue_planes(serial, 8, 1);
    queue_packet(serial, 11, 5, 1'b0);
    queue_planes(serial, 8, 2);
    queue_packet(serial, 1, 5, 1'b0);
    queue_planes(serial, 8, 1);
    queue_packet(serial, 16, 5, 1'b0);
    queue_planes(serial, 8, 1);
    wait_sweeps(1, 20000);
    if (frame_errors_seen != 4) fail($sformatf("%0d framing errors seen, 4 sent", frame_errors_seen));
    check_status(1'b0, "after four framing errors");

    // bursts with gaps of up to 150 cycles between packets, which the model repeats
    progress("refill: ROWS 16, bursts with gaps of up to 150 cycles");
    configure(16, 3, 3, 0, 12, 4);
    refill_mode = REFILL_PACKET_GAPS;
    run_sweep(20000);

    // very sparse refill with a long packet first
    progress("refill: ROWS 5, 30% tvalid, a packet of 10 beats first");
    configure(5, 1, 3, 0, 12, 5);
    refill_mode = REFILL_RANDOM;
    refill_duty = 30;
    commit(serial);
    queue_packet(serial, 10, 5, 1'b0);
    queue_planes(serial, 5, 2);
    queue_packet(serial, 4, 5, 1'b0);
    queue_planes(serial, 5, 3);
    wait_sweeps(3, 20000);
    check_status(1'b0, "after the sparse sweep");
    refill_mode = REFILL_BURST;

    // bad packets back to back, each sweep waiting on its plane while STATUS is read
    progress("refill: ROWS 16, one plane behind packets of 17, 15, 33 and 32 beats");
    framing_sweep(16, 1, 1, '{17, 15, 33, 32, 16});
    progress("refill: ROWS 1, one plane behind packets of 2 and 5 beats");
    framing_sweep(1, 2, 1, '{2, 5, 1});
    progress("refill: ROWS 3, packets of 7, 2 and 9 beats before plane 0 and of 1 beat before plane 1");
    framing_sweep(3, 2, 2, '{7, 2, 9, 3, 1, 3});
    progress("refill: ROWS 1, packets of 4 and 3 beats before plane 1");
    framing_sweep(1, 3, 2, '{1, 4, 3, 1});
  endtask

  // Send the first packet alone and check FRAME_ERROR while the sweep waits, then send the rest
  // back to back. The scoreboard checks every bundle and drain beat that follows.
  task automatic framing_sweep(input int rows, input int steps, input int tiles, input int lengths [$]);
    int serial;
    int target;

    target = sweeps_done + 1;
    configure(rows, steps, 3, 0, 12, tiles);
    commit(serial);
    queue_packet(serial, lengths[0], 5, 1'b0);
    wait_sweep_running(serial);
    while (refill_queue.size() > 0 || packet_requests.size() > 0) @(negedge clk);
    check_status(1'b1, $sformatf("after a %0d-beat packet with ROWS %0d", lengths[0], rows));

    // the rest without gaps
    for (int i = 1; i < lengths.size(); i++) queue_packet(serial, lengths[i], 5, 1'b0);
    wait_sweeps(target, 20000);
    check_status(1'b0, "after the sweep");
  endtask

  task automatic test_drain();
    int serial;
    int target;
    longint stall_start;
    int held_cycles;

    // a refill word and a drain word that age onto one bank in the same cycle
    progress("drain: ROWS 8, STEPS 4, STRIDE 1, OFFSET 2, ROUND_TRIP 5, aged refill and drain words on one bank");
    configure(8, 4, 1, 2, 5, 6);
    run_sweep(20000);

    // Ready high, then toggling, low for 2000 cycles and scrambled, by a plan in cycles from the
    // first refill beat that the model follows too. STRIDE 2 starves one bank of drain reads.
    progress("drain: ROWS 16, STEPS 4, 16 tiles, STRIDE 2, drain_tready high, toggling, low for 2000 cycles, scrambled");
    configure(16, 4, 2, 0, 12, 16);
    drain_mode = DRAIN_PLANNED;
    drain_plan = DRAIN_PLAN_STALL;
    target = sweeps_done + 1;
    start_sweep(serial);
    wait_sweep_running(serial);
    while (first_beat_cycle < 0 || core_cycle - first_beat_cycle + 1 < STALL_LOW_FROM) @(negedge clk);
    progress("drain: drain_tready low for 2000 cycles");
    stall_start = core_cycle;
    held_cycles = 0;
    repeat (STALL_LOW_CYCLES) begin
      @(negedge clk);
      if (drain_waiting) held_cycles++;
    end
    if (held_cycles < 1900) fail($sformatf("drain beat held for only %0d of 2000 stalled cycles", held_cycles));
    if (core_cycle - last_bundle_cycle < 1000) fail("tap bundles still issue 1000 cycles into a drain stall");
    progress($sformatf("drain: last bundle %0d cycles into the stall", last_bundle_cycle - stall_start));
    wait_sweeps(target, 30000);
    drain_mode = DRAIN_HIGH;
    check_status(1'b0, "after the drain stall");

    // short packets with scrambled ready and a stall of 300 cycles
    progress("drain: ROWS 3, STEPS 1, 8 tiles, scrambled ready");
    configure(3, 1, 3, 0, 12, 8);
    drain_mode = DRAIN_PLANNED;
    drain_plan = DRAIN_PLAN_SCRAMBLED;
    run_sweep(20000);
    drain_mode = DRAIN_HIGH;

    // With STRIDE 0 every row of a level lies on the same banks, so the two middle banks of a
    // bundle pair are read in every cycle and a drain word there gets its bank only once it has
    // waited 8 cycles. The model loses 10 cycles a tile to aged words here (19 with 8 banks).
    labelled_sweep(16, 3, 0, 3, 12, 16, "drain");

    // refill words that age past bundles and write-backs that wait, then refill and drain heads of equal age
    labelled_sweep(16, 4, 0, 1, 8, 6, "drain");
    labelled_sweep(16, 4, BANKS - 1, 6, 8, 6, "drain");

    // single-step tiles whose first bundles wait on the drain of an earlier plane
    labelled_sweep(2, 1, 0, 2, 8, 8, "drain");
  endtask

  task automatic test_core_reset();
    int serial;
    int cut_beats;
    int cut_packets;
    int target;

    configure(16, 4, 3, 0, 12, 6);
    first_cycle_writeback = 1'b1;

    // in mid-refill
    progress("core reset: 3 cycles in mid-refill");
    start_sweep(serial);
    wait_sweep_running(serial);
    while (planes_complete < 1 || taken_beats.size() < 6) @(negedge clk);
    core_reset_pulse(3);
    check_status(1'b0, "after a reset in mid-refill");

    // The next sweep takes the rest of the cut packet first and discards it without FRAME_ERROR.
    // Plane 0 is the packet after it, which the scoreboard checks.
    cut_beats = 0;
    while (cut_beats < refill_queue.size() && !refill_queue[cut_beats].last) cut_beats++;
    cut_beats++;
    if (!refill_cut_open) fail("the refill packet cut by the reset is not open");
    progress($sformatf("core reset: new sweep, the last %0d beats of the cut packet are discarded", cut_beats));
    cut_packets = refill_cut_packets;
    target = sweeps_done + 1;
    start_sweep(serial);
    wait_sweep_running(serial);
    while (refill_cut_packets == cut_packets) @(negedge clk);
    if (planes_complete != 0) fail("a plane was completed before the rest of the cut packet was taken");
    check_status(1'b1, "after the rest of the cut packet");
    wait_sweeps(target, 20000);
    check_status(1'b0, "after the sweep that followed the cut packet");

    // in mid-issue
    progress("core reset: 12 cycles while bundles issue");
    start_sweep(serial);
    wait_sweep_running(serial);
    wait_cycles_until_bundles(40, 5000);
    core_reset_pulse(12);
    check_status(1'b0, "after a reset while bundles issue");
    run_sweep(20000);

    // A reset of one cycle must stop every bundle already in the tap pipeline too.
    progress("core reset: 1 cycle while bundles issue");
    start_sweep(serial);
    wait_sweep_running(serial);
    wait_cycles_until_bundles(40, 5000);
    core_reset_pulse(1);
    check_status(1'b0, "after a 1-cycle reset while bundles issue");
    run_sweep(20000);

    // in mid-drain
    progress("core reset: 40 cycles in a drain packet");
    drain_mode = DRAIN_RANDOM;
    start_sweep(serial);
    wait_sweep_running(serial);
    while (drain_plane < 1 || drain_row < 3) @(negedge clk);
    core_reset_pulse(40);
    check_status(1'b0, "after a reset in a drain packet");
    drain_mode = DRAIN_HIGH;
    run_sweep(20000);

    // with a commit waiting behind a sweep that a drain stall holds
    progress("core reset: 12 cycles with a commit pending");
    drain_mode = DRAIN_LOW;
    start_sweep(serial);
    wait_sweep_running(serial);
    configure(4, 3, 5, 2, 10, 3);
    commit(serial);
    queue_planes(serial, 4, 3);
    if (!sweep_active) fail("the first sweep ended while drain_tready was low");
    core_reset_pulse(12);
    drain_mode = DRAIN_HIGH;
    wait_settled(20000);
    if (sweeps_done == 0 || int'(sweep.serial) != serial) fail("the pending commit did not run after the reset");
    check_status(1'b0, "after the pending commit ran");
    first_cycle_writeback = 1'b0;
  endtask

  // core reset at each phase of the commit handshake
  task automatic test_core_handshake();
    int offsets [12] = '{-30, -6, 0, 3, 8, 12, 16, 20, 26, 40, 90, 160};
    int lengths [3] = '{3, 12, 40};
    longint previous_reset_end;
    int frame_id;
    int started;
    int dropped;
    string outcome;
    logic [7:0] response;

    configure(2, 2, 3, 0, 8, 2);
    for (int l = 0; l < 3; l++) begin
      for (int o = 0; o < 12; o++) begin
        first_cycle_writeback = o % 2 == 1;
        started = sweeps_started;
        dropped = commits_dropped;
        frame_id = ring_frame_serial + 1;
        fork
          ring_write(CONTROL, 8'h01, REFUSAL_UNKNOWN, response);
          begin
            while (!(ring_sending && int'(ring_current.id) == frame_id)) @(negedge clk);
            repeat (37 + offsets[o]) @(negedge clk);
            core_reset_pulse(lengths[l]);
          end
        join
        if (response[1]) fail("commit refused with no commit in progress");
        queue_planes(last_commit_serial, 2, 2);
        wait_settled(20000);
        if (commits_dropped > dropped) outcome = "commit taken before the reset, sweep stopped";
        else if (sweeps_started_at_reset > started) outcome = "sweep started before the reset";
        else outcome = "sweep started after the reset";
        progress($sformatf("core handshake: reset of %0d cycles at %0d cycles from the commit: %s", lengths[l], offsets[o], outcome));
        check_status(1'b0, "after the reset");
        check_commit_busy(1'b0, 5);
      end
    end
    first_cycle_writeback = 1'b0;

    // short resets across the status handshake
    configure(16, 1, 3, 0, 12, 1);
    core_reset_pulse(3);
    previous_reset_end = core_cycle;
    for (int o = 0; o < STATUS_RESET_OFFSETS; o++) status_reset(o, previous_reset_end);

    // BUSY from the take of a commit that waited behind a sweep
    configure(4, 2, 3, 0, 12, 1);
    for (int o = 0; o < BUSY_OFFSETS; o++) busy_at_take(o);
  endtask

  // Hold a sweep on its drain beat with WB_ERROR set and a second commit waiting, then release
  // the drain and read STATUS back to back until the second sweep ends. The take clears
  // WB_ERROR, so a copy with BUSY and WB_ERROR both low before the second sweep ends is no
  // status that the core had. The release moves one cycle further each time, so that the
  // status handshake meets the cycles around the take.
  task automatic busy_at_take(input int offset);
    int serial;
    int target;
    int reads;
    logic [7:0] value;

    hold_drain(HOLD_FOR_TAKE + offset);
    target = sweeps_done + 2;
    start_sweep(serial);
    wait_sweep_running(serial);
    while (!(drain_waiting && core_cycle - last_bundle_cycle > 20 && lane_queue.size() == 0)) @(negedge clk);
    stray_writeback_request = 1'b1;
    while (stray_writeback_request) @(negedge clk);
    start_sweep(serial);
    repeat (80) @(negedge clk);
    history_value.delete();
    history_known.delete();
    status_recording = 1'b1;
    record_status();
    reads = 0;
    fork
      while (sweeps_done < target) begin
        read_status_consistent(value);
        reads++;
      end
      wait_drain_release("the second commit");
    join
    status_recording = 1'b0;
    if (offset % 16 == 15) progress($sformatf("core handshake: drain released %0d cycles on, %0d STATUS reads each a status that the core had", offset, reads));
  endtask

  // Hold a sweep on a short packet with a stray write-back, so that the status before the
  // reset (BUSY, FRAME_ERROR, WB_ERROR) and after it (CORE_RESET) differ in four bits. Then
  // read STATUS back to back across a 3-cycle reset. The status handshake restarts after
  // each reset and repeats every six ring cycles or so (about 64 core cycles), so a reset a
  // fixed time after the previous one plus an offset of 0 to 63 cycles meets each phase.
  task automatic status_reset(input int offset, inout longint previous_reset_end);
    int serial;
    int reads;
    longint target;
    longint reset_end;
    longint refreshed;
    logic [7:0] value;

    commit(serial);
    queue_packet(serial, 3, 5, 1'b0);
    wait_sweep_running(serial);
    while (refill_queue.size() > 0 || packet_requests.size() > 0) @(negedge clk);
    if (planes_complete > 0) fail("the short packet did not hold the sweep");
    stray_writeback_request = 1'b1;
    while (stray_writeback_request) @(negedge clk);
    check_status(1'b1, "before the reset");
    target = previous_reset_end + STATUS_RESET_SPACING + longint'(offset);
    if (core_cycle >= target) fail($sformatf("the held sweep was ready %0d cycles after the last reset, past the reset spacing", core_cycle - previous_reset_end));
    history_value.delete();
    history_known.delete();
    status_recording = 1'b1;
    record_status();

    // reads across the reset until the new status shows
    reset_end = -1;
    refreshed = -1;
    reads = 0;
    fork
      while (refreshed < 0) begin
        read_status_consistent(value);
        reads++;
        if (reset_end >= 0 && ((value[4:0] ^ status_value) & status_known) == 5'b0) refreshed = core_cycle;
        if (reset_end >= 0 && refreshed < 0 && core_cycle - reset_end > STATUS_REFRESH_CYCLES) begin
          fail($sformatf("STATUS still reads %02h, not %02h, %0d cycles after a 3-cycle reset", value, status_value, core_cycle - reset_end));
        end
      end
      begin
        while (core_cycle < target) @(negedge clk);
        core_reset_pulse(3);
        reset_end = core_cycle;
      end
    join
    status_recording = 1'b0;
    previous_reset_end = reset_end;
    progress($sformatf("core handshake: 3-cycle reset at offset %0d, %0d reads each a status that the core had, %02h read %0d cycles after it",
                       offset, reads, value, refreshed - reset_end));
  endtask

  // read STATUS and require one of the values recorded since the recording began
  task automatic read_status_consistent(output logic [7:0] value);
    ring_read(STATUS, value);
    if (value[7:5] != 3'b000) fail($sformatf("STATUS reads %02h, with reserved bits set", value));
    foreach (history_value[i]) begin
      if (((value[4:0] ^ history_value[i]) & history_known[i]) == 5'b0) return;
    end
    fail($sformatf("STATUS reads %02h, which is no status that the core had", value));
  endtask

  task automatic test_ring_reset();
    int serial;
    int id;
    int dropped;
    int lengths [3] = '{2, 3, 5};
    int frame_id;
    logic [7:0] response;
    logic [7:0] value;
    ring_frame_t frame;

    // in mid-traffic, with a drain stall that keeps the sweep running
    progress("ring reset: 3 cycles while a sweep runs");
    configure(16, 4, 3, 0, 12, 8);
    hold_drain(HOLD_FOR_RING_RESETS);
    start_sweep(serial);
    wait_sweep_running(serial);
    wait_cycles_until_bundles(30, 5000);
    ring_reset_pulse(3);

    // Cut a 14-byte frame whose tail holds a write of ROWS 5 to this node every four bytes, with
    // the reset ending at four successive bytes. The node model fails on any tail byte that is
    // passed on, and the read of ROWS fails if any tail write was served.
    progress("ring reset: resets that end inside a 14-byte frame");
    wait_cycles_until_bundles(90, 5000);
    for (int k = 0; k < 4; k++) begin
      frame = make_frame(0, {1'b1, 3'b000, 4'(ROWS)}, 8'd5, 14);
      frame.trap = 1'b1;
      id = ring_send(frame);
      while (!ring_sending) @(negedge ring_clk);
      repeat (k) @(negedge ring_clk);
      ring_reset_pulse(2);
      ring_wait(id);
      ring_read(ROWS, value);
      if (value != register_reset_value(ROWS)) fail($sformatf("ROWS reads %0d after a reset that ended inside a frame", value));
      progress($sformatf("ring reset: reset ended before byte %0d of the frame, tail neither served nor passed on", ring_reset_end_byte));
    end

    // a frame in the first cycle after the reset
    progress("ring reset: frame in the first cycle after the reset");
    wait_cycles_until_bundles(150, 5000);
    frame = make_frame(0, {1'b1, 3'b000, 4'(STEPS)}, 8'd2, 4);
    frame.after_reset = 1'b1;
    id = ring_send(frame);
    ring_reset_pulse(4);
    ring_wait(id);
    read_all_registers();
    write_register(ROWS, 7);
    read_all_registers();

    // a frame that starts in the last reset cycle is dropped whole
    progress("ring reset: frame that starts in the last cycle of the reset");
    frame = make_frame(0, {1'b1, 3'b000, 4'(ROWS)}, 8'd9, 6);
    frame.in_reset = 1'b1;
    id = ring_send(frame);
    ring_reset_pulse(4);
    ring_wait(id);
    ring_read(ROWS, value);
    if (value != register_reset_value(ROWS)) fail($sformatf("ROWS reads %0d after a write that began inside the reset", value));
    if (!sweep_active) fail("the sweep ended while drain_tready was low");
    wait_drain_release("the ring resets and frames");
    wait_sweeps(1, 20000);
    check_status(1'b0, "after the sweep with ring resets");

    // at each phase of the commit handshake
    for (int d = 0; d < 10; d++) begin
      configure(3, 2, 5, 1, 9, 2);
      frame_id = ring_frame_serial + 1;
      fork
        ring_write(CONTROL, 8'h01, REFUSAL_UNKNOWN, response);
        begin
          while (byte3_frame_id != frame_id) @(negedge ring_clk);
          repeat (d) @(negedge ring_clk);
          ring_reset_pulse(lengths[d % 3]);
        end
      join
      if (response[1]) fail("commit refused with no commit in progress");
      serial = last_commit_serial;
      queue_planes(serial, 3, 2);
      wait_settled(20000);
      progress($sformatf("ring handshake: reset %0d ring cycles after the commit, %0d commits dropped so far", d, commits_dropped));
      check_status(1'b0, "after the ring reset");
      check_commit_busy(1'b0, 5);
    end

    // The core holds a commit behind a running sweep when a ring reset withdraws its request.
    // It may run that commit whole or drop it, but the commit written after the reset must
    // run. The two differ only in TILES, and the packets of the first go last.
    progress("ring reset: a commit held by the core behind a sweep, then a new commit");
    configure(4, 2, 3, 0, 12, 2);
    hold_drain(HOLD_FOR_RING_COMMIT);
    start_sweep(serial);
    wait_sweep_running(serial);
    check_commit_busy(1'b0, 5);
    configure(2, 1, 3, 0, 12, 1);
    commit(serial);
    repeat (4) @(negedge ring_clk);
    ring_reset_pulse(3);
    configure(2, 1, 3, 0, 12, 2);
    commit(id);
    queue_planes(id, 2, 2);
    queue_planes(serial, 2, 1);
    dropped = commits_dropped;
    wait_drain_release("the commits around the ring reset");
    wait_settled(20000);
    if (int'(sweep.serial) != id) fail($sformatf("the sweep after the ring reset was commit %0d, not the later commit %0d", sweep.serial, id));
    progress($sformatf("ring reset: the held commit %s, the later one ran", (commits_dropped > dropped) ? "was dropped" : "ran whole"));
    check_status(1'b0, "after the later commit");
  endtask

  task automatic test_registers();
    int values [11][6];
    int serial;
    int id;
    logic [7:0] response;
    logic [7:0] value;
    ring_frame_t frame;

    // reset values
    progress("registers: reset values");
    read_all_registers();
    check_status(1'b0, "after power-up");

    // good and out-of-range writes, each followed by a read
    progress("registers: writes in and out of range");
    values[ROWS] = '{1, 16, 0, 17, 255, 9};
    values[STEPS] = '{1, 4, 0, 5, 200, 3};
    values[STRIDE] = '{0, 7, 8, 15, 255, 5};
    values[OFFSET] = '{0, 7, 8, 9, 128, 2};
    values[ROUND_TRIP] = '{4, 24, 3, 25, 0, 17};
    values[TILES] = '{1, 255, 0, 0, 0, 3};
    for (int level = 0; level < 5; level++) values[BASE0+level] = '{0, 224, 225, 255, 240, 32 * level + 16};
    for (int address = 0; address <= 10; address++) begin
      for (int i = 0; i < 6; i++) begin
        write_register(address, values[address][i]);
        ring_read(address, value);
        ring_read(RING_STATUS, value);
      end
    end
    for (int address = STRIDE; address <= OFFSET; address++) begin
      write_register(address, BANKS - 1);
      ring_read(address, value);
      write_register(address, BANKS);
      ring_read(address, value);
    end
    for (int address = STATUS; address <= RESERVED; address++) begin
      ring_write(address, 8'h11, REFUSAL_NONE, response);
      if (!response[1]) fail($sformatf("write to read-only register %0d was not refused", address));
    end
    read_all_registers();

    // frames for other nodes, long and short frames
    progress("registers: frames for other nodes, long and short frames");
    id = ring_send(make_frame(1, {1'b1, 3'b000, 4'(ROWS)}, 8'd2, 4));
    id = ring_send(make_frame(2, 8'(STEPS), 8'h77, 4));
    frame = make_frame(255, {1'b1, 3'b000, 4'(TILES)}, 8'd9, 7);
    frame.response = 8'h01;
    id = ring_send(frame);
    id = ring_send(make_frame(9, 8'(ID), 8'h00, 5));
    id = ring_send(make_frame(0, 8'(STEPS), 8'h00, 9));
    id = ring_send(make_frame(0, {1'b1, 3'b000, 4'(ROWS)}, 8'd4, 3));
    id = ring_send(make_frame(0, {1'b1, 3'b000, 4'(STEPS)}, 8'd1, 2));
    id = ring_send(make_frame(0, {1'b1, 3'b000, 4'(STEPS)}, 8'd1, 1));
    id = ring_send(make_frame(0, 8'(ROWS), 8'h00, 3));
    ring_wait(id);
    read_all_registers();

    // writes while a sweep runs, and a second commit while one waits
    progress("registers: writes while a sweep runs");
    configure(16, 4, 3, 0, 12, 6);
    configure_bases(0, 32, 64, 96, 128);
    hold_drain(HOLD_FOR_REGISTERS);
    start_sweep(serial);
    wait_sweep_running(serial);
    configure(5, 2, 6, 3, 7, 3);
    configure_bases(160, 96, 224, 0, 64);
    check_status(1'b1, "while the sweep runs");
    commit(serial);
    queue_planes(serial, 5, 3);
    if (!sweep_active) fail("the first sweep ended while drain_tready was low");
    check_commit_busy(1'b1, 1);

    // Change registers first, so that a transfer register reloaded under the live request
    // would run the next sweep with ROWS 6 and TILES 2 and fail the scoreboard.
    progress("registers: second commit while one is in progress");
    write_register(ROWS, 6);
    write_register(TILES, 2);
    write_register(BASE0 + 1, 192);
    ring_write(CONTROL, 8'h00, REFUSAL_EXPECTED, response);
    if (!response[1]) fail($sformatf("second commit while one is in progress answered %02h, not refused", response));
    ring_read(RING_STATUS, value);
    if (value[1:0] != 2'b11) fail($sformatf("RING_STATUS reads %02h after the refused commit, not REFUSED and COMMIT_BUSY", value));
    ring_read(ROWS, value);
    wait_drain_release("the second commit");
    wait_settled(30000);
    progress("registers: the pending commit ran with the values it was written with");
    check_status(1'b0, "after both sweeps");
    check_commit_busy(1'b0, 5);

    // the values written around the refused commit take effect with the next one
    progress("registers: a commit after the handshake takes the new values");
    run_sweep(20000);

    // A core reset keeps the core from taking a commit, so the refused second commit comes
    // while the first still waits in the transfer register. The sweep after the reset must
    // run with the first commit's ROWS 4 and TILES 2.
    progress("registers: second commit while the first waits out a core reset");
    configure(4, 2, 5, 1, 9, 2);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    commit(serial);
    queue_planes(serial, 4, 2);
    write_register(ROWS, 7);
    write_register(TILES, 1);
    ring_write(CONTROL, 8'h00, REFUSAL_EXPECTED, response);
    if (!response[1]) fail($sformatf("second commit during a core reset answered %02h, not refused", response));
    ring_read(RING_STATUS, value);
    if (value[1:0] != 2'b11) fail($sformatf("RING_STATUS reads %02h after the refused commit, not REFUSED and COMMIT_BUSY", value));
    @(negedge clk);
    rst_n = 1'b1;
    wait_settled(20000);
    if (int'(sweep.serial) != serial) fail("the commit written during the core reset did not run");
    if (sweep_ready_cycle - core_reset_end_cycle < 64) begin
      fail($sformatf("refill_tready rose %0d cycles after the core reset, before the commit may be taken 64 cycles after it",
                     sweep_ready_cycle - core_reset_end_cycle));
    end
    progress($sformatf("registers: refill_tready rose %0d cycles after the core reset", sweep_ready_cycle - core_reset_end_cycle));
    progress("registers: the commit written during the reset ran with its own values");
    check_status(1'b0, "after the sweep that waited out the reset");
    check_commit_busy(1'b0, 5);
  endtask

  task automatic test_wrap();
    int settings [8][6] = '{
      '{0, 0, 4, 4, 3, 12},
      '{1, 1, 5, 3, 3, 4},
      '{2, 5, 6, 2, 3, 24},
      '{3, 0, 16, 4, 2, 12},
      '{5, 3, 7, 4, 2, 16},
      '{7, 7, 4, 1, 4, 8},
      '{4, 2, 3, 4, 3, 20},
      '{6, 1, 8, 3, 2, 6}
    };
    string counts;

    for (int s = 0; s < 8; s++) begin
      progress($sformatf("wrap: STRIDE %0d, OFFSET %0d", settings[s][0], settings[s][1]));
      configure(settings[s][2], settings[s][3], settings[s][0], settings[s][1], settings[s][5], settings[s][4]);
      if (s == 2) configure_bases(224, 192, 160, 128, 96);
      if (s == 5) configure_bases(64, 0, 224, 32, 160);
      run_sweep(20000);
    end
    // every start bank, wrapped ones included
    counts = "";
    for (int bank = 0; bank < BANKS; bank++) counts = {counts, $sformatf(" %0d", start_bank_count[bank])};
    progress($sformatf("wrap: bundles by start bank 0 to %0d:%s", BANKS - 1, counts));
    for (int bank = 0; bank < BANKS; bank++) begin
      if (start_bank_count[bank] == 0) fail($sformatf("no bundle started on bank %0d", bank));
    end
  endtask

  task automatic test_formats();
    logic [31:0] singles [8] = '{32'h3f801000, 32'h3f803000, 32'h477ff000, 32'h477fefff, 32'h33000000, 32'h33000001, 32'h387fe000, 32'hff800001};
    logic [15:0] halves [8] = '{16'h3c00, 16'h3c02, 16'h7c00, 16'h7bff, 16'h0000, 16'h0001, 16'h0400, 16'h7e00};
    logic [15:0] narrow [4] = '{16'h0001, 16'h03ff, 16'hfc00, 16'h7c01};
    logic [31:0] wide [4] = '{32'h33800000, 32'h387fc000, 32'hff800000, 32'h7f802000};
    int serial;
    int target;

    // the bench's own conversions first
    for (int i = 0; i < 8; i++) begin
      if (round_single(singles[i]) != halves[i]) fail($sformatf("bench rounding of %h gives %h", singles[i], round_single(singles[i])));
    end
    for (int i = 0; i < 4; i++) begin
      if (widen_half(narrow[i]) != wide[i]) fail($sformatf("bench widening of %h gives %h", narrow[i], widen_half(narrow[i])));
    end

    // every corner through refill to taps and through write-back to drain
    progress("formats: binary16 corners to taps, FP32 corners to drain");
    configure(16, 1, 3, 0, 12, 3);
    writeback_corner_sequence = 1'b1;
    target = sweeps_done + 1;
    commit(serial);
    for (int plane = 0; plane < 3; plane++) queue_packet(serial, 16, 0, 1'b1);
    wait_sweeps(target, 20000);
    check_status(1'b0, "after the corner sweep");
    writeback_corner_sequence = 1'b0;

    // mixed values over two steps
    progress("formats: mixed values, STEPS 2");
    writeback_corner_percent = 60;
    configure(8, 2, 3, 0, 12, 4);
    target = sweeps_done + 1;
    commit(serial);
    for (int plane = 0; plane < 4; plane++) queue_packet(serial, 8, 50, 1'b0);
    wait_sweeps(target, 20000);
    check_status(1'b0, "after the mixed sweep");
    writeback_corner_percent = 10;
  endtask

  task automatic test_random_start();
    progress("random start: registers and a short sweep after both resets");
    read_all_registers();
    check_status(1'b0, "after power-up");
    configure(4, 2, 3, 0, 12, 3);
    run_sweep(10000);
  endtask

  task automatic test_writeback_error();
    int serial;
    int first;

    // a write-back before the first bundle
    progress("write-back error: write-back with no bundle waiting");
    configure(4, 2, 3, 0, 12, 3);
    first = sweeps_done;
    commit(serial);
    while (!sweep_active) @(negedge clk);
    stray_writeback_request = 1'b1;
    while (stray_writeback_request) @(negedge clk);
    check_status(1'b1, "after a stray write-back");
    queue_planes(serial, 4, 3);
    wait_sweeps(first + 1, 10000);
    check_status(1'b0, "after the sweep");

    // a write-back one cycle off its slot
    progress("write-back error: write-back one cycle late");
    start_sweep(serial);
    wait_sweep_running(serial);
    wait_cycles_until_bundles(10, 5000);
    offslot_request = 1'b1;
    wait_sweeps(first + 2, 10000);
    if (offslot_request) fail("no write-back could be moved off its slot");
    check_status(1'b0, "after the late write-back");

    // a write-back while a drain stall holds bundle issue
    progress("write-back error: write-back during a drain stall");
    configure(16, 4, 3, 0, 12, 6);
    hold_drain(HOLD_FOR_WRITEBACK);
    start_sweep(serial);
    wait_sweep_running(serial);
    while (!(sweep_active && drain_waiting && core_cycle - last_bundle_cycle > 100 && lane_queue.size() == 0)) @(negedge clk);
    stray_writeback_request = 1'b1;
    while (stray_writeback_request) @(negedge clk);
    check_status(1'b1, "after a write-back during the stall");
    wait_drain_release("the write-back during the stall");
    wait_sweeps(first + 3, 20000);
    check_status(1'b0, "after the stalled sweep");

    // a clean sweep clears the bit
    progress("write-back error: clean sweep");
    configure(4, 2, 3, 0, 12, 2);
    run_sweep(10000);
  endtask

  task automatic test_reset_cuts();

    // plane 0 framing after power-up from a random state
    progress("reset cuts: sweep after power-up from a random initial state");
    configure(2, 1, 3, 0, 12, 2);
    run_sweep(5000);

    // Reset the lanes with the core, so that no late write-back sets WB_ERROR.
    lanes_reset_with_core = 1'b1;
    drain_cut_window();
    drain_cut_offered(0);
    drain_cut_offered(2);
    lanes_reset_with_core = 1'b0;

    // refill packets
    refill_cut_taken(1'b0);
    refill_cut_offered();
    refill_cut_taken(1'b1);
    refill_closed_reset();
    refill_both_resets();
  endtask

  // Move a 4-cycle core reset over the cycles after the last beat of drain packet 2. Every sweep
  // repeats the first cycle for cycle from its first refill beat, so the reset lands exactly.
  task automatic drain_cut_window();
    int serial;
    longint packet_end;
    longint packet_start;
    longint first_beat;
    longint expected_end;
    int offsets;
    logic [7:0] expected;

    progress("reset cuts: core resets after drain packet 2, ROWS 4, STEPS 1, STRIDE 1, OFFSET 0, ROUND_TRIP 19, 6 tiles");
    configure(4, 1, 1, 0, 19, 6);
    configure_bases(0, 32, 64, 96, 128);

    // find the packet boundary, with a reset once drain packet 3 has begun
    start_sweep(serial);
    wait_sweep_running(serial);
    while (!drain_first_cycle.exists(3)) @(negedge clk);
    packet_end = drain_last_cycle[2] - first_beat_cycle;
    packet_start = drain_first_cycle[3] - first_beat_cycle;
    core_reset_pulse(4);
    check_status(1'b0, "after a reset in drain packet 3");
    offsets = int'(packet_start - packet_end) + 2;
    progress($sformatf("reset cuts: drain packet 2 ends in cycle %0d of the sweep, packet 3 begins %0d cycles later",
                       packet_end + 1, packet_start - packet_end));

    // one reset in each cycle from the one after drain_tlast to two cycles after packet 3 begins
    for (int offset = 1; offset <= offsets; offset++) begin
      start_sweep(serial);
      wait_sweep_running(serial);
      @(posedge clk);
      while (first_beat_cycle < 0) @(posedge clk);
      first_beat = first_beat_cycle;
      expected_end = first_beat + packet_end;
      core_reset_at(expected_end + offset, 4);
      if (!drain_last_cycle.exists(2) || drain_last_cycle[2] != expected_end) fail("drain packet 2 did not end in the cycle of the first sweep");
      expected = (offset > packet_start - packet_end) ? 8'h0a : 8'h02;
      check_status_exact(expected, $sformatf("after a reset at drain_tlast + %0d cycles", offset));
    end
  endtask

  // Hold drain_tready low from one drain packet on, so that its first beat is only offered when the reset comes
  task automatic drain_cut_offered(input int plane);
    int serial;

    progress($sformatf("reset cuts: core reset with the first beat of drain packet %0d offered and drain_tready low", plane));
    configure(4, 1, 1, 0, 19, 6);
    drain_mode = DRAIN_UNTIL_PLANE;
    drain_stop_plane = plane;
    start_sweep(serial);
    wait_sweep_running(serial);

    // wait for the offered beat and for the lanes to go quiet
    while (!(drain_waiting && drain_plane == plane && lane_queue.size() == 0 && core_cycle - last_bundle_cycle > 40)) @(negedge clk);
    repeat (10) @(negedge clk);
    if (!(drain_waiting && drain_row == 0)) fail("the first beat of the drain packet is not waiting");
    core_reset_pulse(4);
    drain_mode = DRAIN_HIGH;
    check_status_exact(8'h02, $sformatf("after a reset with drain packet %0d offered", plane));
  endtask

  function automatic int open_packet_beats();
    int beats;

    beats = 0;
    while (beats < refill_queue.size() && !refill_queue[beats].last) beats++;
    return beats + 1;
  endfunction

  // Reset the core for one cycle while beat 11 of plane 0 is offered. The 3 beats left equal the
  // next sweep's ROWS, so only the discard keeps them out of its plane 0. With ring_reset set, a
  // ring reset alone follows the core reset, which must leave the packet open.
  task automatic refill_cut_taken(input bit ring_reset);
    int serial;
    int packets;
    string label;

    label = ring_reset ? ", then a ring reset" : "";
    progress($sformatf("reset cuts: 1-cycle core reset with beat 11 of refill plane 0 offered, ROWS 14%s", label));
    configure(14, 2, 3, 0, 12, 2);
    start_sweep(serial);
    wait_sweep_running(serial);
    @(posedge clk);
    while (taken_beats.size() < 8) @(posedge clk);
    if (taken_beats.size() != 8 || planes_complete != 0) fail($sformatf("%0d beats of plane 0 taken, not 8", taken_beats.size()));

    // beats 8 to 10 are taken in the next three cycles
    core_reset_at(core_cycle + 4, 1);
    if (!refill_cut_open || open_packet_beats() != 3) fail($sformatf("the refill packet is not open with 3 beats left (%0d)", open_packet_beats()));
    if (ring_reset) ring_reset_pulse(3);
    packets = refill_cut_packets;
    resumed_sweep();
    if (refill_cut_packets != packets + 1) fail("the rest of the cut packet was not discarded");
  endtask

  // Reset the core while the first beat of refill plane 3 waits for tile 1. The DMA then sends that
  // whole packet before the next sweep's planes.
  task automatic refill_cut_offered();
    int serial;
    int waited;
    int packets;

    progress("reset cuts: core reset with the first beat of refill plane 3 offered and not taken, ROWS 3");
    configure(3, 4, 4, 2, 20, 4);
    start_sweep(serial);
    wait_sweep_running(serial);
    while (planes_complete < 3) @(negedge clk);

    // wait with the beat offered and refused
    waited = 0;
    while (waited < 20) begin
      @(negedge clk);
      if (refill_offering && !refill_tready && !refill_packet_open && planes_complete == 3) waited++;
      else waited = 0;
      if (tile_first_cycle.exists(1)) fail("tile 1 began before the beat of plane 3 waited 20 cycles");
    end
    core_reset_pulse(2);
    if (!refill_cut_open || open_packet_beats() != 3) fail($sformatf("the refill packet is not open with 3 beats left (%0d)", open_packet_beats()));
    packets = refill_cut_packets;
    resumed_sweep();
    if (refill_cut_packets != packets + 1) fail("the packet offered in the reset was not discarded");
  endtask

  // Run a sweep of ROWS 3 after a cut refill packet. The scoreboard checks that its bundles carry
  // its own planes, and STATUS that no framing error was seen.
  task automatic resumed_sweep();
    int serial;
    int target;

    configure(3, 2, 5, 1, 9, 2);
    target = sweeps_done + 1;
    start_sweep(serial);
    wait_sweeps(target, 5000);
    check_status_exact(8'h00, "after the sweep that followed the cut packet");
  endtask

  // Reset the core in the cycle after the last beat of plane 1, with no packet on the bus
  task automatic refill_closed_reset();
    int serial;

    progress("reset cuts: core reset in the cycle after the last refill beat, no packet open");
    configure(4, 2, 3, 0, 12, 2);
    start_sweep(serial);
    wait_sweep_running(serial);
    @(posedge clk);
    while (!(planes_complete == 1 && taken_beats.size() == 1)) @(posedge clk);
    core_reset_at(core_cycle + 4, 3);
    if (plane_complete_cycle[1] != core_reset_start_cycle - 1) fail($sformatf("plane 1 was complete in cycle %0d, the reset came in %0d", plane_complete_cycle[1], core_reset_start_cycle));
    if (refill_cut_open) fail("a refill packet is open after a reset between packets");
    progress("reset cuts: next sweep after the reset, its first packet is plane 0");
    run_sweep(5000);
  endtask

  // Reset both domains in mid-packet. The DMA is reset too, so the next packet is plane 0.
  task automatic refill_both_resets();
    int serial;

    progress("reset cuts: reset of both domains in refill plane 0 of ROWS 14");
    configure(14, 2, 3, 0, 12, 2);
    start_sweep(serial);
    wait_sweep_running(serial);
    while (taken_beats.size() < 6) @(negedge clk);
    both_resets_pulse(4);
    if (refill_cut_open) fail("a refill packet is still open after a reset of both domains");
    progress("reset cuts: next sweep after both resets, its first packet is plane 0");
    configure(4, 2, 3, 0, 12, 2);
    run_sweep(5000);
  endtask

  // The DMA sends every plane once, so a packet that the block discarded would leave its sweep a
  // plane short. A reset that stops a sweep with a plane to take while its next plane is offered,
  // whose packet the block discards, is in reset_cuts.
  task automatic test_reset_offers();
    offers_at_power_up();
    offers_in_idle_reset();
    offers_after_planes_taken();
    offers_after_stopped_sweep();
    offers_late_in_reset();
    offers_after_both_resets();
    for (int offset = 63; offset <= 69; offset++) offers_at_take(offset);
  endtask

  // count refill beats, discarded packets, repeated planes and framing errors from here on
  function automatic void start_offer_count();
    offer_base = '{refill_beats_taken, refill_cut_packets, refill_planes_repeated, frame_errors_seen};
  endfunction

  // Require each plane of a 2-plane sweep of ROWS 16 to be taken once, after the given number of discarded 16-beat packets
  task automatic check_planes_once(input string where, input int discarded = 0);
    int beats;

    beats = refill_beats_taken - offer_base[0];
    if (beats != 32 + 16 * discarded) fail($sformatf("%0d refill beats taken %s, the DMA sent %0d", beats, where, 32 + 16 * discarded));
    if (refill_cut_packets - offer_base[1] != discarded) begin
      fail($sformatf("%0d refill packets discarded %s, not %0d", refill_cut_packets - offer_base[1], where, discarded));
    end
    if (refill_planes_repeated != offer_base[2]) fail($sformatf("a refill plane was sent again %s", where));
    if (frame_errors_seen != offer_base[3]) fail($sformatf("a framing error was seen %s", where));
    if (refill_queue.size() > 0 || packet_requests.size() > 0) fail($sformatf("the DMA still holds refill beats %s", where));
    progress($sformatf("reset offers: 2 planes of 16 beats taken once each %s, %0d packets discarded before them", where, discarded));
  endtask

  // A commit pending at the end of a core reset is taken in cycle 64 after it, and refill_tready rises 4 cycles later.
  task automatic check_take_after_reset(input string where);
    longint ready;

    ready = sweep_ready_cycle - core_reset_end_cycle;
    if (ready != 68) fail($sformatf("refill_tready first rose in cycle %0d after the core reset %s, not 68", ready, where));
    progress($sformatf("reset offers: refill_tready first rose in cycle %0d after the core reset", ready));
  endtask

  // The ring leaves reset 2000 core cycles before the core. Plane 0 is offered from a commit
  // written while the core is in reset.
  task automatic offers_at_power_up();
    int serial;
    int target;

    progress("reset offers: ROWS 16, STEPS 1, TILES 2 committed while the core is held in reset after power-up");
    start_offer_count();
    write_register(ROWS, 16);
    write_register(STEPS, 1);
    write_register(TILES, 2);
    target = sweeps_done + 1;
    commit(serial);
    if (rst_n) fail("the commit was accepted after the core left reset");
    refill_reset_offers = 0;
    queue_planes(serial, 16, 2);

    // plane 0 offered and refused until the reset ends
    @(posedge clk);
    @(posedge clk);
    if (!refill_tvalid || refill_tready) fail("the first beat of plane 0 is not offered and refused in the core reset");
    while (!rst_n) @(negedge clk);
    progress($sformatf("reset offers: the first beat of plane 0 was offered in %0d cycles of the core reset", refill_reset_offers));
    if (refill_reset_offers < 1000) fail($sformatf("plane 0 was offered in only %0d cycles of the core reset", refill_reset_offers));
    wait_sweeps(target, 5000);
    check_take_after_reset("at power-up");
    check_planes_once("after power-up");
    check_status_exact(8'h00, "after the sweep that followed power-up");
  endtask

  // Offer the next sweep's plane 0 before a core reset of an idle core and through it, and commit after the reset
  task automatic offers_in_idle_reset();
    int serial;
    int target;
    int committed;

    progress("reset offers: plane 0 offered to an idle core from before a 40-cycle core reset, commit after it");
    start_offer_count();
    target = sweeps_done + 1;
    serial = commit_serial + 1;
    queue_planes(serial, 16, 2);
    repeat (20) @(negedge clk);
    if (!refill_offering || refill_tready) fail("the first beat of plane 0 is not offered and refused before the commit");
    refill_reset_offers = 0;
    core_reset_pulse(40);
    if (refill_reset_offers != 40) fail($sformatf("plane 0 was offered in %0d of the 40 reset cycles", refill_reset_offers));
    commit(committed);
    if (committed != serial) fail($sformatf("the commit after the reset is %0d, not %0d", committed, serial));
    wait_sweeps(target, 5000);
    check_planes_once("after the idle core's reset");
    check_status_exact(8'h00, "after the sweep that followed the idle core's reset");
  endtask

  // Reset a sweep that has taken both its planes, with the next commit waiting behind it and its plane 0 offered
  task automatic offers_after_planes_taken();
    int first;
    int serial;
    int target;

    progress("reset offers: 12-cycle core reset of a sweep with both planes taken, the next sweep's plane 0 offered");
    lanes_reset_with_core = 1'b1;
    drain_mode = DRAIN_LOW;
    commit(first);
    queue_planes(first, 16, 2);
    wait_sweep_running(first);
    while (planes_complete < 2) @(negedge clk);
    commit(serial);
    start_offer_count();
    queue_planes(serial, 16, 2);
    target = sweeps_done + 1;
    repeat (20) @(negedge clk);
    if (!refill_offering || refill_tready || int'(refill_queue[0].serial) != serial) fail("the next sweep's plane 0 is not offered and refused");
    if (!sweep_active || int'(sweep.serial) != first) fail("the first sweep ended while drain_tready was low");
    core_reset_pulse(12);
    drain_mode = DRAIN_HIGH;
    lanes_reset_with_core = 1'b0;
    wait_sweeps(target, 5000);
    if (int'(sweep.serial) != serial) fail($sformatf("the sweep after the reset was commit %0d, not %0d", sweep.serial, serial));
    check_take_after_reset("of a sweep with both planes taken");
    check_planes_once("after the reset of a sweep with both planes taken");
    check_status_exact(8'h00, "after the sweep that followed the reset");
  endtask

  // Reset a sweep that still waits for its plane 1, and hand the DMA the next sweep's planes in the
  // reset. The DMA holds them to the first cycle after the reset, where the block must take them as
  // the next sweep's own.
  task automatic offers_after_stopped_sweep();
    int first;
    int serial;
    int target;
    longint reset_start;

    progress("reset offers: 12-cycle core reset of a sweep still owed plane 1, the next sweep's planes offered from the cycle after it");
    lanes_reset_with_core = 1'b1;
    drain_mode = DRAIN_LOW;
    commit(first);
    queue_planes(first, 16, 1);
    wait_sweep_running(first);
    while (planes_complete < 1) @(negedge clk);
    commit(serial);
    target = sweeps_done + 1;
    repeat (20) @(negedge clk);
    if (refill_offering) fail("a refill beat is offered while the sweep waits for a plane that the DMA withholds");

    // hand over the planes once the core is in reset
    reset_start = core_reset_start_cycle;
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    while (core_reset_start_cycle == reset_start) @(posedge clk);
    start_offer_count();
    queue_planes(serial, 16, 2);
    repeat (12) begin
      @(posedge clk);
      if (refill_tvalid) fail("the next sweep's plane 0 is offered in a reset that stopped a sweep with a plane to take");
    end
    @(negedge clk);
    rst_n = 1'b1;
    while (core_reset_end_cycle < core_reset_start_cycle) begin
      @(posedge clk);
      if (refill_tvalid && core_reset_end_cycle < core_reset_start_cycle) fail("the next sweep's plane 0 is offered before the reset ends");
    end
    if (core_cycle != core_reset_end_cycle || !refill_tvalid) fail("the next sweep's plane 0 is not offered in the first cycle after the reset");
    progress("reset offers: the next sweep's plane 0 offered from the first cycle after the reset");
    drain_mode = DRAIN_HIGH;
    lanes_reset_with_core = 1'b0;
    wait_sweeps(target, 5000);
    if (int'(sweep.serial) != serial) fail($sformatf("the sweep after the reset was commit %0d, not %0d", sweep.serial, serial));
    check_take_after_reset("of a sweep still owed a plane");
    check_planes_once("after the reset of a sweep still owed a plane");
    check_status_exact(8'h00, "after the sweep that followed the reset");
  endtask

  // Reset a sweep still owed plane 1, and let the DMA, which learns of the reset late, start that
  // plane in the fifth reset cycle. The packet is open, so the next sweep must discard it.
  task automatic offers_late_in_reset();
    int first;
    int serial;
    int target;
    longint reset_start;

    progress("reset offers: 12-cycle core reset of a sweep still owed plane 1, whose plane 1 the DMA starts in the fifth reset cycle");
    lanes_reset_with_core = 1'b1;
    drain_mode = DRAIN_LOW;
    commit(first);
    queue_planes(first, 16, 1);
    wait_sweep_running(first);
    while (planes_complete < 1) @(negedge clk);
    repeat (20) @(negedge clk);
    reset_start = core_reset_start_cycle;
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    while (core_reset_start_cycle == reset_start) @(posedge clk);
    repeat (3) @(posedge clk);
    start_offer_count();
    refill_late_packets = 1;
    queue_packet(first, 16, 5, 1'b0);
    repeat (2) @(posedge clk);
    if (!refill_tvalid || !refill_cut_open) fail("the stopped sweep's plane 1 is not offered and open in the reset");
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    drain_mode = DRAIN_HIGH;
    lanes_reset_with_core = 1'b0;
    target = sweeps_done + 1;
    commit(serial);
    queue_planes(serial, 16, 2);
    wait_sweeps(target, 5000);
    check_planes_once("after a reset in which the DMA started the stopped sweep's plane 1", 1);
    check_status_exact(8'h00, "after the sweep that discarded the stopped sweep's plane 1");
  endtask

  // Reset both domains while a sweep is still owed plane 1, and release the ring and the DMA
  // first. The ring's reset seen in the core reset means that the next sweep's plane 0, offered
  // while the core is still in reset, opens no packet.
  task automatic offers_after_both_resets();
    int first;
    int serial;
    int target;

    progress("reset offers: reset of both domains of a sweep still owed plane 1, the ring released 600 core cycles before the core");
    lanes_reset_with_core = 1'b1;
    drain_mode = DRAIN_LOW;
    commit(first);
    queue_planes(first, 16, 1);
    wait_sweep_running(first);
    while (planes_complete < 1) @(negedge clk);

    // both resets, the DMA reset once the core is in reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_dma();
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    fork
      begin
        repeat (600) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none

    // commit and offer plane 0 while the core is still in reset
    write_register(STEPS, 1);
    write_register(TILES, 2);
    target = sweeps_done + 1;
    commit(serial);
    start_offer_count();
    refill_reset_offers = 0;
    queue_planes(serial, 16, 2);
    repeat (2) @(posedge clk);
    if (rst_n || !refill_tvalid || refill_tready) fail("the first beat of plane 0 is not offered and refused in the core reset");
    while (!rst_n) @(negedge clk);
    progress($sformatf("reset offers: plane 0 offered in %0d cycles of the core reset after the ring's", refill_reset_offers));
    drain_mode = DRAIN_HIGH;
    lanes_reset_with_core = 1'b0;
    wait_sweeps(target, 5000);
    check_take_after_reset("of both domains");
    check_planes_once("after the reset of both domains");
    check_status_exact(8'h00, "after the sweep that followed the reset of both domains");
  endtask

  // Commit in one core reset, offer plane 0, and begin a second reset in a given cycle after the
  // first, counting its first cycle after as 0. The commit is taken in cycle 64, so a second reset
  // from cycle 65 on stops a sweep with a plane to take, and plane 0's packet is discarded. The
  // bench cannot see a take in cycles 64 to 67, so it settles those cases by the sweep that
  // follows, and this test checks that it settles them as the take cycle says.
  task automatic offers_at_take(input int offset);
    int serial;
    int next;
    int target;
    bit taken;

    taken = offset >= 65;
    progress($sformatf("reset offers: second core reset from cycle %0d after the one in which plane 0 was committed and offered", offset));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    start_offer_count();
    target = sweeps_done + 1;
    commit(serial);
    queue_planes(serial, 16, 2);
    repeat (80) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    while (core_reset_end_cycle < core_reset_start_cycle) @(posedge clk);
    core_reset_at(core_reset_end_cycle + offset, 12);
    wait_settled(5000);
    if (taken != (sweeps_done < target)) begin
      fail($sformatf("commit %0d %s after a second reset from cycle %0d", serial, taken ? "ran" : "did not run", offset));
    end

    // a commit taken before the second reset is stopped, and the next sweep discards its plane 0
    if (taken) begin
      commit(next);
      queue_planes(next, 16, 2);
      wait_sweeps(target, 5000);
      if (int'(sweep.serial) != next) fail($sformatf("the sweep after the stopped commit was commit %0d, not %0d", sweep.serial, next));
      check_planes_once($sformatf("after a second reset from cycle %0d", offset), 1);
    end else begin
      check_take_after_reset($sformatf("that began in cycle %0d", offset));
      check_planes_once($sformatf("after a second reset from cycle %0d", offset));
    end
    check_status_exact(8'h00, $sformatf("after a second reset from cycle %0d", offset));
  endtask

  // run

  function automatic void initialize();
    bench_ready = 1'b0;
    judging = 1'b0;
    ring_judging = 1'b0;
    failed = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    core_sync_first = 1'b0;
    core_sync_second = 1'b0;
    core_reset_previous = 1'b0;
    ring_sync_first = 1'b0;
    ring_sync_second = 1'b0;
    ring_reset_previous = 1'b0;
    core_resets = 0;
    ring_resets = 0;
    sweeps_started_at_reset = 0;
    core_reset_start_cycle = 0;
    core_reset_end_cycle = 0;
    sweep_ready_cycle = 0;

    // ports
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_enable = 1'b0;
    scan_in = 16'h0000;
    refill_tdata = '0;
    refill_tvalid = 1'b0;
    refill_tlast = 1'b0;
    drain_tready = 1'b0;
    writeback_data = '0;
    writeback_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;

    // sweeps and scoreboard
    commit_queue.delete();
    sweep = '0;
    sweep_active = 1'b0;
    commit_serial = 0;
    sweeps_started = 0;
    sweeps_done = 0;
    commits_dropped = 0;
    idle_cycles = 0;
    window_word.delete();
    bundle_cycle.delete();
    tile_first_cycle.delete();
    tile_first_time.delete();
    plane_complete_cycle.delete();
    bundles_seen = 0;
    planes_complete = 0;
    distance_min = 1 << 30;
    distance_max = -(1 << 30);
    finished_distance_min = 0;
    finished_distance_max = 0;
    last_bundle_cycle = 0;
    for (int bank = 0; bank < BANKS; bank++) start_bank_count[bank] = 0;

    // lanes
    lane_queue.delete();
    outstanding = 0;
    snapshot_round_trip = 12;
    for (int i = 0; i < 64; i++) tap_cycle_history[i] = -1;
    writeback_corner_percent = 10;
    writeback_corner_sequence = 1'b0;
    single_corner_index = 0;
    stray_writeback_request = 1'b0;
    offslot_request = 1'b0;
    first_cycle_writeback = 1'b0;
    lanes_reset_with_core = 1'b0;
    last_error_writeback_cycle = -1000;
    writebacks_sent = 0;

    // refill and drain
    refill_queue.delete();
    packet_requests.delete();
    refill_offering = 1'b0;
    refill_packet_open = 1'b0;
    refill_cut_open = 1'b0;
    refill_cut_beats = 0;
    refill_cut_packets = 0;
    refill_mode = REFILL_BURST;
    refill_duty = 100;
    refill_gap_left = 0;
    sweep_packets = 0;
    half_corner_index = 0;
    taken_beats.delete();
    plane_deadline_tile.delete();
    plane_deadline_cycle.delete();
    frame_errors_seen = 0;
    refill_beats_taken = 0;
    refill_reset_owes = 1'b0;
    refill_reset_unknown = 1'b0;
    refill_reset_held = 1'b0;
    refill_unknown_serial = 0;
    refill_cut_unknown = 1'b0;
    refill_planes_repeated = 0;
    refill_reset_offers = 0;
    offer_base = '{0, 0, 0, 0};
    refill_late_packets = 0;
    drain_mode = DRAIN_HIGH;
    drain_plan = DRAIN_PLAN_HIGH;
    drain_release = 0;
    drain_plane = 0;
    drain_row = 0;
    drain_stop_plane = 0;
    drain_waiting = 1'b0;
    drain_held_data = '0;
    drain_held_last = 1'b0;
    drain_beats_taken = 0;
    drain_first_cycle.delete();
    drain_last_cycle.delete();
    sweep_unmodelled = "";
    sweep_drain_plan = DRAIN_PLAN_HIGH;
    sweep_drain_release = 0;
    sweep_refill_mode = REFILL_BURST;
    first_beat_cycle = -1;
    first_bundle_cycle = 0;
    bundle_cycle_sum = 0;
    drain_cycle_sum = 0;
    last_drain_cycle = 0;
    refill_cycle_sum = 0;
    sweeps_compared = 0;
    sweeps_not_compared = 0;
    status_value = 5'b00010;
    status_known = 5'b10111;
    status_recording = 1'b0;
    history_value.delete();
    history_known.delete();

    // ring
    ring_queue.delete();
    ring_current = '0;
    ring_sending = 1'b0;
    ring_byte_index = 0;
    ring_gap_left = 0;
    ring_reset_end_byte = -1;
    ring_frame_serial = 0;
    drive_frame_id = -1;
    drive_index = 0;
    drive_last = 1'b0;
    drive_refusal = REFUSAL_NONE;
    previous_in_frame = 1'b0;
    ring_result_data.delete();
    ring_result_response.delete();
    ring_result_dropped.delete();
    ring_frame_done.delete();
    for (int address = 0; address < 16; address++) shadow[address] = register_reset_value(address);
    shadow_write_data = 8'h00;
    refused_flag = 1'b0;
    node_armed = 1'b0;
    node_index = -1;
    node_served = 1'b0;
    node_write = 1'b0;
    node_address = 0;
    node_refusal = REFUSAL_NONE;
    last_commit_serial = 0;
    byte3_frame_id = -1;
    expect_set = 1'b0;
    expect_frame = 1'b0;
    expect_ambiguous = 1'b0;
    expect_data = 8'h00;
    expect_mask = 8'h00;
    expect_frame_id = -1;
    expect_index = 0;
    expect_frame_end = 1'b0;
    expect_commit = -1;
  endfunction

  function automatic void read_plusargs();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 10.0;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns)) ring_phase_ns = 3.719;
    watchdog_ns = 150000.0;
  endfunction

  task automatic run_core_clock();
    real high_ns;
    real low_ns;

    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    real high_ns;
    real low_ns;

    high_ns = $floor(ring_period_ns * 500.0) / 1000.0;
    low_ns = ring_period_ns - high_ns;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(high_ns) ring_clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  endtask

  // Both resets are held from time 0, and nothing is judged until they have acted.
  task automatic power_up();
    fork
      begin
        repeat (4) @(negedge clk);
        judging = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_judging = 1'b1;
      end
    join
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    progress($sformatf("test %s: both resets released, core period %0.3f ns, ring period %0.3f ns", test_name, core_period_ns, ring_period_ns));
  endtask

  // Hold both resets for six ring cycles, then release the ring and the DMA, and the core some cycles later
  task automatic power_up_ring_first(input int core_cycles);
    reset_dma();
    fork
      begin
        repeat (4) @(negedge clk);
        judging = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_judging = 1'b1;
      end
    join
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    repeat (3) @(negedge ring_clk);
    progress($sformatf("test %s: ring reset and DMA released, core reset held for %0d core cycles, core period %0.3f ns, ring period %0.3f ns",
                       test_name, core_cycles, core_period_ns, ring_period_ns));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "refill": test_refill();
      "drain": test_drain();
      "core_reset": test_core_reset();
      "core_handshake": test_core_handshake();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "wrap": test_wrap();
      "formats": test_formats();
      "random_start": test_random_start();
      "writeback_error": test_writeback_error();
      "reset_cuts": test_reset_cuts();
      "reset_offers": test_reset_offers();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    repeat (20) @(negedge clk);
    if (sweep_active || commit_queue.size() > 0) fail("a sweep or commit is still outstanding at the end");
    if (ring_sending || ring_queue.size() > 0) fail("ring frames are still outstanding at the end");
    progress($sformatf("%0d sweeps, %0d refill beats, %0d write-backs, %0d drain beats, %0d core and %0d ring resets, %0d commits dropped",
                       sweeps_done, refill_beats_taken, writebacks_sent, drain_beats_taken, core_resets - 1, ring_resets - 1, commits_dropped));
    progress($sformatf("%0d sweeps matched the model's timing, %0d were not compared", sweeps_compared, sweeps_not_compared));
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int first;

    initialize();
    read_plusargs();
    clk = 1'b0;
    ring_clk = 1'b0;
    bench_ready = 1'b1;
    fork
      run_core_clock();
      run_ring_clock();
      watchdog();
    join_none

    // The power-up test holds the core in reset long after the ring.
    if (test_name == "reset_offers") power_up_ring_first(2000);
    else power_up();

    // Run the tests of a comma-separated list one after the other.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    finish_run();
  end

endmodule
