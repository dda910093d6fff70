// ----------------------------------------------------------------------------
// kmb_plane_bank.sv: plane bank with its port arbiter
// ----------------------------------------------------------------------------

module kmb_plane_bank (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              write_valid,
  input  logic [7:0]        write_address,
  input  logic [127:0]      write_data,
  input  logic [2:0]        read_request,
  input  logic [2:0][7:0]   read_address,
  output logic [2:0]        read_grant,
  output logic              read_valid,
  output logic [1:0]        read_pointer,
  output logic [127:0]      read_data
);

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // The writer always wins, so a bin is never stalled by its readers.
  logic [1:0] last_grant;
  logic [1:0] grant_pointer;
  logic [1:0] candidate;

  always_comb begin
    read_grant    = '0;
    grant_pointer = '0;
    candidate     = '0;
    if (!write_valid) begin
      for (int offset = 3; offset >= 1; offset--) begin
        candidate = (3'(last_grant) + 3'(offset) >= 3'd3) ? 2'(3'(last_grant) + 3'(offset) - 3'd3) : 2'(3'(last_grant) + 3'(offset));
        if (read_request[candidate]) begin
          grant_pointer = candidate;
        end
      end
      read_grant[grant_pointer] = read_request[grant_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant <= 2'd2;
    end else if (|read_grant) begin
      last_grant <= grant_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pair
  // ---------------------------------------------------------------------------

  kmb_sram_pair u_pair (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (write_valid | (|read_grant)),
    .write      (write_valid),
    .address    (write_valid ? write_address : read_address[grant_pointer]),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Read tag, two cycles behind the grant
  // ---------------------------------------------------------------------------

  logic       access_valid;
  logic [1:0] access_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      access_valid <= |read_grant;
      read_valid   <= access_valid;
    end
    access_pointer <= grant_pointer;
    read_pointer   <= access_pointer;
  end

endmodule
