// Bank mapping of consecutive words

module bank_map #(
  parameter int BANKS = 8,
  parameter int WORDS = 4
) (
  input  logic [4:0] column,
  input  logic [3:0] skew,
  input  logic [7:0] row_address,
  output logic [WORDS-1:0][BANKS-1:0] word_mask,
  output logic [BANKS-1:0] hit,
  output logic [BANKS-1:0][7:0] address,
  output logic [BANKS-1:0][1:0] word_index,
  output logic first_odd
);

  localparam logic [4:0] BANK_COUNT = 5'(BANKS);
  localparam logic [5:0] COLUMN_COUNT = 6'(2 * BANKS);

  logic [4:0] column_in_bank;
  logic [4:0] first_sum;
  logic [3:0] first_bank;
  logic [7:0] row_address_high;
  logic [WORDS-1:0] high;

  // Find the first word's bank
  assign column_in_bank = (column >= BANK_COUNT) ? column - BANK_COUNT : column;
  assign first_sum = column_in_bank + 5'(skew);
  assign first_bank = (first_sum >= BANK_COUNT) ? 4'(first_sum - BANK_COUNT) : 4'(first_sum);
  assign first_odd = first_bank[0];
  assign row_address_high = row_address + 8'd1;

  // Place each word
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic [4:0] bank_sum;
    logic [3:0] bank;
    logic [5:0] column_sum;
    logic [5:0] word_column;

    assign bank_sum = 5'(first_bank) + 5'(i);
    assign bank = (bank_sum >= BANK_COUNT) ? 4'(bank_sum - BANK_COUNT) : 4'(bank_sum);
    assign column_sum = 6'(column) + 6'(i);
    assign word_column = (column_sum >= COLUMN_COUNT) ? column_sum - COLUMN_COUNT : column_sum;
    assign high[i] = word_column >= 6'(BANKS);

    for (genvar p = 0; p < BANKS; p++) begin : g_bank
      assign word_mask[i][p] = bank == 4'(p);
    end
  end

  // Gather the words by bank
  always_comb begin
    hit = '0;
    address = '0;
    word_index = '0;
    for (int p = 0; p < BANKS; p++) begin
      for (int i = 0; i < WORDS; i++) begin
        hit[p] = hit[p] | word_mask[i][p];
        address[p] = address[p] | ({8{word_mask[i][p]}} & (high[i] ? row_address_high : row_address));
        word_index[p] = word_index[p] | ({2{word_mask[i][p]}} & 2'(i));
      end
    end
  end

endmodule
