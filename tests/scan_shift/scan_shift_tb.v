// ----------------------------------------------------------------------------
// scan_shift_tb.v: shift patterns through every stitched scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  reg        clk = 1'b0;
  reg        aclk = 1'b0;
  reg        rst_n = 1'b1;
  reg        aresetn = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  `include "scan_shift_dut.vh"
  `include "scan_shift_chains.vh"

  // Bits shifted into each chain, one per rising edge
  localparam integer DEPTH = 2 * MAX_LENGTH + 64;
  reg     history [0:CHAINS-1][0:DEPTH-1];
  integer edges = 0;
  integer errors = 0;
  integer flop_errors = 0;
  integer checked = 0;
  integer seed = 1;
  real    period_ns = 10.0;
  reg [1023:0] sdf_file;

  // Flop at a chain position holds the bit shifted in position edges ago,
  // inverted at odd positions since every SDFH drives QN
  task automatic check_flop(input integer chain, input integer position, input value, input string name);
    reg expected;
    begin
      expected = history[chain][edges - position] ^ position[0];
      if (value !== expected) begin
        if (flop_errors < 20)
          $display("SCAN FAIL chain %0d position %0d %s holds %b, expected %b", chain, position, name, value, expected);
        flop_errors = flop_errors + 1;
      end
    end
  endtask

  // Both clocks at the shift period, rising together
  always #(period_ns / 2.0) clk = ~clk;
  always #(period_ns / 2.0) aclk = ~aclk;

  task automatic shift(input integer cycles, input integer random_bits);
    integer cycle, chain, expected_index;
    reg bit_in, expected;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          bit_in = random_bits ? $random(seed) : 1'b0;
          scan_in[chain] = bit_in;
          history[chain][edges] = bit_in;
        end
        @(posedge clk);
        edges = edges + 1;
        #(period_ns * 0.75);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          expected_index = edges - chain_length[chain];
          if (expected_index >= 0) begin
            expected = history[chain][expected_index] ^ chain_parity[chain][0];
            checked = checked + 1;
            if (scan_out[chain] !== expected) begin
              if (errors < 20)
                $display("SCAN FAIL chain %0d edge %0d scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
              errors = errors + 1;
            end
          end
        end
      end
    end
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
    $display("scan shift: %0d chains, longest %0d flops, period %0.1f ns", CHAINS, MAX_LENGTH, period_ns);
    #(period_ns * 0.25);

    // Zeros first: every flop then alternates along its chain
    shift(MAX_LENGTH, 0);
    check_flops;

    // Random bits through the whole chain, then flops checked twice more
    shift(MAX_LENGTH + 8, 1);
    check_flops;
    shift(1, 1);
    check_flops;
    shift(1, 1);
    check_flops;

    $display("scan shift: %0d scan_out samples checked, %0d mismatches, %0d flop mismatches", checked, errors, flop_errors);
    if (errors || flop_errors) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(period_ns * (4 * MAX_LENGTH + 1000));
    $display("SCAN FAIL watchdog");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
