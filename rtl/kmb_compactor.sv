// ----------------------------------------------------------------------------
// kmb_compactor.sv: packs queued map entries into six-entry beats
// ----------------------------------------------------------------------------

module kmb_compactor (
  input  logic          clk,
  input  logic          reset_n,
  input  logic [44:0]   queue_count,
  input  logic [1439:0] queue_head,
  output logic [26:0]   queue_pop,
  output logic [44:0]   queue_pop_following,
  input  logic          tile_end,
  output logic          tile_end_done,
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [246:0]  beat_data
);

  localparam int QUEUES      = 9;
  localparam int GROUPS      = 3;
  localparam int MEMBERS     = 3;
  localparam int HEADS       = 4;
  localparam int SLOTS       = 6;
  localparam int ENTRY_WIDTH = 40;
  localparam int HEAD_WIDTH  = HEADS * ENTRY_WIDTH;
  localparam int BEAT_WIDTH  = SLOTS * ENTRY_WIDTH;
  localparam int SLOT_WIDTH  = 37;

  // Everything holds while the finished beat waits for the FIFO
  logic stall;

  assign stall = beat_valid & ~beat_ready;

  // ---------------------------------------------------------------------------
  // Entries on offer
  // ---------------------------------------------------------------------------

  // Queue 3g + m is member m of group g, so a group holds the queues of
  // one block. issue is the one-hot size of the pop in progress, so the
  // count net of that pop is compared against constants only.
  logic [4:0]        issue [QUEUES];
  logic [HEADS-1:0]  offer [QUEUES];
  logic [QUEUES-1:0] deep;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [4:0] size;
      size = queue_count[5*queue +: 5];
      offer[queue] = '0;
      deep[queue]  = 1'b0;
      for (int pending = 0; pending <= HEADS; pending++) begin
        for (int level = 0; level < HEADS; level++) begin
          offer[queue][level] |= issue[queue][pending] && size > 5'(level + pending);
        end
        deep[queue] |= issue[queue][pending] && size > 5'(HEADS + pending);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Picks
  // ---------------------------------------------------------------------------

  // Each group picks one member per cycle, the fullest by class (more than
  // four, at least two, at least one entry on offer) and round robin within
  // the class. A member picked now stays eligible although this cycle's take
  // may empty it, because its lane may have pushed meanwhile. A group with
  // nothing on offer keeps its pick, so that a queue that its lane refills
  // is taken in the first cycle that its count shows the push.
  logic [MEMBERS-1:0] pick [GROUPS];
  logic [MEMBERS-1:0] pick_next [GROUPS];
  logic [MEMBERS-1:0] turn [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [MEMBERS-1:0]   ready;
      logic [MEMBERS-1:0]   pair;
      logic [MEMBERS-1:0]   full;
      logic [MEMBERS-1:0]   class_mask;
      logic [2*MEMBERS-1:0] order;
      logic [2*MEMBERS-1:0] hit;
      logic [MEMBERS-1:0]   from_turn;
      logic                 seen;
      for (int member = 0; member < MEMBERS; member++) begin
        ready[member]     = offer[GROUPS*group+member][0];
        pair[member]      = offer[GROUPS*group+member][1];
        full[member]      = deep[GROUPS*group+member];
        from_turn[member] = 1'b0;
        for (int other = 0; other <= member; other++) begin
          from_turn[member] |= turn[group][other];
        end
      end
      class_mask = (|full) ? full : (|pair) ? pair : ready;
      order = {class_mask, class_mask & from_turn};
      seen  = 1'b0;
      for (int index = 0; index < 2 * MEMBERS; index++) begin
        hit[index] = order[index] && !seen;
        seen |= order[index];
      end
      pick_next[group] = (|class_mask) ? hit[MEMBERS-1:0] | hit[2*MEMBERS-1:MEMBERS] : pick[group];
    end
  end

  // ---------------------------------------------------------------------------
  // Takes
  // ---------------------------------------------------------------------------

  // The groups fill the six slots in the order given by lead, which rotates
  // every cycle. The lead group takes up to four entries and the next two
  // what is left of the six, so at most six entries enter per cycle.
  logic [GROUPS-1:0] lead;
  logic [HEADS-1:0]  group_offer [GROUPS];
  logic [HEADS-1:0]  group_take [GROUPS];
  logic [4:0]        issue_next [QUEUES];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_offer[group] = '0;
      for (int member = 0; member < MEMBERS; member++) begin
        group_offer[group] |= offer[GROUPS*group+member] & {HEADS{pick[group][member]}};
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      logic [HEADS-1:0] one_ahead;
      logic [HEADS-1:0] two_ahead;
      logic [6:0]       sum_one;
      logic [6:0]       sum_two;
      logic [6:0]       ahead;
      one_ahead  = group_offer[(group+GROUPS-1)%GROUPS];
      two_ahead  = group_offer[(group+GROUPS-2)%GROUPS];
      sum_one    = 7'(one_ahead);
      sum_two    = saturating_add(7'(one_ahead), 7'(two_ahead));
      if (lead[group]) begin
        ahead = '0;
      end else if (lead[(group+GROUPS-1)%GROUPS]) begin
        ahead = sum_one;
      end else begin
        ahead = sum_two;
      end
      for (int level = 0; level < HEADS; level++) begin
        group_take[group][level] = group_offer[group][level] && !ahead[SLOTS-1-level];
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        logic [HEADS-1:0] take;
        take = group_take[group] & {HEADS{pick[group][member]}};
        issue_next[GROUPS*group+member] = {take[3], take[2:0] & ~take[3:1], !take[0]};
      end
    end
  end

  // Registers of the pop cycle
  logic [MEMBERS-1:0] select [GROUPS];
  logic [HEADS-1:0]   taken [GROUPS];
  logic [GROUPS-1:0]  taken_lead;

  // The lead of the pop cycle is the lead rotated back by one
  assign taken_lead = {lead[0], lead[GROUPS-1:1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead       <= GROUPS'(1);
      for (int group = 0; group < GROUPS; group++) begin
        pick[group]   <= '0;
        turn[group]   <= MEMBERS'(1);
        select[group] <= '0;
        taken[group]  <= '0;
      end
      for (int queue = 0; queue < QUEUES; queue++) begin
        issue[queue] <= 5'd1;
      end
    end else if (!stall) begin
      lead       <= {lead[GROUPS-2:0], lead[GROUPS-1]};
      for (int group = 0; group < GROUPS; group++) begin
        pick[group]   <= pick_next[group];
        select[group] <= pick[group];
        taken[group]  <= group_take[group];
        if (|pick_next[group]) begin
          turn[group] <= {pick_next[group][MEMBERS-2:0], pick_next[group][MEMBERS-1]};
        end
      end
      for (int queue = 0; queue < QUEUES; queue++) begin
        issue[queue] <= issue_next[queue];
      end
    end
  end

  // The pop of the next cycle, as a one-hot size, for the queues' room
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_pop[3*queue +: 3] = stall ? 3'd0 : {issue[queue][4], issue[queue][2] | issue[queue][3], issue[queue][1] | issue[queue][3]};
      queue_pop_following[5*queue +: 5] = stall ? issue[queue] : issue_next[queue];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------

  // The popped entries are still at the queue heads in the pop cycle. The
  // takes are packed into stage slots 0 to 5 in lead order, and unused slots
  // load zero so that the unused slots of a last beat stay zero. Bits 39:37
  // of an entry are always zero and are not stored.
  logic [SLOT_WIDTH-1:0] group_head [GROUPS][HEADS];
  logic [SLOT_WIDTH-1:0] stage [SLOTS];
  logic [SLOTS-1:0]      stage_fill;
  logic [6:0]            start [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int head = 0; head < HEADS; head++) begin
        group_head[group][head] = '0;
        for (int member = 0; member < MEMBERS; member++) begin
          group_head[group][head] |= {SLOT_WIDTH{select[group][member]}} &
                                     queue_head[HEAD_WIDTH*(GROUPS*group+member) + ENTRY_WIDTH*head +: SLOT_WIDTH];
        end
      end
    end

    // First stage slot of each group, as a thermometer
    for (int group = 0; group < GROUPS; group++) begin
      logic [6:0] one_ahead;
      logic [6:0] two_ahead;
      one_ahead = 7'(taken[(group+GROUPS-1)%GROUPS]);
      two_ahead = saturating_add(one_ahead, 7'(taken[(group+GROUPS-2)%GROUPS]));
      if (taken_lead[group]) begin
        start[group] = '0;
      end else if (taken_lead[(group+GROUPS-1)%GROUPS]) begin
        start[group] = one_ahead;
      end else begin
        start[group] = two_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [SLOT_WIDTH-1:0] entry;
        entry = '0;
        for (int group = 0; group < GROUPS; group++) begin
          for (int head = 0; head < HEADS && head <= slot; head++) begin
            logic [7:0] position;
            position = {start[group], 1'b1};
            if (taken[group][head] && position[slot-head] && !position[slot-head+1]) begin
              entry |= group_head[group][head];
            end
          end
        end
        stage[slot] <= entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_fill <= '0;
    end else if (!stall) begin
      stage_fill <= 6'(saturating_add(saturating_add(7'(taken[0]), 7'(taken[1])), 7'(taken[2])));
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  // The partial beat keeps up to five entries. Adding a stage of up to six
  // either completes a beat, with the rest kept, or extends the partial beat.
  // The last beat of a tile is sent once its final pushes have drained from
  // every queue, so it holds at most six entries.
  logic [SLOT_WIDTH-1:0] partial [SLOTS-1];
  logic [2:0]            partial_fill;
  logic [1:0]            tiles_pending;
  logic                  queues_empty;
  logic [3:0]            total;
  logic                  beat_full;
  logic                  beat_closing;
  logic [SLOT_WIDTH-1:0] assembled [SLOTS];
  logic [SLOT_WIDTH-1:0] kept [SLOTS-1];

  always_comb begin
    int stage_size;
    stage_size = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage_size += int'(stage_fill[slot]);
    end
    total = 4'(partial_fill) + 4'(stage_size);

    queues_empty = 1'b1;
    for (int queue = 0; queue < QUEUES; queue++) begin
      queues_empty &= queue_count[5*queue +: 5] == 5'd0;
    end

    beat_full    = total >= 4'(SLOTS);
    beat_closing = (tiles_pending != 2'd0) && queues_empty && total <= 4'(SLOTS);

    for (int slot = 0; slot < SLOTS; slot++) begin
      assembled[slot] = '0;
      for (int used = 0; used < SLOTS; used++) begin
        if (3'(used) == partial_fill) begin
          assembled[slot] = (slot < used) ? partial[slot] : stage[slot-used];
        end
      end
    end

    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      kept[slot] = '0;
      for (int used = 0; used < SLOTS; used++) begin
        if (3'(used) == partial_fill) begin
          if (beat_full) begin
            kept[slot] = (SLOTS - used + slot < SLOTS) ? stage[SLOTS-used+slot] : '0;
          end else begin
            kept[slot] = (slot < used) ? partial[slot] : stage[slot-used];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        partial[slot] <= kept[slot];
      end
    end
  end

  // tile_end can arrive during a stall, so it is counted whatever the stall
  logic [1:0] tiles_kept;

  assign tiles_kept = tiles_pending + 2'(tile_end);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_fill  <= '0;
      tiles_pending <= '0;
    end else begin
      tiles_pending <= (beat_closing && !stall) ? tiles_kept - 2'd1 : tiles_kept;
      if (!stall) begin
        if (beat_closing) begin
          partial_fill <= '0;
        end else if (beat_full) begin
          partial_fill <= 3'(total - 4'(SLOTS));
        end else begin
          partial_fill <= 3'(total);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic [SLOT_WIDTH-1:0] beat_slot [SLOTS];
  logic [SLOTS-1:0]      beat_mask;
  logic                  beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid    <= 1'b0;
      beat_last     <= 1'b0;
      tile_end_done <= 1'b0;
    end else begin
      if (!stall) begin
        beat_valid <= beat_full || beat_closing;
        beat_last  <= beat_closing;
      end
      tile_end_done <= beat_valid && beat_ready && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && (beat_full || beat_closing)) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        beat_slot[slot] <= assembled[slot];
        beat_mask[slot] <= 4'(slot) < total;
      end
    end
  end

  always_comb begin
    beat_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      beat_data[ENTRY_WIDTH*slot +: SLOT_WIDTH] = beat_slot[slot];
    end
    beat_data[BEAT_WIDTH +: SLOTS] = beat_mask;
    beat_data[BEAT_WIDTH+SLOTS]    = beat_last;
  end

  // ---------------------------------------------------------------------------
  // Thermometer sum, saturating at 7
  // ---------------------------------------------------------------------------

  function automatic logic [6:0] saturating_add(input logic [6:0] left, input logic [6:0] right);
    logic [6:0] sum;
    for (int level = 0; level < 7; level++) begin
      sum[level] = left[level] | right[level];
      for (int part = 0; part < level; part++) begin
        sum[level] |= left[part] & right[level-1-part];
      end
    end
    return sum;
  endfunction

endmodule
