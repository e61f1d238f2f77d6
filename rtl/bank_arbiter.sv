// Bank port arbiter

module bank_arbiter #(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic [2:0] tap_now,
  input  logic [2:0] tap_event,
  input  logic tap_next_present,
  input  logic [BANKS-1:0] tap_next_mask,
  input  logic [2:0] tap_next_now,
  input  logic [2:0] tap_next_event,

  input  logic writeback_accept,
  input  logic [BANKS-1:0] writeback_mask,
  input  logic writeback_row_last,

  input  logic refill_offer,
  input  logic [3:0][BANKS-1:0] refill_word_mask,
  input  logic refill_completes,

  input  logic drain_offer,
  input  logic drain_rows_ready,
  input  logic [3:0][BANKS-1:0] drain_word_mask,
  input  logic drain_row_last,

  output logic tap_present,
  output logic tap_load,
  output logic tap_gate_open,
  output logic tap_grant,
  output logic fresh_valid,
  output logic waited_valid,
  output logic fresh_grant,
  output logic row_written,
  output logic refill_load,
  output logic refill_plane_done,
  output logic drain_load,
  output logic drain_plane_done,
  output logic [3:0] refill_grant,
  output logic [3:0] drain_grant,

  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0] select_waited,
  output logic [BANKS-1:0] select_fresh,
  output logic [BANKS-1:0] select_tap,
  output logic [BANKS-1:0] select_refill,
  output logic [BANKS-1:0] select_drain,
  output logic [BANKS-1:0] bank_request,
  output logic [BANKS-1:0] bank_write_request,
  output logic [15:0] decision
);

  localparam logic [3:0] AGE_LIMIT = 4'd8;

  // Registered requests
  logic tap_valid;
  logic [BANKS-1:0] tap_mask;
  logic [BANKS-1:0] fresh_mask;
  logic fresh_row_last;
  logic [BANKS-1:0] waited_mask;
  logic waited_row_last;
  logic refill_present;
  logic [3:0] refill_pending;
  logic [3:0][BANKS-1:0] refill_mask;
  logic refill_last;
  logic [3:0] refill_age;
  logic refill_aged;
  logic drain_present;
  logic [3:0] drain_pending;
  logic [3:0][BANKS-1:0] drain_mask;
  logic drain_last;
  logic [3:0] drain_age;
  logic drain_aged;
  logic drain_older;

  // Hold where requests overlap. Each overlap is a register that takes the
  // overlap of next cycle's masks, so that the grants start from registers
  // rather than from ten-bank reductions of them. Run r17's worst setup paths
  // at 943 ps, from drain_mask, refill_here and select_waited to the command
  // registers, began with these reductions.
  logic tap_on_waited;
  logic tap_on_fresh;
  logic fresh_on_waited;
  logic [3:0] refill_on_waited;
  logic [3:0] refill_on_tap;
  logic [3:0] refill_on_fresh;
  logic [3:0] drain_on_waited;
  logic [3:0] drain_on_tap;
  logic [3:0] drain_on_fresh;
  logic [3:0][3:0] refill_on_drain;

  // Grant aged refill words
  logic [3:0] refill_aged_grant;

  assign refill_aged_grant = {4{refill_aged}} & refill_pending & ~refill_on_waited;

  // Grant aged drain words, one per wing
  logic [3:0] drain_aged_free;
  logic [3:0] drain_aged_grant;

  for (genvar j = 0; j < 4; j++) begin : g_drain_aged
    logic refill_taken;

    assign refill_taken = |(refill_aged_grant & {refill_on_drain[3][j], refill_on_drain[2][j], refill_on_drain[1][j], refill_on_drain[0][j]});
    assign drain_aged_free[j] = drain_aged && drain_pending[j] && !drain_on_waited[j] && !refill_taken;
    if (j < 2) begin : g_first
      assign drain_aged_grant[j] = drain_aged_free[j];
    end else begin : g_second
      assign drain_aged_grant[j] = drain_aged_free[j] && !drain_aged_free[j - 2];
    end
  end

  // Grant the tap bundle whole
  assign tap_grant = tap_valid && !tap_on_waited && !(|(refill_aged_grant & refill_on_tap)) && !(|(drain_aged_grant & drain_on_tap));

  // Grant the fresh write-back
  assign fresh_grant = fresh_valid && !fresh_on_waited && !(tap_grant && tap_on_fresh) && !(|(refill_aged_grant & refill_on_fresh)) && !(|(drain_aged_grant & drain_on_fresh));

  // Grant the other refill and drain words for each outcome of the tap bundle
  // and the fresh write-back, and pick one late. This keeps those two grants
  // off the front of the longest path.
  logic [3:0][3:0] refill_young_outcome;
  logic [3:0][3:0] drain_young_outcome;
  logic [3:0] refill_done_outcome;
  logic [3:0] drain_done_outcome;

  for (genvar h = 0; h < 4; h++) begin : g_outcome
    logic tap_taken;
    logic fresh_taken;
    logic [3:0] refill_blocked;
    logic [3:0] drain_blocked;
    logic [3:0] refill_alone;
    logic [3:0] drain_alone_free;
    logic [3:0] drain_alone;
    logic [3:0] refill_after;
    logic [3:0] drain_after_free;
    logic [3:0] drain_after;

    assign tap_taken = (h % 2) == 1;
    assign fresh_taken = (h / 2) == 1;

    for (genvar i = 0; i < 4; i++) begin : g_word
      logic [3:0] drain_row;
      logic [3:0] refill_column;

      assign drain_row = refill_on_drain[i];
      assign refill_column = {refill_on_drain[3][i], refill_on_drain[2][i], refill_on_drain[1][i], refill_on_drain[0][i]};
      assign refill_blocked[i] = refill_on_waited[i] || (tap_taken && refill_on_tap[i]) || (fresh_taken && refill_on_fresh[i]) || (|(drain_aged_grant & drain_row));
      assign drain_blocked[i] = drain_on_waited[i] || (tap_taken && drain_on_tap[i]) || (fresh_taken && drain_on_fresh[i]) || (|(refill_aged_grant & refill_column));

      // Put refill first
      assign refill_alone[i] = !refill_aged && refill_pending[i] && !refill_blocked[i];
      assign drain_after_free[i] = !drain_aged && drain_pending[i] && !drain_blocked[i] && !(|(refill_alone & refill_column));

      // Put drain first
      assign drain_alone_free[i] = !drain_aged && drain_pending[i] && !drain_blocked[i];
      assign refill_after[i] = !refill_aged && refill_pending[i] && !refill_blocked[i] && !(|(drain_alone & drain_row));
    end

    assign drain_alone = drain_alone_free & ~{drain_alone_free[1:0], 2'b00};
    assign drain_after = drain_after_free & ~{drain_after_free[1:0], 2'b00};
    assign refill_young_outcome[h] = drain_older ? refill_after : refill_alone;
    assign drain_young_outcome[h] = drain_older ? drain_alone : drain_after;
    assign refill_done_outcome[h] = &(~refill_pending | refill_aged_grant | refill_young_outcome[h]);
    assign drain_done_outcome[h] = &(~drain_pending | drain_aged_grant | drain_young_outcome[h]);
  end

  assign refill_grant = refill_aged_grant | refill_young_outcome[{fresh_grant, tap_grant}];
  assign drain_grant = drain_aged_grant | drain_young_outcome[{fresh_grant, tap_grant}];

  // Form the bank commands
  for (genvar p = 0; p < BANKS; p++) begin : g_bank
    logic [3:0] refill_here;
    logic [3:0] drain_here;

    assign refill_here = {refill_mask[3][p], refill_mask[2][p], refill_mask[1][p], refill_mask[0][p]};
    assign drain_here = {drain_mask[3][p], drain_mask[2][p], drain_mask[1][p], drain_mask[0][p]};
    assign select_waited[p] = waited_mask[p];
    assign select_fresh[p] = fresh_grant && fresh_mask[p];
    assign select_tap[p] = tap_grant && tap_mask[p];
    assign select_refill[p] = |(refill_grant & refill_here);
    assign select_drain[p] = |(drain_grant & drain_here);
    assign bank_write[p] = select_waited[p] || select_fresh[p] || select_refill[p];
    assign bank_enable[p] = bank_write[p] || select_tap[p] || select_drain[p];
    assign bank_write_request[p] = waited_mask[p] || fresh_mask[p] || (|(refill_pending & refill_here));
    assign bank_request[p] = bank_write_request[p] || (tap_valid && tap_mask[p]) || (|(drain_pending & drain_here));
  end

  // Finish the stream heads
  logic refill_done;
  logic drain_done;
  logic refill_keep;
  logic drain_keep;
  logic drain_load_offer;

  assign refill_done = refill_present && refill_done_outcome[{fresh_grant, tap_grant}];
  assign drain_done = drain_present && drain_done_outcome[{fresh_grant, tap_grant}];
  assign refill_keep = refill_present && !refill_done;
  assign drain_keep = drain_present && !drain_done;
  assign refill_plane_done = refill_done && refill_last;
  assign drain_plane_done = drain_done && drain_last;
  assign refill_load = refill_offer && !refill_keep;

  // A drain beat may start in the cycle in which its row's last write-back is granted.
  assign row_written = (waited_valid && waited_row_last) || (fresh_grant && fresh_row_last);
  assign drain_load_offer = drain_offer && (drain_rows_ready || row_written);
  assign drain_load = drain_load_offer && !drain_keep;

  // Ready the next tap request
  logic [2:0] dependency_events;
  logic tap_ready;
  logic tap_next_ready;

  assign dependency_events = {drain_plane_done, refill_plane_done, fresh_grant};
  assign tap_ready = &(tap_now | (tap_event & dependency_events));
  assign tap_next_ready = &(tap_next_now | (tap_next_event & dependency_events));
  assign tap_load = tap_grant || !tap_present;

  // Age the stream heads
  logic [3:0] refill_age_step;
  logic [3:0] drain_age_step;

  assign refill_age_step = (refill_age == AGE_LIMIT) ? AGE_LIMIT : refill_age + 4'd1;
  assign drain_age_step = (drain_age == AGE_LIMIT) ? AGE_LIMIT : drain_age + 4'd1;

  // Form next cycle's overlaps. Each mask either keeps its value or loads its
  // next request, so every overlap is picked from overlaps of register and
  // input masks by the late loads and the fresh grant alone.
  logic tap_on_waited_next;
  logic tap_on_fresh_next;
  logic fresh_on_waited_next;
  logic [3:0] refill_on_waited_next;
  logic [3:0] refill_on_tap_next;
  logic [3:0] refill_on_fresh_next;
  logic [3:0] drain_on_waited_next;
  logic [3:0] drain_on_tap_next;
  logic [3:0] drain_on_fresh_next;
  logic [3:0][3:0] refill_on_drain_next;
  logic tap_new_on_fresh;
  logic tap_new_on_new_fresh;
  logic tap_on_new_fresh;

  assign tap_new_on_fresh = |(tap_next_mask & fresh_mask);
  assign tap_new_on_new_fresh = |(tap_next_mask & writeback_mask);
  assign tap_on_new_fresh = |(tap_mask & writeback_mask);

  assign tap_on_waited_next = !fresh_grant && (tap_load ? tap_new_on_fresh : tap_on_fresh);
  assign tap_on_fresh_next = writeback_accept && (tap_load ? tap_new_on_new_fresh : tap_on_new_fresh);
  assign fresh_on_waited_next = writeback_accept && !fresh_grant && |(writeback_mask & fresh_mask);

  for (genvar i = 0; i < 4; i++) begin : g_overlap_next
    logic refill_new_on_fresh;
    logic refill_new_on_tap;
    logic refill_new_on_tap_new;
    logic refill_on_tap_new;
    logic refill_new_on_new_fresh;
    logic refill_on_new_fresh;
    logic drain_new_on_fresh;
    logic drain_new_on_tap;
    logic drain_new_on_tap_new;
    logic drain_on_tap_new;
    logic drain_new_on_new_fresh;
    logic drain_on_new_fresh;

    assign refill_new_on_fresh = |(refill_word_mask[i] & fresh_mask);
    assign refill_new_on_tap = |(refill_word_mask[i] & tap_mask);
    assign refill_new_on_tap_new = |(refill_word_mask[i] & tap_next_mask);
    assign refill_on_tap_new = |(refill_mask[i] & tap_next_mask);
    assign refill_new_on_new_fresh = |(refill_word_mask[i] & writeback_mask);
    assign refill_on_new_fresh = |(refill_mask[i] & writeback_mask);
    assign drain_new_on_fresh = |(drain_word_mask[i] & fresh_mask);
    assign drain_new_on_tap = |(drain_word_mask[i] & tap_mask);
    assign drain_new_on_tap_new = |(drain_word_mask[i] & tap_next_mask);
    assign drain_on_tap_new = |(drain_mask[i] & tap_next_mask);
    assign drain_new_on_new_fresh = |(drain_word_mask[i] & writeback_mask);
    assign drain_on_new_fresh = |(drain_mask[i] & writeback_mask);

    assign refill_on_waited_next[i] = !fresh_grant && (refill_load ? refill_new_on_fresh : refill_on_fresh[i]);
    assign refill_on_fresh_next[i] = writeback_accept && (refill_load ? refill_new_on_new_fresh : refill_on_new_fresh);
    assign refill_on_tap_next[i] = refill_load ? (tap_load ? refill_new_on_tap_new : refill_new_on_tap)
                                               : (tap_load ? refill_on_tap_new : refill_on_tap[i]);
    assign drain_on_waited_next[i] = !fresh_grant && (drain_load ? drain_new_on_fresh : drain_on_fresh[i]);
    assign drain_on_fresh_next[i] = writeback_accept && (drain_load ? drain_new_on_new_fresh : drain_on_new_fresh);
    assign drain_on_tap_next[i] = drain_load ? (tap_load ? drain_new_on_tap_new : drain_new_on_tap)
                                             : (tap_load ? drain_on_tap_new : drain_on_tap[i]);

    for (genvar j = 0; j < 4; j++) begin : g_drain
      logic both_new;
      logic refill_new;
      logic drain_new;

      assign both_new = |(refill_word_mask[i] & drain_word_mask[j]);
      assign refill_new = |(refill_word_mask[i] & drain_mask[j]);
      assign drain_new = |(refill_mask[i] & drain_word_mask[j]);
      assign refill_on_drain_next[i][j] = refill_load ? (drain_load ? both_new : refill_new)
                                                      : (drain_load ? drain_new : refill_on_drain[i][j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_on_waited <= 1'b0;
      tap_on_fresh <= 1'b0;
      fresh_on_waited <= 1'b0;
      refill_on_waited <= '0;
      refill_on_tap <= '0;
      refill_on_fresh <= '0;
      drain_on_waited <= '0;
      drain_on_tap <= '0;
      drain_on_fresh <= '0;
      refill_on_drain <= '0;
    end else begin
      tap_on_waited <= tap_on_waited_next;
      tap_on_fresh <= tap_on_fresh_next;
      fresh_on_waited <= fresh_on_waited_next;
      refill_on_waited <= refill_on_waited_next;
      refill_on_tap <= refill_on_tap_next;
      refill_on_fresh <= refill_on_fresh_next;
      drain_on_waited <= drain_on_waited_next;
      drain_on_tap <= drain_on_tap_next;
      drain_on_fresh <= drain_on_fresh_next;
      refill_on_drain <= refill_on_drain_next;
    end
  end

  // Check every overlap register against the masks it stands for, from the
  // first reset on, because registers start apart at power-up
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (tap_on_waited == |(tap_mask & waited_mask) && tap_on_fresh == |(tap_mask & fresh_mask)
              && fresh_on_waited == |(fresh_mask & waited_mask))
        else $error("bank_arbiter: tap or write-back overlap register differs from its masks");
      for (int i = 0; i < 4; i++) begin
        assert (refill_on_waited[i] == |(refill_mask[i] & waited_mask) && refill_on_tap[i] == |(refill_mask[i] & tap_mask)
                && refill_on_fresh[i] == |(refill_mask[i] & fresh_mask))
          else $error("bank_arbiter: refill word %0d overlap register differs from its masks", i);
        assert (drain_on_waited[i] == |(drain_mask[i] & waited_mask) && drain_on_tap[i] == |(drain_mask[i] & tap_mask)
                && drain_on_fresh[i] == |(drain_mask[i] & fresh_mask))
          else $error("bank_arbiter: drain word %0d overlap register differs from its masks", i);
        for (int j = 0; j < 4; j++) begin
          assert (refill_on_drain[i][j] == |(refill_mask[i] & drain_mask[j]))
            else $error("bank_arbiter: refill word %0d and drain word %0d overlap register differs from the masks", i, j);
        end
      end
    end
  end

  // Update the tap and write-back requests. The tap gate stays open while
  // the next cycle can load a tap request, which is while that request is
  // valid or absent.
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_present <= 1'b0;
      tap_valid <= 1'b0;
      tap_mask <= '0;
      tap_gate_open <= 1'b1;
      fresh_valid <= 1'b0;
      fresh_mask <= '0;
      fresh_row_last <= 1'b0;
      waited_valid <= 1'b0;
      waited_mask <= '0;
      waited_row_last <= 1'b0;
    end else begin
      if (tap_load) begin
        tap_present <= tap_next_present;
        tap_valid <= tap_next_present && tap_next_ready;
        tap_mask <= tap_next_mask;
        tap_gate_open <= !tap_next_present || tap_next_ready;
      end else begin
        tap_valid <= tap_valid || tap_ready;
        tap_gate_open <= tap_valid || tap_ready;
      end
      fresh_valid <= writeback_accept;
      fresh_mask <= writeback_accept ? writeback_mask : '0;
      fresh_row_last <= writeback_accept && writeback_row_last;
      waited_valid <= fresh_valid && !fresh_grant;
      waited_mask <= fresh_grant ? '0 : fresh_mask;
      waited_row_last <= fresh_row_last && !fresh_grant;
    end
  end

  // Update the refill head
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_present <= 1'b0;
      refill_pending <= '0;
      refill_mask <= '0;
      refill_last <= 1'b0;
      refill_age <= '0;
      refill_aged <= 1'b0;
    end else begin
      refill_present <= refill_load || refill_keep;
      refill_age <= refill_keep ? refill_age_step : '0;
      refill_aged <= refill_keep && refill_age_step == AGE_LIMIT;
      if (refill_load) begin
        refill_pending <= 4'b1111;
        refill_mask <= refill_word_mask;
        refill_last <= refill_completes;
      end else begin
        refill_pending <= refill_pending & ~refill_grant;
      end
    end
  end

  // Update the drain head
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_present <= 1'b0;
      drain_pending <= '0;
      drain_mask <= '0;
      drain_last <= 1'b0;
      drain_age <= '0;
      drain_aged <= 1'b0;
      drain_older <= 1'b0;
    end else begin
      drain_present <= drain_load || drain_keep;
      drain_age <= drain_keep ? drain_age_step : '0;
      drain_aged <= drain_keep && drain_age_step == AGE_LIMIT;
      drain_older <= drain_keep && (!refill_keep || drain_age_step > refill_age_step);
      if (drain_load) begin
        drain_pending <= 4'b1111;
        drain_mask <= drain_word_mask;
        drain_last <= drain_row_last;
      end else begin
        drain_pending <= drain_pending & ~drain_grant;
      end
    end
  end

  // Summarize the decision for comparison
  assign decision = {tap_load, tap_grant, fresh_grant, waited_valid, refill_load, drain_load, refill_grant, drain_grant, refill_plane_done, drain_plane_done};

endmodule
