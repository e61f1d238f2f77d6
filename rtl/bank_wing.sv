// Bank wing

module bank_wing
  import window_buffer_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int SIDE = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic [2:0] tap_now,
  input  logic [2:0] tap_event,
  input  logic tap_next_present,
  input  logic [BANKS-1:0] tap_next_mask,
  input  logic [2:0] tap_next_now,
  input  logic [2:0] tap_next_event,
  input  logic [BANKS-1:0][7:0] tap_next_address,
  input  logic [BANKS-1:0][1:0] tap_next_word,

  input  logic writeback_accept,
  input  logic [BANKS-1:0] writeback_mask,
  input  logic writeback_row_last,
  input  logic [BANKS-1:0][7:0] writeback_address,
  input  logic [127:0] writeback_word,

  input  logic refill_offer,
  input  logic [3:0][BANKS-1:0] refill_word_mask,
  input  logic refill_completes,
  input  logic [BANKS-1:0][7:0] refill_address,
  input  logic [BANKS-1:0][1:0] refill_word_index,
  input  logic refill_first_odd,
  input  logic [REFILL_BEAT_BITS-1:0] refill_data,

  input  logic drain_offer,
  input  logic drain_present,
  input  logic drain_rows_ready,
  input  logic [3:0][BANKS-1:0] drain_word_mask,
  input  logic drain_row_last,
  input  logic [BANKS-1:0][7:0] drain_address,
  input  logic [BANKS-1:0][1:0] drain_word_index,
  input  logic [1:0] drain_place,

  output logic [1:0][127:0] tap_slot,
  output logic drain_valid,
  output logic [1:0] drain_word_place,
  output logic [1:0] drain_word,
  output logic [127:0] drain_data,
  output logic [15:0] decision
);

  localparam int WING_BANKS = BANKS / 2;

  logic tap_load;
  logic tap_gate_open;
  logic fresh_valid;
  logic refill_load;
  logic drain_load;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] select_waited;
  logic [BANKS-1:0] select_fresh;
  logic [BANKS-1:0] select_tap;
  logic [BANKS-1:0] select_refill;
  logic [BANKS-1:0] select_drain;
  logic [BANKS-1:0] bank_request;
  logic [BANKS-1:0] bank_write_request;

  // Decide this wing's grants
  bank_arbiter #(
    .BANKS(BANKS)
  ) u_arbiter (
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
    .tap_present(),
    .tap_load(tap_load),
    .tap_gate_open(tap_gate_open),
    .tap_grant(),
    .fresh_valid(fresh_valid),
    .waited_valid(),
    .fresh_grant(),
    .row_written(),
    .refill_load(refill_load),
    .refill_plane_done(),
    .drain_load(drain_load),
    .drain_plane_done(),
    .refill_grant(),
    .drain_grant(),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .select_waited(select_waited),
    .select_fresh(select_fresh),
    .select_tap(select_tap),
    .select_refill(select_refill),
    .select_drain(select_drain),
    .bank_request(bank_request),
    .bank_write_request(bank_write_request),
    .decision(decision)
  );

  // Load the tap bundle addresses. The tap, refill and drain request
  // loads depend on this cycle's grants, which arrive too late for a clock
  // gate's enable. Each gate opens from a register whenever its load can
  // happen, and the registers load only on the exact load.
  logic tap_request_clk;
  logic [WING_BANKS-1:0][7:0] tap_address;
  logic [WING_BANKS-1:0][1:0] tap_word;

  clock_gate u_tap_request_gate (
    .clk(clk),
    .enable(tap_gate_open),
    .test_enable(scan_enable),
    .gated_clk(tap_request_clk)
  );

  always_ff @(posedge tap_request_clk) begin
    if (tap_load) begin
      for (int q = 0; q < WING_BANKS; q++) begin
        tap_address[q] <= tap_next_address[2 * q + SIDE];
        tap_word[q] <= tap_next_word[2 * q + SIDE];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!tap_load || tap_gate_open)
        else $error("bank_wing: tap request load with its clock gate closed");
    end
  end

  // Take this wing's write-back word
  logic fresh_clk;
  logic [7:0] fresh_address_next;
  logic [7:0] fresh_address;
  logic [127:0] fresh_data;

  always_comb begin
    fresh_address_next = '0;
    for (int q = 0; q < WING_BANKS; q++) begin
      fresh_address_next = fresh_address_next | writeback_address[2 * q + SIDE];
    end
  end

  clock_gate u_fresh_gate (
    .clk(clk),
    .enable(writeback_accept),
    .test_enable(scan_enable),
    .gated_clk(fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_address <= fresh_address_next;
    fresh_data <= writeback_word;
  end

  // Keep a refused write-back
  logic waited_clk;
  logic [7:0] waited_address;
  logic [127:0] waited_data;

  clock_gate u_waited_gate (
    .clk(clk),
    .enable(fresh_valid),
    .test_enable(scan_enable),
    .gated_clk(waited_clk)
  );

  always_ff @(posedge waited_clk) begin
    waited_address <= fresh_address;
    waited_data <= fresh_data;
  end

  // Copy this wing's refill words
  logic refill_clk;
  logic refill_swap;
  logic [WING_BANKS-1:0][7:0] refill_bank_address;
  logic [WING_BANKS-1:0] refill_slot;
  logic [1:0][REFILL_WORD_BITS-1:0] refill_slot_data;
  logic [REFILL_WORD_BITS-1:0] refill_word_0;
  logic [REFILL_WORD_BITS-1:0] refill_word_1;
  logic [REFILL_WORD_BITS-1:0] refill_word_2;
  logic [REFILL_WORD_BITS-1:0] refill_word_3;

  assign refill_swap = refill_first_odd != (SIDE == 1);
  assign refill_word_0 = refill_data[0 +: REFILL_WORD_BITS];
  assign refill_word_1 = refill_data[REFILL_WORD_BITS +: REFILL_WORD_BITS];
  assign refill_word_2 = refill_data[2 * REFILL_WORD_BITS +: REFILL_WORD_BITS];
  assign refill_word_3 = refill_data[3 * REFILL_WORD_BITS +: REFILL_WORD_BITS];

  clock_gate u_refill_gate (
    .clk(clk),
    .enable(refill_offer),
    .test_enable(scan_enable),
    .gated_clk(refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    if (refill_load) begin
      for (int q = 0; q < WING_BANKS; q++) begin
        refill_bank_address[q] <= refill_address[2 * q + SIDE];
        refill_slot[q] <= refill_word_index[2 * q + SIDE][1];
      end
      refill_slot_data[0] <= refill_swap ? refill_word_1 : refill_word_0;
      refill_slot_data[1] <= refill_swap ? refill_word_3 : refill_word_2;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!refill_load || refill_offer)
        else $error("bank_wing: refill load with its clock gate closed");
    end
  end

  // Load the drain head addresses
  logic drain_request_clk;
  logic [WING_BANKS-1:0][7:0] drain_bank_address;
  logic [WING_BANKS-1:0][1:0] drain_bank_word;
  logic [1:0] drain_head_place;

  clock_gate u_drain_request_gate (
    .clk(clk),
    .enable(drain_present),
    .test_enable(scan_enable),
    .gated_clk(drain_request_clk)
  );

  always_ff @(posedge drain_request_clk) begin
    if (drain_load) begin
      for (int q = 0; q < WING_BANKS; q++) begin
        drain_bank_address[q] <= drain_address[2 * q + SIDE];
        drain_bank_word[q] <= drain_word_index[2 * q + SIDE];
      end
      drain_head_place <= drain_place;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!drain_load || drain_present)
        else $error("bank_wing: drain request load with its clock gate closed");
    end
  end

  // Build the bank slices
  logic [WING_BANKS-1:0][127:0] read_data;
  logic [WING_BANKS-1:0] tap_slot0_grant;
  logic [WING_BANKS-1:0] tap_slot1_grant;
  logic [WING_BANKS-1:0] drain_bank_grant;

  for (genvar q = 0; q < WING_BANKS; q++) begin : g_bank
    localparam int BANK = 2 * q + SIDE;

    logic command_enable;
    logic command_write;
    logic address_clk;
    logic data_clk;
    logic read_clk;
    logic [7:0] command_address;
    logic [127:0] command_data;
    logic [7:0] address_next;
    logic [127:0] data_next;
    logic [127:0] ram_data;
    logic [127:0] read_register;
    logic read_pending;

    assign tap_slot0_grant[q] = select_tap[BANK] && !tap_word[q][1];
    assign tap_slot1_grant[q] = select_tap[BANK] && tap_word[q][1];
    assign drain_bank_grant[q] = select_drain[BANK];

    // Select the command's address and data
    assign address_next = ({8{select_waited[BANK]}} & waited_address)
                        | ({8{select_fresh[BANK]}} & fresh_address)
                        | ({8{select_tap[BANK]}} & tap_address[q])
                        | ({8{select_refill[BANK]}} & refill_bank_address[q])
                        | ({8{select_drain[BANK]}} & drain_bank_address[q]);

    // Select write data by the waited mask and the fresh grant alone. The
    // waited write-back always wins its bank, and a refill word wins a bank
    // that the fresh one wanted only when the fresh one lost.
    assign data_next = select_waited[BANK] ? waited_data
                     : select_fresh[BANK] ? fresh_data
                     : refill_word(refill_slot_data[refill_slot[q]]);

    always_ff @(posedge clk) begin
      if (reset) begin
        command_enable <= 1'b0;
        command_write <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        command_enable <= bank_enable[BANK];
        command_write <= bank_write[BANK];
        read_pending <= command_enable && !command_write;
      end
    end

    clock_gate u_address_gate (
      .clk(clk),
      .enable(bank_request[BANK]),
      .test_enable(scan_enable),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      command_address <= address_next;
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(bank_write_request[BANK]),
      .test_enable(scan_enable),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      command_data <= data_next;
    end

    sram_bank u_sram (
      .clk(clk),
      .scan_enable(scan_enable),
      .enable(command_enable),
      .write(command_write),
      .address(command_address),
      .write_data(command_data),
      .read_data(ram_data)
    );

    clock_gate u_read_gate (
      .clk(clk),
      .enable(read_pending),
      .test_enable(scan_enable),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= ram_data;
    end

    assign read_data[q] = read_register;
  end

  // Carry read grants to the selects
  logic [3:1][WING_BANKS-1:0] tap_slot0_stage;
  logic [3:1][WING_BANKS-1:0] tap_slot1_stage;
  logic [3:1][WING_BANKS-1:0] drain_stage;
  logic [3:1][1:0] drain_word_stage;
  logic [3:1][1:0] drain_place_stage;
  logic [1:0] drain_word_next;

  always_comb begin
    drain_word_next = '0;
    for (int q = 0; q < WING_BANKS; q++) begin
      drain_word_next = drain_word_next | ({2{drain_bank_grant[q]}} & drain_bank_word[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_slot0_stage <= '0;
      tap_slot1_stage <= '0;
      drain_stage <= '0;
    end else begin
      tap_slot0_stage <= {tap_slot0_stage[2:1], tap_slot0_grant};
      tap_slot1_stage <= {tap_slot1_stage[2:1], tap_slot1_grant};
      drain_stage <= {drain_stage[2:1], drain_bank_grant};
    end
  end

  always_ff @(posedge clk) begin
    drain_word_stage <= {drain_word_stage[2:1], drain_word_next};
    drain_place_stage <= {drain_place_stage[2:1], drain_head_place};
  end

  // Select slots into the wing register
  logic slot_clk;
  logic [1:0][127:0] slot_next;

  always_comb begin
    slot_next = '0;
    for (int q = 0; q < WING_BANKS; q++) begin
      slot_next[0] = slot_next[0] | ({128{tap_slot0_stage[3][q]}} & read_data[q]);
      slot_next[1] = slot_next[1] | ({128{tap_slot1_stage[3][q]}} & read_data[q]);
    end
  end

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(|tap_slot0_stage[3]),
    .test_enable(scan_enable),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    tap_slot <= slot_next;
  end

  // Select the drain word
  logic drain_clk;
  logic [127:0] drain_next;

  always_comb begin
    drain_next = '0;
    for (int q = 0; q < WING_BANKS; q++) begin
      drain_next = drain_next | ({128{drain_stage[3][q]}} & read_data[q]);
    end
  end

  clock_gate u_drain_gate (
    .clk(clk),
    .enable(|drain_stage[3]),
    .test_enable(scan_enable),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_next;
    drain_word <= drain_word_stage[3];
    drain_word_place <= drain_place_stage[3];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= |drain_stage[3];
    end
  end

endmodule
