// ----------------------------------------------------------------------------
// kmb_row_pointer.sv: sequential bank reader with its row buffer
// ----------------------------------------------------------------------------

module kmb_row_pointer #(
  parameter int DEPTH      = 4,
  parameter bit CLASSIFY   = 1,
  parameter int ROW_OFFSET = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  // Move to the next output bin: the new sequence number, base index, limit
  // row and start word take effect, and the buffered words stay
  input  logic         start,
  input  logic         flush,
  input  logic [1:0]   start_sequence,
  input  logic [15:0]  start_base,
  input  logic [7:0]   start_limit,
  input  logic [11:0]  start_limit_column,
  input  logic         start_vacant,
  input  logic [7:0]   start_word,
  input  logic         present,
  input  logic         hold,
  input  logic [3:0]   live_sequence,
  input  logic [8:0]   bank_count_next,
  input  logic         start_words,
  input  logic         bank_closed,
  input  logic         jump_valid,
  input  logic [8:0]   jump_word,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  // The center pointer keeps no row relation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   target_row,
  input  logic [6:0]   target_row_next,
  input  logic         target_load,
  input  logic [1:0]   window_sequence,
  input  logic [1:0]   window_sequence_next,
  input  logic         window_same,
  input  logic         window_ahead,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_valid,
  output logic         head_present,
  output logic [1:0]   head_sequence,
  output logic [127:0] head_data,
  output logic [15:0]  head_index,
  output logic         ended,
  output logic         done,
  output logic         idle,
  input  logic         pop
);

  logic [8:0]                    address;
  logic [1:0]                    sequence_number;
  logic [15:0]                   base;
  logic [7:0]                    limit;
  logic [11:0]                   limit_column;
  logic                          limit_reached;
  logic [2:0]                    in_flight;
  logic [2:0]                    reserved;
  logic                          words_left;
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][1:0]         entry_sequence;
  logic [DEPTH-1:0][15:0]        entry_index;
  logic [DEPTH-1:0][3:0][19:0]   entry_record;
  logic [3:0][19:0]              read_record;
  logic                          shown;
  logic                          stale;
  logic                          buffer_pop;
  logic                          landed_valid;
  logic [3:0][19:0]              landed_record;

  // Only the valid flag, row and column of a record are kept. Bit 19 of a
  // head slot flags a record in the target row, and bit 20 of the word a
  // record above it.
  logic [3:0] head_equal;
  logic       head_above;

  logic [79:0] head_record;

  assign head_record = entry_record[0];

  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      read_record[slot]        = {read_data[32*slot+31], read_data[32*slot +: 19]};
      head_data[32*slot +: 19] = head_record[20*slot +: 19];
      head_data[32*slot+19]    = head_equal[slot];
      head_data[32*slot+31]    = head_record[20*slot+19];
    end
    head_data[20] = head_above;
  end

  // The lanes see the head only while it belongs to the window's output
  // bin. A word of an output bin that has completed is stale and leaves the
  // buffer, one per cycle.
  assign head_present  = entry_valid[0];
  assign head_sequence = entry_sequence[0];
  assign head_index    = entry_index[0];
  assign head_valid    = shown;
  assign stale         = entry_valid[0] && !live_sequence[entry_sequence[0]];
  assign buffer_pop    = pop || stale;
  assign read_request  = present && !hold && (reserved < 3'(DEPTH)) && words_left && !limit_reached;
  assign read_address  = address[7:0];
  assign idle          = (in_flight == 3'd0);
  // No word of this output bin is left to read
  assign done          = !present || limit_reached || (bank_closed && !words_left);
  // No word of the window's output bin will reach the head
  assign ended         = !shown && (window_ahead || (window_same && present && bank_closed && !words_left &&
                                                     (in_flight == 3'd0) && !entry_valid[0]));

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  logic       granted;
  logic [8:0] address_next;
  logic [8:0] address_stay;
  logic [8:0] address_step;
  logic       jump_over;
  logic       jump_over_next;

  assign granted = read_request && read_grant;

  // A jump moves the next read to the first word of the target row, when
  // that word lies ahead. Both outcomes of the grant are compared ahead of
  // it.
  assign jump_over      = jump_valid && jump_word > address;
  assign jump_over_next = jump_valid && jump_word > address + 9'd1;

  assign address_stay = jump_over ? jump_word : address;
  assign address_step = jump_over_next ? jump_word : address + 9'd1;
  assign address_next = granted ? address_step : address_stay;

  // The request is formed from registers only, because its grant returns
  // from the bank in the same cycle. Words buffered or in flight are counted
  // in reserved, and words_left is the compare of the next address with the
  // bank's next word count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address         <= '0;
      in_flight       <= '0;
      reserved        <= '0;
      words_left      <= 1'b0;
      sequence_number <= '0;
      limit_reached   <= 1'b0;
    end else begin
      in_flight <= in_flight + 3'(granted) - 3'(read_valid);
      if (start) begin
        address         <= {1'b0, start_word};
        reserved        <= flush ? 3'd0 : reserved + 3'(granted) - 3'(buffer_pop);
        words_left      <= start_words;
        sequence_number <= start_sequence;
        limit_reached   <= start_vacant;
      end else begin
        reserved      <= reserved + 3'(granted) - 3'(buffer_pop);
        words_left    <= granted ? (address_step < bank_count_next) : (address_stay < bank_count_next);
        address       <= address_next;
        limit_reached <= limit_reached || (landed_valid && beyond_limit(landed_record, limit, limit_column));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base         <= start_base;
      limit        <= start_limit;
      limit_column <= start_limit_column;
    end
  end

  // The limit is compared with a word a cycle after it lands, since the
  // word arrives late from the macro. A switch waits for nothing in flight,
  // so the word compared always belongs to the current output bin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= read_valid;
    end
    if (read_valid) begin
      landed_record <= read_record;
    end
  end

  // A read returns two cycles after its grant, so the index of the word
  // follows the grant through two registers
  logic [1:0][15:0] flight_index;

  always_ff @(posedge clk) begin
    flight_index[0] <= base + {5'd0, address[7:0], 2'b00};
    flight_index[1] <= flight_index[0];
  end

  // ---------------------------------------------------------------------------
  // Row buffer
  // ---------------------------------------------------------------------------

  // Entries shift toward the head on a pop, and a returning word lands in
  // the first entry left free.
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] land;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      shifted_valid[entry] = buffer_pop ? ((entry + 1 < DEPTH) ? entry_valid[(entry + 1) % DEPTH] : 1'b0) : entry_valid[entry];
      land[entry]          = read_valid && !shifted_valid[entry] && (entry == 0 || shifted_valid[(entry + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || (start && flush)) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | land;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (land[entry]) begin
        entry_sequence[entry] <= sequence_number;
        entry_index[entry]    <= flight_index[1];
      end else if (buffer_pop && entry + 1 < DEPTH) begin
        entry_sequence[entry] <= entry_sequence[(entry + 1) % DEPTH];
        entry_index[entry]    <= entry_index[(entry + 1) % DEPTH];
      end
    end
  end

  // The head is shown to the lanes when it belongs to the window's output
  // bin. The flag is registered with the sequence number of the next head
  // and of the next window, and the pop and the window load select last.
  logic [1:0] sequence_stay;
  logic [1:0] sequence_pop;
  logic       valid_stay;
  logic       valid_pop;

  always_comb begin
    valid_stay    = entry_valid[0] || read_valid;
    sequence_stay = entry_valid[0] ? entry_sequence[0] : sequence_number;
    valid_pop     = (DEPTH > 1 && entry_valid[1 % DEPTH]) || read_valid;
    sequence_pop  = (DEPTH > 1 && entry_valid[1 % DEPTH]) ? entry_sequence[1 % DEPTH] : sequence_number;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || (start && flush)) begin
      shown <= 1'b0;
    end else if (buffer_pop) begin
      shown <= valid_pop && sequence_pop == (target_load ? window_sequence_next : window_sequence);
    end else begin
      shown <= valid_stay && sequence_stay == (target_load ? window_sequence_next : window_sequence);
    end
  end

  generate
    if (CLASSIFY) begin : g_shift
      always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (land[entry]) begin
            entry_record[entry] <= read_record;
          end else if (buffer_pop && entry + 1 < DEPTH) begin
            entry_record[entry] <= entry_record[(entry + 1) % DEPTH];
          end
        end
      end
    end else begin : g_late_pop
      // The center pointer's pop follows the window advance, the latest
      // signal of the lane step, and drives all 320 record bits. Both
      // outcomes are formed ahead of it and kept apart, so that the pop
      // selects last, behind its own buffer tree.
      (* keep *) logic [DEPTH-1:0][79:0] record_stay;
      (* keep *) logic [DEPTH-1:0][79:0] record_pop;

      always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          record_stay[entry] = (read_valid && !entry_valid[entry] && (entry == 0 || entry_valid[(entry + DEPTH - 1) % DEPTH])) ?
                               read_record : entry_record[entry];
          if (entry + 1 < DEPTH) begin
            record_pop[entry] = (read_valid && !entry_valid[(entry + 1) % DEPTH] &&
                                 (entry == 0 || entry_valid[entry])) ? read_record : entry_record[(entry + 1) % DEPTH];
          end else begin
            record_pop[entry] = (read_valid && entry_valid[entry]) ? read_record : entry_record[entry];
          end
        end
      end

      always_ff @(posedge clk) begin
        entry_record <= buffer_pop ? record_pop : record_stay;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Row relation of the head
  // ---------------------------------------------------------------------------

  // The relation of the next head to the next target row is registered, so
  // that the lane step compares columns only. Each word that can become the
  // head is compared with the current and the next target row, and the pop
  // and then the window load, the latest signals, pick the result.
  generate
    if (CLASSIFY) begin : g_classify
      logic [1:0][3:0] read_equal;
      logic [1:0][3:0] read_greater;
      logic [1:0][4:0] first_relation;
      logic [1:0][4:0] second_relation;
      logic [1:0][4:0] stored_relation;
      logic            read_used;

      // The word from the bank arrives last. Its relation is built apart
      // from the stored ones and enters only the final select, so that
      // synthesis cannot fold the row compares into the select.
      (* keep *) logic [1:0][4:0] read_relation;
      (* keep *) logic [1:0]      read_pick;
      (* keep *) logic [4:0]      stored_pick;

      logic [1:0][6:0] window_target;
      logic [3:0]      read_present;

      assign window_target[0] = target_row;
      assign window_target[1] = target_row_next;

      for (genvar window = 0; window < 2; window++) begin : g_window
        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
          kmb_row_compare u_compare (
            .row     (read_record[slot][18:12]),
            .target  (window_target[window]),
            .equal   (read_equal[window][slot]),
            .greater (read_greater[window][slot])
          );
        end
      end

      for (genvar slot = 0; slot < 4; slot++) begin : g_present
        assign read_present[slot] = read_record[slot][19];
      end

      for (genvar window = 0; window < 2; window++) begin : g_relation
        assign read_relation[window] = {|(read_present & read_greater[window]), read_present & read_equal[window]};
      end

      always_comb begin
        first_relation[0]  = {head_above, head_equal};
        first_relation[1]  = relate_stored(entry_record[0], target_row_next);
        second_relation[0] = relate_stored(entry_record[1], target_row);
        second_relation[1] = relate_stored(entry_record[1], target_row_next);
        for (int window = 0; window < 2; window++) begin
          stored_relation[window] = buffer_pop ? second_relation[window] : first_relation[window];
        end
        read_used    = buffer_pop ? !entry_valid[1] : !entry_valid[0];
        read_pick[0] = read_used && !target_load;
        read_pick[1] = read_used && target_load;
        stored_pick  = read_used ? 5'd0 : stored_relation[target_load];
      end

      always_ff @(posedge clk) begin
        {head_above, head_equal} <= ({5{read_pick[0]}} & read_relation[0]) |
                                    ({5{read_pick[1]}} & read_relation[1]) | stored_pick;
      end
    end else begin : g_plain
      assign head_equal = '0;
      assign head_above = 1'b0;
    end
  endgenerate

  // Valid records of a bin are in key order, so only the last one can sit
  // above the target row.
  function automatic logic [4:0] relate_stored(input logic [79:0] records, input logic [6:0] row);
    logic [4:0] result;
    logic [6:0] last_row;
    last_row = records[18:12];
    for (int slot = 0; slot < 4; slot++) begin
      result[slot] = records[20*slot+19] && records[20*slot+12 +: 7] == row;
      if (records[20*slot+19]) begin
        last_row = records[20*slot+12 +: 7];
      end
    end
    result[4] = (|{records[79], records[59], records[39], records[19]}) && last_row > row;
    return result;
  endfunction

  // A pointer needs no word after the first one that holds a record beyond
  // the output bin's last voxel moved by its row offset, since that word
  // already ends the last window. Records are in key order, so the last
  // kept record of the word decides. The limit row is the last row plus
  // one, and the compare adds one minus the offset to the record's row, so
  // that both sides stay positive.
  function automatic logic beyond_limit(input logic [79:0] records, input logic [7:0] last_row,
                                        input logic [11:0] last_column);
    logic        kept;
    logic [7:0]  row;
    logic [11:0] column;
    kept   = 1'b0;
    row    = '0;
    column = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (records[20*slot+19]) begin
        kept   = 1'b1;
        row    = {1'b0, records[20*slot+12 +: 7]} + 8'(1 - ROW_OFFSET);
        column = records[20*slot +: 12];
      end
    end
    return kept && (row > last_row || (row == last_row && column > last_column));
  endfunction

endmodule
