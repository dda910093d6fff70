// ----------------------------------------------------------------------------
// kmb_match_queue.sv: four-in four-out queue of map entries
// ----------------------------------------------------------------------------

module kmb_match_queue #(
  parameter int          DEPTH = 8,
  parameter logic [31:0] CODES = '1
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic [3:0]   push_valid,
  input  logic [159:0] push_entry,
  output logic [4:0]   room,
  output logic [4:0]   count,
  output logic [159:0] head_entry,
  input  logic [2:0]   pop_count,
  input  logic [4:0]   pop_following,
  input  logic         pop_certain
);

  // An entry keeps the rank of its offset code among the codes that can
  // reach this queue, so that no stored bit is constant or a copy of another
  localparam int PORT_WIDTH  = 40;
  localparam int CODE_COUNT  = $countones(CODES);
  localparam int RANK_WIDTH  = (CODE_COUNT > 1) ? $clog2(CODE_COUNT) : 1;
  localparam int ENTRY_WIDTH = 32 + RANK_WIDTH;
  localparam int BANKS       = 4;
  localparam int ROWS        = (DEPTH + BANKS - 1) / BANKS;
  localparam int ROW_WIDTH   = (ROWS > 1) ? $clog2(ROWS) : 1;

  // Entry n lives in bank n mod 4, row n / 4. A depth that is not a multiple
  // of four keeps the unused tail of the last row, and room alone limits the
  // occupancy to DEPTH.
  logic [4:0]           room_held;
  logic [4:0]           room_shown;
  logic [1:0]           write_bank;
  logic [ROW_WIDTH-1:0] write_row;
  logic [1:0]           read_bank;
  logic [ROW_WIDTH-1:0] read_row;

  // ---------------------------------------------------------------------------
  // Push
  // ---------------------------------------------------------------------------

  logic [2:0]             push_total;
  logic [2:0]             stage_total;
  logic [BANKS-1:0]       bank_valid;
  logic [ENTRY_WIDTH-1:0] bank_data [BANKS];
  logic [ROW_WIDTH-1:0]   bank_write_row [BANKS];

  // Pushes are registered before they are written, because the lanes form
  // them late in the cycle. Count and room change at the push, and the head
  // reads an entry from the stage until it is written.
  logic [3:0]   stage_valid;
  logic [147:0] stage_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= push_valid;
    end
    for (int port = 0; port < BANKS; port++) begin
      stage_entry[37*port +: 37] <= push_entry[PORT_WIDTH*port +: 37];
    end
  end

  // Pushes are contiguous from port 0
  assign push_total  = contiguous_total(push_valid);
  assign stage_total = contiguous_total(stage_valid);

  // Port (bank - write_bank) mod 4 feeds each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_valid[bank] = 1'b0;
      bank_data[bank]  = '0;
      for (int port = 0; port < BANKS; port++) begin
        logic select;
        select = write_bank == 2'(bank - port);
        bank_valid[bank] |= select & stage_valid[port];
        bank_data[bank]  |= {ENTRY_WIDTH{select}} & {code_rank(stage_entry[37*port+32 +: 5]), stage_entry[37*port +: 32]};
      end
      bank_write_row[bank] = (2'(bank) >= write_bank) ? write_row : next_row(write_row);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Every entry has its own clock gate in place of a load multiplexer
  logic [ENTRY_WIDTH-1:0] storage [BANKS][ROWS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic                   entry_clk;
      logic [ENTRY_WIDTH-1:0] entry;

      kmb_clock_gate entry_gate (
        .clk         (clk),
        .enable      (bank_valid[bank] && bank_write_row[bank] == ROW_WIDTH'(row)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_data[bank];
      end

      assign storage[bank][row] = entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] bank_head [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [ROW_WIDTH-1:0] row;
      row = (2'(bank) >= read_bank) ? read_row : next_row(read_row);
      bank_head[bank] = '0;
      for (int index = 0; index < ROWS; index++) begin
        bank_head[bank] |= {ENTRY_WIDTH{row == ROW_WIDTH'(index)}} & storage[bank][index];
      end
      if (bank_valid[bank] && bank_write_row[bank] == row) begin
        bank_head[bank] = bank_data[bank];
      end
    end
  end

  // Oldest entry first
  always_comb begin
    for (int port = 0; port < BANKS; port++) begin
      logic [ENTRY_WIDTH-1:0] head;
      head = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        head |= {ENTRY_WIDTH{read_bank == 2'(bank - port)}} & bank_head[bank];
      end
      head_entry[PORT_WIDTH*port +: PORT_WIDTH] = {3'b000, rank_code(head[ENTRY_WIDTH-1:32]), head[31:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // pop_count arrives late from the compactor, so every outcome is prepared
  // from the early terms and pop_count only drives the final selection.
  logic [4:0]           count_pushed;
  logic [4:0]           room_pushed;
  logic [4:0]           count_next;
  logic [4:0]           room_next;
  logic [2:0]           write_sum;
  logic [ROW_WIDTH-1:0] read_row_after;
  logic [1:0]           read_bank_next;
  logic [ROW_WIDTH-1:0] read_row_next;

  assign count_pushed   = count + 5'(push_total);
  assign room_pushed    = room_held - 5'(push_total);
  assign write_sum      = 3'(write_bank) + stage_total;
  assign read_row_after = next_row(read_row);

  always_comb begin
    case (pop_count)
      3'd1: begin
        count_next     = count_pushed - 5'd1;
        room_next      = room_pushed + 5'd1;
        read_bank_next = read_bank + 2'd1;
        read_row_next  = (read_bank == 2'd3) ? read_row_after : read_row;
      end
      3'd2: begin
        count_next     = count_pushed - 5'd2;
        room_next      = room_pushed + 5'd2;
        read_bank_next = read_bank + 2'd2;
        read_row_next  = read_bank[1] ? read_row_after : read_row;
      end
      3'd3: begin
        count_next     = count_pushed - 5'd3;
        room_next      = room_pushed + 5'd3;
        read_bank_next = read_bank + 2'd3;
        read_row_next  = (read_bank != 2'd0) ? read_row_after : read_row;
      end
      3'd4: begin
        count_next     = count_pushed - 5'd4;
        room_next      = room_pushed + 5'd4;
        read_bank_next = read_bank;
        read_row_next  = read_row_after;
      end
      default: begin
        count_next     = count_pushed;
        room_next      = room_pushed;
        read_bank_next = read_bank;
        read_row_next  = read_row;
      end
    endcase
  end

  // The room shown to the lanes also counts the entries that the compactor
  // will pop in the next cycle, whenever the FIFO is certain to take a beat
  // then, so that the pop cannot stall. Those entries are read from the
  // heads in that cycle, and a push that reuses their slots is written at
  // the end of the cycle after. The one-hot pop size arrives late and only
  // selects among sums formed ahead of it.
  logic [4:0] room_credited;

  always_comb begin
    room_credited = room_next;
    if (pop_certain) begin
      for (int size = 1; size <= 4; size++) begin
        if (pop_following[size]) begin
          room_credited = room_next + 5'(size);
        end
      end
    end
  end

  assign room = room_shown;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank <= '0;
      write_row  <= '0;
      read_bank  <= '0;
      read_row   <= '0;
      count      <= '0;
      room_held  <= 5'(DEPTH);
      room_shown <= 5'(DEPTH);
    end else begin
      write_bank <= write_sum[1:0];
      write_row  <= write_sum[2] ? next_row(write_row) : write_row;
      read_bank  <= read_bank_next;
      read_row   <= read_row_next;
      count      <= count_next;
      room_held  <= room_next;
      room_shown <= room_credited;
    end
  end

  // ---------------------------------------------------------------------------
  // Functions and checks
  // ---------------------------------------------------------------------------

  function automatic logic [ROW_WIDTH-1:0] next_row(input logic [ROW_WIDTH-1:0] row);
    return (32'(row) == ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  function automatic logic [2:0] contiguous_total(input logic [3:0] valid);
    return {valid[3], valid[1] & ~valid[3], (valid[0] & ~valid[1]) | (valid[2] & ~valid[3])};
  endfunction

  function automatic logic [RANK_WIDTH-1:0] code_rank(input logic [4:0] code);
    int rank;
    code_rank = '0;
    rank      = 0;
    for (int value = 0; value < 32; value++) begin
      if (CODES[value]) begin
        if (code == 5'(value)) begin
          code_rank = RANK_WIDTH'(rank);
        end
        rank++;
      end
    end
  endfunction

  function automatic logic [4:0] rank_code(input logic [RANK_WIDTH-1:0] stored);
    int rank;
    rank_code = '0;
    rank      = 0;
    for (int value = 0; value < 32; value++) begin
      if (CODES[value]) begin
        if (stored == RANK_WIDTH'(rank)) begin
          rank_code = 5'(value);
        end
        rank++;
      end
    end
  endfunction

  push_within_room: assert property (@(posedge clk) disable iff (!reset_n) 5'(push_total) <= room);
  room_within_pop:  assert property (@(posedge clk) disable iff (!reset_n) room_shown <= room_held + 5'(pop_count));
  pop_within_count: assert property (@(posedge clk) disable iff (!reset_n) 5'(pop_count) <= count && pop_count <= 3'd4);
  push_contiguous:  assert property (@(posedge clk) disable iff (!reset_n) (push_valid & (push_valid + 4'd1)) == 4'd0);

endmodule
