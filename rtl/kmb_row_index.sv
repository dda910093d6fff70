// ----------------------------------------------------------------------------
// kmb_row_index.sv: where the rows of each plane bank start
// ----------------------------------------------------------------------------

// The index is built from the bank write port. Kept records of a bin are in
// key order, so a word whose last kept row lies above every row written
// before starts all the rows in between. Such a word gives one entry, its
// last kept row and its address, and each bank keeps the first ENTRIES of
// them. The first word of row t is the word of the first entry whose row is
// t or higher. Past the last entry of a full list a row starts at that
// entry's word at the earliest, and a row above every row written so far
// starts at the bank's word count at the earliest, since every word written
// holds lower rows only. The pointers use the index to pass rows below their
// target without reading them. Each bank also keeps its count of kept records
// and its first column, from which a neighbor pointer finds the first word of
// its target row that the output bin's first window can pair with.
module kmb_row_index #(
  parameter int ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [3:0]            bank_allocated,
  input  logic                  write_valid,
  input  logic [1:0]            write_bank,
  input  logic [7:0]            write_address,
  input  logic [127:0]          write_data,
  input  logic [3:0][8:0]       bank_count,
  // Output row r of the lookup, which reads rows r - 1, r and r + 1
  input  logic [6:0]            lookup_row,
  output logic [3:0][2:0]       lookup_valid,
  output logic [3:0][2:0][8:0]  lookup_word,
  output logic [3:0]            bank_rows,
  output logic [3:0][6:0]       bank_first_row,
  output logic [3:0][6:0]       bank_last_row,
  output logic [3:0][11:0]      bank_last_column,
  output logic [3:0][11:0]      bank_first_column,
  output logic [3:0][10:0]      bank_kept
);

  logic [3:0][ENTRIES-1:0]      entry_valid;
  logic [3:0][ENTRIES-1:0][6:0] entry_row;
  logic [3:0][ENTRIES-1:0][7:0] entry_word;

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------

  logic        word_kept;
  logic [2:0]  word_kept_count;
  logic [6:0]  word_first_row;
  logic [11:0] word_first_column;
  logic [6:0]  word_last_row;
  logic [11:0] word_last_column;

  always_comb begin
    word_kept        = 1'b0;
    word_kept_count  = '0;
    word_last_row    = '0;
    word_last_column = '0;
    for (int slot = 0; slot < 4; slot++) begin
      word_kept_count = word_kept_count + 3'(write_data[32*slot+31]);
      if (write_data[32*slot+31]) begin
        word_kept        = 1'b1;
        word_last_row    = write_data[32*slot+12 +: 7];
        word_last_column = write_data[32*slot +: 12];
      end
    end
    word_first_row    = write_data[3*32+12 +: 7];
    word_first_column = write_data[3*32 +: 12];
    for (int slot = 2; slot >= 0; slot--) begin
      if (write_data[32*slot+31]) begin
        word_first_row    = write_data[32*slot+12 +: 7];
        word_first_column = write_data[32*slot +: 12];
      end
    end
  end

  // A word adds rows when its last kept row lies above every row so far. It
  // takes the first free entry, since valid entries form a prefix.
  logic [3:0]              adds_rows;
  logic [3:0][ENTRIES-1:0] free_first;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign adds_rows[bank] = write_valid && write_bank == 2'(bank) && word_kept &&
                             (!bank_rows[bank] || word_last_row > bank_last_row[bank]);

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      if (entry == 0) begin : g_head
        assign free_first[bank][entry] = !entry_valid[bank][entry];
      end else begin : g_rest
        assign free_first[bank][entry] = !entry_valid[bank][entry] && entry_valid[bank][entry-1];
      end

      always_ff @(posedge clk) begin
        if (adds_rows[bank] && free_first[bank][entry]) begin
          entry_row[bank][entry]  <= word_last_row;
          entry_word[bank][entry] <= write_address;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || !bank_allocated[bank]) begin
        bank_rows[bank]     <= 1'b0;
        bank_last_row[bank] <= '0;
        entry_valid[bank]   <= '0;
      end else if (adds_rows[bank]) begin
        bank_rows[bank]     <= 1'b1;
        bank_last_row[bank] <= word_last_row;
        entry_valid[bank]   <= entry_valid[bank] | free_first[bank];
      end
    end

    // The first kept record of a bin is its first row and the column of
    // its first window
    always_ff @(posedge clk) begin
      if (!reset_n || !bank_allocated[bank]) begin
        bank_first_row[bank]    <= '0;
        bank_first_column[bank] <= '0;
      end else if (adds_rows[bank] && !bank_rows[bank]) begin
        bank_first_row[bank]    <= word_first_row;
        bank_first_column[bank] <= word_first_column;
      end
    end

    // The last kept record of a bin is its last voxel
    always_ff @(posedge clk) begin
      if (!reset_n || !bank_allocated[bank]) begin
        bank_last_column[bank] <= '0;
      end else if (write_valid && write_bank == 2'(bank) && word_kept) begin
        bank_last_column[bank] <= word_last_column;
      end
    end

    // Kept records written so far, dropped slots not counted
    always_ff @(posedge clk) begin
      if (!reset_n || !bank_allocated[bank]) begin
        bank_kept[bank] <= '0;
      end else if (write_valid && write_bank == 2'(bank)) begin
        bank_kept[bank] <= bank_kept[bank] + 11'(word_kept_count);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  logic [2:0][8:0] read_row;

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      read_row[offset] = {2'b00, lookup_row} + 9'(offset) - 9'd1;
    end
  end

  // Entry rows rise with the entry, so the entries at or above a row form a
  // suffix of the valid prefix, and its first entry is found without a
  // priority chain. Past the last entry of a full list a row starts at that
  // entry's word at the earliest.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar offset = 0; offset < 3; offset++) begin : g_offset
      logic [6:0]         row;
      logic [ENTRIES-1:0] at_or_above;
      logic [ENTRIES-1:0] first;
      logic [7:0]         first_word;

      assign row = read_row[offset][6:0];

      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        assign at_or_above[entry] = entry_valid[bank][entry] && entry_row[bank][entry] >= row;
        if (entry == 0) begin : g_head
          assign first[entry] = at_or_above[entry];
        end else begin : g_rest
          assign first[entry] = at_or_above[entry] && !at_or_above[entry-1];
        end
      end

      always_comb begin
        first_word = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          first_word = first_word | ({8{first[entry]}} & entry_word[bank][entry]);
        end
      end

      assign lookup_valid[bank][offset] = read_row[offset] <= 9'd127;
      assign lookup_word[bank][offset]  = (|at_or_above) ? {1'b0, first_word} :
                                          (bank_rows[bank] && row <= bank_last_row[bank]) ?
                                          {1'b0, entry_word[bank][ENTRIES-1]} : bank_count[bank];
    end
  end

endmodule
