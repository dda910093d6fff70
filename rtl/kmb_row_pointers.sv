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
  input  logic [7:0]              write_address,
  input  logic [127:0]            write_data,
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

  localparam logic [1:0] FIND   = 2'd0;
  localparam logic [1:0] START  = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;
  localparam logic [1:0] WAIT   = 2'd3;

  localparam int CENTER       = 4;
  localparam int CENTER_GROUP = 1;
  // Window load groups beside the three copies: the pointers' row relation,
  // and the next-window stage with the center pointer's pop
  localparam int POINTER_LOAD = 3;
  localparam int NEXT_LOAD    = 4;
  // Four words per row buffer keep a pointer streaming through the
  // four-cycle loop from a read to the release of its word.
  localparam int BUFFER_DEPTH = 4;

  // Output bins are numbered modulo four in the order in which they start.
  // At most two are open at a time: the oldest, whose windows the lanes
  // work on, and the newest, which the pointer groups move to one by one
  // once they have read what they need of the oldest.
  logic [1:0]      state;
  logic            parity;
  logic [7:0]      bin;
  logic            bin_valid;
  logic [1:0]      closed_tiles;
  logic [1:0]      newest;
  logic [1:0]      open_bins;
  logic [1:0]      oldest;
  logic [1:0][7:0] sequence_bin;
  logic [3:0]      live_sequence;
  logic [2:0]      slot_present;
  logic [2:0][1:0] slot_bank;
  logic [7:0]      slot_limit;
  logic [11:0]     slot_limit_column;
  logic [6:0]      slot_first_row;
  logic [11:0]     slot_first_column;

  logic [3:0]      bank_rows;
  logic [3:0][6:0]  bank_first_row;
  logic [3:0][6:0]  bank_last_row;
  logic [3:0][11:0] bank_last_column;
  logic [3:0][11:0] bank_first_column;
  logic [3:0][10:0] bank_kept;

  logic [2:0][1:0] group_sequence;
  logic [2:0]      group_present;
  logic [2:0]      group_present_before;
  logic [2:0][1:0] group_bank;
  logic [2:0][1:0] data_bank;
  logic [2:0]      group_same;
  logic [2:0]      group_ahead;
  logic [2:0]      group_absent;
  logic [2:0]      group_switch;
  logic [2:0]      group_retired;

  logic [8:0]      pointer_done;
  logic [8:0]      pointer_idle;
  logic [8:0]      pointer_head_present;
  logic [8:0][1:0] pointer_head_sequence;
  logic            all_idle;
  logic            center_pop;

  logic [4:0]           window_load;
  logic [4:0]           copy_valid;
  logic [6:0]           next_row;
  logic [1:0]           next_sequence;
  logic [2:0][6:0]      copy_row;
  logic [2:0][1:0]      copy_sequence;
  logic [2:0]           copy_row_below;
  logic [2:0]           copy_row_above;
  logic [2:0][6:0]      next_target;
  logic [2:0][2:0][6:0] copy_target;
  logic                 next_valid;

  assign all_idle = &pointer_idle;
  assign oldest   = newest - open_bins + 2'd1;

  always_comb begin
    for (int number = 0; number < 4; number++) begin
      live_sequence[number] = (open_bins != 2'd0 && 2'(number) == oldest) ||
                              (open_bins == 2'd2 && 2'(number) == newest);
    end
  end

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
  logic            groups_caught_up;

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
  assign start_now  = (state == START) && plus_known;

  // A bin is found only while fewer than two are open and every group has
  // moved to the newest, which keeps each group's next bin in one slot
  always_comb begin
    groups_caught_up = 1'b1;
    for (int block = 0; block < 3; block++) begin
      if (group_sequence[block] != newest) begin
        groups_caught_up = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion of the oldest output bin
  // ---------------------------------------------------------------------------

  // The oldest bin completes when pointer (0, 0) has read all of it and
  // none of its words or windows is left in the buffer, the next-window
  // stage or the copies.
  logic center_read;
  logic retire;

  assign center_read = (open_bins == 2'd2 && group_sequence[CENTER_GROUP] == newest) ||
                       (group_sequence[CENTER_GROUP] == oldest && pointer_done[CENTER] && pointer_idle[CENTER]);
  assign retire      = open_bins != 2'd0 && center_read &&
                       !(pointer_head_present[CENTER] && pointer_head_sequence[CENTER] == oldest) &&
                       !(next_valid && next_sequence == oldest) &&
                       !(copy_valid[CENTER_GROUP] && copy_sequence[CENTER_GROUP] == oldest);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic tile_done;

  assign tile_done = (state == WAIT) && tile_end_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= FIND;
      parity       <= 1'b0;
      bin          <= '0;
      bin_valid    <= 1'b0;
      closed_tiles <= '0;
      newest       <= 2'd3;
      open_bins    <= '0;
      tile_end     <= 1'b0;
    end else begin
      closed_tiles <= closed_tiles + 2'(writer_tile_closed) - 2'(tile_done);
      open_bins    <= open_bins + 2'(start_now) - 2'(retire);
      tile_end     <= 1'b0;
      if (start_now) begin
        newest <= newest + 2'd1;
      end
      case (state)
        FIND: begin
          if (open_bins != 2'd2 && groups_caught_up) begin
            if (next_found) begin
              if (bank_closed[next_bank]) begin
                bin       <= bank_tag[next_bank];
                bin_valid <= 1'b1;
                state     <= START;
              end
            end else if (closed_tiles != 2'd0 && open_bins == 2'd0) begin
              state <= FINISH;
            end
          end
        end
        START: begin
          if (start_now) begin
            state <= FIND;
          end
        end
        FINISH: begin
          if (array_idle && all_idle && !next_valid) begin
            tile_end <= 1'b1;
            state    <= WAIT;
          end
        end
        default: begin
          if (tile_end_done) begin
            parity    <= !parity;
            bin_valid <= 1'b0;
            state     <= FIND;
          end
        end
      endcase
    end
  end

  // The newest bin's source banks, presence and last row, which each group
  // takes when it moves to it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_present <= '0;
    end else if (start_now) begin
      slot_present <= start_found;
    end
    if (start_now) begin
      slot_bank                    <= start_bank;
      slot_limit                      <= bank_rows[start_bank[1]] ? {1'b0, bank_last_row[start_bank[1]]} + 8'd1 : 8'd0;
      slot_limit_column               <= bank_last_column[start_bank[1]];
      slot_first_row                  <= bank_first_row[start_bank[1]];
      slot_first_column               <= bank_first_column[start_bank[1]];
      sequence_bin[1'(newest + 2'd1)] <= bin;
    end
  end

  // A bank is released once the oldest open output bin has passed its tag
  // plus one, and every bank of the tile when its last output bin is done.
  logic [7:0] release_bin;

  assign release_bin = (open_bins != 2'd0) ? sequence_bin[1'(oldest)] : bin;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_release[bank] = bank_allocated[bank] && (bank_parity[bank] == parity) &&
                           ((bin_valid && 9'(bank_tag[bank]) + 9'd1 < 9'(release_bin)) || state == FINISH || state == WAIT);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer groups
  // ---------------------------------------------------------------------------

  // A group moves to the newest bin when its pointers have nothing in
  // flight, and either they have read all that the oldest bin needs of them
  // or the group's bin has completed. It waits while a group still on its
  // bin reads the bank that it moves to. A group whose bin has completed
  // drops its buffered words, which are all stale, and issues no read.
  logic [2:0] group_done;
  logic [2:0] group_idle;
  logic [2:0] bank_busy;

  always_comb begin
    for (int block = 0; block < 3; block++) begin
      group_done[block]    = &pointer_done[3*block +: 3];
      group_idle[block]    = &pointer_idle[3*block +: 3];
      group_retired[block] = !live_sequence[group_sequence[block]];
      bank_busy[block]     = 1'b0;
      for (int other = 0; other < 3; other++) begin
        if (other != block && slot_present[block] && group_present[other] &&
            group_sequence[other] == group_sequence[block] && group_bank[other] == slot_bank[block]) begin
          bank_busy[block] = 1'b1;
        end
      end
      group_switch[block] = group_sequence[block] != newest && group_idle[block] && !bank_busy[block] &&
                            (group_retired[block] || group_done[block]);
    end
  end

  // Words of the bin before the window's have no window left, so a
  // neighbor pointer drops them at once instead of when that bin completes
  logic [2:0][3:0] group_live;

  always_comb begin
    for (int block = 0; block < 3; block++) begin
      group_live[block] = live_sequence & ~(4'b0001 << (copy_sequence[block] - 2'd1));
    end
  end

  // Each group's relation to the window's bin is registered for the lanes:
  // on the same bin, one bin ahead, and absent from the window's bin
  logic [2:0][1:0] sequence_next;
  logic [2:0]      present_next;
  logic [2:0]      present_before_next;
  logic [2:0]      same_stay;
  logic [2:0]      same_load;
  logic [2:0]      ahead_stay;
  logic [2:0]      ahead_load;
  logic [2:0]      same_next;
  logic [2:0]      ahead_next;

  always_comb begin
    for (int block = 0; block < 3; block++) begin
      sequence_next[block]       = group_switch[block] ? newest : group_sequence[block];
      // A group whose bin has completed and that has nothing in flight
      // leaves its bank
      present_next[block]        = group_switch[block] ? slot_present[block] :
                                   (group_retired[block] && group_idle[block]) ? 1'b0 : group_present[block];
      present_before_next[block] = group_switch[block] ? group_present[block] : group_present_before[block];
      same_stay[block]           = sequence_next[block] == copy_sequence[CENTER_GROUP];
      same_load[block]           = sequence_next[block] == next_sequence;
      ahead_stay[block]          = sequence_next[block] == copy_sequence[CENTER_GROUP] + 2'd1;
      ahead_load[block]          = sequence_next[block] == next_sequence + 2'd1;
      same_next[block]           = window_load[POINTER_LOAD] ? same_load[block] : same_stay[block];
      ahead_next[block]          = window_load[POINTER_LOAD] ? ahead_load[block] : ahead_stay[block];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_sequence       <= {3{2'd3}};
      group_present        <= '0;
      group_present_before <= '0;
      group_same           <= '0;
      group_ahead          <= '0;
      group_absent         <= '0;
    end else begin
      group_sequence       <= sequence_next;
      group_present        <= present_next;
      group_present_before <= present_before_next;
      group_same           <= same_next;
      group_ahead          <= ahead_next;
      for (int block = 0; block < 3; block++) begin
        group_absent[block] <= same_next[block] ? !present_next[block] :
                               ahead_next[block] ? !present_before_next[block] : 1'b0;
      end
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
    end else begin
      for (int block = 0; block < 3; block++) begin
        if (group_switch[block]) begin
          group_bank[block] <= slot_bank[block];
          data_bank[block]  <= slot_bank[block];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row index
  // ---------------------------------------------------------------------------

  // The index is read for the rows of the window in the copies, and its
  // result is registered with the window's bin number. A cycle later each
  // pointer of a group on that bin takes the first word of its target row.
  logic [6:0]            lookup_row;
  logic [1:0]            lookup_sequence;
  logic [3:0][2:0]       lookup_valid;
  logic [3:0][2:0][8:0]  lookup_word;
  logic [3:0][2:0]       found_valid;
  logic [3:0][2:0][8:0]  found_word;
  logic [1:0]            found_sequence;
  logic [2:0][2:0]       jump_valid;
  logic [2:0][2:0][8:0]  jump_word;

  kmb_row_index u_index (
    .clk               (clk),
    .reset_n           (reset_n),
    .bank_allocated    (bank_allocated),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .bank_count        (bank_count),
    .lookup_row        (lookup_row),
    .lookup_valid      (lookup_valid),
    .lookup_word       (lookup_word),
    .bank_rows         (bank_rows),
    .bank_first_row    (bank_first_row),
    .bank_last_row     (bank_last_row),
    .bank_last_column  (bank_last_column),
    .bank_first_column (bank_first_column),
    .bank_kept         (bank_kept)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_row      <= '0;
      lookup_sequence <= '0;
    end else if (window_load[POINTER_LOAD]) begin
      lookup_row      <= next_row;
      lookup_sequence <= next_sequence;
    end
  end

  // A lookup counts only while its bin is open, since bin numbers repeat
  // modulo four and a group may reach a bin whose number an old window
  // still carries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      found_valid    <= '0;
      found_sequence <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        found_valid[bank] <= lookup_valid[bank] & {3{live_sequence[lookup_sequence]}};
      end
      found_sequence <= lookup_sequence;
    end
    found_word <= lookup_word;
  end

  // A neighbor pointer is vacant when its source bank is closed and holds
  // no row that the new output bin pairs with. It is done from its move, and
  // a jump past the bank's last word a cycle later ends its source for the
  // lane without a read.
  logic [2:0][2:0] vacant;

  for (genvar block = 0; block < 3; block++) begin : g_vacant
    logic       source_known;
    logic [6:0] source_first;
    logic [6:0] source_last;

    assign source_known = slot_present[block] && bank_closed[slot_bank[block]] && bank_rows[slot_bank[block]];
    assign source_first = bank_first_row[slot_bank[block]];
    assign source_last  = bank_last_row[slot_bank[block]];

    // The limit is the output bin's last row plus one
    for (genvar row = 0; row < 3; row++) begin : g_row
      if (3 * block + row == CENTER) begin : g_center
        assign vacant[block][row] = 1'b0;
      end else begin : g_offset
        logic below;
        logic above;

        assign below = 9'(source_last) + 9'(2 - row) <= 9'(slot_first_row);
        assign above = 9'(source_first) + 9'(2 - row) > 9'(slot_limit);
        assign vacant[block][row] = source_known && (below || above);
      end
    end
  end

  // A neighbor pointer whose target row is the last row written to its
  // source bank starts at the word of slot T, with
  //   T = first column - 2 - last column + kept records,
  // where the first column is that of the new output bin and the rest are
  // the source bank's. Kept columns of a row rise by at least one per
  // record, so every kept record before the T-th lies in a lower row or
  // more than one column before the first window. Dropped slots only push a
  // kept record to a later slot, which keeps the word of slot T safe.
  //
  // The bank state is picked in one cycle and the sum is formed in the
  // next, to keep both steps short. The word is zero for two cycles after
  // a bin starts, while the slot registers and the picked state disagree.
  logic [2:0][2:0][7:0] skip_word;

  for (genvar block = 0; block < 3; block++) begin : g_skip
    if (block == CENTER_GROUP) begin : g_center
      assign skip_word[block] = '0;
    end else begin : g_neighbor
      logic [1:0]  source;
      logic [10:0] source_kept;
      logic [11:0] source_last_column;
      logic [2:0]  target_last;
      logic [13:0] skip_slot;
      logic [13:0] reach_slot;
      logic [7:0]  start_word;
      logic [2:0]  start_valid;

      assign source = slot_bank[block];

      // Source bank state. The row compare keeps its adder on the slot side,
      // away from the bank select.
      always_ff @(posedge clk) begin
        source_kept        <= bank_kept[source];
        source_last_column <= bank_last_column[source];
        for (int row = 0; row < 3; row++) begin
          target_last[row] <= slot_present[block] && bank_rows[source] && !start_now &&
                              8'(bank_last_row[source]) == 8'(slot_first_row) + 8'(row - 1);
        end
      end

      // Start word. The source must reach the column before the first
      // window (reach_slot negative). This keeps T below the kept count, so
      // that every slot before T has been written. The word and its valid
      // flags are registered apart, so that the sign of the sum only has to
      // reach the flags.
      assign skip_slot  = 14'(slot_first_column) + 14'(source_kept) - 14'(source_last_column) - 14'd2;
      assign reach_slot = 14'(slot_first_column) - 14'(source_last_column) - 14'd2;

      always_ff @(posedge clk) begin
        start_word <= skip_slot[9:2];
        for (int row = 0; row < 3; row++) begin
          start_valid[row] <= target_last[row] && reach_slot[13] && !skip_slot[13] && !start_now;
        end
      end

      for (genvar row = 0; row < 3; row++) begin : g_row
        assign skip_word[block][row] = start_valid[row] ? start_word : 8'd0;
      end
    end
  end

  // Each group selects its bank's three results first
  for (genvar block = 0; block < 3; block++) begin : g_jump
    logic [2:0]      group_found;
    logic [2:0][8:0] group_word;

    assign group_found = found_valid[group_bank[block]];
    assign group_word  = found_word[group_bank[block]];

    // A pointer takes its start word when it moves. While its group stays
    // on the newest bin, the start word follows the writer and is taken as
    // a jump whenever the index has no result for the group's bin. The
    // index word enters only the last select.
    for (genvar row = 0; row < 3; row++) begin : g_row
      logic found_jump;
      logic skip_jump;

      assign found_jump = group_found[row] && group_present[block] &&
                          group_sequence[block] == found_sequence && (3 * block + row != CENTER);
      assign skip_jump  = group_present[block] && group_sequence[block] == newest && (block != CENTER_GROUP);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          jump_valid[block][row] <= 1'b0;
        end else if (group_switch[block]) begin
          jump_valid[block][row] <= vacant[block][row];
        end else begin
          jump_valid[block][row] <= found_jump || skip_jump;
        end
        jump_word[block][row] <= (found_jump && !group_switch[block]) ? group_word[row] :
                                 group_switch[block] ? bank_count[slot_bank[block]] : {1'b0, skip_word[block][row]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row pointers
  // ---------------------------------------------------------------------------

  // Word count of each bank after this cycle's write, for the bank of each
  // group and for the bank that it moves to. The move selects last.
  logic [3:0][8:0]        count_next;
  logic [2:0]             slot_words;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      count_next[bank] = bank_count[bank] + 9'(write_valid && write_bank == 2'(bank));
    end
    for (int block = 0; block < 3; block++) begin
      slot_words[block] = count_next[slot_bank[block]] != 9'd0;
    end
  end

  logic [8:0]             pointer_request;
  logic [8:0][7:0]        pointer_address;
  logic [8:0]             pointer_grant;
  logic [8:0]             pointer_read_valid;
  logic [2:0][127:0]      group_read_data;
  logic [2:0][2:0]        group_grant;
  logic [8:0]             pointer_pop;
  logic [8:0]             pointer_ended;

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
          .DEPTH      (BUFFER_DEPTH),
          .CLASSIFY   (LANE != CENTER),
          .ROW_OFFSET (row - 1)
        ) u_pointer (
          .clk                  (clk),
          .reset_n              (reset_n),
          .start                (group_switch[block]),
          .flush                (group_retired[block]),
          .start_sequence       (newest),
          .start_base           (bank_base[slot_bank[block]]),
          .start_limit          (slot_limit),
          .start_limit_column   (slot_limit_column),
          .start_vacant         (vacant[block][row]),
          .start_word           (skip_word[block][row]),
          .present              (group_present[block]),
          .hold                 (group_retired[block]),
          .live_sequence        ((LANE == CENTER) ? live_sequence : group_live[block]),
          .bank_count_next      (count_next[group_bank[block]]),
          .start_words          (slot_words[block]),
          .bank_closed          (bank_closed[group_bank[block]]),
          .jump_valid           (jump_valid[block][row]),
          .jump_word            (jump_word[block][row]),
          .read_request         (pointer_request[LANE]),
          .read_address         (pointer_address[LANE]),
          .read_grant           (pointer_grant[LANE]),
          .read_valid           (pointer_read_valid[LANE]),
          .read_data            (group_read_data[block]),
          .target_row           (copy_target[block][row]),
          .target_row_next      (next_target[row]),
          .target_load          (window_load[POINTER_LOAD]),
          .window_sequence      (copy_sequence[block]),
          .window_sequence_next (next_sequence),
          .window_same          (group_same[block]),
          .window_ahead         (group_ahead[block]),
          .head_valid           (source_valid[LANE]),
          .head_present         (pointer_head_present[LANE]),
          .head_sequence        (pointer_head_sequence[LANE]),
          .head_data            (source_data[LANE]),
          .head_index           (source_index[LANE]),
          .ended                (pointer_ended[LANE]),
          .done                 (pointer_done[LANE]),
          .idle                 (pointer_idle[LANE]),
          .pop                  (pointer_pop[LANE])
        );

        assign source_absent[LANE] = group_absent[block];
      end
    end
  endgenerate

  assign source_ended = pointer_ended;

  always_comb begin
    pointer_pop         = source_pop;
    pointer_pop[CENTER] = center_pop;
  end

  // Each bank serves the pointer group that reads it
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
  assign head_valid = pointer_head_present[CENTER];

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

  // Next window, one stage ahead of the three window copies. Windows of
  // consecutive output bins follow each other without a gap, each tagged
  // with its bin's number.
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
  assign generate_window = head_valid && (|live) && next_free;
  assign center_pop      = head_valid && (!(|live) || (generate_window && !(|rest)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid    <= 1'b0;
      next_sequence <= '0;
      cursor        <= '0;
      row_known     <= 1'b0;
    end else begin
      if (generate_window) begin
        next_valid    <= 1'b1;
        next_sequence <= pointer_head_sequence[CENTER];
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
      next_first          <= !row_known || first_row != next_row || pointer_head_sequence[CENTER] != next_sequence;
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
        copy_valid[block]    <= 1'b0;
        copy_sequence[block] <= '0;
      end else begin
        copy_valid[block] <= window_load[block] || (copy_valid[block] && !window_advance[block]);
        if (window_load[block]) begin
          copy_sequence[block] <= next_sequence;
        end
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
