// ----------------------------------------------------------------------------
// kmb_tb.sv: self-checking top-level testbench of kmb
// ----------------------------------------------------------------------------
/* verilator lint_off ZERODLY */

module kmb_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SCRATCH    = 12'h014;
  localparam logic [31:0] ID_VALUE        = 32'h4B4D_4201;

  localparam int STATUS_SORT       = 0;
  localparam int STATUS_BIN        = 1;
  localparam int STATUS_TILE       = 2;
  localparam int STATUS_BUSY       = 4;
  localparam int STATUS_CORE_RESET = 8;

  localparam int KEEP_FULL    = 0;
  localparam int KEEP_PARTIAL = 1;
  localparam int KEEP_SPARSE  = 2;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  localparam int CASE_WORDS   = 4096;
  localparam int WORKLOAD_SPAN = 135;

  // The drops of a tile are taken to be counted within this many core
  // cycles of its last map beat.
  localparam int COUNT_SETTLE = 8;
  localparam int VIEW_DEPTH   = 64;

  typedef struct packed {
    logic         last;
    logic [3:0]   keep;
    logic [127:0] data;
  } vox_beat_t;

  // drop rules applied record by record
  typedef struct packed {
    int          index;
    bit          have_last;
    logic [26:0] last_key;
    int          open_bin;
    int          bin_start;
  } drop_state_t;

  // scoreboard state after one core edge, for register reads
  typedef struct packed {
    int         tiles;
    int         drops_in;
    int         drops_done;
    logic [2:0] sticky_in;
    logic [2:0] sticky_done;
    bit         busy;
  } core_view_t;

  localparam drop_state_t DROP_STATE_START = '{index: 0, have_last: 1'b0, last_key: '0,
                                               open_bin: -1, bin_start: 0};

  // cause as a STATUS bit mask, zero for a voxel
  function automatic logic [2:0] classify_record(ref drop_state_t state, input logic [26:0] key);
    int         bin;
    logic [2:0] cause;
    bin   = int'(key[26:19]);
    cause = '0;
    if (state.index >= 65536) cause[STATUS_TILE] = 1'b1;
    else if (state.have_last && key <= state.last_key) cause[STATUS_SORT] = 1'b1;
    else if (bin == state.open_bin && state.index - state.bin_start >= 1024) cause[STATUS_BIN] = 1'b1;
    else begin
      if (bin != state.open_bin) begin
        state.open_bin  = bin;
        state.bin_start = state.index;
      end
      state.last_key  = key;
      state.have_last = 1'b1;
    end
    state.index++;
    return cause;
  endfunction

  // ==========================================================================
  // Expected tile
  // ==========================================================================
  class tile_expect;
    bit entries[bit [39:0]];
    logic [31:0] input_records[$];
    int records;
    int voxels;
    int entry_count;
    int drop_tile;
    int drop_sort;
    int drop_bin;

    function int drops();
      return drop_tile + drop_sort + drop_bin;
    endfunction

    function logic [2:0] sticky();
      return {drop_tile != 0, drop_bin != 0, drop_sort != 0};
    endfunction
  endclass

  // ==========================================================================
  // Plusargs and clocks
  // ==========================================================================
  string test_name;
  real   period_ns;
  int    seed;
  int    high_ps;
  int    low_ps;
  int    step_ps;
  bit    clocks_on;

  logic clk  = 1'b0;
  logic aclk = 1'b0;
  int   cyc  = 1;

  // aclk toggles in the same step as every clk rise, so the two edges align.
  // cyc names the coming rising edge and changes with the falling edge.
  initial begin
    wait (clocks_on);
    forever begin
      #(low_ps * 1ps);
      clk  = 1'b1;
      aclk = ~aclk;
      #(high_ps * 1ps);
      clk  = 1'b0;
      cyc++;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n;
  logic         aresetn;
  logic         vox_valid;
  logic         vox_ready;
  logic [127:0] vox_data;
  logic [3:0]   vox_keep;
  logic         vox_last;
  logic         map_valid;
  logic         map_ready;
  logic [255:0] map_data;
  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  kmb dut (.*);

  // ==========================================================================
  // Random numbers and reporting
  // ==========================================================================
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 32'd100) < percent;
  endfunction

  // Pin noise and the poller draw from a stream of their own, so the tiles
  // of a run depend on the seed alone.
  int unsigned noise_state = 32'h8765_4321;

  function automatic int unsigned noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  int error_count;
  bit verbose;
  int reads_checked;
  int windows_checked;
  int writes_checked;

  function automatic void finish_run();
    $display("[%s] %0d reads checked, %0d of them against the core state, %0d writes",
             test_name, reads_checked, windows_checked, writes_checked);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endfunction

  // each distinct message is printed three times at most
  int unsigned message_count[string];

  function automatic void fail(string text);
    error_count++;
    if (message_count.exists(text)) message_count[text]++;
    else message_count[text] = 1;
    if (message_count[text] <= 3)
      $display("ERROR [%s] cycle %0d (%t): %s", test_name, cyc, $realtime, text);
    if (error_count == 200) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    $display("[%s] cycle %0d: %s", test_name, cyc, text);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  tile_expect   expect_q[$];
  logic [31:0]  in_records[$];
  bit           in_tile_open;
  int           tiles_in;
  int           tiles_out;
  int unsigned  got[bit [39:0]];
  int           got_beats;

  int           model_drops;
  logic [2:0]   model_sticky;
  int           model_tiles;
  logic [31:0]  model_scratch;

  // Drop counts for reads in traffic. A CLEAR among drops leaves them
  // unknown until the next check at rest.
  drop_state_t  in_state;
  int           drops_in;
  int           drops_done;
  logic [2:0]   sticky_in;
  logic [2:0]   sticky_done;
  bit           drops_tracked = 1'b1;
  core_view_t   view_ring[VIEW_DEPTH];

  int           first_vox_edge;
  int           last_map_edge;
  int           voxels_done;
  int           entries_done;
  int           map_beats_done;
  int           map_run;
  int           map_run_max;
  int           vox_beats_done;
  int           last_vox_edge;
  int           idle_cycles;

  // ==========================================================================
  // Kernel map of one tile
  // ==========================================================================
  function automatic tile_expect expect_tile(ref logic [31:0] records[$]);
    tile_expect  t = new;
    int unsigned index_of[bit [26:0]];
    logic [26:0] keys[$];
    int          indices[$];
    drop_state_t state;

    t.records = records.size();
    if (records.size() <= 400) t.input_records = records;
    state = DROP_STATE_START;

    // drop rules in arrival order
    foreach (records[i]) begin
      logic [26:0] key;
      logic [2:0]  cause;
      key   = records[i][26:0];
      cause = classify_record(state, key);
      if (cause[STATUS_TILE]) t.drop_tile++;
      else if (cause[STATUS_SORT]) t.drop_sort++;
      else if (cause[STATUS_BIN]) t.drop_bin++;
      else begin
        index_of[key] = i;
        keys.push_back(key);
        indices.push_back(i);
      end
    end
    t.voxels = keys.size();

    // 26 neighbors of every voxel
    foreach (keys[n]) begin
      int b0, r0, c0;
      b0 = int'(keys[n][26:19]);
      r0 = int'(keys[n][18:12]);
      c0 = int'(keys[n][11:0]);
      for (int db = -1; db <= 1; db++)
        for (int dr = -1; dr <= 1; dr++)
          for (int dc = -1; dc <= 1; dc++) begin
            int b, r, c;
            logic [26:0] neighbor;
            logic [4:0]  code;
            b = b0 + db;
            r = r0 + dr;
            c = c0 + dc;
            if (db == 0 && dr == 0 && dc == 0) continue;
            if (b < 0 || b > 255 || r < 0 || r > 127 || c < 0 || c > 4095) continue;
            neighbor = {8'(b), 7'(r), 12'(c)};
            if (!index_of.exists(neighbor)) continue;
            code = 5'(9 * (db + 1) + 3 * (dr + 1) + (dc + 1));
            t.entries[{3'b000, code, 16'(index_of[neighbor]), 16'(indices[n])}] = 1'b1;
            t.entry_count++;
          end
    end
    return t;
  endfunction

  // ==========================================================================
  // Core link monitors
  // ==========================================================================
  int  core_low_run;
  int  core_last_run;
  int  core_since_release = 1000;
  bit  core_was_up;
  bit  core_started;
  bit  core_forced_low;
  bit  map_waiting;
  logic [255:0] map_wait_data;

  function automatic core_view_t current_view();
    core_view_t view;
    view.tiles       = model_tiles;
    view.drops_in    = drops_in;
    view.drops_done  = drops_done;
    view.sticky_in   = sticky_in;
    view.sticky_done = sticky_done;
    view.busy        = in_tile_open || expect_q.size() != 0;
    return view;
  endfunction

  function automatic core_view_t view_at(int edge_number);
    return view_ring[edge_number % VIEW_DEPTH];
  endfunction

  // drop view from the model, block at rest
  function automatic void drops_resync();
    drops_in      = model_drops;
    drops_done    = model_drops;
    sticky_in     = model_sticky;
    sticky_done   = model_sticky;
    drops_tracked = 1'b1;
    foreach (view_ring[i]) view_ring[i] = current_view();
  endfunction

  function automatic void core_reset_flush();
    in_tile_open = 1'b0;
    in_records.delete();
    expect_q.delete();
    got.delete();
    got_beats    = 0;
    tiles_in     = 0;
    tiles_out    = 0;
    model_drops  = 0;
    model_sticky = '0;
    model_tiles  = 0;
    map_waiting  = 1'b0;
    drops_resync();
  endfunction

  function automatic void close_output_tile();
    tile_expect t;
    int missing, extra;
    if (expect_q.size() == 0) begin
      fail("map beat with the last flag before the tile's last voxel beat");
      got.delete();
      return;
    end
    t = expect_q.pop_front();
    missing = 0;
    extra   = 0;
    foreach (got[e]) begin
      if (!t.entries.exists(e)) begin
        extra++;
        if (extra <= 5)
          fail($sformatf("tile %0d: extra entry p=%0d q=%0d k=%0d", tiles_out, e[15:0], e[31:16], e[39:32]));
      end
    end
    foreach (t.entries[e]) begin
      if (!got.exists(e)) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("tile %0d: missing entry p=%0d q=%0d k=%0d", tiles_out, e[15:0], e[31:16], e[36:32]));
      end
    end
    if (missing + extra != 0) begin
      fail($sformatf("tile %0d: %0d missing and %0d extra of %0d expected entries",
                     tiles_out, missing, extra, t.entry_count));
      if (t.input_records.size() != 0) begin
        string text = "";
        foreach (t.input_records[i]) text = {text, $sformatf(" %h", t.input_records[i])};
        $display("tile %0d records:%s", tiles_out, text);
      end
    end
    tiles_out++;
    model_tiles++;
    drops_done   += t.drops();
    sticky_done  |= t.sticky();
    voxels_done  += t.voxels;
    entries_done += t.entry_count;
    got.delete();
    got_beats = 0;
  endfunction

  function automatic void map_beat(logic [255:0] data);
    logic [5:0] mask;
    mask = data[245:240];
    if (data[255:247] != '0) fail($sformatf("map beat bits 255:247 are %h", data[255:247]));
    if (!(mask inside {6'h00, 6'h01, 6'h03, 6'h07, 6'h0F, 6'h1F, 6'h3F}))
      fail($sformatf("valid mask %b is not contiguous from entry 0", mask));
    if (!data[246] && mask != 6'h3F)
      fail($sformatf("beat without last flag has mask %b", mask));
    for (int i = 0; i < 6; i++) begin
      logic [39:0] entry;
      entry = data[40*i +: 40];
      if (!mask[i]) begin
        if (entry != '0) fail($sformatf("invalid entry slot %0d is %h, not zero", i, entry));
      end else if (got.exists(entry)) begin
        got[entry]++;
        fail($sformatf("duplicate entry p=%0d q=%0d k=%0d", entry[15:0], entry[31:16], entry[39:32]));
      end else begin
        got[entry] = 1;
      end
    end
    got_beats++;
    map_beats_done++;
    last_map_edge = cyc;
    if (data[246]) close_output_tile();
  endfunction

  function automatic void vox_beat(vox_beat_t beat);
    tile_expect t;
    if (!in_tile_open) begin
      in_tile_open = 1'b1;
      tiles_in++;
      in_records.delete();
      in_state = DROP_STATE_START;
    end
    for (int i = 0; i < 4; i++)
      if (beat.keep[i]) begin
        logic [2:0] cause;
        in_records.push_back(beat.data[32*i +: 32]);
        cause = classify_record(in_state, beat.data[32*i +: 27]);
        if (cause != '0) drops_in++;
        sticky_in |= cause;
      end
    if (first_vox_edge < 0) first_vox_edge = cyc;
    last_vox_edge = cyc;
    vox_beats_done++;
    if (beat.last) begin
      t = expect_tile(in_records);
      expect_q.push_back(t);
      model_drops  += t.drops();
      model_sticky |= t.sticky();
      in_tile_open = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Core link drivers
  // ==========================================================================
  vox_beat_t vox_q[$];
  bit        vox_presenting;
  int        vox_prob = 100;
  int        map_mode = READY_LOW;
  int        map_prob = 70;
  logic      vox_ready_before;
  logic      map_valid_before;
  logic [255:0] map_data_before;

  function automatic void vox_drive();
    vox_ready_before = vox_ready;
    if (!vox_presenting && vox_q.size() != 0 && chance(vox_prob))
      vox_presenting = 1'b1;
    if (vox_presenting) begin
      vox_valid = 1'b1;
      {vox_last, vox_keep, vox_data} = vox_q[0];
    end else begin
      vox_valid = 1'b0;
      vox_data  = {noise(), noise(), noise(), noise()};
      vox_keep  = 4'(noise());
      vox_last  = 1'(noise());
    end
  endfunction

  function automatic void map_drive();
    if (core_started && vox_ready !== vox_ready_before)
      fail("vox_ready changed with vox_valid in the same cycle");
    map_valid_before = map_valid;
    map_data_before  = map_data;
    case (map_mode)
      READY_LOW:  map_ready = 1'b0;
      READY_HIGH: map_ready = 1'b1;
      default:    map_ready = chance(map_prob);
    endcase
  endfunction

  // sample just before the coming clk edge
  function automatic void core_sample();
    bit vox_fire, map_fire;

    if (!rst_n) begin
      if (core_low_run == 0) core_was_up = core_since_release >= 3;
      core_low_run++;
      core_since_release = 0;
    end else begin
      if (core_low_run != 0) core_last_run = core_low_run;
      core_low_run = 0;
      if (core_since_release < 1000) core_since_release++;
    end
    core_forced_low = core_low_run >= 3 || (rst_n && core_last_run >= 3 && core_since_release <= 2);
    if (core_low_run == 3) begin
      core_started = 1'b1;
      core_reset_flush();
    end
    if (!core_started) return;

    if (map_valid !== map_valid_before || (map_valid && map_data !== map_data_before))
      fail("map_valid or map_data changed with map_ready in the same cycle");
    if (core_forced_low && (vox_ready !== 1'b0 || map_valid !== 1'b0))
      fail($sformatf("vox_ready=%b map_valid=%b during core reset (low edge %0d, release edge %0d)",
                     vox_ready, map_valid, core_low_run, core_since_release));
    if ($isunknown({vox_ready, map_valid}))
      fail("vox_ready or map_valid unknown");
    // scan_out is not judged here: the specification leaves it undefined in
    // functional operation, where a stitched netlist shows each chain's last
    // flop. map_data is judged only while map_valid is high.

    // fixed map bits of every beat offered
    if (map_valid === 1'b1) begin
      if (map_data[255:247] !== '0) fail($sformatf("map_data bits 255:247 are %h", map_data[255:247]));
      for (int i = 0; i < 6; i++)
        if (map_data[40*i+37 +: 3] !== '0)
          fail($sformatf("map_data bits %0d:%0d are %b", 40*i+39, 40*i+37, map_data[40*i+37 +: 3]));
    end
    if (map_valid === 1'b1 && $isunknown(map_data)) fail("map_data unknown while map_valid is high");
    if (map_valid === 1'b1 && !core_forced_low && !in_tile_open && expect_q.size() == 0)
      fail("map_valid high with no tile in flight");

    if (map_waiting && core_low_run < 3) begin
      if (!map_valid) fail("map_valid fell before the beat was transferred");
      else if (map_data !== map_wait_data) fail("map_data changed while map_valid waited");
    end

    map_fire = map_valid && map_ready;
    vox_fire = vox_valid && vox_ready;
    map_waiting   = map_valid && !map_ready && !core_forced_low;
    map_wait_data = map_data;

    if (verbose && (vox_fire || map_fire || cyc % 500 == 0))
      $display("%0d: vox %b%b map %b%b last %b/%b reset %0d/%0d tiles %0d/%0d q %0d",
               cyc, vox_valid, vox_ready, map_valid, map_ready, vox_last, map_data[246],
               core_low_run, core_since_release, tiles_in, tiles_out, vox_q.size());
    if (map_fire) begin
      map_run++;
      if (map_run > map_run_max) map_run_max = map_run;
      map_beat(map_data);
    end else begin
      map_run = 0;
    end
    if (vox_fire) begin
      vox_beat(vox_beat_t'({vox_last, vox_keep, vox_data}));
      void'(vox_q.pop_front());
      vox_presenting = 1'b0;
    end

    account_sample();
    view_ring[cyc % VIEW_DEPTH] = current_view();

    // hang detection while work is pending and the sink is willing
    if (vox_fire || map_fire || core_forced_low || map_mode == READY_LOW ||
        (vox_q.size() == 0 && !vox_presenting && expect_q.size() == 0 && !in_tile_open))
      idle_cycles = 0;
    else if (++idle_cycles == 20000) begin
      fail("no transfer on either link for 20000 cycles with work pending");
      finish_run();
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================
  int          axi_low_run;
  int          axi_last_run;
  int          axi_since_release = 1000;
  bit          axi_started;
  bit          axi_forced_low;
  bit          axi_was_forced;
  bit          write_could_start;
  logic [40:0] axi_out_held;
  bit          axi_out_held_valid;
  bit          b_outstanding;
  bit          r_outstanding;
  bit          r_waiting;
  logic [31:0] r_wait_data;
  logic [11:0] r_addr;
  logic [31:0] r_expect;
  bit          r_check;
  int          r_accept_edge;
  int          r_reset_bit;
  int          r_fields;
  bit          r_tracked;
  core_view_t  r_view_before;
  core_view_t  r_view_after;
  core_view_t  r_view_settled;
  int          w_accept_count;
  int          w_accept_edge;
  int          r_accept_count;
  int          r_done_count;
  int          b_done_count;
  logic [31:0] r_last_data;
  int          b_mode = READY_HIGH;
  int          r_mode = READY_HIGH;

  localparam int FIELDS_UNKNOWN = 0;
  localparam int FIELDS_ZERO    = 1;
  localparam int FIELDS_MODEL   = 2;

  // axil_bvalid and axil_rvalid in axi_outputs()
  localparam logic [40:0] RESPONSE_VALIDS = 41'h10_0000_0001;

  function automatic logic [40:0] axi_outputs();
    return {axil_awready, axil_wready, axil_bresp, axil_bvalid, axil_arready,
            axil_rdata, axil_rresp, axil_rvalid};
  endfunction

  // Every AXI output comes from a register, so it holds from one aclk edge to
  // the next. axil_bvalid and axil_rvalid are also gated by the aresetn pin
  // and may fall between edges.
  initial begin
    wait (clocks_on);
    forever begin
      @(posedge aclk);
      #(step_ps * 1ps);
      axi_out_held       = axi_outputs();
      axi_out_held_valid = 1'b1;
    end
  end

  // value of an AXI-side register, core registers excepted
  function automatic bit axi_side_value(logic [11:0] addr, output logic [31:0] value);
    case ({addr[11:2], 2'b00})
      ADDR_ID:         value = ID_VALUE;
      ADDR_CONTROL:    value = '0;
      ADDR_SCRATCH:    value = model_scratch;
      ADDR_STATUS, ADDR_DROP_COUNT, ADDR_TILE_COUNT: return 1'b0;
      default:         value = '0;
    endcase
    return 1'b1;
  endfunction

  // What a read of a core register may return, taken at the accepting edge.
  // The value at an edge may be the one before or after it, so both views
  // are kept, and drops get COUNT_SETTLE cycles to reach the counter.
  function automatic void core_read_window();
    r_view_before  = view_at(cyc - 1);
    r_view_after   = view_at(cyc);
    r_view_settled = view_at(cyc - COUNT_SETTLE);
    r_tracked      = drops_tracked;
    r_reset_bit    = -1;
    r_fields       = FIELDS_UNKNOWN;
    if (core_low_run >= 4) begin
      r_reset_bit = 1;
      r_fields    = FIELDS_ZERO;
    end else if (core_low_run == 3) begin
      r_reset_bit = 1;
    end else if (core_low_run == 1 && core_was_up) begin
      r_reset_bit = 0;
      r_fields    = FIELDS_MODEL;
    end else if (core_low_run == 0 && core_last_run >= 3 && core_since_release == 1) begin
      r_reset_bit = 1;
      r_fields    = FIELDS_ZERO;
    end else if (core_low_run == 0 && core_last_run >= 3 && core_since_release == 2) begin
      r_fields    = FIELDS_MODEL;
    end else if (core_low_run == 0 && core_since_release >= 3) begin
      r_reset_bit = 0;
      r_fields    = FIELDS_MODEL;
    end
  endfunction

  function automatic void check_core_read(logic [11:0] addr, logic [31:0] data);
    string where = $sformatf("read of %h accepted at edge %0d returned %h", addr, r_accept_edge, data);
    if (r_fields == FIELDS_MODEL) windows_checked++;
    case ({addr[11:2], 2'b00})
      ADDR_STATUS: begin
        if ((data & ~32'h0000_0117) != '0) fail({where, ": STATUS bits outside the map set"});
        if (r_reset_bit >= 0 && data[STATUS_CORE_RESET] !== 1'(r_reset_bit))
          fail($sformatf("%s: STATUS.CORE_RESET is not %0d", where, r_reset_bit));
        if (r_fields == FIELDS_ZERO && data[4:0] !== '0) fail({where, ": STATUS fields set in core reset"});
        if (r_fields == FIELDS_MODEL) begin
          if (data[STATUS_BUSY] !== r_view_before.busy && data[STATUS_BUSY] !== r_view_after.busy)
            fail($sformatf("%s: STATUS.BUSY is not %b", where, r_view_after.busy));
          if (r_tracked && ((data[2:0] & ~r_view_after.sticky_in) != '0 ||
                            (r_view_settled.sticky_done & ~data[2:0]) != '0))
            fail($sformatf("%s: sticky bits outside %b to %b", where, r_view_settled.sticky_done,
                           r_view_after.sticky_in));
        end
      end
      ADDR_DROP_COUNT: begin
        if (r_fields == FIELDS_ZERO && data !== '0) fail({where, ": DROP_COUNT not zero in core reset"});
        if (r_fields == FIELDS_MODEL && r_tracked &&
            !(data >= 32'(r_view_settled.drops_done) && data <= 32'(r_view_after.drops_in)))
          fail($sformatf("%s: DROP_COUNT outside %0d to %0d", where, r_view_settled.drops_done,
                         r_view_after.drops_in));
      end
      default: begin
        if (r_fields == FIELDS_ZERO && data !== '0) fail({where, ": TILE_COUNT not zero in core reset"});
        if (r_fields == FIELDS_MODEL && data !== 32'(r_view_before.tiles) && data !== 32'(r_view_after.tiles))
          fail($sformatf("%s: TILE_COUNT is not %0d", where, r_view_after.tiles));
      end
    endcase
  endfunction

  function automatic void axi_sample();
    bit          aw_fire, w_fire, ar_fire, b_fire, r_fire, write_expected, b_waiting;
    logic [40:0] held_bits;

    if (!aresetn) begin
      axi_low_run++;
      axi_since_release = 0;
    end else begin
      if (axi_low_run != 0) axi_last_run = axi_low_run;
      axi_low_run = 0;
      if (axi_since_release < 1000) axi_since_release++;
    end
    axi_forced_low = axi_low_run >= 3 || (aresetn && axi_last_run >= 3 && axi_since_release <= 2);
    if (axi_low_run == 3) begin
      axi_started   = 1'b1;
      model_scratch = '0;
      b_outstanding = 1'b0;
      r_outstanding = 1'b0;
      r_waiting     = 1'b0;
    end
    if (!axi_started) return;

    if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
      fail("AXI handshake output unknown");
    if (axil_bresp !== 2'b00 || axil_rresp !== 2'b00)
      fail($sformatf("bresp=%b rresp=%b, not OKAY", axil_bresp, axil_rresp));
    held_bits = aresetn ? '1 : ~RESPONSE_VALIDS;
    if (axi_out_held_valid && (axi_outputs() & held_bits) !== (axi_out_held & held_bits))
      fail($sformatf("AXI outputs changed within an aclk cycle: %h to %h", axi_out_held, axi_outputs()));
    if (axil_awready !== axil_wready)
      fail($sformatf("awready=%b and wready=%b differ", axil_awready, axil_wready));

    // a write is taken one cycle after it could start, never in or just after a reset
    write_expected = write_could_start && !axi_was_forced && !axi_forced_low;
    if (axil_awready !== write_expected)
      fail($sformatf("write acceptance: awready=%b wready=%b, expected %b (previous cycle %s)",
                     axil_awready, axil_wready, write_expected,
                     write_could_start ? "could start a write" : "could not start a write"));
    b_waiting         = axil_bvalid || (!aresetn && b_outstanding);
    write_could_start = axil_awvalid && axil_wvalid && !b_waiting && !axil_awready && !axil_wready;
    axi_was_forced    = axi_forced_low;

    if (axi_forced_low) begin
      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} != '0)
        fail($sformatf("AXI handshake output high during reset (low edge %0d, release edge %0d)",
                       axi_low_run, axi_since_release));
      return;
    end

    // response valids low with the pin, before the domain enters reset
    if (!aresetn && (axil_bvalid || axil_rvalid))
      fail($sformatf("bvalid=%b rvalid=%b with aresetn low (low edge %0d)",
                     axil_bvalid, axil_rvalid, axi_low_run));

    aw_fire = axil_awvalid && axil_awready;
    w_fire  = axil_wvalid && axil_wready;
    ar_fire = axil_arvalid && axil_arready;
    b_fire  = axil_bvalid && axil_bready;
    r_fire  = axil_rvalid && axil_rready;

    // channel rules
    if (aw_fire != w_fire) fail("write address and data accepted separately");
    if (axil_arready != !(axil_rvalid || (!aresetn && r_outstanding)))
      fail($sformatf("arready=%b with rvalid=%b", axil_arready, axil_rvalid));
    if (axil_bvalid && !b_outstanding) fail("bvalid without an accepted write");
    if (axil_rvalid && !r_outstanding) fail("rvalid without an accepted read");
    if (aresetn && b_outstanding && !axil_bvalid) fail("bvalid low in the cycle after the write or before bready");
    if (aresetn && r_outstanding && !axil_rvalid) fail("rvalid low in the cycle after the read or before rready");
    if (axil_rvalid && $isunknown(axil_rdata)) fail("rdata unknown while rvalid is high");
    if (r_waiting && axil_rdata !== r_wait_data) fail("rdata changed while rvalid waited");

    // responses
    if (b_fire) begin
      b_outstanding = 1'b0;
      b_done_count++;
    end
    if (r_fire) begin
      r_outstanding = 1'b0;
      r_last_data   = axil_rdata;
      r_done_count++;
      reads_checked++;
      if (r_check) begin
        if (axil_rdata !== r_expect)
          fail($sformatf("read of %h returned %h, expected %h", r_addr, axil_rdata, r_expect));
      end else begin
        check_core_read(r_addr, axil_rdata);
      end
    end
    r_waiting   = axil_rvalid && !axil_rready;
    r_wait_data = axil_rdata;

    // accepted requests; a read sees the register before a write of this edge
    if (verbose && (axil_awvalid || axil_wvalid || axil_arvalid || axil_bvalid || axil_rvalid))
      $display("%0d: aw %b%b w %b%b b %b%b ar %b%b r %b%b addr %h/%h", cyc, axil_awvalid, axil_awready,
               axil_wvalid, axil_wready, axil_bvalid, axil_bready, axil_arvalid, axil_arready,
               axil_rvalid, axil_rready, axil_awaddr, axil_araddr);
    if (ar_fire) begin
      r_outstanding  = 1'b1;
      r_addr         = axil_araddr;
      r_check        = axi_side_value(axil_araddr, r_expect);
      r_accept_edge  = cyc;
      r_accept_count++;
      core_read_window();
    end
    if (aw_fire && w_fire) begin
      b_outstanding = 1'b1;
      w_accept_edge = cyc;
      w_accept_count++;
      writes_checked++;
      if ({axil_awaddr[11:2], 2'b00} == ADDR_SCRATCH)
        for (int i = 0; i < 4; i++)
          if (axil_wstrb[i]) model_scratch[8*i +: 8] = axil_wdata[8*i +: 8];
      if ({axil_awaddr[11:2], 2'b00} == ADDR_CONTROL && axil_wdata[0] && axil_wstrb[0]) begin
        model_drops  = 0;
        model_sticky = '0;
        // exact only with nothing on its way to the counters
        if (core_idle() && core_low_run == 0 && cyc - last_map_edge > COUNT_SETTLE) drops_resync();
        else drops_tracked = 1'b0;
      end
    end
  endfunction

  function automatic void axi_ready_drive();
    case (b_mode)
      READY_LOW:  axil_bready = 1'b0;
      READY_HIGH: axil_bready = 1'b1;
      default:    axil_bready = chance(50);
    endcase
    case (r_mode)
      READY_LOW:  axil_rready = 1'b0;
      READY_HIGH: axil_rready = 1'b1;
      default:    axil_rready = chance(50);
    endcase
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================
  // Inputs change a step after the falling clk edge and outputs are sampled
  // three steps later, well away from both edges. vox_ready and map_valid are
  // read before and after the pins they must not depend on are changed.
  int cycle_limit = 400000;

  initial begin
    wait (clocks_on);
    forever begin
      @(negedge clk);
      if (aclk) axi_ready_drive();
      #(step_ps * 1ps);
      vox_drive();
      #(step_ps * 1ps);
      map_drive();
      #(step_ps * 1ps);
      core_sample();
      if (!aclk) axi_sample();
      if (cyc == cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // falling clk edge at which aclk is high: AXI inputs change here
  task automatic axi_drive_point();
    @(negedge clk);
    while (!aclk) @(negedge clk);
  endtask

  // after the monitor has sampled the coming aclk edge
  task automatic axi_sample_point();
    @(negedge clk);
    while (aclk) @(negedge clk);
    #(4 * step_ps * 1ps);
  endtask

  function automatic bit core_idle();
    return vox_q.size() == 0 && !vox_presenting && !in_tile_open && expect_q.size() == 0;
  endfunction

  task automatic wait_quiet(int limit = 100000);
    int waited = 0;
    while (!core_idle()) begin
      @(negedge clk);
      if (++waited == limit) begin
        fail($sformatf("block did not drain in %0d cycles (%0d tiles waiting, %0d beats queued)",
                       limit, expect_q.size(), vox_q.size()));
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_vox_sent(int limit = 100000);
    int waited = 0;
    while (vox_q.size() != 0 || vox_presenting) begin
      @(negedge clk);
      if (++waited == limit) begin
        fail("voxel beats not accepted in time");
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  function automatic void axi_idle_pins();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    axil_awaddr  = 12'(noise());
    axil_wdata   = noise();
    axil_wstrb   = 4'(noise());
    axil_araddr  = 12'(noise());
  endfunction

  // One read and one write at a time, since the poller shares the read channel.
  bit read_lock;
  bit write_lock;
  bit poll_on;

  task automatic take_read_lock();
    while (read_lock) @(negedge clk);
    read_lock = 1'b1;
  endtask

  task automatic take_write_lock();
    while (write_lock) @(negedge clk);
    write_lock = 1'b1;
  endtask

  // exclusive = 0 lets a caller overlap requests, with the poller stopped
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           int aw_delay = 0, int w_delay = 0, bit exclusive = 1'b1);
    int start, done, waited;
    if (exclusive) take_write_lock();
    start = w_accept_count;
    axi_drive_point();
    for (int i = 0; w_accept_count == start; i++) begin
      if (i >= aw_delay) begin
        axil_awaddr  = addr;
        axil_awvalid = 1'b1;
      end
      if (i >= w_delay) begin
        axil_wdata  = data;
        axil_wstrb  = strb;
        axil_wvalid = 1'b1;
      end
      axi_sample_point();
      if (w_accept_count == start) axi_drive_point();
      if (i == 2000) begin
        fail($sformatf("write to %h not accepted", addr));
        finish_run();
      end
    end

    // an earlier response completed before this write could be accepted
    done = b_done_count;
    axi_drive_point();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_awaddr  = 12'(noise());
    axil_wdata   = noise();
    waited = 0;
    while (b_done_count == done) begin
      axi_sample_point();
      if (++waited == 2000) begin
        fail("write response missing");
        finish_run();
      end
    end
    if (exclusive) write_lock = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input bit exclusive = 1'b1);
    int start, done, waited;
    if (exclusive) take_read_lock();
    start = r_accept_count;
    axi_drive_point();
    axil_araddr  = addr;
    axil_arvalid = 1'b1;
    waited = 0;
    while (r_accept_count == start) begin
      axi_sample_point();
      if (r_accept_count == start) axi_drive_point();
      if (++waited == 2000) begin
        fail($sformatf("read of %h not accepted", addr));
        finish_run();
      end
    end
    done = r_done_count;
    axi_drive_point();
    axil_arvalid = 1'b0;
    axil_araddr  = 12'(noise());
    waited = 0;
    while (r_done_count == done) begin
      axi_sample_point();
      if (++waited == 2000) begin
        fail("read response missing");
        finish_run();
      end
    end
    data = r_last_data;
    if (exclusive) read_lock = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what, bit exclusive = 1'b1);
    logic [31:0] data;
    axi_read(addr, data, exclusive);
    if (data !== value) fail($sformatf("%s: read %h, expected %h", what, data, value));
  endtask

  // Background reads of every register. The monitor checks each one
  // against the scoreboard at its accepting edge.
  task automatic poller();
    logic [11:0] order[6] = '{ADDR_STATUS, ADDR_TILE_COUNT, ADDR_DROP_COUNT,
                              ADDR_STATUS, ADDR_SCRATCH, ADDR_ID};
    logic [31:0] data;
    int          next = 0;
    forever begin
      while (!poll_on) @(negedge clk);

      // poll_stop may have come while the lock was taken
      take_read_lock();
      if (poll_on) begin
        axi_read(order[next] | 12'(noise() % 4), data, 1'b0);
        next = (next + 1) % 6;
      end
      read_lock = 1'b0;
      if (noise() % 10 < 3) wait_cycles(2 + 2 * int'(noise() % 3));
    end
  endtask

  // the pins are driven by hand next, so the poller must be off the channel
  task automatic poll_stop();
    poll_on = 1'b0;
    while (read_lock) @(negedge clk);
  endtask

  // A write, and a read raised in the write's acceptance cycle, which the
  // readies announce one cycle ahead.
  task automatic paired_access(logic [11:0] write_addr, logic [31:0] write_data, logic [3:0] strb,
                               logic [11:0] read_addr, output logic [31:0] data);
    int writes, reads, reads_done, writes_done, waited;
    take_write_lock();
    take_read_lock();
    writes      = w_accept_count;
    reads       = r_accept_count;
    writes_done = b_done_count;
    reads_done  = r_done_count;
    axi_drive_point();
    axil_awaddr  = write_addr;
    axil_wdata   = write_data;
    axil_wstrb   = strb;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    waited = 0;
    while (w_accept_count == writes) begin
      axi_sample_point();
      axi_drive_point();
      if (w_accept_count == writes && axil_awready) begin
        axil_araddr  = read_addr;
        axil_arvalid = 1'b1;
      end
      if (++waited == 2000) begin
        fail("paired write not accepted");
        finish_run();
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    if (r_accept_count == reads || r_accept_edge != w_accept_edge)
      fail($sformatf("read of %h not accepted with the write of %h", read_addr, write_addr));
    waited = 0;
    while (b_done_count == writes_done || r_done_count == reads_done) begin
      axi_sample_point();
      if (++waited == 2000) begin
        fail("paired responses missing");
        finish_run();
      end
    end
    data = r_last_data;
    write_lock = 1'b0;
    read_lock  = 1'b0;
  endtask

  // DROP_COUNT, TILE_COUNT and STATUS against the scoreboard, block idle
  task automatic check_counters(string when);
    expect_read(ADDR_DROP_COUNT, 32'(model_drops), {when, ", DROP_COUNT"});
    expect_read(ADDR_TILE_COUNT, 32'(model_tiles), {when, ", TILE_COUNT"});
    expect_read(ADDR_STATUS, {29'd0, model_sticky}, {when, ", STATUS"});
    drops_resync();
  endtask

  task automatic check_registers(string when);
    expect_read(ADDR_ID, ID_VALUE, {when, ", ID"});
    expect_read(ADDR_CONTROL, 32'h0, {when, ", CONTROL"});
    expect_read(ADDR_SCRATCH, model_scratch, {when, ", SCRATCH"});
    check_counters(when);
  endtask

  // ==========================================================================
  // Tile building
  // ==========================================================================
  function automatic logic [31:0] rec(int bin, int row, int col);
    return {5'd0, 8'(bin), 7'(row), 12'(col)};
  endfunction

  // count distinct sorted columns from [first, first + span)
  function automatic void add_row(ref logic [31:0] records[$], input int bin, int row,
                                  int count, int first, int span);
    int needed = count;
    /*verilator unroll_disable*/
    for (int c = 0; c < span && needed > 0; c++)
      if (int'(rnd() % 32'(span - c)) < needed) begin
        records.push_back(rec(bin, row, first + c));
        needed--;
      end
  endfunction

  function automatic void add_run(ref logic [31:0] records[$], input int bin, int row,
                                  int first, int count, int stride = 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) records.push_back(rec(bin, row, first + stride * i));
  endfunction

  function automatic logic [3:0] pick_keep(int mode);
    case (mode)
      KEEP_FULL:    return 4'hF;
      KEEP_PARTIAL: begin
        case (rnd() % 6)
          0: return 4'h1;
          1: return 4'h3;
          2: return 4'h7;
          default: return 4'hF;
        endcase
      end
      default:      return 4'(rnd());
    endcase
  endfunction

  // pack records into beats; keep patterns may leave lanes or whole beats empty
  function automatic void queue_tile(ref logic [31:0] records[$], input int mode = KEEP_FULL);
    int next = 0;
    do begin
      vox_beat_t beat;
      beat.keep = pick_keep(mode);
      beat.last = 1'b0;
      beat.data = {noise(), noise(), noise(), noise()};
      for (int lane = 0; lane < 4; lane++) begin
        if (!beat.keep[lane]) continue;
        if (next < records.size()) beat.data[32*lane +: 32] = {5'(noise()), records[next++][26:0]};
        else beat.keep[lane] = 1'b0;
      end
      if (next == records.size() && (mode == KEEP_FULL || chance(70))) beat.last = 1'b1;
      vox_q.push_back(beat);
    end while (!vox_q[$].last);
  endfunction

  // records from lane 0 of each beat, the last flag only when asked
  function automatic void queue_beats(ref logic [31:0] records[$], input bit last);
    for (int next = 0; next < records.size(); next += 4) begin
      vox_beat_t beat;
      beat.keep = 4'h0;
      beat.data = {noise(), noise(), noise(), noise()};
      for (int lane = 0; lane < 4 && next + lane < records.size(); lane++) begin
        beat.keep[lane]          = 1'b1;
        beat.data[32*lane +: 32] = {5'(noise()), records[next + lane][26:0]};
      end
      beat.last = last && next + 4 >= records.size();
      vox_q.push_back(beat);
    end
  endfunction

  function automatic void queue_empty_tile();
    vox_beat_t beat;
    beat.keep = 4'h0;
    beat.last = 1'b1;
    beat.data = {noise(), noise(), noise(), noise()};
    vox_q.push_back(beat);
  endfunction

  // voxels at both ends of every range, where a wrap would pair them
  function automatic void boundary_tile(ref logic [31:0] records[$]);
    int ends[4] = '{0, 1, 254, 255};
    int rows[4] = '{0, 1, 126, 127};
    int cols[4] = '{0, 1, 4094, 4095};
    records.delete();
    foreach (ends[b])
      foreach (rows[r])
        foreach (cols[c])
          if (chance(75)) records.push_back(rec(ends[b], rows[r], cols[c]));
  endfunction

  // rows of 8 to 64 voxels over one azimuth span, bins in a row
  function automatic void workload_tile(ref logic [31:0] records[$], input int first_bin,
                                        int bin_count, int rows, int lo, int hi, int span);
    int first_col = rnd_range(0, 4095 - span);
    /*verilator unroll_disable*/
    for (int b = 0; b < bin_count; b++)
      for (int r = 0; r < rows; r++)
        add_row(records, first_bin + b, r, rnd_range(lo, hi), first_col, span);
  endfunction

  // ==========================================================================
  // Rate measurement
  // ==========================================================================
  function automatic void measure_start();
    first_vox_edge = -1;
    last_map_edge  = -1;
    voxels_done    = 0;
    entries_done   = 0;
    account_start();
  endfunction

  function automatic real measured_rate();
    if (first_vox_edge < 0 || last_map_edge < first_vox_edge) return 0.0;
    return real'(voxels_done) / real'(last_map_edge - first_vox_edge + 1);
  endfunction

  // Rate floors at the default MATCH_QUEUE_DEPTH: the target of the
  // requirements for the shapes that meet it, and for the others the
  // figures that the specification states as their floors (plan, section
  // 10). Runs at other depths pass +no_rate_floors.
  bit no_rate_floors;

  function automatic void check_rate(string name, real floor);
    real rate = measured_rate();
    if (no_rate_floors) return;
    // compared at the four decimals to which the figures are stated
    if ($rtoi(rate * 10000.0 + 0.5) < $rtoi(floor * 10000.0 + 0.5))
      fail($sformatf("%s: %0.4f voxels per cycle, below its floor of %0.4f", name, rate, floor));
    else note($sformatf("%s: %0.4f voxels per cycle, floor %0.4f", name, rate, floor));
  endfunction

  function automatic void report_density();
    if (voxels_done != 0)
      note($sformatf("%0d voxels, %0d entries, %0.3f entries per voxel, %0d cycles",
                     voxels_done, entries_done, real'(entries_done) / real'(voxels_done),
                     last_map_edge - first_vox_edge + 1));
  endfunction

  // ==========================================================================
  // Cycle account
  // ==========================================================================
`ifdef KMB_CYCLE_ACCOUNT
  // Each idle map-link cycle of a rate measurement gets exactly one cause,
  // the first in the order of cause_t that applies. sink, fifo and select
  // are judged in the idle cycle itself. The other causes are judged on the
  // production side one lag earlier, in the last cycle whose pushes into the
  // match queues could still have filled that beat. The lag is the shortest
  // time from a push to the map link of any entry in the measurement, so a
  // deeper compactor or FIFO moves it without a change here.
  typedef enum int {
    CAUSE_SINK, CAUSE_FIFO, CAUSE_SELECT, CAUSE_TILE_START, CAUSE_TILE_END, CAUSE_BIN,
    CAUSE_WRITER, CAUSE_GRANT, CAUSE_READ, CAUSE_ROW, CAUSE_STEP, CAUSE_PUSH,
    CAUSE_WINDOW, CAUSE_SHORT, CAUSE_EMPTY, CAUSE_OTHER, CAUSES
  } cause_t;

  // production side in one cycle, lane stages in order of blame
  localparam logic [3:0] STAGE_WRITER = 4'd0;
  localparam logic [3:0] STAGE_GRANT  = 4'd1;
  localparam logic [3:0] STAGE_READ   = 4'd2;
  localparam logic [3:0] STAGE_FIRST  = 4'd3;
  localparam logic [3:0] STAGE_ROW    = 4'd4;
  localparam logic [3:0] STAGE_STEP   = 4'd5;
  localparam logic [3:0] STAGE_PUSH   = 4'd6;
  localparam logic [3:0] STAGE_HOLD   = 4'd7;
  localparam logic [3:0] STAGE_WINDOW = 4'd8;
  localparam logic [3:0] STAGE_FLOW   = 4'd9;

  localparam int CENTER_LANE = 4;

  typedef struct packed {
    logic       transfer;
    logic       ready;
    logic       fifo_held;
    logic       start;
    logic       closed;
    logic [3:0] stage;
    logic [3:0] lane;
    int         pushed;
    int         sent;
  } account_cycle_t;

  // --------------------------------------------------------------------------
  // Design signals
  // --------------------------------------------------------------------------
  // Unit-boundary nets of the block, read only with this define: the names
  // of a synthesized netlist differ.
  wire              account_fifo_in      = dut.beat_valid && dut.beat_ready;
  wire [8:0][3:0]   account_push_valid   = dut.push_valid;
  wire [8:0][159:0] account_push_entry   = dut.push_entry;
  wire [2:0]        account_window_valid = dut.window_valid;
  wire [2:0]        account_window_first = dut.window_first;
  wire [8:0]        account_source_valid = dut.source_valid;
  wire [8:0]        account_source_ended = dut.source_ended;
  wire              account_tile_closed  = dut.tile_end_done;
  wire [8:0]        account_lane_done    = dut.u_comparators.lane_done;
  wire [8:0]        account_request      = dut.u_pointers.pointer_request;
  wire [8:0]        account_grant        = dut.u_pointers.pointer_grant;
  wire [8:0]        account_reads_idle   = dut.u_pointers.pointer_idle;
  wire              account_hold         = dut.u_pointers.g_block[1].g_row[1].u_pointer.hold;
  wire              account_bin_start    = dut.u_pointers.g_block[1].g_row[1].u_pointer.start;

  // --------------------------------------------------------------------------
  // Recording
  // --------------------------------------------------------------------------
  bit             account_on;
  account_cycle_t account_log[$];
  int             account_base;
  int             account_beats_base;
  int             account_fifo_beats;
  int             account_link_beats;
  int             account_pushed;
  int             account_sent;
  int             account_lag;
  int             account_unmatched;
  bit [8:0]       account_delivered;
  int             account_push_time[bit [39:0]][$];

  function automatic void account_start();
    account_on         = 1'b1;
    account_log.delete();
    account_push_time.delete();
    account_base       = -1;
    account_beats_base = map_beats_done;
    account_fifo_beats = 0;
    account_link_beats = 0;
    account_pushed     = 0;
    account_sent       = 0;
    account_lag        = -1;
    account_unmatched  = 0;
    account_delivered  = '0;
  endfunction

  // why lane l's row-buffer word is missing
  function automatic logic [3:0] pointer_stage(int lane);
    if (!account_delivered[lane]) return STAGE_FIRST;
    if (account_request[lane] && !account_grant[lane]) return STAGE_GRANT;
    if (!account_reads_idle[lane]) return STAGE_READ;
    return STAGE_WRITER;
  endfunction

  function automatic logic [3:0] lane_stage(int lane);
    if (lane == CENTER_LANE || account_source_ended[lane]) return STAGE_PUSH;
    if (!account_source_valid[lane]) return pointer_stage(lane);
    if (account_push_valid[lane] == 4'hF) return STAGE_PUSH;
    if (account_window_first[lane / 3]) return STAGE_ROW;
    return STAGE_STEP;
  endfunction

  // The stage that holds up the window, and its lane. Of several lanes that
  // are not done, the one with the earliest stage is blamed, the lowest lane
  // on a tie.
  function automatic void production_stage(output logic [3:0] stage, output logic [3:0] lane);
    stage = STAGE_FLOW;
    lane  = '0;
    if (account_hold) begin
      stage = STAGE_HOLD;
    end else if (!account_window_valid[1]) begin
      lane = 4'(CENTER_LANE);
      if (account_source_valid[CENTER_LANE]) stage = STAGE_WINDOW;
      else if (account_source_ended[CENTER_LANE]) stage = STAGE_HOLD;
      else stage = pointer_stage(CENTER_LANE);
    end else begin
      for (int l = 0; l < 9; l++)
        if (!account_lane_done[l]) begin
          logic [3:0] this_stage = lane_stage(l);
          if (this_stage < stage) begin
            stage = this_stage;
            lane  = 4'(l);
          end
        end
    end
  endfunction

  // once per core cycle, with the link monitor
  function automatic void account_sample();
    account_cycle_t entry;
    int pushes;
    if (!account_on) return;
    if (account_base < 0) account_base = cyc;

    if (account_bin_start) account_delivered = '0;
    else account_delivered |= account_source_valid;

    pushes = 0;
    for (int l = 0; l < 9; l++)
      for (int s = 0; s < 4; s++)
        if (account_push_valid[l][s]) begin
          account_push_time[account_push_entry[l][40*s +: 40]].push_back(cyc);
          pushes++;
        end
    account_pushed += pushes;

    entry.transfer  = map_valid && map_ready;
    entry.ready     = map_ready;
    entry.fifo_held = !map_valid && account_fifo_beats > account_link_beats;
    entry.start     = account_bin_start;
    entry.closed    = account_tile_closed;
    production_stage(entry.stage, entry.lane);
    entry.pushed    = account_pushed;
    entry.sent      = account_sent;
    account_log.push_back(entry);

    if (entry.transfer) begin
      for (int i = 0; i < 6; i++)
        if (map_data[240 + i]) begin
          logic [39:0] key = map_data[40*i +: 40];
          if (account_push_time.exists(key) && account_push_time[key].size() != 0) begin
            int latency = cyc - account_push_time[key].pop_front();
            if (account_lag < 0 || latency < account_lag) account_lag = latency;
          end else begin
            account_unmatched++;
          end
          account_sent++;
        end
      account_link_beats++;
    end
    if (account_fifo_in) account_fifo_beats++;
  endfunction

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  function automatic string cause_key(cause_t cause);
    case (cause)
      CAUSE_SINK:       return "sink";
      CAUSE_FIFO:       return "fifo";
      CAUSE_SELECT:     return "select";
      CAUSE_TILE_START: return "tile_start";
      CAUSE_TILE_END:   return "tile_end";
      CAUSE_BIN:        return "bin";
      CAUSE_WRITER:     return "writer";
      CAUSE_GRANT:      return "grant";
      CAUSE_READ:       return "read";
      CAUSE_ROW:        return "row";
      CAUSE_STEP:       return "step";
      CAUSE_PUSH:       return "push";
      CAUSE_WINDOW:     return "window";
      CAUSE_SHORT:      return "short";
      CAUSE_EMPTY:      return "empty";
      default:          return "other";
    endcase
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic bit lane_cause(cause_t cause);
    return cause inside {CAUSE_WRITER, CAUSE_GRANT, CAUSE_READ, CAUSE_ROW, CAUSE_STEP, CAUSE_PUSH};
  endfunction

  function automatic void account_close(string name);
    int     first, last, cycles, beats, idle, sum, transfers;
    int     total[CAUSES];
    int     by_lane[CAUSES][9];
    bit     ending[];
    int     bin_number[];
    bit     closing;
    int     bin_count;
    cause_t rows[$];
    string  text;

    account_on = 1'b0;
    first  = first_vox_edge - account_base;
    last   = last_map_edge - account_base;
    cycles = last_map_edge - first_vox_edge + 1;
    beats  = map_beats_done - account_beats_base;
    if (first_vox_edge < 0 || last_map_edge < first_vox_edge || account_base < 0 ||
        first < 0 || last >= account_log.size()) begin
      fail($sformatf("account %s: measurement window not recorded", name));
      return;
    end
    if (account_lag < 0) begin
      fail($sformatf("account %s: no entry reached the map link, no lag", name));
      return;
    end
    if (account_unmatched != 0)
      fail($sformatf("account %s: %0d entries on the map link never seen at a lane push",
                     name, account_unmatched));

    // tile phase of every recorded cycle
    ending     = new[account_log.size()];
    bin_number = new[account_log.size()];
    closing    = 1'b0;
    for (int i = account_log.size() - 1; i >= 0; i--) begin
      if (account_log[i].closed) closing = 1'b1;
      if (account_log[i].start) closing = 1'b0;
      ending[i] = closing;
    end
    bin_count = 0;
    foreach (account_log[i]) begin
      if (account_log[i].closed) bin_count = 0;
      if (account_log[i].start) bin_count++;
      bin_number[i] = bin_count;
    end

    foreach (total[c]) begin
      total[c] = 0;
      foreach (by_lane[c][l]) by_lane[c][l] = 0;
    end
    transfers = 0;
    for (int i = first; i <= last; i++) begin
      account_cycle_t now = account_log[i];
      cause_t cause;
      int     lane = 0;
      if (now.transfer) begin
        transfers++;
        continue;
      end
      if (!now.ready) cause = CAUSE_SINK;
      else if (now.fifo_held) cause = CAUSE_FIFO;
      else begin
        int t = i - account_lag;
        account_cycle_t past;
        int available;
        past      = (t < 0) ? '0 : account_log[t];
        available = past.pushed - now.sent;
        lane = int'(past.lane);
        if (available >= 6) cause = CAUSE_SELECT;
        else if (t < 0) cause = CAUSE_TILE_START;
        else begin
          case (past.stage)
            STAGE_HOLD, STAGE_FIRST: begin
              if (ending[t]) cause = CAUSE_TILE_END;
              else if (bin_number[t] == 0 || (past.stage == STAGE_FIRST && bin_number[t] == 1)) cause = CAUSE_TILE_START;
              else cause = CAUSE_BIN;
            end
            STAGE_WRITER: cause = CAUSE_WRITER;
            STAGE_GRANT:  cause = CAUSE_GRANT;
            STAGE_READ:   cause = CAUSE_READ;
            STAGE_ROW:    cause = CAUSE_ROW;
            STAGE_STEP:   cause = CAUSE_STEP;
            STAGE_PUSH:   cause = CAUSE_PUSH;
            STAGE_WINDOW: cause = CAUSE_WINDOW;
            STAGE_FLOW:   cause = available > 0 ? CAUSE_SHORT : CAUSE_EMPTY;
            default:      cause = CAUSE_OTHER;
          endcase
        end
      end
      total[cause]++;
      if (lane_cause(cause)) by_lane[cause][lane]++;
    end

    // table
    idle = cycles - beats;
    $display("ACCOUNT %s cycles %0d beats %0d idle %0d voxels %0d rate %0.4f lag %0d",
             name, cycles, beats, idle, voxels_done, measured_rate(), account_lag);
    text = "";
    for (int l = 0; l < 9; l++) text = {text, $sformatf("     l%0d", l)};
    $display("ACCOUNT %s %s   total%s", name, padded("cause", 10), text);
    rows = '{CAUSE_SINK, CAUSE_FIFO, CAUSE_SELECT, CAUSE_TILE_START, CAUSE_TILE_END, CAUSE_BIN,
             CAUSE_WRITER, CAUSE_GRANT, CAUSE_READ, CAUSE_ROW, CAUSE_STEP, CAUSE_PUSH,
             CAUSE_WINDOW, CAUSE_SHORT, CAUSE_EMPTY, CAUSE_OTHER};
    sum = 0;
    foreach (rows[r]) begin
      text = "";
      if (lane_cause(rows[r]))
        foreach (by_lane[rows[r]][l]) text = {text, $sformatf(" %6d", by_lane[rows[r]][l])};
      $display("ACCOUNT %s %s %7d%s", name, padded(cause_key(rows[r]), 10), total[rows[r]], text);
      sum += total[rows[r]];
    end
    if (transfers != beats)
      fail($sformatf("account %s: %0d transfers recorded in the window, the link monitor counted %0d beats",
                     name, transfers, beats));
    if (sum == idle) begin
      $display("ACCOUNT CHECK %s: %0d cycles, %0d beats, %0d idle, causes add up to %0d, pass",
               name, cycles, beats, idle, sum);
    end else begin
      $display("ACCOUNT CHECK %s: %0d cycles, %0d beats, %0d idle, causes add up to %0d, FAIL",
               name, cycles, beats, idle, sum);
      fail($sformatf("account %s: causes add up to %0d, not to the %0d idle cycles", name, sum, idle));
    end
  endfunction
`else
  function automatic void account_start();
  endfunction

  function automatic void account_sample();
  endfunction

  function automatic void account_close(string name);
  endfunction
`endif

  // ==========================================================================
  // Runs
  // ==========================================================================
  // ----------------------------------------------------------------------------
  // workload: the rate figure of the block
  // ----------------------------------------------------------------------------
  task automatic run_workload();
    logic [31:0] records[$];
    map_mode = READY_HIGH;
    vox_prob = 100;
    measure_start();
    for (int t = 0; t < 6; t++) begin
      records.delete();
      workload_tile(records, rnd_range(1, 200), 5, 16, 8, 64, WORKLOAD_SPAN);
      queue_tile(records);
    end
    wait_quiet();
    report_density();
    $display("FIGURE output_voxels_per_cycle %0.4f", measured_rate());
    check_rate("workload", 0.8);
    account_close("workload");
  endtask

  // ----------------------------------------------------------------------------
  // throttle: sparse voxel beats, random sink
  // ----------------------------------------------------------------------------
  task automatic run_throttle();
    logic [31:0] records[$];
    map_mode = READY_RANDOM;
    map_prob = 70;
    vox_prob = 20;
    for (int t = 0; t < 3; t++) begin
      records.delete();
      workload_tile(records, rnd_range(0, 250), 3, 12, 8, 64, WORKLOAD_SPAN);
      queue_tile(records, t == 1 ? KEEP_PARTIAL : KEEP_FULL);
    end
    wait_quiet();
  endtask

  // ----------------------------------------------------------------------------
  // dense: bands of three aligned rows of 64
  // ----------------------------------------------------------------------------
  task automatic run_dense();
    logic [31:0] records[$];
    map_mode = READY_HIGH;
    vox_prob = 100;
    measure_start();
    for (int t = 0; t < 2; t++) begin
      int first_bin = rnd_range(0, 250);
      int first_col = rnd_range(0, 4000);
      records.delete();
      for (int b = 0; b < 4; b += 2)
        for (int band = 0; band < 5; band++)
          for (int r = 0; r < 3; r++)
            add_run(records, first_bin + b, 4 * band + r, first_col, 64);
      queue_tile(records);
    end
    wait_quiet();
    report_density();
    $display("FIGURE dense_voxels_per_cycle %0.4f", measured_rate());
    check_rate("dense", 0.824);
    account_close("dense");
  endtask

  // ----------------------------------------------------------------------------
  // bursts: 10 to 12 matches per comparison
  // ----------------------------------------------------------------------------
  function automatic void burst_tile(ref logic [31:0] records[$], input int first_bin);
    for (int b = 0; b < 3; b++)
      for (int pair = 0; pair < 16; pair++)
        for (int r = 0; r < 2; r++)
          for (int g = 0; g < 3; g++)
            add_run(records, first_bin + b, 3 * pair + r, 100 + 200 * g, 4);
  endfunction

  // A long row nearly fills the FIFO, and two aligned rows of four end the
  // tile. Over the bursts and fifo runs together the long row grows by two
  // voxels a pass, so that in some pass the FIFO fills between the two rows
  // and the last comparison leaves matches waiting behind a full queue.
  task automatic end_bursts(int first_fill);
    logic [31:0] records[$];
    vox_prob = 100;
    for (int pass = 0; pass < 13; pass++) begin
      map_mode = READY_LOW;
      records.delete();
      add_run(records, 10, 5, 200, first_fill + 4 * pass);
      add_run(records, 12, 40, 1000, 4);
      add_run(records, 12, 41, 1000, 4);
      queue_tile(records);
      wait_vox_sent(20000);
      records.delete();
      add_run(records, 60, 7, 300, 6);
      queue_tile(records);
      wait_cycles(4500);
      map_mode = READY_HIGH;
      wait_quiet();
    end
  endtask

  // A row of 780 voxels gives 259 full beats and a last beat of four, which
  // fill the FIFO exactly, so the tile behind it stalls in the compactor
  // after a beat or two. A count of entries divisible by six can end in an
  // extra empty beat, which would not fit. The tile behind is one row of
  // whole words, each adding eight entries to the center queue. For one
  // length of the sweep the last word's entries no longer fit, and the lane
  // still holds them when the row ends. They must leave in that tile, before
  // its last beat.
  task automatic held_row_ends();
    logic [31:0] records[$];
    vox_prob = 100;
    for (int words = 1; words <= 6; words++) begin
      map_mode = READY_LOW;
      records.delete();
      add_run(records, 20, 3, 100, 780);
      queue_tile(records);
      records.delete();
      add_run(records, 24, 9, 500, 4 * words);
      queue_tile(records);
      wait_vox_sent(20000);
      wait_cycles(2000);
      map_mode = READY_HIGH;
      wait_quiet();
    end
  endtask

  task automatic run_bursts();
    logic [31:0] records[$];
    map_mode = READY_HIGH;
    vox_prob = 100;
    burst_tile(records, rnd_range(1, 100));
    queue_tile(records);
    wait_quiet();

    records.delete();
    map_mode = READY_RANDOM;
    map_prob = 50;
    vox_prob = 60;
    burst_tile(records, rnd_range(101, 200));
    queue_tile(records, KEEP_PARTIAL);
    wait_quiet();

    // sink stalled in the middle of a burst tile
    records.delete();
    map_mode = READY_HIGH;
    vox_prob = 100;
    burst_tile(records, rnd_range(201, 252));
    queue_tile(records);
    wait_cycles(150);
    map_mode = READY_LOW;
    wait_cycles(400);
    map_mode = READY_HIGH;
    wait_quiet();

    end_bursts(750);
    held_row_ends();
  endtask
  // ----------------------------------------------------------------------------
  // tiles: back-to-back tiles, empty and short tiles behind a held sink
  // ----------------------------------------------------------------------------
  function automatic void tile_in_bins(ref logic [31:0] records[$], input int first_bin, int bin_count);
    records.delete();
    for (int b = 0; b < bin_count; b++)
      for (int r = 0; r < 8; r++)
        add_row(records, first_bin + b, r, 20, 500, 60);
  endfunction

  function automatic void short_tile(ref logic [31:0] records[$]);
    int bin = rnd_range(0, 254);
    int row = rnd_range(0, 126);
    int col = rnd_range(0, 4090);
    int count = rnd_range(1, 7);
    records.delete();
    for (int i = 0; i < count; i++)
      records.push_back(rec(bin + i / 4, row + i % 2, col + i % 3));
    records.sort();
  endfunction

  // Rows of one to five voxels at varied gaps, so that a bank word holds
  // records of two or three rows. Rows next to a multiple of eight are
  // taken more often, to cross the bit boundaries of the row number.
  function automatic void stepped_tile(ref logic [31:0] records[$], input int first_bin, int bin_count);
    int first_col = rnd_range(0, 4087);
    records.delete();
    for (int b = 0; b < bin_count; b++)
      for (int r = 0; r < 128; r++) begin
        int phase = r % 8;
        if (chance(phase >= 6 || phase <= 1 ? 70 : 25))
          add_row(records, first_bin + b, r, rnd_range(1, 5), first_col, 8);
      end
  endfunction

  // Rows r - 1 to r + 1 and the same rows plus 64, a few voxels each, in
  // three bins. Such rows differ from a target row in bit 6 alone, and a bin
  // this short reaches the pointer as one or two words, which are compared
  // with the target row as they arrive from the bank.
  function automatic void aliased_rows_tile(ref logic [31:0] records[$], input int first_bin,
                                            int low_row, int percent);
    int first_col = rnd_range(0, 4091);
    records.delete();
    for (int b = 0; b < 3; b++)
      for (int high = 0; high < 2; high++)
        for (int r = low_row - 1; r <= low_row + 1; r++)
          if (chance(percent)) add_row(records, first_bin + b, r + 64 * high, rnd_range(1, 3), first_col, 4);
  endfunction

  task automatic run_tiles();
    logic [31:0] records[$];
    int held;

    // high bins, then low bins, with no idle cycle between tiles
    map_mode = READY_HIGH;
    vox_prob = 100;
    tile_in_bins(records, 200, 2);
    queue_tile(records);
    tile_in_bins(records, 0, 3);
    queue_tile(records);
    tile_in_bins(records, 254, 2);
    queue_tile(records);
    tile_in_bins(records, 0, 2);
    queue_tile(records);
    tile_in_bins(records, 5, 1);
    queue_tile(records);
    queue_tile(records);
    tile_in_bins(records, 6, 1);
    queue_tile(records);
    queue_empty_tile();
    tile_in_bins(records, 5, 2);
    queue_tile(records);
    boundary_tile(records);
    queue_tile(records);
    wait_quiet();

    // two tiles at least are taken while the sink is stalled
    map_mode = READY_LOW;
    short_tile(records);
    queue_tile(records, KEEP_SPARSE);
    queue_empty_tile();
    short_tile(records);
    queue_tile(records);
    queue_empty_tile();
    queue_empty_tile();
    short_tile(records);
    queue_tile(records, KEEP_PARTIAL);
    wait_cycles(800);
    held = tiles_in - tiles_out;
    if (held < 2) fail($sformatf("%0d tiles accepted behind a stalled sink, expected 2 or more", held));
    note($sformatf("%0d of 6 tiles accepted behind a stalled sink", held));
    for (int i = 0; i < 4; i++) begin
      map_mode = READY_HIGH;
      wait_cycles(rnd_range(1, 12));
      map_mode = READY_LOW;
      wait_cycles(300);
    end
    map_mode = READY_HIGH;
    wait_quiet();

    // random mix under random stalls
    map_mode = READY_RANDOM;
    map_prob = 40;
    vox_prob = 60;
    for (int i = 0; i < 30; i++) begin
      case (rnd() % 4)
        0: queue_empty_tile();
        1: begin
          short_tile(records);
          queue_tile(records, KEEP_SPARSE);
        end
        default: begin
          tile_in_bins(records, rnd_range(0, 252), rnd_range(1, 3));
          queue_tile(records, KEEP_PARTIAL);
        end
      endcase
    end
    while (vox_q.size() != 0) begin
      wait_cycles(rnd_range(50, 300));
      map_mode = READY_LOW;
      wait_cycles(rnd_range(100, 500));
      map_mode = READY_RANDOM;
    end
    wait_quiet();

    // short rows in neighbor bins
    map_mode = READY_HIGH;
    vox_prob = 100;
    for (int i = 0; i < 24; i++) begin
      stepped_tile(records, rnd_range(0, 253), rnd_range(2, 3));
      queue_tile(records);
    end
    wait_quiet();

    // rows 64 apart, first rows 5 and 69 in every bin, then drawn
    records.delete();
    for (int b = 0; b < 3; b++) begin
      add_run(records, 150 + b, 5, 700, 2);
      add_run(records, 150 + b, 69, 700, 2);
    end
    queue_tile(records);
    for (int i = 0; i < 32; i++) begin
      aliased_rows_tile(records, rnd_range(0, 253), rnd_range(1, 62), i < 16 ? 50 : 30);
      queue_tile(records);
    end
    wait_quiet();

    // The first word of bin 21 completes in the tile's last beat, 0 to 15
    // cycles after the beat that closes bin 20. At one of these gaps the word
    // reaches pointer (+1, 0) in the cycle in which bin 20's first window
    // loads, and its second record must still pair with that window.
    for (int later_row = 0; later_row < 2; later_row++)
      for (int gap = 0; gap < 16; gap++) begin
        records.delete();
        add_run(records, 20, 0, 100, 4);
        add_run(records, 21, 0, 100, 3);
        queue_beats(records, 1'b0);
        wait_vox_sent();
        wait_cycles(gap);
        records.delete();
        add_run(records, 21, 0, 103, 1);
        if (later_row == 1) add_run(records, 21, 5, 700, 1);
        queue_beats(records, 1'b1);
        wait_quiet();
      end

    // Thin bins of one or two rows whose runs end within four columns of
    // each other, some with gaps, with dropped records and random stalls.
    // A neighbor pointer whose target row is the last row written to its
    // source bank starts at the first word that can pair with the output
    // bin's first window; a start one record late, or a start taken while
    // the source row is still being written, loses matches here.
    map_mode = READY_RANDOM;
    map_prob = 80;
    vox_prob = 90;
    for (int t = 0; t < 4; t++) begin
      records.delete();
      for (int b = 0; b < 192; b++) begin
        int rows = chance(30) ? 2 : 1;
        for (int r = 0; r < rows; r++) begin
          int count  = chance(25) ? rnd_range(16, 48) : rnd_range(1, 12);
          int column = 141 + rnd_range(0, 3) - count;
          if (chance(50)) add_run(records, b, 10 + r, column, count);
          else
            for (int i = 0; i < count; i++)
              if (chance(70)) records.push_back(rec(b, 10 + r, column + i));
        end
      end
      sort_errors(records, 60);
      queue_tile(records, chance(50) ? KEEP_FULL : KEEP_SPARSE);
    end
    wait_quiet();
  endtask

  // ----------------------------------------------------------------------------
  // fifo: the output FIFO fills behind a stalled sink and drains at full rate
  // ----------------------------------------------------------------------------
  task automatic run_fifo();
    logic [31:0] records[$];
    int beats_before, accepted, entries_ready;

    // 775 voxels in one row give 1,548 entries, exactly 258 full beats. The
    // wait leaves time to compute them all at one entry every few cycles.
    map_mode = READY_LOW;
    vox_prob = 100;
    add_run(records, 30, 10, 100, 775);
    queue_tile(records);
    wait_vox_sent(20000);
    wait_cycles(5000);
    map_run_max = 0;
    map_mode = READY_HIGH;
    wait_quiet();
    if (map_run_max < 258)
      fail($sformatf("258 waiting beats drained with a longest run of %0d", map_run_max));
    note($sformatf("258-beat tile drained in a run of %0d beats", map_run_max));

    // six rows of 1,000 in bins two apart: far more than the FIFO holds
    map_mode = READY_LOW;
    records.delete();
    for (int b = 0; b < 6; b++) add_run(records, 40 + 2 * b, 10, 100, 1000);
    queue_tile(records);
    while (!in_tile_open) wait_cycles(1);
    beats_before = -1;
    for (int i = 0; i < 100 && beats_before != vox_beats_done && in_tile_open !== 1'b0; i++) begin
      beats_before = vox_beats_done;
      wait_cycles(300);
    end
    accepted = in_records.size();
    entries_ready = 0;
    for (int b = 0; b < 6; b++) begin
      int n = accepted - 1000 * b;
      if (n > 1000) n = 1000;
      if (n > 1) entries_ready += 2 * (n - 1);
    end
    note($sformatf("voxel link stalled after %0d voxels, entries for %0d beats computable",
                   accepted, entries_ready / 6));
    if (entries_ready / 6 < 260)
      fail($sformatf("voxel link stalled with entries for only %0d beats computable", entries_ready / 6));
    map_run_max = 0;
    map_mode = READY_HIGH;
    wait_quiet();
    if (map_run_max < 260)
      fail($sformatf("full FIFO drained with a longest run of %0d beats, expected 260", map_run_max));
    note($sformatf("full FIFO drained in a run of %0d beats", map_run_max));

    end_bursts(752);
  endtask

  // ----------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic
  // ----------------------------------------------------------------------------
  // index 65535 is a voxel, 65536 on are dropped
  function automatic void overflow_tile(ref logic [31:0] records[$]);
    records.delete();
    records.push_back(rec(5, 0, 0));
    for (int i = 0; i < 65534; i++) records.push_back(rec(rnd_range(0, 4), rnd_range(0, 127), 0));
    records.push_back(rec(6, 0, 0));
    records.push_back(rec(6, 0, 1));
    records.push_back(rec(7, 0, 0));
    records.push_back(rec(0, 0, 0));
  endfunction

  // a bin filled with 1,024 voxels that have no neighbors
  function automatic void full_bin(ref logic [31:0] records[$], input int bin);
    for (int i = 0; i < 1024; i++) records.push_back(rec(bin, 2 * (i / 32), 2 * (i % 32)));
  endfunction

  // sort and bin overflow drops in one tile
  function automatic void dirty_tile(ref logic [31:0] records[$], input int bin);
    records.delete();
    full_bin(records, bin);
    records.insert(10, records[9]);
    add_run(records, bin, 100, 0, 4);
    add_run(records, bin + 1, 0, 0, 3);
  endfunction

  // rst_n low for exactly hold core edges
  task automatic core_reset_pulse(int hold);
    @(negedge clk);
    rst_n = 1'b0;
    while (core_low_run < hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // STATUS read back to back across a short core reset that starts offset
  // core cycles in, so that reads fall on every core edge over four offsets
  task automatic core_reset_probe(int offset, int hold);
    int waited;
    poll_stop();
    take_read_lock();
    axi_drive_point();
    axil_araddr  = ADDR_STATUS;
    axil_arvalid = 1'b1;
    fork
      begin
        wait_cycles(8 + offset);
        core_reset_pulse(hold);
      end
    join_none
    repeat (40) begin
      axi_sample_point();
      axi_drive_point();
    end
    axil_arvalid = 1'b0;
    waited = 0;
    while (r_outstanding) begin
      axi_sample_point();
      if (++waited == 100) begin
        fail("read response missing after the core reset probe");
        finish_run();
      end
    end
    read_lock = 1'b0;
    wait_cycles(8);
  endtask

  task automatic wait_for(string what, int limit);
    int waited = 0;
    while (1) begin
      case (what)
        "traffic":   if (tiles_in >= 2 && in_tile_open && last_map_edge == cyc - 1) return;
        "map_valid": if (map_valid === 1'b1 && map_waiting) return;
        "tile":      if (in_tile_open && tiles_in - tiles_out == 1) return;
        default:     return;
      endcase
      wait_cycles(1);
      if (++waited == limit) begin
        fail($sformatf("waiting for %s timed out", what));
        finish_run();
      end
    end
  endtask

  // A write and a read response wait behind low readies while aresetn falls
  // offset_ps after an aclk rise. Both valids must be low from the first aclk
  // edge that samples the pin low until it rises. The pin stays low for eight
  // clk cycles and rises at the next clk falling edge, where the AXI monitor
  // takes its value for the coming aclk edge.
  task automatic reset_under_responses(int offset_ps);
    int          writes, reads;
    logic [31:0] value;
    int          period_ps, hold_ps;
    realtime     fall_time, first_edge, low_since;

    // write and read accepted, responses held
    b_mode = READY_LOW;
    r_mode = READY_LOW;
    value  = rnd() | 32'h1;
    axi_drive_point();
    axil_awaddr  = ADDR_SCRATCH;
    axil_wdata   = value;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    writes = w_accept_count;
    while (w_accept_count == writes) begin
      axi_sample_point();
      axi_drive_point();
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_araddr  = ADDR_ID;
    axil_arvalid = 1'b1;
    reads = r_accept_count;
    while (r_accept_count == reads) begin
      axi_sample_point();
      axi_drive_point();
    end
    axil_arvalid = 1'b0;
    repeat (2) axi_drive_point();
    if (axil_bvalid !== 1'b1 || axil_rvalid !== 1'b1)
      fail($sformatf("bvalid=%b rvalid=%b before the AXI reset, both responses should wait",
                     axil_bvalid, axil_rvalid));

    // pin low between two aclk edges
    @(posedge aclk);
    #(offset_ps * 1ps);
    aresetn   = 1'b0;
    fall_time = $realtime;
    low_since = -1.0;
    period_ps = high_ps + low_ps;
    hold_ps   = 8 * period_ps + (high_ps - offset_ps % period_ps + period_ps) % period_ps;
    fork
      begin
        #(hold_ps * 1ps);
        aresetn = 1'b1;
      end
      begin
        @(posedge aclk);
        first_edge = $realtime;
      end
      while (!aresetn) begin
        if (axil_bvalid === 1'b0 && axil_rvalid === 1'b0) begin
          if (low_since < 0) low_since = $realtime;
        end else begin
          low_since = -1.0;
        end
        @(aresetn or axil_bvalid or axil_rvalid);
      end
    join
    if (low_since < 0)
      fail($sformatf("aresetn low %0d ps after an aclk rise: a response valid high until the pin rose",
                     offset_ps));
    else if (low_since > first_edge)
      fail($sformatf("aresetn low %0d ps after an aclk rise: response valids low %0d ps after edge 1",
                     offset_ps, $rtoi((low_since - first_edge) / 1ps)));
    else
      note($sformatf("aresetn low %0d ps after an aclk rise for %0d ps: response valids low %0d ps after the fall",
                     offset_ps, hold_ps, $rtoi((low_since - fall_time) / 1ps)));

    // both responses dropped, SCRATCH cleared
    b_mode = READY_HIGH;
    r_mode = READY_HIGH;
    repeat (4) axi_drive_point();
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after an AXI reset with responses waiting");
  endtask

  task automatic run_resets();
    logic [31:0] records[$];
    int waited, accept_edge, release_edge, accepted, reads, writes, period_ps;
    int fall_points[5];

    // Core reset with voxel and map transfers in flight. Every count and
    // sticky bit is set when it comes, and the registers are polled throughout.
    axi_write(ADDR_SCRATCH, 32'hC0DE_5A17);
    poll_on  = 1'b1;
    map_mode = READY_RANDOM;
    map_prob = 60;
    vox_prob = 100;
    overflow_tile(records);
    queue_tile(records, KEEP_PARTIAL);
    dirty_tile(records, 9);
    queue_tile(records);
    wait_quiet(200000);
    check_counters("before the first core reset");
    records.delete();
    workload_tile(records, 20, 2, 4, 8, 64, WORKLOAD_SPAN);
    queue_tile(records);
    records.delete();
    workload_tile(records, 30, 3, 16, 8, 64, WORKLOAD_SPAN);
    queue_tile(records);
    wait_for("traffic", 20000);
    wait_cycles(rnd_range(0, 7));
    @(negedge clk);
    rst_n    = 1'b0;
    map_mode = READY_HIGH;
    while (core_low_run < 3) wait_cycles(1);

    // the next tile waits on the link through the reset
    vox_q.delete();
    vox_presenting = 1'b0;
    records.delete();
    workload_tile(records, 60, 2, 6, 8, 40, WORKLOAD_SPAN);
    records.insert(17, records[16]);
    records.insert(40, records[3]);
    queue_tile(records, KEEP_PARTIAL);
    expect_read(ADDR_STATUS, 32'h100, "STATUS in core reset");
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT in core reset");
    expect_read(ADDR_TILE_COUNT, 0, "TILE_COUNT in core reset");
    expect_read(ADDR_SCRATCH, 32'hC0DE_5A17, "SCRATCH in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cyc;
    waited = 0;
    while (tiles_in == 0) begin
      wait_cycles(1);
      if (++waited == 4000) begin
        fail("first voxel beat after the core reset not accepted");
        finish_run();
      end
    end
    accept_edge = last_vox_edge;
    note($sformatf("first voxel beat after the core reset accepted at release edge %0d",
                   accept_edge - release_edge + 1));
    if (accept_edge - release_edge + 1 < 3) fail("voxel beat accepted before the core reset ended");
    wait_quiet();
    check_counters("after the core reset");
    expect_read(ADDR_SCRATCH, 32'hC0DE_5A17, "SCRATCH after the core reset");

    // Core reset with beats waiting behind a stalled sink. The waiting beat
    // must hold through edges 1 and 2, and nothing of the old tile may return.
    map_mode = READY_LOW;
    records.delete();
    add_run(records, 50, 20, 100, 400);
    records.insert(200, records[150]);
    queue_tile(records);
    wait_vox_sent();
    wait_for("map_valid", 5000);
    wait_cycles(rnd_range(1, 40));
    core_reset_pulse(rnd_range(3, 6));
    vox_q.delete();
    vox_presenting = 1'b0;
    wait_cycles(rnd_range(20, 60));
    map_mode = READY_HIGH;
    wait_cycles(20);
    records.delete();
    add_run(records, 51, 20, 100, 30);
    queue_tile(records);
    wait_quiet();
    check_counters("after a core reset behind a stalled sink");

    // shortest core reset, three edges, among short and empty tiles
    map_mode = READY_RANDOM;
    map_prob = 50;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0) queue_empty_tile();
      else begin
        records.delete();
        add_run(records, 100 + i, 7, 300, rnd_range(1, 30));
        queue_tile(records, KEEP_SPARSE);
      end
    end
    wait_cycles(rnd_range(60, 120));
    core_reset_pulse(3);
    vox_q.delete();
    vox_presenting = 1'b0;
    queue_empty_tile();
    records.delete();
    add_run(records, 120, 0, 0, 9);
    queue_tile(records);
    map_mode = READY_HIGH;
    wait_quiet();
    check_counters("after the shortest core reset");
    expect_read(ADDR_SCRATCH, 32'hC0DE_5A17, "SCRATCH after three core resets");

    // CORE_RESET and the cleared fields edge by edge
    for (int probe = 0; probe < 8; probe++) begin
      dirty_tile(records, 20 + 2 * probe);
      queue_tile(records);
      wait_quiet();
      check_counters($sformatf("before core reset probe %0d", probe));
      core_reset_probe(probe % 4, 3 + probe / 4);
      check_counters($sformatf("after core reset probe %0d", probe));
    end
    poll_on = 1'b1;

    // AXI reset: drops first, then a tile in flight
    records.delete();
    add_run(records, 70, 3, 10, 12);
    records.insert(5, records[2]);
    records.insert(9, records[9]);
    queue_tile(records);
    wait_quiet();
    check_counters("before the AXI reset");
    records.delete();
    workload_tile(records, 80, 3, 16, 8, 64, WORKLOAD_SPAN);
    queue_tile(records);
    map_mode = READY_RANDOM;
    wait_for("tile", 20000);
    poll_stop();

    // a read response left waiting
    r_mode = READY_LOW;
    b_mode = READY_LOW;
    axi_drive_point();
    axil_araddr  = ADDR_ID;
    axil_arvalid = 1'b1;
    axi_sample_point();
    if (!axil_arready) fail("read before the AXI reset not accepted");
    axi_drive_point();
    axil_arvalid = 1'b0;

    // a CONTROL clear presented with the pin low is still taken at edge 2
    axil_awaddr  = ADDR_CONTROL;
    axil_wdata   = 32'h1;
    axil_wstrb   = 4'h1;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    aresetn      = 1'b0;
    accepted     = w_accept_count;
    axi_sample_point();
    while (w_accept_count == accepted && axi_low_run < 2) begin
      axi_drive_point();
      axi_sample_point();
    end
    if (w_accept_count == accepted) fail("CONTROL write presented at the first reset edge never accepted");
    else note($sformatf("CONTROL write accepted at AXI reset edge %0d", axi_low_run));
    axi_drive_point();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    while (axi_low_run < 3) axi_drive_point();

    // accesses held through the reset: the read is taken at release edge 3,
    // the write one edge later
    r_mode = READY_HIGH;
    b_mode = READY_HIGH;
    axil_araddr  = ADDR_SCRATCH;
    axil_arvalid = 1'b1;
    axil_awaddr  = ADDR_SCRATCH;
    axil_wdata   = 32'h600D_F00D;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    repeat (6) axi_drive_point();
    aresetn = 1'b1;
    release_edge = cyc + 1;
    reads  = r_accept_count;
    writes = w_accept_count;
    while (axil_arvalid || axil_awvalid) begin
      axi_sample_point();
      axi_drive_point();
      if (r_accept_count != reads) axil_arvalid = 1'b0;
      if (w_accept_count != writes) begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
      end
      if (cyc - release_edge > 200) begin
        fail("access after the AXI reset not accepted");
        finish_run();
      end
    end
    if (r_accept_edge != release_edge + 4)
      fail($sformatf("read held through the AXI reset accepted at release edge %0d, expected 3",
                     (r_accept_edge - release_edge) / 2 + 1));
    if (w_accept_edge != release_edge + 6)
      fail($sformatf("write held through the AXI reset accepted at release edge %0d, expected 4",
                     (w_accept_edge - release_edge) / 2 + 1));
    wait_cycles(8);
    expect_read(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH written after the AXI reset");
    wait_quiet();
    check_counters("after the AXI reset");

    // shortest AXI reset with a write response waiting: the response is dropped
    b_mode = READY_LOW;
    axi_drive_point();
    axil_awaddr  = ADDR_SCRATCH;
    axil_wdata   = 32'h7777_1234;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    writes = w_accept_count;
    while (w_accept_count == writes) begin
      axi_sample_point();
      axi_drive_point();
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    repeat (rnd_range(1, 4)) axi_drive_point();
    if (!axil_bvalid) fail("write response not waiting before the AXI reset");
    aresetn = 1'b0;
    while (axi_low_run < 3) axi_drive_point();
    aresetn = 1'b1;
    b_mode = READY_HIGH;
    repeat (3) axi_drive_point();
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after the shortest AXI reset");
    poll_on = 1'b1;
    records.delete();
    add_run(records, 90, 1, 1, 20);
    queue_tile(records, KEEP_PARTIAL);
    wait_quiet();
    poll_stop();
    check_counters("after the shortest AXI reset");

    // responses waiting as aresetn falls, at points in both halves of the aclk cycle
    period_ps   = high_ps + low_ps;
    fall_points = '{step_ps, high_ps, period_ps + step_ps, period_ps + high_ps, 2 * period_ps - step_ps};
    foreach (fall_points[i]) reset_under_responses(fall_points[i]);
  endtask

  // ----------------------------------------------------------------------------
  // errors: drop rules, counts and CONTROL CLEAR
  // ----------------------------------------------------------------------------
  function automatic void sort_errors(ref logic [31:0] records[$], input int count);
    for (int i = 0; i < count; i++) begin
      int spot = rnd_range(1, records.size() - 1);
      if (chance(50)) records.insert(spot, records[spot - 1]);
      else records.insert(spot, records[rnd_range(0, spot - 1)] | 32'hF800_0000);
    end
  endfunction

  task automatic clear_experiment(int shift);
    logic [31:0] records[$];
    int          drops[$];
    logic [2:0]  causes[$];
    int          prefix[$];
    logic [31:0] base, v0, v1, total, status;
    int          start_beats, bin, i0, i1, j, edge0, edge1, lag;
    logic [2:0]  sticky;

    map_mode = READY_HIGH;
    vox_prob = 100;
    wait_quiet();
    axi_read(ADDR_DROP_COUNT, base);
    if (base != 32'(model_drops)) fail("DROP_COUNT before the clear experiment");

    // the fill, then beats of one to four drops each
    bin = 90 + shift;
    full_bin(records, bin);
    start_beats = vox_beats_done;
    axi_drive_point();
    wait_cycles(shift);
    queue_tile(records);
    vox_q[$].last = 1'b0;
    for (int k = 0; k < 240; k++) begin
      vox_beat_t beat;
      int        count;
      logic [2:0] cause;
      beat.keep = 4'(k % 4 == 3 ? 4'hF : (k % 4 == 2 ? 4'h7 : (k % 4 == 1 ? 4'h3 : 4'h1)));
      if (k % 7 == 3) beat.keep = 4'b1010;
      beat.last = 1'b0;
      beat.data = {rnd(), rnd(), rnd(), rnd()};
      count = 0;
      cause = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (!beat.keep[lane]) continue;
        count++;
        if (k < 40 && chance(50)) begin
          beat.data[32*lane +: 32] = rec(bin, 100, rnd_range(0, 4095));
          cause[STATUS_BIN] = 1'b1;
        end else begin
          beat.data[32*lane +: 32] = rec(bin, rnd_range(0, 62), 0) | 32'(rnd() & 32'hF800_0000);
          cause[STATUS_SORT] = 1'b1;
        end
      end
      vox_q.push_back(beat);
      drops.push_back(count);
      causes.push_back(cause);
    end
    queue_empty_tile();  // closes the tile
    prefix.push_back(0);
    foreach (drops[k]) prefix.push_back(prefix[k] + drops[k]);

    // CLEAR and a DROP_COUNT read accepted at one edge, in the middle of the drops
    while (vox_beats_done - start_beats < 256 + 100) wait_cycles(1);
    paired_access(ADDR_CONTROL, 32'h1, 4'h1, ADDR_DROP_COUNT, v0);
    edge0 = r_accept_edge;
    lag   = (w_accept_edge - r_accept_edge) / 2;
    axi_read(ADDR_DROP_COUNT, v1);
    edge1 = r_accept_edge;
    wait_quiet();
    axi_read(ADDR_DROP_COUNT, total);
    axi_read(ADDR_STATUS, status);

    // decode where the clear fell among the drops
    i0 = -1;
    j  = -1;
    i1 = -1;
    foreach (prefix[k]) begin
      if (32'(prefix[k]) == v0 - base) i0 = k;
      if (32'(prefix[drops.size()] - prefix[k]) == total) j = k;
    end
    if (j >= 0)
      for (int k = j; k < prefix.size(); k++)
        if (32'(prefix[k] - prefix[j]) == v1) i1 = k;
    if (i0 < 0 || j < 0 || i1 < 0) begin
      fail($sformatf("clear: counts %0d (before), %0d, %0d match no split of the drops",
                     v0 - base, v1, total));
      model_drops  = int'(total);
      model_sticky = status[2:0];
      return;
    end
    note($sformatf("clear at edge %0d: %0d drop beats counted before it, first beat counted after %0d, %0d by edge %0d",
                   edge0, i0, j, i1, edge1));
    // the clear acts within the aclk cycle after its edge, at most one drop beat per core cycle
    if (j < i0 || j > i0 + 2 * lag + 1)
      fail($sformatf("CLEAR acted from drop beat %0d, but the read accepted %0d core cycles before it saw %0d",
                     j, 2 * lag, i0));
    sticky = '0;
    for (int k = j; k < drops.size(); k++) sticky |= causes[k];
    if (status !== {29'd0, sticky})
      fail($sformatf("STATUS after the clear is %h, expected %h", status, sticky));
    model_drops  = int'(total);
    model_sticky = sticky;
  endtask

  task automatic run_errors();
    logic [31:0] records[$];

    // bins of odd sizes with duplicate and out-of-order records mid-beat
    map_mode = READY_RANDOM;
    map_prob = 60;
    vox_prob = 70;
    for (int t = 0; t < 3; t++) begin
      int first_bin = rnd_range(0, 240);
      records.delete();
      for (int b = 0; b < 6; b++)
        for (int i = 0; i < rnd_range(1, 13); i++)
          records.push_back(rec(first_bin + b, 40 + i / 3, 1000 + i % 3 + b % 2));
      sort_errors(records, 6);
      queue_tile(records, t == 2 ? KEEP_SPARSE : KEEP_FULL);
    end
    wait_quiet();
    check_counters("odd bins and sort drops");

    // bin overflow, slots used up by sort drops
    records.delete();
    full_bin(records, 70);
    records.insert(100, records[99]);
    records.insert(601, records[3]);
    add_run(records, 70, 100, 0, 5, 2);
    add_run(records, 71, 0, 0, 3);
    add_run(records, 72, 0, 0, 1);
    queue_tile(records);
    wait_quiet();
    check_counters("bin overflow");

    // CONTROL writes at rest: CLEAR needs bit 0 and its strobe, any address bits 1:0
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_counters("CONTROL without CLEAR");
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    check_counters("CLEAR without its byte strobe");
    axi_write(ADDR_CONTROL | 12'h800, 32'h1);
    axi_write(ADDR_CONTROL | 12'h040, 32'h1);
    check_counters("CLEAR to an alias of CONTROL");
    axi_write(ADDR_CONTROL | 12'h003, 32'h0000_0001, 4'b0001);
    check_counters("after CLEAR");
    records.delete();
    add_run(records, 74, 0, 0, 6);
    sort_errors(records, 2);
    queue_tile(records);
    wait_quiet();
    check_counters("drops before a paired CLEAR");
    begin
      logic [31:0] before_clear;
      paired_access(ADDR_CONTROL, 32'h1, 4'hF, ADDR_STATUS, before_clear);
      if (before_clear !== 32'h1) fail($sformatf("STATUS read beside CLEAR returned %h, expected 1", before_clear));
    end
    check_counters("after a paired CLEAR");
    records.delete();
    add_run(records, 75, 0, 0, 8);
    sort_errors(records, 3);
    queue_tile(records);
    wait_quiet();
    check_counters("drops after CLEAR");
    wait_cycles(100);
    check_counters("drops after CLEAR, later");

    // CLEAR among drops on every core cycle, both aclk phases
    clear_experiment(0);
    clear_experiment(1);
    check_counters("after the clear experiments");

    // tile overflow
    map_mode = READY_RANDOM;
    vox_prob = 100;
    overflow_tile(records);
    queue_tile(records);
    queue_empty_tile();
    records.delete();
    add_run(records, 6, 0, 0, 3);
    queue_tile(records);
    wait_quiet(200000);
    check_counters("tile overflow");
  endtask

  // ----------------------------------------------------------------------------
  // alternating: sparse and dense bins over one span
  // ----------------------------------------------------------------------------
  task automatic run_alternating();
    logic [31:0] records[$];
    int first_col, first_bin;
    map_mode = READY_HIGH;
    vox_prob = 100;

    measure_start();
    first_col = rnd_range(0, 4095 - WORKLOAD_SPAN);
    first_bin = rnd_range(0, 240);
    for (int b = 0; b < 6; b++)
      for (int r = 0; r < 16; r++)
        add_row(records, first_bin + b, r, b % 2 == 0 ? 8 : 64, first_col, WORKLOAD_SPAN);
    queue_tile(records);
    wait_quiet();
    report_density();
    $display("FIGURE alternating_voxels_per_cycle %0.4f", measured_rate());
    check_rate("alternating", 0.6848);
    account_close("alternating");

    measure_start();
    records.delete();
    for (int b = 0; b < 6; b++)
      for (int r = 0; r < 16; r++)
        add_row(records, first_bin + b, r, b % 3 == 1 ? 64 : 8, first_col, WORKLOAD_SPAN);
    queue_tile(records);
    wait_quiet();
    report_density();
    $display("RATE stripes %0.4f", measured_rate());
    check_rate("stripes", 0.5103);
    account_close("stripes");
  endtask

  // ----------------------------------------------------------------------------
  // clustered: dense slabs beside isolated voxels
  // ----------------------------------------------------------------------------
  task automatic run_clustered();
    logic [31:0] records[$];
    int first_bin;
    map_mode = READY_HIGH;
    vox_prob = 100;
    measure_start();
    for (int t = 0; t < 2; t++) begin
      first_bin = rnd_range(0, 245);
      records.delete();
      for (int pair = 0; pair < 3; pair++)
        for (int b = 0; b < 2; b++)
          for (int r = 0; r < 3; r++) begin
            add_run(records, first_bin + 3 * pair + b, r, 100, 64);
            if (r == 1) add_run(records, first_bin + 3 * pair + b, r, 1000 + 1000 * b, 227 - b, 2);
          end
      queue_tile(records);
    end
    wait_quiet();
    report_density();
    $display("FIGURE clustered_voxels_per_cycle %0.4f", measured_rate());
    check_rate("clustered", 0.6729);
    account_close("clustered");
  endtask

  // ----------------------------------------------------------------------------
  // envelope: thin bins, bands in neighbor bins and clustered pairs
  // ----------------------------------------------------------------------------
  // three rows of 64 aligned voxels
  function automatic void band(ref logic [31:0] records[$], input int bin, int first_row, int first_col);
    for (int r = 0; r < 3; r++) add_run(records, bin, first_row + r, first_col, 64);
  endfunction

  function automatic void envelope_tile(ref logic [31:0] records[$], input int shape);
    records.delete();
    case (shape)
      // one row of 8 to 64 voxels per bin
      0: for (int b = 0; b < 64; b++) add_row(records, b, 10, rnd_range(8, 64), 0, 150);

      // two such rows per bin
      1: for (int b = 0; b < 32; b++)
           for (int r = 10; r < 12; r++) add_row(records, b, r, rnd_range(8, 64), 0, 150);

      // eight voxels per bin, one in each 20-column stretch
      2: for (int b = 0; b < 64; b++)
           for (int stretch = 0; stretch < 8; stretch++) add_row(records, b, 10, 1, 20 * stretch, 20);

      // one band per bin, rows apart between neighbor bins, then in every other bin
      3, 5: for (int b = 0; b < 16; b++) band(records, shape == 3 ? b : 2 * b, b % 2 == 0 ? 10 : 50, 1000);

      // five bands per bin, interleaved between bins 0 and 1
      4: for (int b = 0; b < 2; b++)
           for (int k = 0; k < 5; k++) band(records, b, 8 * k + 4 * b, 1000);

      // Six pairs of bins with a band and a sparse row each. Odd pairs sit
      // 16 rows higher, so that no voxel has a neighbor in another pair.
      6: for (int pair = 0; pair < 6; pair++) begin
        int lift = 16 * (pair % 2);
        add_run(records, 2 * pair, lift, 0, 226, 2);
        band(records, 2 * pair, lift + 4, 0);
        add_run(records, 2 * pair + 1, lift + 2, 0, 227, 2);
        band(records, 2 * pair + 1, lift + 4, 0);
      end

      // Tall bins: 64 rows of 8 voxels each, so that more rows start than
      // the row index lists, in every other row in odd bins
      default: for (int b = 0; b < 6; b++)
        for (int r = b % 2; r < 64 * (1 + b % 2); r += 1 + b % 2) add_row(records, b, r, 8, 0, 150);
    endcase
  endfunction

  // one row of 64 voxels per bin, four rows above the row of the bin before
  function automatic void rising_rows_tile(ref logic [31:0] records[$]);
    records.delete();
    for (int b = 0; b < 32; b++) add_run(records, b, 4 * b, 1000, 64);
  endfunction

  // draws of the thin tile at random columns, each measured on its own
  localparam int THIN_DRAWS = 4;

  // Row 10 of bins 0 to 191 from column 100: wide voxels in every bin that
  // every divides and narrow in the others, in a run or, if scattered, at
  // distinct random columns of 100 to 131. If ends_aligned, the narrow runs
  // end at column 99 + wide instead of starting at column 100.
  function automatic void thin_tile(ref logic [31:0] records[$], input int every, int wide,
                                    bit scattered, int narrow = 8, bit ends_aligned = 1'b0);
    records.delete();
    for (int b = 0; b < 192; b++) begin
      int count = b % every == 0 ? wide : narrow;
      if (scattered) add_row(records, b, 10, count, 100, 32);
      else add_run(records, b, 10, ends_aligned ? 100 + wide - count : 100, count);
    end
  endfunction

  task automatic rate_of_tile(string name, real floor);
    logic [31:0] records[$];
    measure_start();
    for (int t = 0; t < 2; t++) begin
      rising_rows_tile(records);
      queue_tile(records);
    end
    wait_quiet();
    report_density();
    $display("RATE %s %0.4f", name, measured_rate());
    check_rate(name, floor);
    account_close(name);
  endtask

  // one thin tile drawn once and sent twice back to back, left measured for
  // the caller to print and check
  task automatic measure_thin_tile(int every, int wide, bit scattered, int narrow = 8,
                                   bit ends_aligned = 1'b0);
    logic [31:0] records[$];
    measure_start();
    thin_tile(records, every, wide, scattered, narrow, ends_aligned);
    for (int t = 0; t < 2; t++) queue_tile(records);
    wait_quiet();
    report_density();
  endtask

  // Two tiles of each shape back to back. Each rate is printed for its
  // sign-off goal and checked against the target of 0.8. Bands apart is
  // held to 0.98, 0.3% under its measured 0.983, because a head of pointer
  // (-1, 0) shown a cycle late takes it to 0.977.
  task automatic run_envelope();
    string       names[8] = '{"thin_one_row", "thin_two_rows", "thin_spread", "bands",
                              "interleaved", "bands_apart", "clustered_pairs", "tall_bins"};
    real         floors[8] = '{0.8, 0.8, 0.8, 0.8, 0.8, 0.98, 0.8, 0.8};
    int          aligned_wide[7]   = '{24, 24, 20, 32, 20, 20, 40};
    int          aligned_every[7]  = '{6, 5, 4, 8, 3, 4, 6};
    int          aligned_narrow[7] = '{8, 8, 8, 8, 8, 8, 12};
    bit          aligned_ends[7]   = '{0, 0, 0, 0, 0, 1, 1};
    real         aligned_floor[7]  = '{0.8, 0.8, 0.8, 0.8, 0.8, 0.8, 0.8};
    logic [31:0] records[$];
    real         lowest;
    map_mode = READY_HIGH;
    vox_prob = 100;
    foreach (names[shape]) begin
      measure_start();
      for (int t = 0; t < 2; t++) begin
        envelope_tile(records, shape);
        queue_tile(records);
      end
      wait_quiet();
      report_density();
      $display("FIGURE %s_voxels_per_cycle %0.4f", names[shape], measured_rate());
      check_rate(names[shape], floors[shape]);
      account_close(names[shape]);
    end

    // Rising rows leave no neighbor pointer a row to read. The row index
    // sends the pointers of the lower bin past its last word, those of the
    // upper bin stop at its first word, and the rate is 2.44. The floor is
    // 1.8 because a group that reads through the lower bin's 16 words instead
    // costs about 48 cycles in a bin of about 31, and one such bin in four
    // gives about 1.45.
    rate_of_tile("rising_rows", 1.8);

    // Thin bins of two lengths in row 10 from column 100. A neighbor
    // pointer is done once it holds the word past the output bin's last
    // voxel, or from its move when its source bin has no row to pair, so
    // the next bin's groups take their banks early. The thin groups tile
    // runs at 1.029 to 1.030 whatever cycle its first voxel arrives in, and
    // its floor of 1.0 catches a loss of one cycle in about 35.
    measure_thin_tile(3, 32, 1'b0);
    $display("FIGURE thin_groups_voxels_per_cycle %0.4f", measured_rate());
    check_rate("thin_groups", 1.0);
    account_close("thin_groups");

    // 32 voxels in every fourth bin
    measure_thin_tile(4, 32, 1'b0);
    $display("FIGURE thin_fourths_voxels_per_cycle %0.4f", measured_rate());
    check_rate("thin_fourths", 0.8);
    account_close("thin_fourths");

    // 16 voxels in every fourth bin at random columns. Each draw is held to
    // the target, and the figure is the lowest draw.
    lowest = 0.0;
    for (int draw = 1; draw <= THIN_DRAWS; draw++) begin
      string name = $sformatf("thin_scattered_%0d", draw);
      measure_thin_tile(4, 16, 1'b1);
      $display("RATE %s %0.4f", name, measured_rate());
      check_rate(name, 0.8);
      account_close(name);
      if (draw == 1 || measured_rate() < lowest) lowest = measured_rate();
    end
    $display("FIGURE thin_scattered_voxels_per_cycle %0.4f", lowest);

    // 16 voxels in every second bin
    measure_thin_tile(2, 16, 1'b0);
    $display("FIGURE thin_halves_voxels_per_cycle %0.4f", measured_rate());
    check_rate("thin_halves", 0.8);
    account_close("thin_halves");

    // Thin aligned tiles, whose narrow runs start or end with the wide runs.
    // In the ends-aligned tiles pointers (-1, 0) and (+1, 0) of a narrow bin
    // start at the wide bin's first word that can pair with the narrow bin's
    // first window; read from the wide bin's first word, the first
    // ends-aligned tile runs at 0.79.
    foreach (aligned_wide[i]) begin
      string kind = aligned_ends[i] ? "thin_ends_aligned" : "thin_aligned";
      string name = $sformatf("%s_%0d_%0d_%0d", kind, aligned_wide[i], aligned_every[i],
                              aligned_narrow[i]);
      measure_thin_tile(aligned_every[i], aligned_wide[i], 1'b0, aligned_narrow[i],
                        aligned_ends[i]);
      $display("RATE %s %0.4f", name, measured_rate());
      if (i == 0 || aligned_ends[i] != aligned_ends[i - 1])
        $display("FIGURE %s_voxels_per_cycle %0.4f", kind, measured_rate());
      check_rate(name, aligned_floor[i]);
      account_close(name);
    end
  endtask

  // ----------------------------------------------------------------------------
  // registers: AXI access rules, odd beats and the stored vectors
  // ----------------------------------------------------------------------------
  task automatic same_cycle_access();
    logic [31:0] data;
    axi_write(ADDR_SCRATCH, 32'hAAAA_0001);
    paired_access(ADDR_SCRATCH, 32'hBBBB_0002, 4'hF, ADDR_SCRATCH, data);
    if (data !== 32'hAAAA_0001) fail($sformatf("read beside a write returned %h", data));
    expect_read(ADDR_SCRATCH, 32'hBBBB_0002, "SCRATCH after the paired access");
    paired_access(ADDR_SCRATCH | 12'h1, 32'hCCCC_0003, 4'b0011, ADDR_SCRATCH | 12'h2, data);
    if (data !== 32'hBBBB_0002) fail($sformatf("strobed read beside a write returned %h", data));
    expect_read(ADDR_SCRATCH, 32'hBBBB_0003, "SCRATCH after the strobed paired access");
    paired_access(ADDR_ID, 32'h0, 4'hF, ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read beside a write returned %h", data));
    paired_access(ADDR_SCRATCH, 32'h1357_9BDF, 4'hF, ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read beside a SCRATCH write returned %h", data));
    expect_read(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH written beside an ID read");
  endtask

  // every register offset with one upper address bit set is unmapped
  task automatic alias_access();
    logic [11:0] offsets[6] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_DROP_COUNT,
                                ADDR_TILE_COUNT, ADDR_SCRATCH};
    logic [31:0] kept;
    kept = model_scratch;
    foreach (offsets[i])
      for (int bit_index = 5; bit_index < 12; bit_index++)
        expect_read(offsets[i] | 12'(1 << bit_index), 32'h0, "alias of a register");
    for (int bit_index = 5; bit_index < 12; bit_index++)
      axi_write(ADDR_SCRATCH | 12'(1 << bit_index), ~kept);
    expect_read(ADDR_SCRATCH, kept, "SCRATCH after writes to its aliases");
    foreach (offsets[i]) expect_read(offsets[i] | 12'(rnd() % 4), offsets[i] == ADDR_ID ? ID_VALUE :
                                     offsets[i] == ADDR_SCRATCH ? kept : 32'h0,
                                     "register with address bits 1:0 set");
  endtask

  // requests held valid continuously, each taken as soon as the rules allow
  task automatic back_to_back(int count);
    int writes, reads, w_start, r_start;
    logic [11:0] addresses[6] = '{ADDR_ID, ADDR_SCRATCH, ADDR_CONTROL, 12'h018, ADDR_SCRATCH, 12'hFFC};
    poll_stop();
    writes  = 0;
    reads   = 0;
    w_start = w_accept_count;
    r_start = r_accept_count;
    axi_drive_point();
    axil_awaddr  = ADDR_SCRATCH;
    axil_wdata   = rnd();
    axil_wstrb   = 4'(rnd());
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_araddr  = addresses[0];
    axil_arvalid = 1'b1;
    for (int i = 0; writes < count || reads < count; i++) begin
      axi_sample_point();
      axi_drive_point();
      if (w_accept_count - w_start != writes) begin
        writes = w_accept_count - w_start;
        axil_wdata = rnd();
        axil_wstrb = 4'(rnd());
        if (writes >= count) begin
          axil_awvalid = 1'b0;
          axil_wvalid  = 1'b0;
        end
      end
      if (r_accept_count - r_start != reads) begin
        reads = r_accept_count - r_start;
        axil_araddr = addresses[reads % 6];
        if (reads >= count) axil_arvalid = 1'b0;
      end
      if (i == 1000) begin
        fail("back-to-back accesses stuck");
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  // requests behind held responses, overlapped with the poller off
  task automatic held_responses();
    logic [31:0] data;
    int done;

    poll_stop();
    b_mode = READY_LOW;
    fork
      axi_write(ADDR_SCRATCH, 32'h0BAD_CAFE, 4'hF, 0, 0, 1'b0);
      begin
        wait_cycles(12);
        axi_write(ADDR_SCRATCH, 32'h5EED_0003, 4'b0011, 0, 0, 1'b0);
      end
      begin
        wait_cycles(40);
        b_mode = READY_HIGH;
      end
    join
    expect_read(ADDR_SCRATCH, 32'h0BAD_0003, "SCRATCH after held write responses");

    r_mode = READY_LOW;
    done = r_done_count;
    fork
      axi_read(ADDR_ID, data, 1'b0);
      begin
        wait_cycles(12);
        expect_read(ADDR_SCRATCH, 32'h0BAD_0003, "read behind a held response", 1'b0);
      end
      begin
        wait_cycles(40);
        if (r_done_count != done) fail("read response completed with rready low");
        r_mode = READY_HIGH;
      end
    join
    if (data !== ID_VALUE) fail("ID read with a held response");
  endtask

  task automatic busy_check();
    logic [31:0] records[$];
    logic [31:0] status;
    map_mode = READY_HIGH;
    vox_prob = 100;
    add_run(records, 9, 9, 9, 10);
    queue_tile(records);
    void'(vox_q.pop_back());
    wait_vox_sent();
    wait_cycles(50);
    axi_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY]) fail("STATUS.BUSY clear in the middle of a tile");
    vox_q.push_back('{last: 1'b1, keep: 4'h3, data: {64'd0, rec(9, 9, 20), rec(9, 9, 19)}});
    wait_quiet();
    axi_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY]) fail("STATUS.BUSY set with the block idle");

    // busy until the last map beat leaves
    map_mode = READY_LOW;
    records.delete();
    add_run(records, 9, 10, 9, 5);
    queue_tile(records);
    wait_vox_sent();
    wait_cycles(100);
    axi_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY]) fail("STATUS.BUSY clear with the last map beat waiting");
    map_mode = READY_HIGH;
    wait_quiet();
  endtask

  task automatic run_cases();
    string names[7] = '{"partial_beats", "odd_bins", "sort_drops", "empty_tiles",
                        "spanning", "bin_overflow", "random_mix"};
    logic [143:0] words[CASE_WORDS];
    map_mode = READY_RANDOM;
    map_prob = 60;
    vox_prob = 80;
    foreach (names[n]) begin
      int          pos;
      int          tiles;
      vox_beat_t   beats[$];
      logic [31:0] records[$];
      bit          model_entries[bit [39:0]];
      tile_expect  t;
      foreach (words[i]) words[i] = '0;
      $readmemh({"tests/cases/", names[n], ".hex"}, words);
      if (words[0][143:136] != 8'h01) begin
        fail($sformatf("case %s missing or empty", names[n]));
        continue;
      end
      pos   = 0;
      tiles = 0;
      while (pos < CASE_WORDS && words[pos][143:136] != 8'h0F) begin
        case (words[pos][143:136])
          8'h01: begin
            vox_beat_t beat;
            beat = words[pos][132:0];
            beats.push_back(beat);
            for (int lane = 0; lane < 4; lane++)
              if (beat.keep[lane]) records.push_back(beat.data[32*lane +: 32]);
          end
          8'h02: model_entries[words[pos][39:0]] = 1'b1;
          8'h03: begin
            t = expect_tile(records);
            if (t.entry_count != int'(words[pos][127:96]) || t.drop_tile != int'(words[pos][95:64]) ||
                t.drop_sort != int'(words[pos][63:32]) || t.drop_bin != int'(words[pos][31:0]))
              fail($sformatf("case %s tile %0d: scoreboard and model disagree on counts", names[n], tiles));
            if (model_entries.size() != t.entries.size())
              fail($sformatf("case %s tile %0d: model lists %0d entries, scoreboard %0d",
                             names[n], tiles, model_entries.size(), t.entries.size()));
            foreach (model_entries[e])
              if (!t.entries.exists(e))
                fail($sformatf("case %s tile %0d: scoreboard lacks model entry %h", names[n], tiles, e));
            foreach (beats[b]) vox_q.push_back(beats[b]);
            beats.delete();
            records.delete();
            model_entries.delete();
            tiles++;
          end
          default: fail($sformatf("case %s: bad word %0d", names[n], pos));
        endcase
        pos++;
      end
      if (pos == CASE_WORDS) fail($sformatf("case %s has no end word", names[n]));
      wait_quiet();
      check_counters({"case ", names[n]});
      note($sformatf("case %s: %0d tiles", names[n], tiles));
    end
  endtask

  task automatic run_registers();
    logic [31:0] records[$];
    logic [11:0] unmapped[6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};

    // identification, reset values, byte strobes
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL");
    check_counters("after reset");
    axi_write(ADDR_SCRATCH, 32'hDEAD_BEEF);
    expect_read(ADDR_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    axi_write(ADDR_SCRATCH, 32'h1122_3344, 4'b0101);
    axi_write(ADDR_SCRATCH | 12'h2, 32'h5566_7788, 4'b1000);
    axi_write(ADDR_SCRATCH, 32'hFFFF_FFFF, 4'b0000);
    expect_read(ADDR_SCRATCH, 32'h5522_BE44, "SCRATCH after strobed writes");

    // unmapped and read-only addresses
    foreach (unmapped[i]) expect_read(unmapped[i], 32'h0, "unmapped address");
    axi_write(12'h018, 32'hFFFF_FFFF);
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_DROP_COUNT, 32'd1234);
    axi_write(ADDR_TILE_COUNT, 32'd99);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(12'h018, 32'h0, "unmapped address after a write");
    expect_read(ADDR_SCRATCH, 32'h5522_BE44, "SCRATCH after writes elsewhere");
    check_counters("after writes to read-only registers");

    // address and data on different cycles
    axi_write(ADDR_SCRATCH, 32'h0102_0304, 4'hF, 3, 0);
    axi_write(ADDR_SCRATCH, 32'h0506_0708, 4'hF, 0, 4);
    expect_read(ADDR_SCRATCH, 32'h0506_0708, "SCRATCH written with skewed channels");

    same_cycle_access();
    alias_access();
    back_to_back(8);
    held_responses();

    // random response readiness
    b_mode = READY_RANDOM;
    r_mode = READY_RANDOM;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] data;
      if (chance(50)) axi_write(ADDR_SCRATCH, rnd(), 4'(rnd()));
      else axi_read(chance(50) ? ADDR_SCRATCH : unmapped[rnd() % 6], data);
    end
    b_mode = READY_HIGH;
    r_mode = READY_HIGH;

    // odd voxel beats: partial, sparse keep, empty tiles, range ends
    poll_on = 1'b1;
    busy_check();
    boundary_tile(records);
    queue_tile(records, KEEP_SPARSE);
    map_mode = READY_RANDOM;
    map_prob = 50;
    vox_prob = 60;
    for (int t = 0; t < 20; t++) begin
      case (rnd() % 3)
        0: queue_empty_tile();
        1: begin
          short_tile(records);
          queue_tile(records, KEEP_SPARSE);
        end
        default: begin
          records.delete();
          workload_tile(records, rnd_range(0, 250), 2, 6, 8, 24, 40);
          sort_errors(records, rnd_range(0, 2));
          queue_tile(records, chance(50) ? KEEP_SPARSE : KEEP_PARTIAL);
        end
      endcase
    end
    wait_quiet();
    check_counters("odd voxel beats");

    run_cases();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    rst_n        = 1'b0;
    aresetn      = 1'b0;
    vox_valid    = 1'b0;
    vox_data     = '0;
    vox_keep     = '0;
    vox_last     = 1'b0;
    map_ready    = 1'b0;
    axil_bready  = 1'b1;
    axil_rready  = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    first_vox_edge = -1;
    axi_idle_pins();

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    no_rate_floors = $test$plusargs("no_rate_floors");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail("+period_ns=<clk period in ns> missing or out of range");
      finish_run();
    end
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    step_ps = low_ps / 5;
    noise_state = 32'(seed) * 32'd2246822519 + 32'h3C6E_F372;
    if (noise_state == 0) noise_state = 1;
    $timeformat(-9, 3, " ns", 0);
    $display("[%s] seed %0d, clk period %0d ps", test_name, seed, high_ps + low_ps);
    clocks_on = 1'b1;

    // both resets from power-up
    wait_cycles(10);
    axi_drive_point();
    rst_n   = 1'b1;
    aresetn = 1'b1;
    wait_cycles(8);
    fork
      poller();
    join_none
    check_registers("after reset");

    // every run but registers and resets keeps a SCRATCH value and polls
    if (test_name != "registers" && test_name != "resets") begin
      axi_write(ADDR_SCRATCH, noise(), 4'hF);
      poll_on = 1'b1;
    end
    rng_state = 32'(seed) * 32'd2654435761 + 32'h9E37_79B9;
    if (rng_state == 0) rng_state = 1;
    void'(rnd());

    case (test_name)
      "workload":    run_workload();
      "throttle":    run_throttle();
      "dense":       run_dense();
      "bursts":      run_bursts();
      "tiles":       run_tiles();
      "fifo":        run_fifo();
      "resets":      run_resets();
      "errors":      run_errors();
      "alternating": run_alternating();
      "clustered":   run_clustered();
      "envelope":    run_envelope();
      "registers":   run_registers();
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_run();
      end
    endcase

    poll_stop();
    wait_quiet();
    check_registers("end of run");
    finish_run();
  end

endmodule
