// ----------------------------------------------------------------------------
// kmb_compactor.sv: packs queued map entries into six-entry beats
// ----------------------------------------------------------------------------

module kmb_compactor (
  input  logic          clk,
  input  logic          reset_n,
  input  logic [44:0]   queue_count,
  input  logic [1439:0] queue_head,
  output logic [26:0]   queue_pop,
  input  logic          tile_end,
  output logic          tile_end_done,
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [246:0]  beat_data
);

  localparam int QUEUES      = 9;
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
  // Selection
  // ---------------------------------------------------------------------------

  // The choice made in cycle t is popped in cycle t+1, so the queue update
  // stays out of this loop. Counts are seen net of that pending pop. Sizes
  // are kept as thermometer codes saturating at 7, in which each take is a
  // single AND.
  logic [QUEUES-1:0] first_queue;
  logic [4:0]        fill;
  logic [1:0]        tiles_pending;

  logic [3:0]        issue_take [QUEUES];
  logic [4:0]        issue_size [QUEUES];
  logic [5:0]        issue_offset [QUEUES];
  logic              issue_complete;
  logic              issue_last;
  logic [5:0]        issue_fill;

  logic [3:0]        available [QUEUES];
  logic [QUEUES-1:0] deep;
  logic [QUEUES-1:0] ahead [QUEUES];
  logic [6:0]        offset [QUEUES];
  logic [3:0]        take [QUEUES];
  logic [QUEUES-1:0] crossing;
  logic [6:0]        total;
  logic              all_taken;
  logic              tile_last;
  logic              complete;

  // Entries on offer net of the pending pop, at most four per queue. The
  // pending pop is also kept one-hot (issue_size) to shorten this step.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [4:0] queue_size;
      queue_size = queue_count[5*queue +: 5];
      deep[queue] = 1'b0;
      for (int level = 0; level < HEADS; level++) begin
        available[queue][level] = 1'b0;
      end
      for (int pending = 0; pending <= HEADS; pending++) begin
        for (int level = 0; level < HEADS; level++) begin
          available[queue][level] |= issue_size[queue][pending] && queue_size > 5'(level + pending);
        end
        deep[queue] |= issue_size[queue][pending] && queue_size > 5'(HEADS + pending);
      end
    end
  end

  // Service order, starting at first_queue
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int other = 0; other < QUEUES; other++) begin
        logic start_between;
        start_between = 1'b0;
        for (int index = 0; index < QUEUES; index++) begin
          if ((index > other && index <= queue) || (index > queue && index <= other)) begin
            start_between |= first_queue[index];
          end
        end
        if (other < queue) begin
          ahead[queue][other] = ~start_between;
        end else if (other > queue) begin
          ahead[queue][other] = start_between;
        end else begin
          ahead[queue][other] = 1'b0;
        end
      end
    end
  end

  // Beat slot of each queue's oldest entry, as a balanced tree of sums
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [6:0] term [QUEUES];
      logic [6:0] pair [4];
      for (int other = 0; other < QUEUES; other++) begin
        term[other] = 7'(available[other] & {HEADS{ahead[queue][other]}});
      end
      term[queue] = 7'(fill);
      for (int index = 0; index < 4; index++) begin
        pair[index] = saturating_add(term[2*index], term[2*index+1]);
      end
      offset[queue] = saturating_add(saturating_add(saturating_add(pair[0], pair[1]),
                                                    saturating_add(pair[2], pair[3])),
                                     term[8]);
    end
  end

  always_comb begin
    logic [6:0] pair [4];
    for (int index = 0; index < 4; index++) begin
      pair[index] = saturating_add(7'(available[2*index]), 7'(available[2*index+1]));
    end
    total = saturating_add(saturating_add(saturating_add(pair[0], pair[1]), saturating_add(pair[2], pair[3])),
                           saturating_add(7'(available[8]), 7'(fill)));
  end

  // Entries taken per queue, and the first queue left with entries
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      crossing[queue] = 1'b0;
      for (int level = 0; level < HEADS; level++) begin
        take[queue][level] = available[queue][level] && !offset[queue][5-level];
        crossing[queue] |= available[queue][level] && offset[queue][5-level];
      end
      crossing[queue] &= !offset[queue][6];
    end
  end

  // The last beat of a tile is chosen once the tile's final pushes are
  // visible in the counts and everything left fits into the beat.
  assign all_taken = !(|deep) && !total[6];
  assign tile_last = (tiles_pending != 2'd0) && all_taken;
  assign complete  = total[5] || tile_last;

  // tile_last is late, so it only selects between the two prepared counts
  logic [1:0] tiles_kept;
  logic [1:0] tiles_closed;

  assign tiles_kept   = tiles_pending + 2'(tile_end);
  assign tiles_closed = tiles_kept - 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_queue   <= QUEUES'(1);
      fill          <= '0;
      tiles_pending <= '0;
    end else begin
      if (!stall) begin
        fill <= complete ? 5'd0 : total[4:0];
        if (|crossing) begin
          first_queue <= crossing;
        end
      end
      tiles_pending <= (tile_last && !stall) ? tiles_closed : tiles_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        issue_take[queue] <= '0;
        issue_size[queue] <= 5'd1;
      end
      issue_complete <= 1'b0;
      issue_last     <= 1'b0;
    end else if (!stall) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        issue_take[queue] <= take[queue];
        issue_size[queue] <= {take[queue][3], take[queue][2:0] & ~take[queue][3:1], !take[queue][0]};
      end
      issue_complete <= complete;
      issue_last     <= tile_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        issue_offset[queue] <= offset[queue][5:0];
      end
      issue_fill <= total[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pop and placement
  // ---------------------------------------------------------------------------

  // The entries are placed while the queues still show them at their heads,
  // so only the six beat slots are held for the next stage instead of all
  // 36 heads. Bits 39:37 of an entry are always zero and are not stored.
  logic [SLOT_WIDTH-1:0] placed [SLOTS];
  logic [SLOTS-1:0]      placed_mask;
  logic [SLOT_WIDTH-1:0] held_slot [SLOTS];
  logic [SLOTS-1:0]      held_mask;
  logic                  held_complete;
  logic                  held_last;
  logic [5:0]            held_fill;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [3:0] size;
      size = issue_take[queue];
      queue_pop[3*queue +: 3] = stall ? 3'd0 : {size[3], size[1] && !size[3], (size[0] && !size[1]) || (size[2] && !size[3])};
    end
  end

  // Head h of a queue lands in slot offset + h
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      placed[slot]      = '0;
      placed_mask[slot] = 1'b0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        logic [6:0] position;
        position = {issue_offset[queue], 1'b1};
        for (int head = 0; head < HEADS && head <= slot; head++) begin
          logic select;
          select = issue_take[queue][head] && position[slot-head] && !position[slot-head+1];
          placed[slot]      |= {SLOT_WIDTH{select}} & queue_head[HEAD_WIDTH*queue + ENTRY_WIDTH*head +: SLOT_WIDTH];
          placed_mask[slot] |= select;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_complete <= 1'b0;
      held_last     <= 1'b0;
    end else if (!stall) begin
      held_complete <= issue_complete;
      held_last     <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        held_slot[slot] <= placed[slot];
      end
      held_mask <= placed_mask;
      held_fill <= issue_fill;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  // The beat register also collects the partial beat. beat_restart marks it
  // as free after reset and after a finished beat, which saves a reset on
  // every entry bit. A slot is written once per beat, so it loads only on a
  // restart or when it is placed, and holds otherwise.
  logic                  beat_restart;
  logic [SLOT_WIDTH-1:0] beat_slot [SLOTS];
  logic [SLOTS-1:0]      beat_mask;
  logic                  beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid    <= 1'b0;
      beat_restart  <= 1'b1;
      beat_last     <= 1'b0;
      tile_end_done <= 1'b0;
    end else begin
      if (!stall) begin
        beat_valid   <= held_complete;
        beat_restart <= held_complete;
        beat_last    <= held_last;
      end
      tile_end_done <= beat_valid && beat_ready && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!stall && (beat_restart || held_mask[slot])) begin
        beat_slot[slot] <= held_slot[slot];
      end
    end
    if (!stall) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        beat_mask[slot] <= held_complete && held_fill[slot];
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
