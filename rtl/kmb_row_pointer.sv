// ----------------------------------------------------------------------------
// kmb_row_pointer.sv: sequential bank reader with its row buffer
// ----------------------------------------------------------------------------

module kmb_row_pointer #(
  parameter int DEPTH    = 4,
  parameter bit CLASSIFY = 1
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  input  logic         start_present,
  input  logic [15:0]  start_base,
  input  logic         hold,
  input  logic [8:0]   bank_count,
  input  logic         bank_closed,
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [15:0]  head_index,
  output logic         ended,
  output logic         absent,
  output logic         idle,
  input  logic         pop
);

  logic                          present;
  logic [8:0]                    address;
  logic [2:0]                    in_flight;
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][3:0][19:0]   entry_record;
  logic [3:0][19:0]              read_record;
  logic [2:0]                    occupancy;

  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupancy = occupancy + 3'(entry_valid[entry]);
    end
  end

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

  assign head_valid   = entry_valid[0];
  assign read_request = present && !hold && (occupancy + in_flight < 3'(DEPTH)) && (address < bank_count);
  assign read_address = address[7:0];
  assign ended        = present && bank_closed && (address == bank_count) && (in_flight == 3'd0) && !head_valid;
  assign absent       = !present;
  assign idle         = (in_flight == 3'd0);

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  logic granted;

  assign granted = read_request && read_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present   <= 1'b0;
      address   <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(granted) - 3'(read_valid);
      if (start) begin
        present <= start_present;
        address <= '0;
      end else if (granted) begin
        address <= address + 9'd1;
      end
    end
  end

  // Words leave in order, four records apart
  always_ff @(posedge clk) begin
    if (start) begin
      head_index <= start_base;
    end else if (pop) begin
      head_index <= head_index + 16'd4;
    end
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
      shifted_valid[entry] = pop ? ((entry + 1 < DEPTH) ? entry_valid[(entry + 1) % DEPTH] : 1'b0) : entry_valid[entry];
      land[entry]          = read_valid && !shifted_valid[entry] && (entry == 0 || shifted_valid[(entry + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | land;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (land[entry]) begin
        entry_record[entry] <= read_record;
      end else if (pop && entry + 1 < DEPTH) begin
        entry_record[entry] <= entry_record[(entry + 1) % DEPTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row relation of the head
  // ---------------------------------------------------------------------------

  // The relation of the next head to the next target row is registered, so
  // that the lane step compares columns only. Each word that can become the
  // head is compared with the current and the next target row, and the pop
  // and then the window load, the latest signals, pick the result.
  generate
    if (CLASSIFY) begin : g_classify
      logic [1:0][4:0] first_relation;
      logic [1:0][4:0] second_relation;
      logic [1:0][4:0] read_relation;
      logic [1:0][4:0] stay_relation;
      logic [1:0][4:0] pop_relation;
      logic [1:0][4:0] relation_next;

      always_comb begin
        first_relation[0]  = {head_above, head_equal};
        first_relation[1]  = relate_stored(entry_record[0], target_row_next);
        second_relation[0] = relate_stored(entry_record[1], target_row);
        second_relation[1] = relate_stored(entry_record[1], target_row_next);
        read_relation[0]   = relate_read(read_record, target_row);
        read_relation[1]   = relate_read(read_record, target_row_next);
        for (int window = 0; window < 2; window++) begin
          stay_relation[window]  = entry_valid[0] ? first_relation[window] : read_relation[window];
          pop_relation[window]   = entry_valid[1] ? second_relation[window] : read_relation[window];
          relation_next[window]  = pop ? pop_relation[window] : stay_relation[window];
        end
      end

      always_ff @(posedge clk) begin
        {head_above, head_equal} <= relation_next[target_load];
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
    result[4] = (|{records[79], records[59], records[39], records[19]}) && is_greater(12'(last_row), 12'(row));
    return result;
  endfunction

  // A word from the bank arrives late, so every slot is compared at once
  function automatic logic [4:0] relate_read(input logic [79:0] records, input logic [6:0] row);
    logic [4:0] result;
    result[4] = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      result[slot] = records[20*slot+19] && records[20*slot+12 +: 7] == row;
      result[4]    = result[4] || (records[20*slot+19] && is_greater(12'(records[20*slot+12 +: 7]), 12'(row)));
    end
    return result;
  endfunction

  // Magnitude compare written out as a flat sum of products, because the
  // mapped carry chain is slow
  function automatic logic is_greater(input logic [11:0] left, input logic [11:0] right);
    logic [11:0] same;
    logic        higher_same;
    logic        result;
    same   = ~(left ^ right);
    result = 1'b0;
    for (int position = 0; position < 12; position++) begin
      higher_same = 1'b1;
      for (int upper = position + 1; upper < 12; upper++) begin
        higher_same = higher_same && same[upper];
      end
      result = result || (left[position] && !right[position] && higher_same);
    end
    return result;
  endfunction

endmodule
