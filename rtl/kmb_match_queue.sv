// ----------------------------------------------------------------------------
// kmb_match_queue.sv: four-in four-out queue of map entries
// ----------------------------------------------------------------------------

module kmb_match_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic [3:0]   push_valid,
  input  logic [159:0] push_entry,
  output logic [4:0]   room,
  output logic [4:0]   count,
  output logic [159:0] head_entry,
  input  logic [2:0]   pop_count
);

  localparam int ENTRY_WIDTH = 40;
  localparam int PORTS       = 4;

  logic [3:0]             write_index;
  logic [3:0]             read_index;
  logic [ENTRY_WIDTH-1:0] storage [DEPTH];

  // ---------------------------------------------------------------------------
  // Push
  // ---------------------------------------------------------------------------

  logic [2:0]             push_total;
  logic [3:0]             push_index [PORTS];
  logic [DEPTH-1:0]       slot_load;
  logic [ENTRY_WIDTH-1:0] slot_data [DEPTH];
  logic                   storage_clk;

  assign push_total = 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]) + 3'(push_valid[3]);

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      push_index[port] = wrap(5'(write_index) + 5'(port));
    end
  end

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_load[slot] = 1'b0;
      slot_data[slot] = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (push_valid[port] && push_index[port] == 4'(slot)) begin
          slot_load[slot] = 1'b1;
        end
        slot_data[slot] |= {ENTRY_WIDTH{push_index[port] == 4'(slot)}} & push_entry[ENTRY_WIDTH*port +: ENTRY_WIDTH];
      end
    end
  end

  kmb_clock_gate storage_gate (
    .clk         (clk),
    .enable      (|push_valid),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot_load[slot]) begin
        storage[slot] <= slot_data[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  logic [3:0] head_index [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_index[port] = wrap(5'(read_index) + 5'(port));
      head_entry[ENTRY_WIDTH*port +: ENTRY_WIDTH] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        head_entry[ENTRY_WIDTH*port +: ENTRY_WIDTH] |= {ENTRY_WIDTH{head_index[port] == 4'(slot)}} & storage[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // pop_count arrives late from the compactor, so every outcome is prepared
  // from the early terms and pop_count only drives the final selection.
  logic [4:0] count_pushed;
  logic [4:0] room_pushed;
  logic [4:0] count_next;
  logic [4:0] room_next;
  logic [3:0] read_next;

  assign count_pushed = count + 5'(push_total);
  assign room_pushed  = room - 5'(push_total);

  always_comb begin
    case (pop_count)
      3'd1: begin
        count_next = count_pushed - 5'd1;
        room_next  = room_pushed + 5'd1;
        read_next  = wrap(5'(read_index) + 5'd1);
      end
      3'd2: begin
        count_next = count_pushed - 5'd2;
        room_next  = room_pushed + 5'd2;
        read_next  = wrap(5'(read_index) + 5'd2);
      end
      3'd3: begin
        count_next = count_pushed - 5'd3;
        room_next  = room_pushed + 5'd3;
        read_next  = wrap(5'(read_index) + 5'd3);
      end
      3'd4: begin
        count_next = count_pushed - 5'd4;
        room_next  = room_pushed + 5'd4;
        read_next  = wrap(5'(read_index) + 5'd4);
      end
      default: begin
        count_next = count_pushed;
        room_next  = room_pushed;
        read_next  = read_index;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      room        <= 5'(DEPTH);
    end else begin
      write_index <= wrap(5'(write_index) + 5'(push_total));
      read_index  <= read_next;
      count       <= count_next;
      room        <= room_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers and checks
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] wrap(input logic [4:0] index);
    return (index >= 5'(DEPTH)) ? index[3:0] - 4'(DEPTH) : index[3:0];
  endfunction

  push_within_room: assert property (@(posedge clk) disable iff (!reset_n) 5'(push_total) <= room);
  pop_within_count: assert property (@(posedge clk) disable iff (!reset_n) 5'(pop_count) <= count && pop_count <= 3'd4);
  push_contiguous:  assert property (@(posedge clk) disable iff (!reset_n) (push_valid & (push_valid + 4'd1)) == 4'd0);

endmodule
