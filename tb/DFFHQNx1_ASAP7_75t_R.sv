// ----------------------------------------------------------------------------
// DFFHQNx1_ASAP7_75t_R.sv: simulation model of the kit's plain flop
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule
