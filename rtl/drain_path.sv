// Drain path

module drain_path (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  output logic place_free,
  output logic [1:0] reserve_place,
  input  logic reserve,
  input  logic reserve_last,
  input  logic west_valid,
  input  logic [1:0] west_place,
  input  logic [1:0] west_word,
  input  logic [127:0] west_data,
  input  logic east_valid,
  input  logic [1:0] east_place,
  input  logic [1:0] east_word,
  input  logic [127:0] east_data,
  output logic [255:0] drain_tdata,
  output logic drain_tvalid,
  output logic drain_tlast,
  input  logic drain_tready,
  output logic last_sent,
  output logic packet_open
);

  localparam int PLACES = 3;

  logic [1:0] tail;
  logic [1:0] head;
  logic [PLACES-1:0] allocated;
  logic [PLACES-1:0] place_last;
  logic [3:0] written [PLACES];
  logic reserving;

  logic west_in_flight;
  logic east_in_flight;
  logic west_convert_clk;
  logic east_convert_clk;
  logic west_valid_first;
  logic east_valid_first;
  logic west_valid_second;
  logic east_valid_second;
  logic [1:0] west_place_first;
  logic [1:0] east_place_first;
  logic [1:0] west_place_second;
  logic [1:0] east_place_second;
  logic [1:0] west_word_first;
  logic [1:0] east_word_first;
  logic [1:0] west_word_second;
  logic [1:0] east_word_second;
  logic [63:0] west_half;
  logic [63:0] east_half;

  logic [255:0] place_data [PLACES];

  logic head_complete;
  logic [255:0] head_data;
  logic head_last;
  logic pop;

  logic output_valid;
  logic output_clk;
  logic output_load;
  logic [255:0] output_data;
  logic output_last;
  logic spare_valid;
  logic spare_clk;
  logic spare_load;
  logic [255:0] spare_data;
  logic spare_last;
  logic transfer;
  logic mid_packet;

  // Reserve places in beat order
  assign place_free = ~allocated[tail];
  assign reserve_place = tail;
  assign reserving = reserve & place_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= 2'd0;
      head <= 2'd0;
    end else begin
      if (reserving) begin
        tail <= (tail == 2'(PLACES - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'(PLACES - 1)) ? 2'd0 : head + 2'd1;
      end
    end
  end

  // Narrowing stage controls
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid_first <= 1'b0;
      east_valid_first <= 1'b0;
      west_valid_second <= 1'b0;
      east_valid_second <= 1'b0;
    end else begin
      west_valid_first <= west_valid;
      east_valid_first <= east_valid;
      west_valid_second <= west_valid_first;
      east_valid_second <= east_valid_first;
    end
  end

  // Clock each wing's stages while a word is in flight
  assign west_in_flight = west_valid | west_valid_first;
  assign east_in_flight = east_valid | east_valid_first;

  clock_gate u_west_convert_gate (
    .clk(clk),
    .enable(west_in_flight),
    .test_enable(scan_enable),
    .gated_clk(west_convert_clk)
  );

  clock_gate u_east_convert_gate (
    .clk(clk),
    .enable(east_in_flight),
    .test_enable(scan_enable),
    .gated_clk(east_convert_clk)
  );

  always_ff @(posedge west_convert_clk) begin
    west_place_first <= west_place;
    west_word_first <= west_word;
    west_place_second <= west_place_first;
    west_word_second <= west_word_first;
  end

  always_ff @(posedge east_convert_clk) begin
    east_place_first <= east_place;
    east_word_first <= east_word;
    east_place_second <= east_place_first;
    east_word_second <= east_word_first;
  end

  // Leave the converter enables high, because the clock gates above already
  // stop both stages once no word is in flight.
  for (genvar p = 0; p < 4; p++) begin : g_narrow
    fp32_to_fp16 u_west_narrow (
      .clk(west_convert_clk),
      .enable(1'b1),
      .single(west_data[32*p +: 32]),
      .half(west_half[16*p +: 16])
    );

    fp32_to_fp16 u_east_narrow (
      .clk(east_convert_clk),
      .enable(1'b1),
      .single(east_data[32*p +: 32]),
      .half(east_half[16*p +: 16])
    );
  end

  // Beat places
  for (genvar b = 0; b < PLACES; b++) begin : g_place
    logic [3:0] west_hit;
    logic [3:0] east_hit;
    logic [3:0] slot_clk;
    logic [255:0] data;

    for (genvar w = 0; w < 4; w++) begin : g_slot
      logic [63:0] word;

      assign west_hit[w] = west_valid_second && (west_place_second == 2'(b)) && (west_word_second == 2'(w));
      assign east_hit[w] = east_valid_second && (east_place_second == 2'(b)) && (east_word_second == 2'(w));

      clock_gate u_slot_gate (
        .clk(clk),
        .enable(west_hit[w] | east_hit[w]),
        .test_enable(scan_enable),
        .gated_clk(slot_clk[w])
      );

      always_ff @(posedge slot_clk[w]) begin
        word <= west_hit[w] ? west_half : east_half;
      end

      assign data[64*w +: 64] = word;
    end

    assign place_data[b] = data;

    // Track reservation and written words
    always_ff @(posedge clk) begin
      if (reset) begin
        allocated[b] <= 1'b0;
        written[b] <= 4'd0;
      end else begin
        if (reserving && (tail == 2'(b))) begin
          allocated[b] <= 1'b1;
        end else if (pop && (head == 2'(b))) begin
          allocated[b] <= 1'b0;
        end
        if (pop && (head == 2'(b))) begin
          written[b] <= 4'd0;
        end else begin
          written[b] <= written[b] | west_hit | east_hit;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reserving && (tail == 2'(b))) begin
        place_last[b] <= reserve_last;
      end
    end

    // Words only into reserved, unwritten places
    always @(posedge clk) begin
      if (!reset) begin
        assert ((west_hit & east_hit) == 4'd0)
          else $error("drain_path: both wings wrote one word of place %0d", b);
        assert (((west_hit | east_hit) == 4'd0) || allocated[b])
          else $error("drain_path: word for unreserved place %0d", b);
        assert (((west_hit | east_hit) & written[b]) == 4'd0)
          else $error("drain_path: word of place %0d written twice", b);
      end
    end
  end

  // Head beat
  assign head_complete = allocated[head] && (written[head] == 4'hF);
  assign head_data = place_data[head];
  assign head_last = place_last[head];

  // Move a complete head into the output stage while the spare is empty
  assign pop = head_complete & ~spare_valid;

  // Let drain_tready drive the output stage enables directly, so that the
  // beat on the port is replaced in the cycle of its transfer.
  assign output_load = (drain_tready | ~output_valid) & (spare_valid | head_complete);
  assign spare_load = head_complete & ~spare_valid & output_valid & ~drain_tready;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_enable),
    .gated_clk(output_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= spare_valid ? spare_data : head_data;
  end

  // Reset drain_tlast so that it is known from reset on, which keeps it out
  // of the gated data register.
  always_ff @(posedge clk) begin
    if (reset) begin
      output_last <= 1'b0;
    end else if (output_load) begin
      output_last <= spare_valid ? spare_last : head_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= head_data;
    spare_last <= head_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      output_valid <= (output_valid & ~drain_tready) | spare_valid | head_complete;
      spare_valid <= spare_valid ? ~drain_tready : (output_valid & ~drain_tready & head_complete);
    end
  end

  // Port
  assign drain_tdata = output_data;
  assign drain_tvalid = output_valid & ~reset;
  assign drain_tlast = output_last;
  assign transfer = drain_tvalid & drain_tready;

  // Packet state for the sequencer: mid_packet is set from the transfer of a
  // beat without drain_tlast to the transfer of the beat with it. A beat that
  // is only offered, or that waits in the output stage, has not begun its
  // packet, so packet_open follows the transfers alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_sent <= 1'b0;
      mid_packet <= 1'b0;
    end else begin
      last_sent <= transfer & output_last;
      if (transfer) begin
        mid_packet <= ~output_last;
      end
    end
  end

  assign packet_open = mid_packet;

  // Reserve only a free place
  always @(posedge clk) begin
    if (!reset) begin
      assert (!reserve || place_free)
        else $error("drain_path: reserve without a free place");
    end
  end

endmodule
