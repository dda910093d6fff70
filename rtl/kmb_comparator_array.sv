// ----------------------------------------------------------------------------
// kmb_comparator_array.sv: nine comparator lanes and the window handshake
// ----------------------------------------------------------------------------

module kmb_comparator_array (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [2:0]              window_valid,
  input  logic [2:0]              window_first,
  input  logic [2:0][2:0][7:0]    window_target,
  input  logic [2:0][3:0]         window_slot_valid,
  input  logic [2:0][3:0][11:0]   window_column,
  input  logic [2:0][3:0][15:0]   window_index,
  input  logic [2:0][11:0]        window_last_column,
  input  logic [2:0][15:0]        window_last_index,
  output logic                    window_advance,
  input  logic [8:0]              source_valid,
  input  logic [8:0][127:0]       source_data,
  input  logic [8:0][15:0]        source_index,
  input  logic [8:0]              source_ended,
  input  logic [8:0]              source_absent,
  output logic [8:0]              source_pop,
  output logic [8:0][3:0]         push_valid,
  output logic [8:0][159:0]       push_entry,
  input  logic [8:0][4:0]         room,
  output logic                    idle
);

  logic [8:0] lane_done;
  logic [8:0] lane_idle;

  // Lane 3*(db+1) + (dr+1) reads window copy db+1
  generate
    for (genvar block = 0; block < 3; block++) begin : g_block
      for (genvar row = 0; row < 3; row++) begin : g_row
        localparam int LANE = 3 * block + row;

        kmb_comparator_lane #(
          .BLOCK (block),
          .ROW   (row)
        ) u_lane (
          .clk                (clk),
          .reset_n            (reset_n),
          .window_valid       (window_valid[block]),
          .window_first       (window_first[block]),
          .window_target      (window_target[block][row]),
          .window_slot_valid  (window_slot_valid[block]),
          .window_column      (window_column[block]),
          .window_index       (window_index[block]),
          .window_last_column (window_last_column[block]),
          .window_last_index  (window_last_index[block]),
          .window_advance     (window_advance),
          .source_valid       (source_valid[LANE]),
          .source_data        (source_data[LANE]),
          .source_index       (source_index[LANE]),
          .source_ended       (source_ended[LANE]),
          .source_absent      (source_absent[LANE]),
          .source_pop         (source_pop[LANE]),
          .done               (lane_done[LANE]),
          .push_valid         (push_valid[LANE]),
          .push_entry         (push_entry[LANE]),
          .room               (room[LANE]),
          .idle               (lane_idle[LANE])
        );
      end
    end
  endgenerate

  assign window_advance = window_valid[1] && (&lane_done);
  assign idle           = &lane_idle;

endmodule
