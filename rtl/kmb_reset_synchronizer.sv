// ----------------------------------------------------------------------------
// kmb_reset_synchronizer.sv: two-flop reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module kmb_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic sync_first;
  logic sync_second;

  // No asynchronous clear: assertion also waits for a clock edge, because
  // the scan flops of the kit have no reset pin.
  always_ff @(posedge clk) begin
    sync_first  <= reset_in_n;
    sync_second <= sync_first;
  end

  assign reset_out_n = test_mode ? reset_in_n : sync_second;

endmodule
