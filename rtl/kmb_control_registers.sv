// ----------------------------------------------------------------------------
// kmb_control_registers.sv: AXI4-Lite registers and core event counters
// ----------------------------------------------------------------------------

module kmb_control_registers (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        areset_n,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  input  logic [2:0]  drop_sort,
  input  logic [2:0]  drop_bin,
  input  logic [2:0]  drop_tile,
  input  logic        tile_sent,
  input  logic        busy
);

  // Register word addresses
  localparam logic [9:0]  ADDRESS_ID         = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL    = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS     = 10'h002;
  localparam logic [9:0]  ADDRESS_DROP_COUNT = 10'h003;
  localparam logic [9:0]  ADDRESS_TILE_COUNT = 10'h004;
  localparam logic [9:0]  ADDRESS_SCRATCH    = 10'h005;

  localparam logic [31:0] IDENTIFIER         = 32'h4B4D_4201;

  // Byte offsets are ignored
  logic [3:0] byte_offset_unused;

  assign byte_offset_unused = {axil_awaddr[1:0], axil_araddr[1:0]};

  // ---------------------------------------------------------------------------
  // AXI handshakes
  // ---------------------------------------------------------------------------

  logic write_ready;
  logic write_response;
  logic read_response;
  logic write_accept;
  logic read_accept;

  assign write_accept = write_ready && axil_awvalid && axil_wvalid;
  assign read_accept  = areset_n && axil_arvalid && !read_response;

  // The write readies come from a flop one cycle after both valids, so no
  // path runs from an AXI4-Lite input pin to an output pin within the 1886 ps
  // budget. A ready is low while the logic behind it is in reset. The two
  // response valids are also low while the aresetn pin is low, from the pin
  // itself, since the synchronized reset falls only at the second aclk edge
  // (AMBA AXI protocol specification, section A3.1.2). The pin reaches only
  // these two output gates, and no register.
  assign axil_awready = areset_n && write_ready;
  assign axil_wready  = areset_n && write_ready;
  assign axil_bvalid  = aresetn && areset_n && write_response;
  assign axil_bresp   = 2'b00;
  assign axil_arready = areset_n && !read_response;
  assign axil_rvalid  = aresetn && areset_n && read_response;
  assign axil_rresp   = 2'b00;

  always_ff @(posedge aclk) begin
    if (!areset_n) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
    end else begin
      write_ready <= axil_awvalid && axil_wvalid && !write_response && !write_ready;
      if (write_accept) begin
        write_response <= 1'b1;
      end else if (axil_bready) begin
        write_response <= 1'b0;
      end
      if (read_accept) begin
        read_response <= 1'b1;
      end else if (axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SCRATCH and clear request
  // ---------------------------------------------------------------------------

  logic [31:0] scratch;
  logic        clear_request;

  always_ff @(posedge aclk) begin
    if (!areset_n) begin
      scratch <= '0;
    end else if (write_accept && axil_awaddr[11:2] == ADDRESS_SCRATCH) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (axil_wstrb[lane]) begin
          scratch[8*lane +: 8] <= axil_wdata[8*lane +: 8];
        end
      end
    end
  end

  // High for exactly one aclk cycle, since the response must be taken
  // before the next write is accepted
  always_ff @(posedge aclk) begin
    if (!areset_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_accept && axil_awaddr[11:2] == ADDRESS_CONTROL && axil_wstrb[0] && axil_wdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Core-domain counters
  // ---------------------------------------------------------------------------

  // The delay flop has no reset. Resetting it under the core reset alone
  // would turn a request that is still high into a second clear.
  logic clear_request_delayed;
  logic core_clear;

  always_ff @(posedge clk) begin
    clear_request_delayed <= clear_request;
  end

  assign core_clear = clear_request && !clear_request_delayed;

  // Drop counter and sticky bits
  logic [2:0]  drop_causes;
  logic [4:0]  drop_total;
  logic        drop_clk;
  logic [31:0] drop_count;
  logic [2:0]  sticky;

  assign drop_causes = {|drop_tile, |drop_bin, |drop_sort};
  assign drop_total  = 5'(drop_sort) + 5'(drop_bin) + 5'(drop_tile);

  kmb_clock_gate drop_gate (
    .clk         (clk),
    .enable      (|drop_causes || core_clear || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!reset_n) begin
      drop_count <= '0;
      sticky     <= '0;
    end else if (core_clear) begin
      drop_count <= 32'(drop_total);
      sticky     <= drop_causes;
    end else begin
      drop_count <= drop_count + 32'(drop_total);
      sticky     <= sticky | drop_causes;
    end
  end

  // Tile counter
  logic        tile_clk;
  logic [31:0] tile_count;

  kmb_clock_gate tile_gate (
    .clk         (clk),
    .enable      (tile_sent || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (!reset_n) begin
      tile_count <= '0;
    end else begin
      tile_count <= tile_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Core-domain fields are sampled straight from their clk flops, a path
  // timed over one core period. They read zero while the core is in reset.
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {23'd0, !reset_n, 3'd0, busy && reset_n, 1'b0, sticky & {3{reset_n}}};

  always_comb begin
    case (axil_araddr[11:2])
      ADDRESS_ID:         read_value = IDENTIFIER;
      ADDRESS_STATUS:     read_value = status;
      ADDRESS_DROP_COUNT: read_value = drop_count & {32{reset_n}};
      ADDRESS_TILE_COUNT: read_value = tile_count & {32{reset_n}};
      ADDRESS_SCRATCH:    read_value = scratch;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (read_accept) begin
      axil_rdata <= read_value;
    end
  end

endmodule
