// Refill path

module refill_path
  import window_buffer_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANKS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic reset,
  input  logic ring_reset_seen,
  input  logic scan_enable,
  input  logic [255:0] refill_tdata,
  input  logic refill_tvalid,
  input  logic refill_tlast,
  output logic refill_tready,
  input  logic sweep_preparing,
  input  logic sweep_start,
  input  logic sweep_running,
  input  logic [4:0] rows,
  input  logic [7:0] tiles,
  input  logic [7:0] tiles_started,
  output logic beat_valid,
  output logic [REFILL_BEAT_BITS-1:0] beat_data,
  output logic [3:0] beat_row,
  output logic [7:0] beat_plane,
  output logic beat_completes_plane,
  input  logic beat_pop,
  output logic frame_error
);

  localparam int DEPTH = 4;
  localparam int QUEUE_DEPTH = DEPTH - 1;

  logic ready;
  logic accepted;

  logic [7:0] plane;
  logic [3:0] position;
  logic discarding;
  logic [3:0] last_position;
  logic at_last;
  logic store;
  logic plane_done;
  logic packet_short;
  logic packet_long;
  logic [7:0] plane_next;
  logic [3:0] position_next;
  logic discarding_next;
  logic packet_open;
  logic plane_owed;
  logic stopped_owes;

  logic [8:0] plane_limit;
  logic current_open;
  logic following_open;
  logic [2:0] committed;
  logic room_idle;
  logic room_taken;
  logic ends_plane;
  logic open_taken;
  logic ready_idle;
  logic ready_taken;
  logic ready_next;

  logic skid_valid;
  logic skid_clk;
  logic skid_gate_open;
  logic [255:0] skid_data;
  logic [3:0] skid_row;
  logic [7:0] skid_plane;
  logic skid_completes;

  logic [511:0] widened;
  logic [REFILL_BEAT_BITS-1:0] held;

  logic head_valid;
  logic head_clk;
  logic pop;
  logic head_free;
  logic head_from_queue;
  logic head_from_skid;
  logic head_load;
  logic skid_to_queue;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic head_gate_open;
  logic queue_empty;
  logic [REFILL_BEAT_BITS-1:0] entry_data [QUEUE_DEPTH];
  logic [3:0] entry_row [QUEUE_DEPTH];
  logic [7:0] entry_plane [QUEUE_DEPTH];
  logic entry_completes [QUEUE_DEPTH];

  // Ready at the pins
  assign refill_tready = ready & ~reset;
  assign accepted = refill_tready & refill_tvalid;

  // Classify the beat against the plane length
  assign last_position = 4'(rows - 5'd1);
  assign at_last = position == last_position;
  assign store = accepted & ~discarding;
  assign plane_done = store & refill_tlast & at_last;
  assign packet_short = store & refill_tlast & ~at_last;
  assign packet_long = store & ~refill_tlast & at_last;

  // Advance the receive state
  always_comb begin
    plane_next = plane;
    position_next = position;
    discarding_next = discarding;
    if (accepted && discarding) begin
      discarding_next = ~refill_tlast;
    end else if (plane_done) begin
      plane_next = plane + 8'd1;
      position_next = 4'd0;
    end else if (packet_short) begin
      position_next = 4'd0;
    end else if (packet_long) begin
      position_next = 4'd0;
      discarding_next = 1'b1;
    end else if (store) begin
      position_next = position + 4'd1;
    end
  end

  // A taken sweep still has a plane to take: from the commit take (the
  // preparing cycle) until its last plane is complete. Its planes are
  // counted from 0 once the sweep starts.
  assign plane_owed = (sweep_preparing | sweep_running)
                    & ((sweep_preparing | sweep_start) ? (tiles != 8'd0) : (plane < tiles));

  // Whether the sweep that the current core reset stopped still had a plane
  // to take. The first reset cycle sees the stopped sweep's state, which the
  // reset then clears, so later reset cycles read this copy. The ring's
  // reset seen inside the core reset clears it, since the DMA is reset with
  // the ring and offers no beat of the stopped sweep afterwards.
  always_ff @(posedge clk) begin
    if (!reset || ring_reset_seen) begin
      stopped_owes <= 1'b0;
    end else begin
      stopped_owes <= stopped_owes | plane_owed;
    end
  end

  // Packet state at the pins, kept through a core reset, which leaves the
  // DMA running. A packet is open from the transfer of a beat without
  // refill_tlast to the transfer of the beat with it. A beat offered while
  // the core is in reset opens its packet too if the reset stopped a sweep
  // that still had a plane to take, since that beat can only be the stopped
  // sweep's and the DMA must go on offering it and send the rest of its
  // packet. Any other beat offered during a core reset is the next sweep's
  // and opens nothing. A sweep that starts with a packet open takes the rest
  // of that packet up to its refill_tlast and discards it, so no beat meant
  // for a stopped sweep enters a plane. A normal sweep ends with no packet
  // open, since it takes every plane whole. The register has no reset of
  // its own: a core reset while the ring's reset is seen, as in the
  // power-up reset of both domains, clears it.
  always_ff @(posedge clk) begin
    if (reset && ring_reset_seen) begin
      packet_open <= 1'b0;
    end else if (reset) begin
      packet_open <= packet_open | (refill_tvalid & (plane_owed | stopped_owes));
    end else if (accepted) begin
      packet_open <= ~refill_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plane <= 8'd0;
      position <= 4'd0;
      discarding <= 1'b0;
    end else if (sweep_start) begin
      plane <= 8'd0;
      position <= 4'd0;
      discarding <= packet_open;
    end else begin
      plane <= plane_next;
      position <= position_next;
      discarding <= discarding_next;
    end
  end

  // Open planes below TILES and at most two ahead of the started tiles
  assign plane_limit = {1'b0, tiles_started} + 9'd1;
  assign current_open = (plane < tiles) && ({1'b0, plane} <= plane_limit);
  assign following_open = ({1'b0, plane} + 9'd1 < {1'b0, tiles}) && ({1'b0, plane} + 9'd1 <= plane_limit);

  // Count beats that the buffer must still take
  assign committed = {2'd0, head_valid} + {1'b0, queue_count} + {2'd0, skid_valid};
  assign room_idle = committed < 3'(DEPTH);
  assign room_taken = committed < 3'(DEPTH - 1);

  // Precompute readiness with and without a beat taken in this cycle, so
  // that the pins only steer the last multiplexers before the register.
  assign ends_plane = ~discarding & at_last;
  assign open_taken = (refill_tlast & ends_plane) ? following_open : current_open;
  assign ready_idle = room_idle & current_open;
  assign ready_taken = room_taken & open_taken;

  assign ready_next = sweep_running & ~sweep_start & (accepted ? ready_taken : ready_idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // Framing error pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= packet_short | packet_long;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= store;
    end
  end

  // Open the skid gate on the ready register, not on the stored beat. At
  // 870 ps the enable from refill_tvalid missed the gate's early clock by
  // 169 ps before repair and 13 ps after it (run r23's tree stage). The
  // skid registers then also load in ready cycles without a beat, which no
  // reader sees, since every reader waits for skid_valid.
  assign skid_gate_open = ready;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_gate_open),
    .test_enable(scan_enable),
    .gated_clk(skid_clk)
  );

  // Store a beat only through an open skid gate
  always @(posedge clk) begin
    if (!reset) begin
      assert (!store || skid_gate_open)
        else $error("refill_path: beat stored with the skid gate closed");
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= refill_tdata;
    skid_row <= position;
    skid_plane <= plane;
    skid_completes <= refill_tlast & at_last;
  end

  // Widen every point
  for (genvar i = 0; i < 16; i++) begin : g_widen
    fp16_to_fp32 u_widen (
      .half(skid_data[16*i +: 16]),
      .single(widened[32*i +: 32])
    );

    assign held[REFILL_POINT_BITS*i +: REFILL_POINT_BITS] = widened[32*i + 13 +: REFILL_POINT_BITS];
  end

  // Buffer control
  assign pop = beat_pop & head_valid;
  assign head_free = ~head_valid | pop;
  assign queue_empty = queue_count == 2'd0;
  assign head_from_queue = head_free & ~queue_empty;
  assign head_from_skid = head_free & queue_empty & skid_valid;
  assign head_load = head_from_queue | head_from_skid;
  assign skid_to_queue = skid_valid & ~head_from_skid;
  assign queue_count_next = queue_count + {1'b0, skid_to_queue} - {1'b0, head_from_queue};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      if (skid_to_queue) begin
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (head_from_queue) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // Open the head gate while a beat is queued or in the skid register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_gate_open <= 1'b0;
    end else begin
      head_gate_open <= store | (queue_count_next != 2'd0);
    end
  end

  // Queue entries behind the head
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [REFILL_BEAT_BITS-1:0] data;
    logic [3:0] row;
    logic [7:0] plane_number;
    logic completes;

    // Load the tail entry whenever the skid holds a beat, queued or not. An
    // unqueued beat goes to an empty queue, so the entry is free, and the
    // late head pop stays out of the clock gate's enable.
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(skid_valid && (queue_tail == 2'(e))),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= held;
      row <= skid_row;
      plane_number <= skid_plane;
      completes <= skid_completes;
    end

    assign entry_data[e] = data;
    assign entry_row[e] = row;
    assign entry_plane[e] = plane_number;
    assign entry_completes[e] = completes;
  end

  // Drive the head beat straight from flops, because its copies in the
  // wings sit at the far ends of the block. The gate opens from a register
  // set a cycle ahead, because head_load waits for the arbiter's pop, and
  // the head holds while the gate is open without a load.
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_gate_open),
    .test_enable(scan_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_skid) begin
      beat_data <= held;
      beat_row <= skid_row;
      beat_plane <= skid_plane;
      beat_completes_plane <= skid_completes;
    end else if (head_from_queue) begin
      beat_data <= entry_data[queue_head];
      beat_row <= entry_row[queue_head];
      beat_plane <= entry_plane[queue_head];
      beat_completes_plane <= entry_completes[queue_head];
    end
  end

  // Load the head only through an open gate
  always @(posedge clk) begin
    if (!reset) begin
      assert (!head_load || head_gate_open)
        else $error("refill_path: head load with its clock gate closed");
    end
  end

  assign beat_valid = head_valid;

  // Pop only a beat that is there
  always @(posedge clk) begin
    if (!reset) begin
      assert (!beat_pop || beat_valid)
        else $error("refill_path: beat_pop with an empty buffer");
    end
  end

endmodule
