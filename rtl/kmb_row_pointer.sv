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

  logic                     present;
  logic [8:0]               address;
  logic [2:0]               in_flight;
  logic [15:0]              capture_index;
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0][127:0]  entry_data;
  logic [DEPTH-1:0][15:0]   entry_index;
  logic [2:0]               occupancy;

  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupancy = occupancy + 3'(entry_valid[entry]);
    end
  end

  assign head_valid   = entry_valid[0];
  assign head_data    = entry_data[0];
  assign head_index   = entry_index[0];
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

  always_ff @(posedge clk) begin
    if (start) begin
      capture_index <= start_base;
    end else if (read_valid) begin
      capture_index <= capture_index + 16'd4;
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
        entry_data[entry]  <= read_data;
        entry_index[entry] <= capture_index;
      end else if (pop && entry + 1 < DEPTH) begin
        entry_data[entry]  <= entry_data[(entry + 1) % DEPTH];
        entry_index[entry] <= entry_index[(entry + 1) % DEPTH];
      end
    end
  end

endmodule
