// ----------------------------------------------------------------------------
// kmb_row_pointers.sv: output row sequencer and the nine row pointers
// ----------------------------------------------------------------------------

module kmb_row_pointers (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [3:0]              bank_allocated,
  input  logic [3:0][7:0]         bank_tag,
  input  logic [3:0]              bank_parity,
  input  logic [3:0]              bank_closed,
  input  logic [3:0][8:0]         bank_count,
  input  logic                    write_valid,
  input  logic [1:0]              write_bank,
  input  logic [3:0][15:0]        bank_base,
  output logic [3:0]              bank_release,
  input  logic                    writer_tile_closed,
  input  logic                    frontier_valid,
  input  logic [7:0]              frontier_bin,
  output logic [3:0][2:0]         read_request,
  output logic [3:0][2:0][7:0]    read_address,
  input  logic [3:0][2:0]         read_grant,
  input  logic [3:0]              read_valid,
  input  logic [3:0][1:0]         read_pointer,
  input  logic [3:0][127:0]       read_data,
  output logic [2:0]              window_valid,
  output logic [2:0]              window_first,
  output logic [2:0][2:0][7:0]    window_target,
  output logic [2:0][3:0]         window_slot_valid,
  output logic [2:0][3:0][11:0]   window_column,
  output logic [2:0][3:0][15:0]   window_index,
  output logic [2:0][2:0][11:0]   window_last_column,
  output logic [2:0][15:0]        window_last_index,
  output logic [4:0]              advance_valid,
  input  logic [4:0]              window_advance,
  output logic [8:0]              source_valid,
  output logic [8:0][127:0]       source_data,
  output logic [8:0][15:0]        source_index,
  output logic [8:0]              source_ended,
  output logic [8:0]              source_absent,
  input  logic [8:0]              source_pop,
  input  logic                    array_idle,
  output logic                    tile_end,
  input  logic                    tile_end_done
);

  localparam logic [2:0] FIND   = 3'd0;
  localparam logic [2:0] START  = 3'd1;
  localparam logic [2:0] RUN    = 3'd2;
  localparam logic [2:0] FINISH = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;

  localparam int CENTER = 4;
  // Window load groups beside the three copies: the pointers' row relation,
  // and the next-window stage with the center pointer's pop
  localparam int POINTER_LOAD = 3;
  localparam int NEXT_LOAD    = 4;
  // Four words per row buffer keep a pointer streaming through the
  // four-cycle loop from a read to the release of its word.
  localparam int BUFFER_DEPTH = 4;

  logic [2:0]      state;
  logic            parity;
  logic [7:0]      bin;
  logic            bin_valid;
  logic [1:0]      closed_tiles;
  logic [2:0]      group_present;
  logic [2:0][1:0] group_bank;
  logic [2:0][1:0] data_bank;

  logic [8:0]      pointer_ended;
  logic [8:0]      pointer_idle;
  logic            all_idle;
  logic            center_pop;

  logic [4:0]           window_load;
  logic [4:0]           copy_valid;
  logic [6:0]           next_row;
  logic [2:0][6:0]      copy_row;
  logic [2:0]           copy_row_below;
  logic [2:0]           copy_row_above;
  logic [2:0][6:0]      next_target;
  logic [2:0][2:0][6:0] copy_target;

  assign all_idle = &pointer_idle;

  // ---------------------------------------------------------------------------
  // Next output bin
  // ---------------------------------------------------------------------------

  // Banks are allocated in arrival order, so the lowest tag above the last
  // output bin is the next non-empty bin of the tile.
  logic [3:0] candidate;
  logic       pair_low_found;
  logic [1:0] pair_low_bank;
  logic       pair_high_found;
  logic [1:0] pair_high_bank;
  logic       next_found;
  logic [1:0] next_bank;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      candidate[bank] = bank_allocated[bank] && (bank_parity[bank] == parity) && (!bin_valid || bank_tag[bank] > bin);
    end
    pair_low_found  = candidate[0] || candidate[1];
    pair_low_bank   = (candidate[1] && (!candidate[0] || bank_tag[1] < bank_tag[0])) ? 2'd1 : 2'd0;
    pair_high_found = candidate[2] || candidate[3];
    pair_high_bank  = (candidate[3] && (!candidate[2] || bank_tag[3] < bank_tag[2])) ? 2'd3 : 2'd2;
    next_found      = pair_low_found || pair_high_found;
    next_bank       = (pair_high_found && (!pair_low_found || bank_tag[pair_high_bank] < bank_tag[pair_low_bank])) ? pair_high_bank : pair_low_bank;
  end

  // ---------------------------------------------------------------------------
  // Source banks of the output bin
  // ---------------------------------------------------------------------------

  logic [2:0]      start_found;
  logic [2:0][1:0] start_bank;
  logic            plus_known;
  logic            start_now;

  always_comb begin
    start_found = '0;
    start_bank  = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_allocated[bank] && bank_parity[bank] == parity) begin
        if (bin != 8'd0 && bank_tag[bank] == bin - 8'd1) begin
          start_found[0] = 1'b1;
          start_bank[0]  = 2'(bank);
        end
        if (bank_tag[bank] == bin) begin
          start_found[1] = 1'b1;
          start_bank[1]  = 2'(bank);
        end
        if (bin != 8'd255 && bank_tag[bank] == bin + 8'd1) begin
          start_found[2] = 1'b1;
          start_bank[2]  = 2'(bank);
        end
      end
    end
  end

  // Bin b+1 is absent once the writer has passed it or closed the tile
  assign plus_known = start_found[2] || bin == 8'd255 || closed_tiles != 2'd0 ||
                      (frontier_valid && 9'(frontier_bin) > 9'(bin) + 9'd1);
  assign start_now  = (state == START) && plus_known && all_idle;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic bin_end;
  logic tile_done;

  assign tile_done = (state == WAIT) && tile_end_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= FIND;
      parity        <= 1'b0;
      bin           <= '0;
      bin_valid     <= 1'b0;
      closed_tiles  <= '0;
      group_present <= '0;
      tile_end      <= 1'b0;
    end else begin
      closed_tiles <= closed_tiles + 2'(writer_tile_closed) - 2'(tile_done);
      tile_end     <= 1'b0;
      case (state)
        FIND: begin
          if (all_idle) begin
            if (next_found) begin
              if (bank_closed[next_bank]) begin
                bin       <= bank_tag[next_bank];
                bin_valid <= 1'b1;
                state     <= START;
              end
            end else if (closed_tiles != 2'd0) begin
              state <= FINISH;
            end
          end
        end
        START: begin
          if (start_now) begin
            group_present <= start_found;
            state         <= RUN;
          end
        end
        RUN: begin
          if (bin_end) begin
            state <= FIND;
          end
        end
        FINISH: begin
          if (array_idle && all_idle) begin
            tile_end <= 1'b1;
            state    <= WAIT;
          end
        end
        default: begin
          if (tile_end_done) begin
            parity        <= !parity;
            bin_valid     <= 1'b0;
            group_present <= '0;
            state         <= FIND;
          end
        end
      endcase
    end
  end

  // The read data mux gets a copy of its own of the bank select, so that its
  // fanout stays off the control paths. The keep attribute stops synthesis
  // from merging the two copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_bank <= '0;
      data_bank  <= '0;
    end else if (start_now) begin
      group_bank <= start_bank;
      data_bank  <= start_bank;
    end
  end

  // A bank is released once the output bin has passed its tag plus one, and
  // every bank of the tile when its last output bin is done.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_release[bank] = bank_allocated[bank] && (bank_parity[bank] == parity) &&
                           ((bin_valid && 9'(bank_tag[bank]) + 9'd1 < 9'(bin)) || state == FINISH || state == WAIT);
    end
  end

  // ---------------------------------------------------------------------------
  // Row pointers
  // ---------------------------------------------------------------------------

  // Word count of each bank after this cycle's write, and the bank of each
  // group in the next cycle
  logic [3:0][8:0]        count_next;
  logic [2:0][1:0]        bank_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      count_next[bank] = bank_count[bank] + 9'(write_valid && write_bank == 2'(bank));
    end
    bank_next = start_now ? start_bank : group_bank;
  end

  logic [8:0]             pointer_request;
  logic [8:0][7:0]        pointer_address;
  logic [8:0]             pointer_grant;
  logic [8:0]             pointer_read_valid;
  logic [2:0][127:0]      group_read_data;
  logic [2:0][2:0]        group_grant;
  logic [8:0]             pointer_pop;

  always_comb begin
    for (int block = 0; block < 3; block++) begin
      group_read_data[block] = read_data[data_bank[block]];
      group_grant[block]     = read_grant[group_bank[block]];
    end
  end

  generate
    for (genvar block = 0; block < 3; block++) begin : g_block
      for (genvar row = 0; row < 3; row++) begin : g_row
        localparam int LANE = 3 * block + row;

        assign pointer_grant[LANE]      = group_present[block] && group_grant[block][row];
        assign pointer_read_valid[LANE] = group_present[block] && read_valid[group_bank[block]] &&
                                          read_pointer[group_bank[block]] == 2'(row);

        kmb_row_pointer #(
          .DEPTH    (BUFFER_DEPTH),
          .CLASSIFY (LANE != CENTER)
        ) u_pointer (
          .clk             (clk),
          .reset_n         (reset_n),
          .start           (start_now),
          .present         (group_present[block]),
          .start_base      (bank_base[start_bank[block]]),
          .hold            (state != RUN),
          .bank_count_next (count_next[bank_next[block]]),
          .bank_closed     (bank_closed[group_bank[block]]),
          .read_request    (pointer_request[LANE]),
          .read_address    (pointer_address[LANE]),
          .read_grant      (pointer_grant[LANE]),
          .read_valid      (pointer_read_valid[LANE]),
          .read_data       (group_read_data[block]),
          .target_row      (copy_target[block][row]),
          .target_row_next (next_target[row]),
          .target_load     (window_load[POINTER_LOAD]),
          .head_valid      (source_valid[LANE]),
          .head_data       (source_data[LANE]),
          .head_index      (source_index[LANE]),
          .ended           (pointer_ended[LANE]),
          .absent          (source_absent[LANE]),
          .idle            (pointer_idle[LANE]),
          .pop             (pointer_pop[LANE])
        );
      end
    end
  endgenerate

  assign source_ended = pointer_ended;

  always_comb begin
    pointer_pop         = source_pop;
    pointer_pop[CENTER] = center_pop;
  end

  // Each bank serves the pointer group that reads it in this output bin
  generate
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      always_comb begin
        read_request[bank] = '0;
        read_address[bank] = '0;
        if (group_present[0] && group_bank[0] == 2'(bank)) begin
          read_request[bank] = pointer_request[2:0];
          read_address[bank] = pointer_address[2:0];
        end
        if (group_present[1] && group_bank[1] == 2'(bank)) begin
          read_request[bank] = pointer_request[5:3];
          read_address[bank] = pointer_address[5:3];
        end
        if (group_present[2] && group_bank[2] == 2'(bank)) begin
          read_request[bank] = pointer_request[8:6];
          read_address[bank] = pointer_address[8:6];
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Window generator
  // ---------------------------------------------------------------------------

  // A window is the run of one row's voxels in an output word. A word that
  // spans rows gives one window per row.
  logic [127:0]     head_data;
  logic [15:0]      head_index;
  logic             head_valid;
  logic [1:0]       cursor;
  logic             row_known;
  logic [3:0]       live;
  logic [3:0][6:0]  slot_row;
  logic [6:0]       first_row;
  logic [3:0]       group;
  logic [3:0]       rest;
  logic [1:0]       rest_first;
  logic [1:0]       group_last;
  logic             generate_window;

  assign head_data  = source_data[CENTER];
  assign head_index = source_index[CENTER];
  assign head_valid = source_valid[CENTER];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_row[slot] = head_data[32*slot+12 +: 7];
      live[slot]     = head_data[32*slot+31] && 2'(slot) >= cursor;
    end
    first_row = slot_row[3];
    for (int slot = 2; slot >= 0; slot--) begin
      if (live[slot]) begin
        first_row = slot_row[slot];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      group[slot] = live[slot] && slot_row[slot] == first_row;
    end
    rest       = live & ~group;
    rest_first = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (rest[slot]) begin
        rest_first = 2'(slot);
      end
    end
    group_last = 2'd0;
    for (int slot = 1; slot < 4; slot++) begin
      if (group[slot]) begin
        group_last = 2'(slot);
      end
    end
  end

  // Next window, one stage ahead of the three window copies
  logic                next_valid;
  logic                next_first;
  logic [3:0]          next_slot_valid;
  logic [3:0][11:0]    next_column;
  logic [15:0]         next_index;
  logic [11:0]         next_last_column;
  logic [15:0]         next_last_index;
  logic                next_free;

  // The window load is formed once for each group of registers that it
  // enables, each from a separate copy of the valid flag, so that no one
  // net carries the load to all of them.
  for (genvar load = 0; load < 5; load++) begin : g_load
    assign window_load[load] = next_valid && (!copy_valid[load] || window_advance[load]);
  end

  assign next_free       = !next_valid || window_load[NEXT_LOAD];
  assign generate_window = (state == RUN) && head_valid && (|live) && next_free;
  assign center_pop      = (state == RUN) && head_valid && (!(|live) || (generate_window && !(|rest)));
  // The bin end reads the center copy's valid flag, which equals the others
  assign bin_end         = pointer_ended[CENTER] && !next_valid && !window_valid[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      cursor     <= '0;
      row_known  <= 1'b0;
    end else if (start_now) begin
      next_valid <= 1'b0;
      cursor     <= '0;
      row_known  <= 1'b0;
    end else begin
      if (generate_window) begin
        next_valid <= 1'b1;
        row_known  <= 1'b1;
        cursor     <= (|rest) ? rest_first : 2'd0;
      end else if (window_load[NEXT_LOAD]) begin
        next_valid <= 1'b0;
      end
      if (center_pop && !generate_window) begin
        cursor <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generate_window) begin
      next_row            <= first_row;
      next_first          <= !row_known || first_row != next_row;
      next_slot_valid     <= group;
      for (int slot = 0; slot < 4; slot++) begin
        next_column[slot] <= head_data[32*slot +: 12];
      end
      next_index          <= head_index;
      next_last_column    <= head_data[32*group_last +: 12];
      next_last_index     <= head_index + 16'(group_last);
    end
  end

  // Three window copies, one per pointer group
  logic [2:0]                 copy_first;
  logic [2:0][3:0]            copy_slot_valid;
  logic [2:0][3:0][11:0]      copy_column;
  logic [2:0][15:0]           copy_index;
  logic [2:0][2:0][11:0]      copy_last_column;
  logic [15:0]                copy_last_index;

  // The copies split the fanout to the lanes. Each copy is written by a
  // process of its own with the keep attribute, which stops synthesis from
  // merging the copies back into one register. The last column, which every
  // source slot of a lane compares, has one copy per lane.
  for (genvar block = 0; block < 3; block++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_valid[block] <= 1'b0;
      end else begin
        copy_valid[block] <= window_load[block] || (copy_valid[block] && !window_advance[block]);
      end
      if (window_load[block]) begin
        copy_first[block]       <= next_first;
        copy_row[block]         <= next_row;
        copy_row_below[block]   <= next_row != 7'd0;
        copy_row_above[block]   <= next_row != 7'd127;
        copy_slot_valid[block]  <= next_slot_valid;
        copy_column[block]      <= next_column;
        copy_index[block]       <= next_index;
      end
    end
    for (genvar row = 0; row < 3; row++) begin : g_lane
      (* keep *)
      always_ff @(posedge clk) begin
        if (window_load[block]) begin
          copy_last_column[block][row] <= next_last_column;
        end
      end
    end
  end

  // Two more valid flags, equal to the copies' flags, pace the window load
  // of the pointers' row relation and of the next-window stage
  for (genvar load = 3; load < 5; load++) begin : g_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_valid[load] <= 1'b0;
      end else begin
        copy_valid[load] <= window_load[load] || (copy_valid[load] && !window_advance[load]);
      end
    end
  end

  assign advance_valid = copy_valid;

  // Only the center lane reads the last index, so it has one register
  always_ff @(posedge clk) begin
    if (window_load[1]) begin
      copy_last_index <= next_last_index;
    end
  end

  // Target rows r - 1, r and r + 1, each with a flag that the row exists.
  // Only the output row is registered, because the three targets would hold
  // equal bits (bit 0 of r - 1 and r + 1) and a constant flag.
  assign next_target = {next_row + 7'd1, next_row, next_row - 7'd1};

  // Records of a word have consecutive indices
  for (genvar block = 0; block < 3; block++) begin : g_window_out
    assign copy_target[block]        = {copy_row[block] + 7'd1, copy_row[block], copy_row[block] - 7'd1};
    assign window_valid[block]       = copy_valid[block];
    assign window_first[block]       = copy_first[block];
    assign window_target[block]      = {{copy_row_above[block], copy_target[block][2]}, {1'b1, copy_target[block][1]},
                                        {copy_row_below[block], copy_target[block][0]}};
    assign window_slot_valid[block]  = copy_slot_valid[block];
    assign window_column[block]      = copy_column[block];
    assign window_last_column[block] = copy_last_column[block];
    assign window_last_index[block]  = copy_last_index;
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign window_index[block][slot] = copy_index[block] + 16'(slot);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Copies for fanout must equal their originals in every cycle
  valid_copies_equal:       assert property (@(posedge clk) disable iff (!reset_n) copy_valid == {5{copy_valid[1]}});
  load_copies_equal:        assert property (@(posedge clk) disable iff (!reset_n) window_load == {5{window_load[1]}});
  advance_copies_equal:     assert property (@(posedge clk) disable iff (!reset_n) window_advance == {5{window_advance[1]}});
  last_column_copies_equal: assert property (@(posedge clk) disable iff (!reset_n)
                                             !copy_valid[1] || copy_last_column == {9{copy_last_column[1][1]}});

endmodule
