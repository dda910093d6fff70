// ----------------------------------------------------------------------------
// kmb_reset_synchronizer.sv: two-flop reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module kmb_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_inverted;
  logic second;

  // Kit flops are instantiated so that the first stage drives the second
  // with no inverter between them. The library flop has only an inverting
  // output, and the two inversions cancel. There is no asynchronous clear:
  // assertion also waits for a clock edge, because the scan flops of the kit
  // have no reset pin.
  DFFHQNx1_ASAP7_75t_R sync_first (
    .CLK (clk),
    .D   (reset_in_n),
    .QN  (first_inverted)
  );

  DFFHQNx1_ASAP7_75t_R sync_second (
    .CLK (clk),
    .D   (first_inverted),
    .QN  (second)
  );

  assign reset_out_n = test_mode ? reset_in_n : second;

endmodule
