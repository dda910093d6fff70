// ----------------------------------------------------------------------------
// kmb_row_pointer.sv: sequential bank reader with its row buffer
// ----------------------------------------------------------------------------

module kmb_row_pointer #(
  parameter int DEPTH = 4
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

  // Only the valid flag, row and column of a record are kept
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      read_record[slot]        = {read_data[32*slot+31], read_data[32*slot +: 19]};
      head_data[32*slot +: 19] = entry_record[0][slot][18:0];
      head_data[32*slot+31]    = entry_record[0][slot][19];
    end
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

endmodule
