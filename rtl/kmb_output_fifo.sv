// ----------------------------------------------------------------------------
// kmb_output_fifo.sv: map beat FIFO on two SRAM pairs
// ----------------------------------------------------------------------------

module kmb_output_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic         in_valid,
  output logic         in_ready,
  output logic         in_ready_next,
  input  logic [246:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [246:0] out_data
);

  localparam int BEAT_WIDTH = 247;
  localparam int PREFETCH   = 3;
  localparam int STAGE      = PREFETCH + 1;

  // ---------------------------------------------------------------------------
  // Macro side
  // ---------------------------------------------------------------------------

  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] stored;
  logic       read_issued_1;
  logic       read_issued_2;

  logic       head_valid;
  logic [1:0] prefetch_count;
  logic [2:0] stage_held;
  logic [2:0] stage_claimed;

  logic       stored_none;
  logic       stored_full;
  logic       read_issue;
  logic       emptying;
  logic       bypass_open;
  logic       bypass;
  logic       write_issue;

  assign stage_held    = 3'(head_valid) + 3'(prefetch_count);
  assign stage_claimed = stage_held + 3'(read_issued_1) + 3'(read_issued_2);
  assign stored_none   = stored == 9'd0;
  assign stored_full   = stored[8];

  // A read is issued only against a stage slot that no earlier read has
  // claimed, because its data lands two cycles later without a stall path.
  assign read_issue  = reset_n && !stored_none && stage_claimed < 3'(STAGE);

  // New beats skip the macros only when nothing older is stored or on its
  // way, which keeps the order. Input is also held while the last stored
  // beats are still being read. Writing then would pin the FIFO at one beat
  // every two cycles for as long as both links stay busy.
  assign emptying    = stored_none && (read_issued_1 || read_issued_2);
  assign bypass_open = stored_none && !read_issued_1 && !read_issued_2 && stage_held < 3'(STAGE);
  assign in_ready    = reset_n && (bypass_open || (!read_issue && !stored_full && !emptying));
  assign bypass      = in_valid && in_ready && bypass_open;

  // Input is certain to be taken in the next cycle while the bypass is open
  // with two stage slots free, because no beat can be stored or read by then
  // and at most one arrives.
  assign in_ready_next = bypass_open && stage_held <= 3'd2;
  assign write_issue = in_valid && in_ready && !bypass_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      read_issued_1 <= 1'b0;
      read_issued_2 <= 1'b0;
    end else begin
      if (write_issue) begin
        write_address <= write_address + 8'd1;
      end
      if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
      stored        <= stored + 9'(write_issue) - 9'(read_issue);
      read_issued_1 <= read_issue;
      read_issued_2 <= read_issued_1;
    end
  end

  // Macro pairs
  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [127:0] low_read;
  logic [127:0] high_read;
  logic [8:0]   high_spare_unused;

  assign macro_enable  = read_issue || write_issue;
  assign macro_address = write_issue ? write_address : read_address;

  kmb_sram_pair low_pair (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (macro_enable),
    .write      (write_issue),
    .address    (macro_address),
    .write_data (in_data[127:0]),
    .read_data  (low_read)
  );

  kmb_sram_pair high_pair (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (macro_enable),
    .write      (write_issue),
    .address    (macro_address),
    .write_data ({9'd0, in_data[246:128]}),
    .read_data  (high_read)
  );

  assign high_spare_unused = high_read[127:119];

  // ---------------------------------------------------------------------------
  // Output stage: head register and three prefetch slots
  // ---------------------------------------------------------------------------

  logic                  arrive;
  logic [BEAT_WIDTH-1:0] arrive_data;
  logic                  head_free;
  logic                  head_load;
  logic                  prefetch_pop;
  logic                  prefetch_push;
  logic [PREFETCH-1:0]   prefetch_read;
  logic [PREFETCH-1:0]   prefetch_write;
  logic [BEAT_WIDTH-1:0] prefetch_data [PREFETCH];
  logic [BEAT_WIDTH-1:0] prefetch_front;
  logic [BEAT_WIDTH-1:0] head_data;

  // At most one beat arrives per cycle, from a landing read or the bypass
  assign arrive      = read_issued_2 || bypass;
  assign arrive_data = read_issued_2 ? {high_read[118:0], low_read} : in_data;

  assign head_free     = !head_valid || out_ready;
  assign prefetch_pop  = head_free && prefetch_count != 2'd0;
  assign head_load     = prefetch_pop || (head_free && arrive);
  assign prefetch_push = arrive && !(head_free && prefetch_count == 2'd0);

  always_comb begin
    prefetch_front = '0;
    for (int slot = 0; slot < PREFETCH; slot++) begin
      prefetch_front |= {BEAT_WIDTH{prefetch_read[slot]}} & prefetch_data[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid     <= 1'b0;
      prefetch_count <= '0;
      prefetch_read  <= PREFETCH'(1);
      prefetch_write <= PREFETCH'(1);
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      prefetch_count <= prefetch_count + 2'(prefetch_push) - 2'(prefetch_pop);
      if (prefetch_pop) begin
        prefetch_read <= {prefetch_read[PREFETCH-2:0], prefetch_read[PREFETCH-1]};
      end
      if (prefetch_push) begin
        prefetch_write <= {prefetch_write[PREFETCH-2:0], prefetch_write[PREFETCH-1]};
      end
    end
  end

  // Data registers on gated clocks, one gate per register
  logic                head_clk;
  logic [PREFETCH-1:0] prefetch_clk;

  kmb_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (prefetch_count != 2'd0) ? prefetch_front : arrive_data;
  end

  for (genvar slot = 0; slot < PREFETCH; slot++) begin : g_prefetch
    kmb_clock_gate prefetch_gate (
      .clk         (clk),
      .enable      (prefetch_push && prefetch_write[slot]),
      .test_enable (test_enable),
      .gated_clk   (prefetch_clk[slot])
    );

    logic [BEAT_WIDTH-1:0] beat;

    always_ff @(posedge prefetch_clk[slot]) begin
      beat <= arrive_data;
    end

    assign prefetch_data[slot] = beat;
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  stage_not_overrun: assert property (@(posedge clk) disable iff (!reset_n) stage_claimed <= 3'(STAGE));
  single_arrival:    assert property (@(posedge clk) disable iff (!reset_n) !(read_issued_2 && bypass));

endmodule
