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
  input  logic [2:0][2:0][11:0]   window_last_column,
  input  logic [2:0][15:0]        window_last_index,
  input  logic [4:0]              advance_valid,
  output logic [4:0]              window_advance,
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

  logic [8:0]      lane_done;
  logic [8:0]      lane_idle;
  logic [8:0]      lane_needs_host;
  logic [8:0][1:0] host_use;

  // ---------------------------------------------------------------------------
  // Host queues
  // ---------------------------------------------------------------------------

  // The three lanes of one row offset share their queues. The block 1 lane
  // may push into the queues of blocks 0 and 2, and the lanes of blocks 0
  // and 2 into each other's queue. A lane asks for a host while its pending
  // matches exceed what its own queue takes in a cycle (its room, at most
  // four), and keeps it while it has matches left. The
  // grants are registered to keep the lanes' step free of each other's
  // state, and a granted queue is used only while its own lane has nothing
  // to push and four entries fit.
  logic [8:0] want;
  logic [2:0] center_grant;
  logic [2:0] low_high;
  logic [2:0] high_low;
  logic [8:0] free;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      want[row]   = lane_needs_host[row] || (low_high[row] && !lane_idle[row]);
      want[3+row] = lane_needs_host[3+row] || (center_grant[row] && !lane_idle[3+row]);
      want[6+row] = lane_needs_host[6+row] || (high_low[row] && !lane_idle[6+row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      center_grant <= '0;
      low_high     <= '0;
      high_low     <= '0;
    end else begin
      for (int row = 0; row < 3; row++) begin
        center_grant[row] <= want[3+row];
        low_high[row]     <= want[row] && !want[3+row];
        high_low[row]     <= want[6+row] && !want[3+row];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      free[lane] = lane_idle[lane] && room[lane] >= 5'd4;
    end
    for (int row = 0; row < 3; row++) begin
      host_use[row]   = {1'b0, low_high[row] && free[6+row]};
      host_use[3+row] = {center_grant[row] && free[6+row], center_grant[row] && free[row]};
      host_use[6+row] = {1'b0, high_low[row] && free[row]};
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane 3*(db+1) + (dr+1) reads window copy db+1. Slots 0 to 3 go to the
  // lane's own queue, 4 to 7 to its first host and 8 to 11 to its second.
  generate
    for (genvar block = 0; block < 3; block++) begin : g_block
      for (genvar row = 0; row < 3; row++) begin : g_row
        localparam int LANE  = 3 * block + row;
        localparam int SLOTS = (block == 1) ? 12 : 8;

        logic [SLOTS-1:0]    lane_valid;
        logic [40*SLOTS-1:0] lane_entry;

        kmb_comparator_lane #(
          .BLOCK (block),
          .ROW   (row),
          .SLOTS (SLOTS)
        ) u_lane (
          .clk                (clk),
          .reset_n            (reset_n),
          .window_valid       (window_valid[block]),
          .window_first       (window_first[block]),
          .window_target      (window_target[block][row]),
          .window_slot_valid  (window_slot_valid[block]),
          .window_column      (window_column[block]),
          .window_index       (window_index[block]),
          .window_last_column (window_last_column[block][row]),
          .window_last_index  (window_last_index[block]),
          .window_advance     (window_advance[block]),
          .source_valid       (source_valid[LANE]),
          .source_data        (source_data[LANE]),
          .source_index       (source_index[LANE]),
          .source_ended       (source_ended[LANE]),
          .source_absent      (source_absent[LANE]),
          .source_pop         (source_pop[LANE]),
          .done               (lane_done[LANE]),
          .push_valid         (lane_valid),
          .push_entry         (lane_entry),
          .room               (room[LANE]),
          .host_use           (host_use[LANE]),
          .needs_host         (lane_needs_host[LANE]),
          .idle               (lane_idle[LANE])
        );
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Queue ports
  // ---------------------------------------------------------------------------

  generate
    for (genvar row = 0; row < 3; row++) begin : g_port
      always_comb begin
        push_valid[row] = g_block[0].g_row[row].lane_valid[3:0];
        push_entry[row] = g_block[0].g_row[row].lane_entry[159:0];
        if (host_use[3+row][0]) begin
          push_valid[row] = g_block[1].g_row[row].lane_valid[7:4];
          push_entry[row] = g_block[1].g_row[row].lane_entry[319:160];
        end else if (host_use[6+row][0]) begin
          push_valid[row] = g_block[2].g_row[row].lane_valid[7:4];
          push_entry[row] = g_block[2].g_row[row].lane_entry[319:160];
        end

        push_valid[3+row] = g_block[1].g_row[row].lane_valid[3:0];
        push_entry[3+row] = g_block[1].g_row[row].lane_entry[159:0];

        push_valid[6+row] = g_block[2].g_row[row].lane_valid[3:0];
        push_entry[6+row] = g_block[2].g_row[row].lane_entry[159:0];
        if (host_use[3+row][1]) begin
          push_valid[6+row] = g_block[1].g_row[row].lane_valid[11:8];
          push_entry[6+row] = g_block[1].g_row[row].lane_entry[479:320];
        end else if (host_use[row][0]) begin
          push_valid[6+row] = g_block[0].g_row[row].lane_valid[7:4];
          push_entry[6+row] = g_block[0].g_row[row].lane_entry[319:160];
        end
      end
    end
  endgenerate

  // Each window load group gets an advance formed from its copy of the
  // valid flag, so that the fanout splits after the last gate of the done
  // tree.
  for (genvar load = 0; load < 5; load++) begin : g_advance
    assign window_advance[load] = advance_valid[load] && (&lane_done);
  end

  assign idle = &lane_idle;

endmodule
