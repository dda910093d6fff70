// ----------------------------------------------------------------------------
// kmb_reset_xsim_tb.sv: four-state check of kmb outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module kmb_reset_xsim_tb;

  logic         clk  = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         aresetn;
  logic         vox_valid;
  logic         vox_ready;
  logic [127:0] vox_data;
  logic [3:0]   vox_keep;
  logic         vox_last;
  logic         map_valid;
  logic         map_ready;
  logic [255:0] map_data;
  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  kmb dut (.*);

  // clk 943 ps, aclk toggled with every clk rise
  always begin
    #0.472 clk = 1'b1;
    aclk = ~aclk;
    #0.471 clk = 1'b0;
  end

  wire [14:0] control = {vox_ready, map_valid, axil_awready, axil_wready, axil_bvalid,
                         axil_arready, axil_rvalid, scan_out};
  integer errors = 0;
  integer checks = 0;

  task automatic check(input string when);
    checks = checks + 1;
    if ($isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("ERROR %s at %t: vox_ready=%b map_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b scan_out=%b",
                 when, $realtime, vox_ready, map_valid, axil_awready, axil_wready, axil_bvalid,
                 axil_arready, axil_rvalid, scan_out);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    vox_valid    = 1'b0;
    vox_data     = '0;
    vox_keep     = '0;
    vox_last     = 1'b0;
    map_ready    = 1'b1;
    axil_awaddr  = '0;
    axil_awvalid = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    axil_araddr  = '0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
`ifdef SKIP_RESET
    rst_n   = 1'b1;
    aresetn = 1'b1;
`else
    rst_n   = 1'b0;
    aresetn = 1'b0;
`endif

    // both resets held for eight aclk edges, then checked for 64 clk cycles after release
    repeat (8) @(posedge aclk);
    @(negedge clk);
    check("in reset");
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (64) begin
      @(negedge clk);
      check("after reset");
    end

    if (checks == 0 || errors != 0)
      $display("RESET XSIM FAIL: %0d of %0d samples with unknown control outputs", errors, checks);
    else
      $display("RESET XSIM PASS: %0d samples", checks);
    $finish;
  end

endmodule
