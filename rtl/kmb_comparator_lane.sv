// ----------------------------------------------------------------------------
// kmb_comparator_lane.sv: one kernel offset group against the output window
// ----------------------------------------------------------------------------

module kmb_comparator_lane #(
  parameter int BLOCK = 0,
  parameter int ROW   = 0,
  parameter int SLOTS = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                window_valid,
  input  logic                window_first,
  // The center lane pairs the window with itself and reads no source
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          window_target,
  input  logic [3:0]          window_slot_valid,
  input  logic [3:0][11:0]    window_column,
  input  logic [3:0][15:0]    window_index,
  input  logic [11:0]         window_last_column,
  input  logic [15:0]         window_last_index,
  input  logic                window_advance,
  input  logic                source_valid,
  input  logic [127:0]        source_data,
  input  logic [15:0]         source_index,
  input  logic                source_ended,
  input  logic                source_absent,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                source_pop,
  output logic                done,
  output logic [SLOTS-1:0]    push_valid,
  output logic [40*SLOTS-1:0] push_entry,
  input  logic [4:0]          room,
  // Only the block 1 lanes have a second host
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          host_use,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                needs_host,
  output logic                idle
);

  localparam bit CENTER = (BLOCK == 1) && (ROW == 1);
  localparam int CANDIDATES = 15;

  // Candidates that the lane can find, so that the others are not stored
  localparam logic [CANDIDATES-1:0] USED = CENTER ? 15'b100_101_101_101_101 : 15'b000_111_111_111_111;

  // Candidate c pairs output position c/3 with column offset c%3 - 1.
  // Position 4 is the last voxel of the previous window, used by the center
  // lane only. Source 0..3 is a slot of the source word, 4 the carry.

  logic [CANDIDATES-1:0]      found;
  logic [CANDIDATES-1:0][2:0] found_source;
  logic [15:0]                carry_index;

  logic                       done_held;
  logic [3:0]                 pending_count;
  logic [2:0]                 push_allow;
  logic [1:0]                 host_open;
  logic [3:0]                 allow_total;
  logic [2:0]                 fits;
  logic                       push_ok;
  logic                       step;
  logic                       compare;
  logic                       done_now;

  // A host queue takes four entries whenever the array grants it
  assign push_allow  = (room >= 5'd4) ? 3'd4 : room[2:0];
  assign host_open   = {SLOTS > 8 && host_use[1], SLOTS > 4 && host_use[0]};
  assign allow_total = 4'(push_allow) + {1'b0, host_open[0], 2'b00} + {1'b0, host_open[1], 2'b00};
  assign needs_host  = pending_count > 4'(push_allow);
  assign done        = done_held || done_now;

  // The fits are formed from registers alone, and the host grants only
  // select among them, to keep the grants off the lane's step
  assign fits    = {pending_count <= 4'(push_allow) + 4'd8,
                    pending_count <= 4'(push_allow) + 4'd4,
                    pending_count <= 4'(push_allow)};
  assign push_ok = (&host_open) ? fits[2] : (|host_open) ? fits[1] : fits[0];

  generate
    if (CENTER) begin : g_center

      // -----------------------------------------------------------------------
      // Same-row pairs inside the window
      // -----------------------------------------------------------------------

      // The carried column is kept plus one, which takes the increment out
      // of the compare
      logic        carry_valid;
      logic [12:0] carry_above;
      logic        carry_use;

      assign carry_use = carry_valid && !window_first;

      always_comb begin
        found        = '0;
        found_source = '0;
        for (int p = 0; p < 4; p++) begin
          for (int q = 0; q < 4; q++) begin
            if (p != q && window_slot_valid[p] && window_slot_valid[q]) begin
              if (13'(window_column[q]) + 13'd1 == 13'(window_column[p])) begin
                found[3*p]        = 1'b1;
                found_source[3*p] |= 3'(q);
              end
              if (13'(window_column[q]) == 13'(window_column[p]) + 13'd1) begin
                found[3*p+2]        = 1'b1;
                found_source[3*p+2] |= 3'(q);
              end
            end
          end
          if (carry_use && window_slot_valid[p] && 13'(window_column[p]) == carry_above) begin
            found[3*p]        = 1'b1;
            found_source[3*p] = 3'd4;
            found[14]         = 1'b1;
            found_source[14]  = 3'(p);
          end
        end
      end

      assign step       = window_valid && !done_held && push_ok;
      assign compare    = step;
      assign done_now   = step;
      assign source_pop = 1'b0;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          carry_valid <= 1'b0;
        end else if (step) begin
          carry_valid <= 1'b1;
        end
        if (step) begin
          carry_above <= 13'(window_last_column) + 13'd1;
          carry_index <= window_last_index;
        end
      end

    end else begin : g_offset

      // -----------------------------------------------------------------------
      // Source word classification
      // -----------------------------------------------------------------------

      logic [3:0]       in_row;
      logic [3:0]       last_in_row;
      logic [3:0]       column_beyond;
      logic             last_beyond;
      logic [3:0][11:0] source_column;
      logic             any_in_row;
      logic             any_above;
      logic [11:0]      source_last_column;
      logic [1:0]       source_last_slot;
      logic             no_source;
      logic             skip;
      logic             source_done;
      logic             source_release;
      logic             equal_release;

      logic             carry_pending;
      logic             carry_live;
      logic [12:0]      carry_above;
      logic             carry_use;

      // The row pointer registers each record's row relation to the target
      always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
          source_column[slot] = source_data[32*slot +: 12];
          in_row[slot]        = source_valid && source_data[32*slot+19];
        end
      end

      always_comb begin
        source_last_column = '0;
        source_last_slot   = '0;
        for (int slot = 0; slot < 4; slot++) begin
          if (in_row[slot]) begin
            source_last_column = source_column[slot];
            source_last_slot   = 2'(slot);
          end
        end
      end

      // Every slot's column is compared with the window's last column, and
      // the last in-row slot picks the result, to keep the column mux out of
      // the step.
      always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
          last_in_row[slot]   = in_row[slot] && !(|(in_row >> (slot + 1)));
          column_beyond[slot] = is_greater(source_column[slot], window_last_column);
        end
      end

      // A window is done once the source passes its last column, or the
      // source row has ended. On equal last columns only the word goes, and
      // its last record is carried to the next window, because the window's
      // last voxel may still pair with the first record of the next word.
      assign any_in_row     = |in_row;
      assign any_above      = source_valid && source_data[20];
      assign last_beyond    = |(last_in_row & column_beyond);
      assign no_source      = source_absent || !window_target[7];
      assign skip           = source_valid && !any_in_row && !any_above;
      assign source_done    = any_above || last_beyond;
      assign source_release = !any_above && !last_beyond;
      assign equal_release  = !any_above && (source_last_column == window_last_column);
      assign carry_use      = carry_live && !window_first;

      // -----------------------------------------------------------------------
      // Step
      // -----------------------------------------------------------------------

      // A word holding only lower rows is released without comparing. A word
      // that also holds a higher row stays for the next output row.
      assign step       = window_valid && !done_held && push_ok && (no_source || source_valid || source_ended);
      assign compare    = step && !no_source && !skip;
      assign done_now   = step && (no_source || (compare && (!source_valid || !any_in_row || source_done)));
      assign source_pop = step && !no_source && source_valid && (skip || (any_in_row && source_release));

      // -----------------------------------------------------------------------
      // Pairs with the source row
      // -----------------------------------------------------------------------

      always_comb begin
        found        = '0;
        found_source = '0;
        for (int p = 0; p < 4; p++) begin
          for (int q = 0; q < 4; q++) begin
            if (window_slot_valid[p] && in_row[q]) begin
              if (13'(source_column[q]) + 13'd1 == 13'(window_column[p])) begin
                found[3*p]        = 1'b1;
                found_source[3*p] |= 3'(q);
              end
              if (source_column[q] == window_column[p]) begin
                found[3*p+1]        = 1'b1;
                found_source[3*p+1] |= 3'(q);
              end
              if (13'(source_column[q]) == 13'(window_column[p]) + 13'd1) begin
                found[3*p+2]        = 1'b1;
                found_source[3*p+2] |= 3'(q);
              end
            end
          end
          if (carry_use && window_slot_valid[p] && carry_above == 13'(window_column[p])) begin
            found[3*p]        = 1'b1;
            found_source[3*p] = 3'd4;
          end
        end
      end

      // -----------------------------------------------------------------------
      // Carry to the next window
      // -----------------------------------------------------------------------

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          carry_pending <= 1'b0;
          carry_live    <= 1'b0;
        end else if (window_advance) begin
          carry_pending <= 1'b0;
          carry_live    <= carry_pending;
        end else if (compare) begin
          carry_pending <= carry_pending || (any_in_row && equal_release);
          carry_live    <= 1'b0;
        end
        if (compare && any_in_row && equal_release) begin
          carry_above  <= 13'(source_last_column) + 13'd1;
          carry_index  <= source_index + 16'(source_last_slot);
        end
      end

    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!reset_n || window_advance) begin
      done_held <= 1'b0;
    end else if (done_now) begin
      done_held <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Push buffer
  // ---------------------------------------------------------------------------

  // The buffer keeps the candidate mask, each candidate's source code and
  // three base indices. Window and source indices run on from slot 0, so a
  // push forms its indices from a base and a two-bit slot.
  logic [CANDIDATES-1:0]      pending;
  logic [CANDIDATES-1:0][2:0] pending_source;
  logic [15:0]                pending_output_base;
  logic [15:0]                pending_source_base;
  logic [15:0]                pending_carry;
  logic [CANDIDATES-1:0][3:0] rank;
  logic [CANDIDATES-1:0]      pushed;
  logic [3:0]                 found_count;
  logic [3:0]                 pushed_count;
  logic [13:0]                output_base_next;
  logic [13:0]                source_base_next;

  // Exclusive prefix count of pending candidates, summed per output
  // position first to keep the adder tree shallow
  always_comb begin
    logic [3:0][1:0] position_count;
    logic [4:0][3:0] position_base;
    for (int p = 0; p < 4; p++) begin
      position_count[p] = 2'(pending[3*p]) + 2'(pending[3*p+1]) + 2'(pending[3*p+2]);
    end
    position_base[0] = '0;
    position_base[1] = 4'(position_count[0]);
    position_base[2] = 4'(position_count[0]) + 4'(position_count[1]);
    position_base[3] = position_base[2] + 4'(position_count[2]);
    position_base[4] = position_base[2] + (4'(position_count[2]) + 4'(position_count[3]));
    for (int c = 0; c < CANDIDATES; c++) begin
      rank[c] = position_base[c/3];
      if (c % 3 > 0) begin
        rank[c] = rank[c] + 4'(pending[c-1]);
      end
      if (c % 3 > 1) begin
        rank[c] = rank[c] + 4'(pending[c-2]);
      end
      pushed[c] = pending[c] && rank[c] < allow_total;
    end
  end

  assign pushed_count = (pending_count < allow_total) ? pending_count : allow_total;

  assign output_base_next = pending_output_base[15:2] + 14'd1;
  assign source_base_next = pending_source_base[15:2] + 14'd1;

  // Each push slot picks the candidate of its rank and forms its entry. Own
  // slots take the lowest ranks, then the first and the second host.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [CANDIDATES-1:0] pick;
      logic [2:0]            position;
      logic [2:0]            source;
      logic [2:0]            offset_pick;
      logic [15:0]           output_value;
      logic [15:0]           source_value;
      logic [4:0]            code;
      logic [3:0]            target;
      logic                  open;

      if (slot < 4) begin
        target = 4'(slot);
        open   = 3'(slot) < push_allow;
      end else if (slot < 8) begin
        target = 4'(push_allow) + 4'(slot - 4);
        open   = host_open[0];
      end else begin
        target = 4'(push_allow) + {1'b0, host_open[0], 2'b00} + 4'(slot - 8);
        open   = host_open[1];
      end

      position    = '0;
      source      = '0;
      offset_pick = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        pick[c] = USED[c] && pending[c] && rank[c] == target;
        position         |= {3{pick[c]}} & 3'(c / 3);
        source           |= {3{pick[c]}} & pending_source[c];
        offset_pick[c%3] |= pick[c];
      end

      output_value = slot_index(pending_output_base, output_base_next, position[1:0]);
      if (position[2]) begin
        output_value = pending_carry;
      end
      if (CENTER) begin
        source_value = slot_index(pending_output_base, output_base_next, source[1:0]);
      end else begin
        source_value = slot_index(pending_source_base, source_base_next, source[1:0]);
      end
      if (source[2]) begin
        source_value = pending_carry;
      end
      code = 5'(9*BLOCK + 3*ROW) + {3'b000, offset_pick[2], offset_pick[1]};

      push_valid[slot]          = open && target < pending_count;
      push_entry[40*slot +: 40] = {3'b000, code, source_value, output_value};
    end
  end

  always_comb begin
    found_count = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      found_count = found_count + 4'(found[c]);
    end
  end

  // Only candidates that the lane can find are stored, and the source code
  // keeps its carry bit only where a carried record can be the source
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    if (USED[c]) begin : g_used
      localparam int SOURCE_WIDTH = (c % 3 == 0 && c < 12) ? 3 : 2;

      logic                    held;
      logic [SOURCE_WIDTH-1:0] source;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          held <= 1'b0;
        end else if (compare) begin
          held <= found[c];
        end else begin
          held <= held && !pushed[c];
        end
        if (compare) begin
          source <= found_source[c][SOURCE_WIDTH-1:0];
        end
      end

      assign pending[c]        = held;
      assign pending_source[c] = 3'(source);
    end else begin : g_unused
      assign pending[c]        = 1'b0;
      assign pending_source[c] = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_count <= '0;
    end else if (compare) begin
      pending_count <= found_count;
    end else begin
      pending_count <= pending_count - pushed_count;
    end
    if (compare) begin
      pending_output_base <= window_index[0];
      pending_source_base <= source_index;
      pending_carry       <= carry_index;
    end
  end

  assign idle = (pending_count == 4'd0);

  // Magnitude compare written out as a flat sum of products, because the
  // mapped carry chain is slow
  function automatic logic is_greater(input logic [11:0] left, input logic [11:0] right);
    logic [11:0] same;
    logic        higher_same;
    logic        result;
    same   = ~(left ^ right);
    result = 1'b0;
    for (int position = 0; position < 12; position++) begin
      higher_same = 1'b1;
      for (int upper = position + 1; upper < 12; upper++) begin
        higher_same = higher_same && same[upper];
      end
      result = result || (left[position] && !right[position] && higher_same);
    end
    return result;
  endfunction

  function automatic logic [15:0] slot_index(input logic [15:0] base, input logic [13:0] base_next, input logic [1:0] slot);
    logic [2:0] low;
    low = 3'(base[1:0]) + 3'(slot);
    return {low[2] ? base_next : base[15:2], low[1:0]};
  endfunction

endmodule
