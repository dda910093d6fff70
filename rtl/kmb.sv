// ----------------------------------------------------------------------------
// kmb.sv: Sibillini-KMB kernel-map builder top level
// ----------------------------------------------------------------------------

module kmb #(
  parameter int MATCH_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [127:0] vox_data,
  input  logic [3:0]   vox_keep,
  input  logic         vox_last,
  output logic         map_valid,
  input  logic         map_ready,
  output logic [255:0] map_data,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic axi_reset_n;

  kmb_reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  kmb_reset_synchronizer u_axi_reset (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Input writer
  // ---------------------------------------------------------------------------

  logic              writer_ready;
  logic              tile_sent;
  logic              busy;
  logic              write_valid;
  logic [1:0]        write_bank;
  logic [7:0]        write_address;
  logic [127:0]      write_data;
  logic [3:0]        bank_allocated;
  logic [3:0][7:0]   bank_tag;
  logic [3:0]        bank_parity;
  logic [3:0]        bank_closed;
  logic [3:0][8:0]   bank_count;
  logic [3:0][15:0]  bank_base;
  logic [3:0]        bank_release;
  logic              writer_tile_closed;
  logic              frontier_valid;
  logic [7:0]        frontier_bin;
  logic [2:0]        drop_sort;
  logic [2:0]        drop_bin;
  logic [2:0]        drop_tile;

  kmb_input_writer u_writer (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .vox_valid      (vox_valid),
    .vox_ready      (writer_ready),
    .vox_data       (vox_data),
    .vox_keep       (vox_keep),
    .vox_last       (vox_last),
    .tile_sent      (tile_sent),
    .busy           (busy),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .bank_allocated (bank_allocated),
    .bank_tag       (bank_tag),
    .bank_parity    (bank_parity),
    .bank_closed    (bank_closed),
    .bank_count     (bank_count),
    .bank_base      (bank_base),
    .bank_release   (bank_release),
    .tile_closed    (writer_tile_closed),
    .frontier_valid (frontier_valid),
    .frontier_bin   (frontier_bin),
    .drop_sort      (drop_sort),
    .drop_bin       (drop_bin),
    .drop_tile      (drop_tile)
  );

  assign vox_ready = writer_ready & core_reset_n;

  // ---------------------------------------------------------------------------
  // Plane banks
  // ---------------------------------------------------------------------------

  logic [3:0][2:0]      read_request;
  logic [3:0][2:0][7:0] read_address;
  logic [3:0][2:0]      read_grant;
  logic [3:0]           read_valid;
  logic [3:0][1:0]      read_pointer;
  logic [3:0][127:0]    read_data;

  generate
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      kmb_plane_bank u_bank (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .write_valid   (write_valid && write_bank == 2'(bank)),
        .write_address (write_address),
        .write_data    (write_data),
        .read_request  (read_request[bank]),
        .read_address  (read_address[bank]),
        .read_grant    (read_grant[bank]),
        .read_valid    (read_valid[bank]),
        .read_pointer  (read_pointer[bank]),
        .read_data     (read_data[bank])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Row pointers and comparator lanes
  // ---------------------------------------------------------------------------

  logic [2:0]              window_valid;
  logic [2:0]              window_first;
  logic [2:0][2:0][7:0]    window_target;
  logic [2:0][3:0]         window_slot_valid;
  logic [2:0][3:0][11:0]   window_column;
  logic [2:0][3:0][15:0]   window_index;
  logic [2:0][2:0][11:0]   window_last_column;
  logic [2:0][15:0]        window_last_index;
  logic [4:0]              advance_valid;
  logic [4:0]              window_advance;
  logic [8:0]              source_valid;
  logic [8:0][127:0]       source_data;
  logic [8:0][15:0]        source_index;
  logic [8:0]              source_ended;
  logic [8:0]              source_absent;
  logic [8:0]              source_pop;
  logic                    array_idle;
  logic                    tile_end;
  logic                    tile_end_done;

  kmb_row_pointers u_pointers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .bank_allocated     (bank_allocated),
    .bank_tag           (bank_tag),
    .bank_parity        (bank_parity),
    .bank_closed        (bank_closed),
    .bank_count         (bank_count),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (write_data),
    .bank_base          (bank_base),
    .bank_release       (bank_release),
    .writer_tile_closed (writer_tile_closed),
    .frontier_valid     (frontier_valid),
    .frontier_bin       (frontier_bin),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_valid         (read_valid),
    .read_pointer       (read_pointer),
    .read_data          (read_data),
    .window_valid       (window_valid),
    .window_first       (window_first),
    .window_target      (window_target),
    .window_slot_valid  (window_slot_valid),
    .window_column      (window_column),
    .window_index       (window_index),
    .window_last_column (window_last_column),
    .window_last_index  (window_last_index),
    .advance_valid      (advance_valid),
    .window_advance     (window_advance),
    .source_valid       (source_valid),
    .source_data        (source_data),
    .source_index       (source_index),
    .source_ended       (source_ended),
    .source_absent      (source_absent),
    .source_pop         (source_pop),
    .array_idle         (array_idle),
    .tile_end           (tile_end),
    .tile_end_done      (tile_end_done)
  );

  logic [8:0][3:0]   push_valid;
  logic [8:0][159:0] push_entry;
  logic [8:0][4:0]   room;

  kmb_comparator_array u_comparators (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .window_valid       (window_valid),
    .window_first       (window_first),
    .window_target      (window_target),
    .window_slot_valid  (window_slot_valid),
    .window_column      (window_column),
    .window_index       (window_index),
    .window_last_column (window_last_column),
    .window_last_index  (window_last_index),
    .advance_valid      (advance_valid),
    .window_advance     (window_advance),
    .source_valid       (source_valid),
    .source_data        (source_data),
    .source_index       (source_index),
    .source_ended       (source_ended),
    .source_absent      (source_absent),
    .source_pop         (source_pop),
    .push_valid         (push_valid),
    .push_entry         (push_entry),
    .room               (room),
    .idle               (array_idle)
  );

  // ---------------------------------------------------------------------------
  // Match queues
  // ---------------------------------------------------------------------------

  logic [44:0]   queue_count;
  logic [1439:0] queue_head;
  logic [26:0]   queue_pop;
  logic [44:0]   queue_pop_following;
  logic          pop_certain;

  // Offset codes of each lane, and of each queue with its hosted lanes. The
  // center lane finds no pair in its own column.
  function automatic logic [31:0] lane_codes(input int block, input int row);
    lane_codes = '0;
    for (int offset = 0; offset < 3; offset++) begin
      if (block != 1 || row != 1 || offset != 1) begin
        lane_codes[9*block + 3*row + offset] = 1'b1;
      end
    end
  endfunction

  function automatic logic [31:0] queue_codes(input int queue);
    if (queue / 3 == 1) begin
      return lane_codes(1, queue % 3);
    end
    return lane_codes(0, queue % 3) | lane_codes(1, queue % 3) | lane_codes(2, queue % 3);
  endfunction

  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(0))) u_queue_0 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[0]), .push_entry(push_entry[0]), .room(room[0]), .count(queue_count[4:0]),   .head_entry(queue_head[159:0]),     .pop_count(queue_pop[2:0]), .pop_following(queue_pop_following[4:0]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(1))) u_queue_1 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[1]), .push_entry(push_entry[1]), .room(room[1]), .count(queue_count[9:5]),   .head_entry(queue_head[319:160]),   .pop_count(queue_pop[5:3]), .pop_following(queue_pop_following[9:5]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(2))) u_queue_2 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[2]), .push_entry(push_entry[2]), .room(room[2]), .count(queue_count[14:10]), .head_entry(queue_head[479:320]),   .pop_count(queue_pop[8:6]), .pop_following(queue_pop_following[14:10]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(3))) u_queue_3 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[3]), .push_entry(push_entry[3]), .room(room[3]), .count(queue_count[19:15]), .head_entry(queue_head[639:480]),   .pop_count(queue_pop[11:9]), .pop_following(queue_pop_following[19:15]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(4))) u_queue_4 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[4]), .push_entry(push_entry[4]), .room(room[4]), .count(queue_count[24:20]), .head_entry(queue_head[799:640]),   .pop_count(queue_pop[14:12]), .pop_following(queue_pop_following[24:20]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(5))) u_queue_5 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[5]), .push_entry(push_entry[5]), .room(room[5]), .count(queue_count[29:25]), .head_entry(queue_head[959:800]),   .pop_count(queue_pop[17:15]), .pop_following(queue_pop_following[29:25]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(6))) u_queue_6 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[6]), .push_entry(push_entry[6]), .room(room[6]), .count(queue_count[34:30]), .head_entry(queue_head[1119:960]),  .pop_count(queue_pop[20:18]), .pop_following(queue_pop_following[34:30]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(7))) u_queue_7 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[7]), .push_entry(push_entry[7]), .room(room[7]), .count(queue_count[39:35]), .head_entry(queue_head[1279:1120]), .pop_count(queue_pop[23:21]), .pop_following(queue_pop_following[39:35]), .pop_certain(pop_certain));
  kmb_match_queue #(.DEPTH(MATCH_QUEUE_DEPTH), .CODES(queue_codes(8))) u_queue_8 (.clk(clk), .reset_n(core_reset_n), .test_enable(scan_en), .push_valid(push_valid[8]), .push_entry(push_entry[8]), .room(room[8]), .count(queue_count[44:40]), .head_entry(queue_head[1439:1280]), .pop_count(queue_pop[26:24]), .pop_following(queue_pop_following[44:40]), .pop_certain(pop_certain));

  // ---------------------------------------------------------------------------
  // Compactor and output FIFO
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_ready;
  logic [246:0] beat_data;
  logic         fifo_out_valid;
  logic [246:0] fifo_out_data;

  kmb_compactor u_compactor (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .queue_count         (queue_count),
    .queue_head          (queue_head),
    .queue_pop           (queue_pop),
    .queue_pop_following (queue_pop_following),
    .tile_end            (tile_end),
    .tile_end_done       (tile_end_done),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data)
  );

  kmb_output_fifo u_fifo (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .in_valid      (beat_valid),
    .in_ready      (beat_ready),
    .in_ready_next (pop_certain),
    .in_data       (beat_data),
    .out_valid     (fifo_out_valid),
    .out_ready     (map_ready & core_reset_n),
    .out_data      (fifo_out_data)
  );

  assign map_valid = fifo_out_valid & core_reset_n;
  assign map_data  = {9'b0, fifo_out_data};
  assign tile_sent = map_valid & map_ready & map_data[246];
  assign scan_out  = 8'b0;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  kmb_control_registers u_control (
    .aclk         (aclk),
    .aresetn      (aresetn),
    .areset_n     (axi_reset_n),
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_enable  (scan_en),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .drop_sort    (drop_sort),
    .drop_bin     (drop_bin),
    .drop_tile    (drop_tile),
    .tile_sent    (tile_sent),
    .busy         (busy)
  );

endmodule
