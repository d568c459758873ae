// Struma-BEV top-level testbench
`timescale 1ns/1ps

module struma_bev_tb;

  import bev_model_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Run options
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  int     errors = 0;
  longint cycle = 0;

  // Clocks
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // Load stream
  logic [511:0] s_axis_load_tdata = '0;
  logic         s_axis_load_tvalid = 1'b0;
  logic         s_axis_load_tready;
  logic         s_axis_load_tlast = 1'b0;

  // Output stream
  logic [511:0] m_axis_bev_tdata;
  logic         m_axis_bev_tvalid;
  logic         m_axis_bev_tready = 1'b0;
  logic         m_axis_bev_tlast;

  // AXI4-Lite
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Scan
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // Delay every input a little after the clock edge. Clocks gated inside the
  // design rise a scheduling step after clk in Verilator, and would otherwise
  // sample inputs that the bench changed on the same edge.
  localparam realtime INPUT_SKEW = 0.05ns;

  wire         rst_n_pin;
  wire         axil_rst_n_pin;
  wire [511:0] s_axis_load_tdata_pin;
  wire         s_axis_load_tvalid_pin;
  wire         s_axis_load_tlast_pin;
  wire         m_axis_bev_tready_pin;
  wire [7:0]   s_axil_awaddr_pin;
  wire         s_axil_awvalid_pin;
  wire [31:0]  s_axil_wdata_pin;
  wire [3:0]   s_axil_wstrb_pin;
  wire         s_axil_wvalid_pin;
  wire         s_axil_bready_pin;
  wire [7:0]   s_axil_araddr_pin;
  wire         s_axil_arvalid_pin;
  wire         s_axil_rready_pin;
  wire         scan_en_pin;
  wire [23:0]  scan_in_pin;

  assign #(INPUT_SKEW) rst_n_pin = rst_n;
  assign #(INPUT_SKEW) axil_rst_n_pin = axil_rst_n;
  assign #(INPUT_SKEW) s_axis_load_tdata_pin = s_axis_load_tdata;
  assign #(INPUT_SKEW) s_axis_load_tvalid_pin = s_axis_load_tvalid;
  assign #(INPUT_SKEW) s_axis_load_tlast_pin = s_axis_load_tlast;
  assign #(INPUT_SKEW) m_axis_bev_tready_pin = m_axis_bev_tready;
  assign #(INPUT_SKEW) s_axil_awaddr_pin = s_axil_awaddr;
  assign #(INPUT_SKEW) s_axil_awvalid_pin = s_axil_awvalid;
  assign #(INPUT_SKEW) s_axil_wdata_pin = s_axil_wdata;
  assign #(INPUT_SKEW) s_axil_wstrb_pin = s_axil_wstrb;
  assign #(INPUT_SKEW) s_axil_wvalid_pin = s_axil_wvalid;
  assign #(INPUT_SKEW) s_axil_bready_pin = s_axil_bready;
  assign #(INPUT_SKEW) s_axil_araddr_pin = s_axil_araddr;
  assign #(INPUT_SKEW) s_axil_arvalid_pin = s_axil_arvalid;
  assign #(INPUT_SKEW) s_axil_rready_pin = s_axil_rready;
  assign #(INPUT_SKEW) scan_en_pin = scan_en;
  assign #(INPUT_SKEW) scan_in_pin = scan_in;

  struma_bev dut (
    .clk                (clk),
    .rst_n              (rst_n_pin),
    .axil_clk           (axil_clk),
    .axil_rst_n         (axil_rst_n_pin),
    .s_axis_load_tdata  (s_axis_load_tdata_pin),
    .s_axis_load_tvalid (s_axis_load_tvalid_pin),
    .s_axis_load_tready (s_axis_load_tready),
    .s_axis_load_tlast  (s_axis_load_tlast_pin),
    .m_axis_bev_tdata   (m_axis_bev_tdata),
    .m_axis_bev_tvalid  (m_axis_bev_tvalid),
    .m_axis_bev_tready  (m_axis_bev_tready_pin),
    .m_axis_bev_tlast   (m_axis_bev_tlast),
    .s_axil_awaddr      (s_axil_awaddr_pin),
    .s_axil_awvalid     (s_axil_awvalid_pin),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata_pin),
    .s_axil_wstrb       (s_axil_wstrb_pin),
    .s_axil_wvalid      (s_axil_wvalid_pin),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready_pin),
    .s_axil_araddr      (s_axil_araddr_pin),
    .s_axil_arvalid     (s_axil_arvalid_pin),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready_pin),
    .scan_en            (scan_en_pin),
    .scan_in            (scan_in_pin),
    .scan_out           (scan_out)
  );

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h40;
  localparam logic [7:0] ADDR_STATUS = 8'h44;
  localparam logic [7:0] ADDR_SETS = 8'h48;
  localparam logic [7:0] ADDR_MALFORMED = 8'h4C;
  localparam logic [7:0] ADDR_DROPPED = 8'h50;
  localparam logic [7:0] ADDR_CONFLICTS = 8'h60;
  localparam logic [7:0] ADDR_TILES = 8'h64;

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 100) begin
      $display("BENCH FAIL: stopped after %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    $display("[%s] %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Random numbers

  // Use a local generator so that every simulator draws the same stimulus.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // ---------------------------------------------------------------------
  // Clocks and cycle count

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Track each reset as the domain sees it, two edges late on either side
  logic [1:0] core_sync = 2'b00;
  logic [1:0] lite_sync = 2'b00;
  longint     core_reset_drive_cycle = 0;
  longint     lite_reset_drive_cycle = 0;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n_pin};
  end

  always @(posedge axil_clk) begin
    lite_sync <= {lite_sync[0], axil_rst_n_pin};
  end

  // Judge nothing in the first two edges of each clock, when the design's own
  // synchronizers may still hold their random start state. Two axil_clk edges
  // take up to four clk cycles.
  wire core_in_reset = !core_sync[1];
  wire lite_in_reset = !lite_sync[1];
  wire settled = cycle >= 2;
  wire lite_settled = cycle >= 5;

  // ---------------------------------------------------------------------
  // Coefficient history

  // A change of the committed set takes effect on some edge in (low, high].
  // A tile whose first beat is accepted in that window may take either set.
  typedef struct {
    longint    low;
    longint    high;
    coef_set_t value;
  } set_event_t;

  set_event_t set_events[$];
  coef_set_t  set_before_events;
  logic [31:0] staging_now [16];
  logic [31:0] staging_before [16];
  longint      staging_low [16];
  longint      staging_high [16];
  int          commit_event_open = -1;

  function automatic logic [31:0] staging_reset_value(int index);
    return (index % 4 == 0) ? 32'h4000 : 32'h0;
  endfunction

  function automatic coef_set_t staging_as_set();
    coef_set_t set;
    for (int s = 0; s < SWEEPS; s++) begin
      set[s].cos = staging_now[4 * s][15:0];
      set[s].sin = staging_now[4 * s + 1][15:0];
      set[s].tx = staging_now[4 * s + 2][17:0];
      set[s].ty = staging_now[4 * s + 3][17:0];
    end
    return set;
  endfunction

  function automatic void candidate_sets(longint edge_cycle, output coef_set_t sets [$]);
    sets = {};
    sets.push_back(set_before_events);
    foreach (set_events[i]) begin
      if (edge_cycle > set_events[i].high) begin
        sets = {};
        sets.push_back(set_events[i].value);
      end else if (edge_cycle > set_events[i].low) begin
        sets.push_back(set_events[i].value);
      end
    end
  endfunction

  // Forget settled history
  function automatic void prune_set_events(longint oldest_needed);
    while (set_events.size() > 0 && set_events[0].high < oldest_needed) begin
      set_before_events = set_events[0].value;
      void'(set_events.pop_front());
    end
  endfunction

  function automatic coef_set_t committed_now();
    if (set_events.size() == 0) return set_before_events;
    return set_events[set_events.size() - 1].value;
  endfunction

  // ---------------------------------------------------------------------
  // Tiles

  class tile_c;
    int           id;
    string        label;
    beat_t        beats [$];
    tile_result_t results [4];
    coef_set_t    sets [4];
    int           candidates;
    int           alive;
    int           matched;
    longint       first_cycle;
    longint       last_out_cycle;
    longint       first_out_cycle;
    bit           failed;
  endclass

  typedef struct {
    beat_t data;
    bit    last;
    bit    first;
    int    tile_id;
  } load_beat_t;

  load_beat_t load_queue[$];
  tile_c      tile_by_id[int];
  tile_c      expect_queue[$];
  tile_c      done_tiles[$];
  int         next_tile_id = 0;
  longint     first_beat_cycles[$];

  // Predicted counters, cleared with the core domain
  int model_sets = 0;
  int model_tiles = 0;
  int model_malformed = 0;
  int model_dropped [SWEEPS] = '{0, 0, 0, 0};

  function automatic void push_tile(tile_c tile);
    load_beat_t entry;
    tile.id = next_tile_id++;
    tile_by_id[tile.id] = tile;
    foreach (tile.beats[i]) begin
      entry.data = tile.beats[i];
      entry.last = (i == tile.beats.size() - 1);
      entry.first = (i == 0);
      entry.tile_id = tile.id;
      load_queue.push_back(entry);
    end
  endfunction

  function automatic tile_c new_tile(string label);
    tile_c tile = new();
    tile.label = label;
    tile.failed = 0;
    tile.matched = -1;
    return tile;
  endfunction

  // ---------------------------------------------------------------------
  // Load stream driver

  int  load_gap_percent = 0;
  bit  load_hold = 0;
  longint load_release_cycle = 0;
  bit  load_flush_request = 0;
  int  core_resets_handled = 0;
  bit  core_in_reset_before = 1;
  longint last_tlast_cycle = -10;
  bit  load_held = 0;
  longint last_progress = 0;

  function automatic void start_tile(tile_c tile);
    coef_set_t sets [$];
    candidate_sets(cycle, sets);
    tile.first_cycle = cycle;
    tile.candidates = (sets.size() > 4) ? 4 : sets.size();
    for (int k = 0; k < tile.candidates; k++) begin
      tile.sets[k] = sets[k];
      run_tile(tile.beats, sets[k], tile.results[k]);
    end
    tile.alive = (1 << tile.candidates) - 1;
    expect_queue.push_back(tile);
    first_beat_cycles.push_back(cycle);
    model_sets++;
    if (tile.results[0].malformed) begin
      model_malformed++;
    end
  endfunction

  always @(posedge clk) begin
    bit accepted;
    accepted = s_axis_load_tvalid && s_axis_load_tready;

    if (accepted) begin
      last_progress = cycle;
      if (settled && core_in_reset) begin
        fail("load beat accepted while the core domain is in reset");
      end
      if (load_queue.size() == 0) begin
        fail("load handshake with no beat presented");
      end else begin
        if (load_queue[0].first) begin
          start_tile(tile_by_id[load_queue[0].tile_id]);
        end
        if (cycle == last_tlast_cycle + 1) begin
          fail("load beat accepted in the cycle after a tlast handshake");
        end
        if (load_queue[0].last) last_tlast_cycle = cycle;
        void'(load_queue.pop_front());
      end
    end

    if (settled && core_in_reset && s_axis_load_tready) begin
      fail("s_axis_load_tready high while the core domain is in reset");
    end
    if (!core_in_reset && core_in_reset_before && load_held && s_axis_load_tvalid && !s_axis_load_tready) begin
      fail("load beat held through rst_n not accepted in the first cycle after release");
    end
    core_in_reset_before = core_in_reset;
    load_held = core_in_reset && s_axis_load_tvalid;

    // Drop the beats that the core reset discarded, so the source starts afresh
    if (load_flush_request) begin
      load_queue = {};
      load_flush_request = 0;
      core_resets_handled++;
      accepted = 1;
    end

    if (s_axis_load_tvalid && !accepted) begin
      // hold the beat until it is taken
    end else if (load_queue.size() > 0 && !load_hold && cycle + 1 >= load_release_cycle
                 && !(load_gap_percent > 0 && random_range(0, 99) < load_gap_percent)) begin
      s_axis_load_tvalid <= 1'b1;
      s_axis_load_tdata <= load_queue[0].data;
      s_axis_load_tlast <= load_queue[0].last;
    end else begin
      s_axis_load_tvalid <= 1'b0;
      s_axis_load_tdata <= {random64(), random64(), random64(), random64(),
                            random64(), random64(), random64(), random64()};
      s_axis_load_tlast <= random32() % 2;
    end
  end

  // ---------------------------------------------------------------------
  // Output stream monitor

  int  ready_mode = 0;
  int  ready_low_percent = 0;
  int  ready_period = 0;
  bit  strict_rate = 0;
  int  out_beat = 0;
  int  rate_gaps = 0;
  bit  core_reset_seen = 1;

  function automatic void report_mismatch(tile_c tile, int beat, logic [511:0] data, int candidate);
    logic [511:0] expected;
    expected = tile.results[candidate].beats[beat];
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < SWEEPS; s++) begin
        if (data[256 * half + 64 * s +: 64] !== expected[256 * half + 64 * s +: 64]) begin
          fail($sformatf("tile %0d (%s) beat %0d cell %0d slot %0d: got %h, expected %h",
                         tile.id, tile.label, beat, 2 * beat + half, s,
                         data[256 * half + 64 * s +: 64], expected[256 * half + 64 * s +: 64]));
          return;
        end
      end
    end
  endfunction

  function automatic void check_out_beat(logic [511:0] data, logic last);
    tile_c tile;
    int    alive;

    if (expect_queue.size() == 0) begin
      fail("output beat with no tile expected");
      return;
    end
    tile = expect_queue[0];
    if (out_beat == 0) begin
      tile.first_out_cycle = cycle;
    end

    if (last !== (out_beat == OUT_BEATS - 1)) begin
      fail($sformatf("tile %0d beat %0d: tlast is %b", tile.id, out_beat, last));
    end

    if (!tile.failed) begin
      alive = tile.alive;
      for (int k = 0; k < tile.candidates; k++) begin
        if (alive[k] && data !== tile.results[k].beats[out_beat]) begin
          alive[k] = 1'b0;
        end
      end
      if (alive == 0) begin
        for (int k = 0; k < tile.candidates; k++) begin
          if (tile.alive[k]) begin
            report_mismatch(tile, out_beat, data, k);
            break;
          end
        end
        tile.failed = 1;
      end
      tile.alive = alive;
    end

    out_beat++;
    if (out_beat == OUT_BEATS) begin
      out_beat = 0;
      tile.last_out_cycle = cycle;
      for (int k = 0; k < tile.candidates; k++) begin
        if (tile.alive[k]) begin
          tile.matched = k;
          break;
        end
      end
      if (tile.matched >= 0) begin
        for (int s = 0; s < SWEEPS; s++) begin
          model_dropped[s] += tile.results[tile.matched].dropped[s];
        end
      end
      model_tiles++;
      done_tiles.push_back(tile);
      void'(expect_queue.pop_front());
    end
  endfunction

  function automatic void clear_core_model();
    expect_queue = {};
    out_beat = 0;
    model_sets = 0;
    model_tiles = 0;
    model_malformed = 0;
    model_dropped = '{0, 0, 0, 0};
    load_flush_request = 1;
  endfunction

  always @(posedge clk) begin
    if (m_axis_bev_tvalid && m_axis_bev_tready) begin
      last_progress = cycle;
      if (settled && core_in_reset) begin
        fail("output beat accepted while the core domain is in reset");
      end
      // Judge no beat before the reset has acted, since the output buffer
      // still holds its start state
      if (settled) begin
        check_out_beat(m_axis_bev_tdata, m_axis_bev_tlast);
      end
    end else if (strict_rate && out_beat != 0 && m_axis_bev_tready && !core_in_reset) begin
      rate_gaps++;
      fail($sformatf("drain gap at beat %0d with tready high", out_beat));
    end

    if (settled && core_in_reset && m_axis_bev_tvalid) begin
      fail("m_axis_bev_tvalid high while the core domain is in reset");
    end
    if (core_in_reset && !core_reset_seen) begin
      clear_core_model();
    end
    core_reset_seen = core_in_reset;

    case (ready_mode)
      0: m_axis_bev_tready <= 1'b1;
      1: m_axis_bev_tready <= random_range(0, 99) >= ready_low_percent;
      2: m_axis_bev_tready <= !(m_axis_bev_tready && random_range(0, 99) < ready_low_percent);
      3: m_axis_bev_tready <= (ready_period == 0) || ((cycle + 1) % ready_period != 0);
      default: m_axis_bev_tready <= 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite monitor and register model

  bit     aw_taken = 0;
  bit     w_taken = 0;
  logic [7:0]  taken_addr;
  logic [31:0] taken_data;
  logic [3:0]  taken_strb;
  int     writes_open = 0;
  int     reads_open = 0;
  bit     read_predicted = 0;
  logic [31:0] read_expect_a;
  logic [31:0] read_expect_b;
  logic [7:0]  read_addr_open;
  bit     lite_reset_seen = 1;
  bit     lite_in_reset_before = 1;
  bit     aw_held = 0;
  bit     w_held = 0;
  bit     ar_held = 0;
  longint last_write_taken_cycle = 0;

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = strb[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return merged;
  endfunction

  function automatic void apply_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
    int index;
    set_event_t change;

    last_write_taken_cycle = cycle;
    if (addr < 8'h40 && addr[1:0] == 2'b00) begin
      index = addr[5:2];
      staging_before[index] = staging_now[index];
      staging_now[index] = strobe_merge(staging_now[index], data, strb);
      staging_now[index] &= (index % 4 < 2) ? 32'h0000_ffff : 32'h0003_ffff;
      staging_low[index] = cycle;
      staging_high[index] = NEVER;
    end else if (addr == ADDR_CONTROL && strb[0] && data[0]) begin
      change.low = cycle;
      change.high = NEVER;
      change.value = staging_as_set();
      set_events.push_back(change);
      commit_event_open = set_events.size() - 1;
    end
  endfunction

  function automatic void predict_read(logic [7:0] addr);
    int index;
    read_predicted = 1;
    read_addr_open = addr;
    if (addr < 8'h40 && addr[1:0] == 2'b00) begin
      index = addr[5:2];
      read_expect_a = (cycle <= staging_low[index]) ? staging_before[index] : staging_now[index];
      read_expect_b = (cycle > staging_high[index]) ? staging_now[index] : read_expect_a;
      if (cycle > staging_low[index] && cycle <= staging_high[index]) begin
        read_expect_a = staging_before[index];
      end
    end else if (addr == ADDR_CONTROL || addr >= 8'h68 || (addr[1:0] != 2'b00 && addr < 8'h68)) begin
      read_expect_a = 32'h0;
      read_expect_b = 32'h0;
    end else begin
      read_predicted = 0;
    end
  endfunction

  function automatic void reset_lite_model();
    set_event_t change;
    for (int i = 0; i < 16; i++) begin
      staging_now[i] = staging_reset_value(i);
      staging_before[i] = staging_now[i];
      staging_low[i] = -1;
      staging_high[i] = -1;
    end
    change.low = lite_reset_drive_cycle;
    change.high = cycle + 2;
    change.value = coef_set_identity();
    set_events.push_back(change);
    commit_event_open = -1;
    aw_taken = 0;
    w_taken = 0;
    writes_open = 0;
    reads_open = 0;
  endfunction

  // Sample the delayed copies of the bench's own drives. Verilator may apply a
  // task's nonblocking update before this block runs on the same edge.
  always @(posedge axil_clk) begin
    if (lite_in_reset && lite_settled) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("AXI4-Lite ready or valid high while the lite domain is in reset");
      end
      if (!lite_reset_seen) begin
        reset_lite_model();
      end
    end
    lite_reset_seen = lite_in_reset;

    // A request held through the reset must be taken in the first cycle after it
    if (!lite_in_reset && lite_in_reset_before) begin
      if ((aw_held && s_axil_awvalid_pin && !s_axil_awready) || (w_held && s_axil_wvalid_pin && !s_axil_wready)
          || (ar_held && s_axil_arvalid_pin && !s_axil_arready)) begin
        fail("AXI4-Lite request held through axil_rst_n not taken in the first cycle after release");
      end
    end
    lite_in_reset_before = lite_in_reset;
    aw_held = lite_in_reset && s_axil_awvalid_pin;
    w_held = lite_in_reset && s_axil_wvalid_pin;
    ar_held = lite_in_reset && s_axil_arvalid_pin;

    // Each write channel is ready while no response waits and its own half is not held
    if (lite_settled && !lite_in_reset) begin
      if (s_axil_awready !== (!s_axil_bvalid && !aw_taken)) begin
        fail($sformatf("awready is %b with bvalid %b and an address %s", s_axil_awready, s_axil_bvalid,
                       aw_taken ? "held" : "not held"));
      end
      if (s_axil_wready !== (!s_axil_bvalid && !w_taken)) begin
        fail($sformatf("wready is %b with bvalid %b and data %s", s_axil_wready, s_axil_bvalid,
                       w_taken ? "held" : "not held"));
      end
    end

    // Read address first, so that a read taken with a write sees the old value
    if (s_axil_arvalid_pin && s_axil_arready) begin
      if (reads_open != 0) fail("second read taken while one is outstanding");
      reads_open++;
      predict_read(s_axil_araddr_pin);
    end

    if (s_axil_awvalid_pin && s_axil_awready) begin
      aw_taken = 1;
      taken_addr = s_axil_awaddr_pin;
    end
    if (s_axil_wvalid_pin && s_axil_wready) begin
      w_taken = 1;
      taken_data = s_axil_wdata_pin;
      taken_strb = s_axil_wstrb_pin;
    end
    if (aw_taken && w_taken) begin
      apply_write(taken_addr, taken_data, taken_strb);
      aw_taken = 0;
      w_taken = 0;
      writes_open++;
    end

    // A response needs a request
    if (!lite_in_reset && s_axil_bvalid && writes_open == 0) begin
      fail("bvalid with no write outstanding");
    end
    if (!lite_in_reset && s_axil_rvalid && reads_open == 0) begin
      fail("rvalid with no read outstanding");
    end

    if (s_axil_bvalid && s_axil_bready_pin) begin
      if (writes_open == 0) begin
        fail("write response with no write outstanding");
      end else begin
        writes_open--;
      end
      if (s_axil_bresp != 2'b00) fail($sformatf("bresp %b", s_axil_bresp));
      for (int i = 0; i < 16; i++) begin
        if (staging_high[i] == NEVER) staging_high[i] = cycle;
      end
      if (commit_event_open >= 0 && commit_event_open < set_events.size()) begin
        set_events[commit_event_open].high = cycle;
      end
      commit_event_open = -1;
    end

    if (s_axil_rvalid && s_axil_rready_pin) begin
      if (reads_open == 0) begin
        fail("read response with no read outstanding");
      end else begin
        reads_open--;
        if (read_predicted && s_axil_rdata !== read_expect_a && s_axil_rdata !== read_expect_b) begin
          fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", read_addr_open,
                         s_axil_rdata, read_expect_a));
        end
      end
      if (s_axil_rresp != 2'b00) fail($sformatf("rresp %b", s_axil_rresp));
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  bit write_busy = 0;
  bit read_busy = 0;

  // Send one write. Returns 0 if the lite reset aborted it.
  task automatic lite_write(input logic [7:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output bit done);
    bit aw_done;
    bit w_done;
    bit started_in_reset;
    longint waited;

    wait (!write_busy);
    write_busy = 1;
    s_axil_awaddr <= addr;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strb;
    s_axil_wvalid <= 1'b1;
    aw_done = 0;
    w_done = 0;
    done = 0;
    started_in_reset = lite_in_reset;
    waited = 0;

    // Request
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (lite_in_reset && !started_in_reset) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        write_busy = 0;
        return;
      end
      if (!lite_in_reset) started_in_reset = 0;
      if (++waited > 2000) begin
        fail($sformatf("write of 0x%02h not taken", addr));
        write_busy = 0;
        return;
      end
    end

    // Response
    s_axil_bready <= 1'b1;
    forever begin
      @(posedge axil_clk);
      if (s_axil_bvalid && s_axil_bready) break;
      if (lite_in_reset) begin
        s_axil_bready <= 1'b0;
        write_busy = 0;
        return;
      end
      if (++waited > 2000) begin
        fail($sformatf("no response to write of 0x%02h", addr));
        write_busy = 0;
        return;
      end
    end
    s_axil_bready <= 1'b0;
    done = 1;
    write_busy = 0;
  endtask

  task automatic lite_read(input logic [7:0] addr, output logic [31:0] data, output bit done);
    bit started_in_reset;
    longint waited;

    wait (!read_busy);
    read_busy = 1;
    s_axil_araddr <= addr;
    s_axil_arvalid <= 1'b1;
    done = 0;
    data = 'x;
    started_in_reset = lite_in_reset;
    waited = 0;

    // Request
    forever begin
      @(posedge axil_clk);
      if (s_axil_arvalid && s_axil_arready) break;
      if (lite_in_reset && !started_in_reset) begin
        s_axil_arvalid <= 1'b0;
        read_busy = 0;
        return;
      end
      if (!lite_in_reset) started_in_reset = 0;
      if (++waited > 2000) begin
        fail($sformatf("read of 0x%02h not taken", addr));
        read_busy = 0;
        return;
      end
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;

    // Response
    forever begin
      @(posedge axil_clk);
      if (s_axil_rvalid && s_axil_rready) break;
      if (lite_in_reset) begin
        s_axil_rready <= 1'b0;
        read_busy = 0;
        return;
      end
      if (++waited > 2000) begin
        fail($sformatf("no response to read of 0x%02h", addr));
        read_busy = 0;
        return;
      end
    end
    data = s_axil_rdata;
    s_axil_rready <= 1'b0;
    done = 1;
    read_busy = 0;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    bit done;
    lite_write(addr, data, 4'hf, done);
    if (!done) fail($sformatf("write of 0x%02h did not complete", addr));
  endtask

  // Send writes with their own timing on the address, data and response
  // channels. A gap counts axil_clk edges from the previous transfer on the
  // channel, and a response gap of 0 keeps bready high.
  task automatic lite_write_stream(input logic [7:0] addresses [$], input logic [31:0] values [$],
                                   input int address_gaps [$], input int data_gaps [$],
                                   input int response_gaps [$]);
    int responses = 0;

    wait (!write_busy);
    write_busy = 1;
    fork
      begin
        foreach (addresses[i]) begin
          int waited;
          bit taken;
          waited = 0;
          repeat (address_gaps[i]) @(posedge axil_clk);
          s_axil_awaddr <= addresses[i];
          s_axil_awvalid <= 1'b1;
          do begin
            @(posedge axil_clk);
            waited++;
            taken = (s_axil_awvalid && s_axil_awready);
          end while (!taken && waited < 200);
          s_axil_awvalid <= 1'b0;
          if (!taken) begin
            fail($sformatf("address of write %0d (0x%02h) not taken", i, addresses[i]));
            break;
          end
        end
      end
      begin
        foreach (values[i]) begin
          int waited;
          bit taken;
          waited = 0;
          repeat (data_gaps[i]) @(posedge axil_clk);
          s_axil_wdata <= values[i];
          s_axil_wstrb <= 4'hf;
          s_axil_wvalid <= 1'b1;
          do begin
            @(posedge axil_clk);
            waited++;
            taken = (s_axil_wvalid && s_axil_wready);
          end while (!taken && waited < 200);
          s_axil_wvalid <= 1'b0;
          if (!taken) begin
            fail($sformatf("data of write %0d (0x%08h) not taken", i, values[i]));
            break;
          end
        end
      end
      begin
        foreach (response_gaps[i]) begin
          int waited;
          bit taken;
          waited = 0;
          if (response_gaps[i] == 0) begin
            s_axil_bready <= 1'b1;
          end else begin
            s_axil_bready <= 1'b0;
            do begin
              @(posedge axil_clk);
              waited++;
              taken = s_axil_bvalid;
            end while (!taken && waited < 200);
            repeat (response_gaps[i] - 1) @(posedge axil_clk);
            s_axil_bready <= 1'b1;
          end
          do begin
            @(posedge axil_clk);
            waited++;
            taken = (s_axil_bvalid && s_axil_bready);
          end while (!taken && waited < 200);
          if (!taken) begin
            fail($sformatf("no response to write %0d of %0d", i, addresses.size()));
            break;
          end
          responses++;
        end
        s_axil_bready <= 1'b0;
      end
    join
    write_busy = 0;
    if (responses != addresses.size()) begin
      fail($sformatf("%0d responses to %0d writes", responses, addresses.size()));
    end
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    bit done;
    lite_read(addr, data, done);
    if (!done) fail($sformatf("read of 0x%02h did not complete", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", name, addr, data, expected));
    end
  endtask

  // Stage a set and commit it
  task automatic load_set(input coef_set_t set);
    for (int s = 0; s < SWEEPS; s++) begin
      write_reg(8'(16 * s), {16'h0, set[s].cos});
      write_reg(8'(16 * s + 4), {16'h0, set[s].sin});
      write_reg(8'(16 * s + 8), {14'h0, set[s].tx});
      write_reg(8'(16 * s + 12), {14'h0, set[s].ty});
    end
    write_reg(ADDR_CONTROL, 32'h1);
  endtask

  task automatic check_counters(input string where);
    $display("[%s] checking counters %s: SETS %0d TILES %0d MALFORMED %0d DROPPED %0d %0d %0d %0d",
             test_name, where, model_sets, model_tiles, model_malformed,
             model_dropped[0], model_dropped[1], model_dropped[2], model_dropped[3]);
    expect_reg(ADDR_SETS, model_sets, "SETS");
    expect_reg(ADDR_TILES, model_tiles, "TILES");
    expect_reg(ADDR_MALFORMED, model_malformed, "MALFORMED");
    for (int s = 0; s < SWEEPS; s++) begin
      expect_reg(8'(ADDR_DROPPED + 4 * s), model_dropped[s], $sformatf("DROPPED(%0d)", s));
    end
  endtask

  // ---------------------------------------------------------------------
  // Stimulus

  function automatic coef_t random_coef(int shift_cells);
    coef_t c;
    real   angle;
    angle = real'(random_range(0, 3599)) * 3.14159265358979 / 1800.0;
    c.cos = 16'(int'($cos(angle) * 16384.0));
    c.sin = 16'(int'($sin(angle) * 16384.0));
    c.tx = 18'(random_range(-16 * shift_cells, 16 * shift_cells));
    c.ty = 18'(random_range(-16 * shift_cells, 16 * shift_cells));
    return c;
  endfunction

  function automatic coef_set_t random_set(int shift_cells);
    coef_set_t set;
    for (int s = 0; s < SWEEPS; s++) begin
      set[s] = random_coef(shift_cells);
    end
    return set;
  endfunction

  // Move a set by up to two cells, so queued tiles still land in the tile
  function automatic coef_set_t nudge_set(coef_set_t set);
    for (int s = 0; s < SWEEPS; s++) begin
      set[s].tx = set[s].tx + 18'(random_range(-32, 32));
      set[s].ty = set[s].ty + 18'(random_range(-32, 32));
    end
    return set;
  endfunction

  function automatic logic [31:0] pack_position(int x, int y, bit valid);
    logic [31:0] position;
    position = random32();
    position[13:0] = 14'(x);
    position[29:16] = 14'(y);
    position[31] = valid;
    return position;
  endfunction

  // Find a position that the set takes into the cell, by inverting the
  // rotation and trying the neighbours of the rounded point.
  function automatic logic [31:0] position_for_cell(coef_t c, int cell_index);
    real cos_value;
    real sin_value;
    real du;
    real dv;
    real norm;
    int  x;
    int  y;
    logic [31:0] position;

    cos_value = real'(int'($signed(c.cos))) / 16384.0;
    sin_value = real'(int'($signed(c.sin))) / 16384.0;
    norm = cos_value * cos_value + sin_value * sin_value;
    du = real'(16 * (cell_index % 32) + random_range(3, 12)) - real'(int'($signed(c.tx)));
    dv = real'(16 * (cell_index / 32) + random_range(3, 12)) - real'(int'($signed(c.ty)));
    x = int'((cos_value * du + sin_value * dv) / norm);
    y = int'((cos_value * dv - sin_value * du) / norm);
    for (int dx = -2; dx <= 2; dx++) begin
      for (int dy = -2; dy <= 2; dy++) begin
        if (x + dx >= -8192 && x + dx <= 8191 && y + dy >= -8192 && y + dy <= 8191) begin
          position = pack_position(x + dx, y + dy, 1'b1);
          if (pillar_cell(position, c) == cell_index) return position;
        end
      end
    end
    return pack_position(random_range(-8192, 8191), random_range(-8192, 8191), 1'b0);
  endfunction

  function automatic void put_pillar(ref beat_t beats [$], input int s, input int p,
                                     input logic [31:0] position, input logic [63:0] features);
    beats[3 * (p / 4)][128 * s + 32 * (p % 4) +: 32] = position;
    beats[3 * (p / 4) + 1 + (p % 4) / 2][128 * s + 64 * (p % 2) +: 64] = features;
  endfunction

  function automatic void blank_beats(ref beat_t beats [$], input int count);
    beats = {};
    for (int i = 0; i < count; i++) begin
      beats.push_back('0);
    end
  endfunction

  // Every read cycle sends its eight updates to eight different banks
  function automatic tile_c conflict_free_tile(coef_set_t set, int groups);
    tile_c tile = new_tile("conflict-free");
    int    stream;
    blank_beats(tile.beats, 3 * groups);
    for (int s = 0; s < SWEEPS; s++) begin
      for (int p = 0; p < 4 * groups; p++) begin
        stream = 2 * s + p % 2;
        put_pillar(tile.beats, s, p,
                   position_for_cell(set[s], 32 * random_range(0, 15) + 8 * random_range(0, 3) + stream),
                   random64() | 64'h0101_0101_0101_0101);
      end
    end
    return tile;
  endfunction

  // Hot cells give same-cell hits and bank conflicts
  function automatic tile_c random_tile(coef_set_t set, int groups, int hot_percent);
    tile_c tile = new_tile("random");
    int    hot [6];
    int    pick;
    logic [31:0] position;
    logic [63:0] features;

    foreach (hot[i]) hot[i] = random_range(0, 511);
    blank_beats(tile.beats, 3 * groups);
    for (int s = 0; s < SWEEPS; s++) begin
      for (int p = 0; p < 4 * groups; p++) begin
        pick = random_range(0, 99);
        if (pick < 8) begin
          position = position_for_cell(set[s], random_range(0, 511));
          position[31] = 1'b0;
        end else if (pick < 20) begin
          position = pack_position(random_range(-8192, 8191), random_range(-8192, 8191), 1'b1);
        end else if (pick < 20 + hot_percent) begin
          position = position_for_cell(set[s], hot[random_range(0, 5)]);
        end else begin
          position = position_for_cell(set[s], random_range(0, 511));
        end
        features = random64();
        if (random_range(0, 3) == 0) features &= 64'h0f0f_0f0f_0f0f_0f0f;
        put_pillar(tile.beats, s, p, position, features);
      end
    end
    return tile;
  endfunction

  // All eight streams of a read go to bank 0, each to its own cell
  function automatic tile_c worst_conflict_tile(coef_set_t set, int groups);
    tile_c tile = new_tile("worst-conflict");
    int    cell_index;
    blank_beats(tile.beats, 3 * groups);
    for (int s = 0; s < SWEEPS; s++) begin
      for (int p = 0; p < 4 * groups; p++) begin
        cell_index = (8 * (2 * s + p % 2) + 64 * (p / 2)) % 512;
        // Rising features make every update the new maximum of its cell
        put_pillar(tile.beats, s, p, position_for_cell(set[s], cell_index),
                   {{7{8'(p / 2)}}, 8'(2 * s + p % 2 + 1)});
      end
    end
    return tile;
  endfunction

  // One pipe of every lane sends the whole tile to one bank, and the other
  // pipe's pillars are invalid
  function automatic tile_c shared_bank_tile(coef_set_t set, int groups, int bank, int pipe);
    tile_c       tile = new_tile($sformatf("bank %0d from pipe %0d", bank, pipe));
    logic [31:0] position;
    blank_beats(tile.beats, 3 * groups);
    for (int s = 0; s < SWEEPS; s++) begin
      for (int p = 0; p < 4 * groups; p++) begin
        if (p % 2 == pipe) begin
          // Retry until the pillar lands, so that every stream sends the same count
          for (int attempt = 0; attempt < 100; attempt++) begin
            position = position_for_cell(set[s], bank + 8 * random_range(0, 63));
            if (position[31]) break;
          end
          if (!position[31]) fail($sformatf("no position of sweep %0d reaches bank %0d", s, bank));
        end else begin
          position = position_for_cell(set[s], random_range(0, 511));
          position[31] = 1'b0;
        end
        put_pillar(tile.beats, s, p, position, random64() | 64'h0101_0101_0101_0101);
      end
    end
    return tile;
  endfunction

  function automatic tile_c beats_tile(beat_t beats [$], string label);
    tile_c tile = new_tile(label);
    tile.beats = beats;
    return tile;
  endfunction

  // ---------------------------------------------------------------------
  // Pillars on rotated cell edges

  localparam longint CELL_UNITS = 64'sd1 << 18;
  localparam longint SHIFT_UNITS = 64'sd1 << 14;

  // Edge pillars placed so far, by sweep, pipe and axis (0 columns, 1 rows),
  // and by sweep, pipe and offset from the edge (-1, 0, +1)
  int edge_pillars [SWEEPS][2][2];
  int edge_offsets [SWEEPS][2][3];

  function automatic longint floor_div(longint numerator, longint denominator);
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    if (numerator >= 0) return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic longint ceil_div(longint numerator, longint denominator);
    return -floor_div(-numerator, denominator);
  endfunction

  // Return g = gcd(a, b) > 0 with a * p + b * q = g
  function automatic longint extended_gcd(longint a, longint b, output longint p, output longint q);
    longint r0 = (a < 0) ? -a : a;
    longint r1 = (b < 0) ? -b : b;
    longint s0 = 1;
    longint s1 = 0;
    longint t0 = 0;
    longint t1 = 1;
    longint quotient;
    longint swap;
    while (r1 != 0) begin
      quotient = r0 / r1;
      swap = r0 - quotient * r1; r0 = r1; r1 = swap;
      swap = s0 - quotient * s1; s0 = s1; s1 = swap;
      swap = t0 - quotient * t1; t0 = t1; t1 = swap;
    end
    p = (a < 0) ? -s0 : s0;
    q = (b < 0) ? -t0 : t0;
    return r0;
  endfunction

  // Narrow t so that start + step * t stays within a 14-bit position
  function automatic void bound_steps(longint start, longint step, inout longint t_low, inout longint t_high);
    longint low_bound;
    longint high_bound;
    if (step > 0) begin
      low_bound = ceil_div(-8192 - start, step);
      high_bound = floor_div(8191 - start, step);
    end else if (step < 0) begin
      low_bound = ceil_div(8191 - start, step);
      high_bound = floor_div(-8192 - start, step);
    end else begin
      low_bound = (start >= -8192 && start <= 8191) ? t_low : t_high + 1;
      high_bound = t_high;
    end
    if (low_bound > t_low) t_low = low_bound;
    if (high_bound < t_high) t_high = high_bound;
  endfunction

  // Find every x, y in the position range with a * x + b * y = total
  function automatic void solve_line(longint a, longint b, longint total, ref int xs [$], ref int ys [$]);
    longint g;
    longint p;
    longint q;
    longint x0;
    longint y0;
    longint t_low = -(64'sd1 << 40);
    longint t_high = 64'sd1 << 40;
    g = extended_gcd(a, b, p, q);
    if (g == 0 || total % g != 0) return;
    x0 = p * (total / g);
    y0 = q * (total / g);
    bound_steps(x0, b / g, t_low, t_high);
    bound_steps(y0, -a / g, t_low, t_high);
    for (longint t = t_low; t <= t_high && t < t_low + 4; t++) begin
      xs.push_back(int'(x0 + (b / g) * t));
      ys.push_back(int'(y0 - (a / g) * t));
    end
  endfunction

  function automatic longint rotated_u(coef_t c, int x, int y);
    return longint'($signed(c.cos)) * x - longint'($signed(c.sin)) * y + (longint'($signed(c.tx)) <<< 14);
  endfunction

  function automatic longint rotated_v(coef_t c, int x, int y);
    return longint'($signed(c.sin)) * x + longint'($signed(c.cos)) * y + (longint'($signed(c.ty)) <<< 14);
  endfunction

  // A rotation whose cos and sin share no factor, so every offset is reachable
  function automatic coef_t coprime_rotation();
    coef_t  c;
    longint p;
    longint q;
    do begin
      c = random_coef(0);
    end while (c.cos == 0 || c.sin == 0 || extended_gcd($signed(c.cos), $signed(c.sin), p, q) != 1);
    return c;
  endfunction

  // Put one pillar of a sweep exactly on an edge or one unit to either side,
  // and move the tile so that its other coordinate lands mid-cell. Rows are
  // edges of v, columns edges of u.
  function automatic bit force_edge_pillar(inout coef_t c, input bit on_rows, output int x, output int y);
    int     xs [$];
    int     ys [$];
    int     pick;
    int     edge_index;
    longint offset;
    longint other;
    for (int attempt = 0; attempt < 100; attempt++) begin
      xs = {};
      ys = {};
      offset = longint'(random_range(-1, 1));
      if (on_rows) begin
        edge_index = random_range(0, 16);
        c.ty = 18'(random_range(-4096, 4095));
        solve_line($signed(c.sin), $signed(c.cos),
                   edge_index * CELL_UNITS + offset - longint'($signed(c.ty)) * SHIFT_UNITS, xs, ys);
      end else begin
        edge_index = random_range(0, 32);
        c.tx = 18'(random_range(-4096, 4095));
        solve_line($signed(c.cos), -longint'($signed(c.sin)),
                   edge_index * CELL_UNITS + offset - longint'($signed(c.tx)) * SHIFT_UNITS, xs, ys);
      end
      if (xs.size() == 0) continue;
      pick = random_range(0, xs.size() - 1);
      x = xs[pick];
      y = ys[pick];
      if (on_rows) begin
        c.tx = 18'(0);
        other = rotated_u(c, x, y);
        c.tx = 18'(floor_div(random_range(0, 31) * CELL_UNITS + CELL_UNITS / 2 - other, SHIFT_UNITS));
      end else begin
        c.ty = 18'(0);
        other = rotated_v(c, x, y);
        c.ty = 18'(floor_div(random_range(0, 15) * CELL_UNITS + CELL_UNITS / 2 - other, SHIFT_UNITS));
      end
      return 1;
    end
    return 0;
  endfunction

  // Every other position on an edge of the tile's cells, or one unit off it,
  // whose other coordinate falls inside the tile
  function automatic void find_edge_pillars(coef_t c, ref int xs [$], ref int ys [$], ref bit rows [$]);
    int     line_x [$];
    int     line_y [$];
    longint u;
    longint v;
    for (int on_rows = 0; on_rows < 2; on_rows++) begin
      for (int edge_index = 0; edge_index <= (on_rows ? 16 : 32); edge_index++) begin
        for (longint offset = -1; offset <= 1; offset++) begin
          line_x = {};
          line_y = {};
          if (on_rows) begin
            solve_line($signed(c.sin), $signed(c.cos),
                       edge_index * CELL_UNITS + offset - longint'($signed(c.ty)) * SHIFT_UNITS, line_x, line_y);
          end else begin
            solve_line($signed(c.cos), -longint'($signed(c.sin)),
                       edge_index * CELL_UNITS + offset - longint'($signed(c.tx)) * SHIFT_UNITS, line_x, line_y);
          end
          foreach (line_x[i]) begin
            u = rotated_u(c, line_x[i], line_y[i]);
            v = rotated_v(c, line_x[i], line_y[i]);
            if (on_rows ? (u >= 0 && u < 32 * CELL_UNITS) : (v >= 0 && v < 16 * CELL_UNITS)) begin
              xs.push_back(line_x[i]);
              ys.push_back(line_y[i]);
              rows.push_back(on_rows);
            end
          end
        end
      end
    end
  endfunction

  // Check a pillar against the edge that it was placed on, and count it
  function automatic void note_edge_pillar(coef_t c, int s, int p, int x, int y, bit on_rows);
    longint u;
    longint v;
    longint distance;
    int     expected;
    u = rotated_u(c, x, y);
    v = rotated_v(c, x, y);
    distance = on_rows ? v - (floor_div(v + 1, CELL_UNITS) * CELL_UNITS) : u - (floor_div(u + 1, CELL_UNITS) * CELL_UNITS);
    if (distance < -1 || distance > 1) begin
      fail($sformatf("sweep %0d pillar %0d is %0d units from its edge", s, p, distance));
    end
    expected = -1;
    if (u >= 0 && u < 32 * CELL_UNITS && v >= 0 && v < 16 * CELL_UNITS) begin
      expected = 32 * int'(v / CELL_UNITS) + int'(u / CELL_UNITS);
    end
    if (pillar_cell(pack_position(x, y, 1'b1), c) != expected) begin
      fail($sformatf("model puts the edge pillar x %0d y %0d of sweep %0d in cell %0d, expected %0d",
                     x, y, s, pillar_cell(pack_position(x, y, 1'b1), c), expected));
    end
    edge_pillars[s][p % 2][on_rows]++;
    if (distance >= -1 && distance <= 1) edge_offsets[s][p % 2][distance + 1]++;
  endfunction

  // Rotated tiles whose pillars sit on cell edges in every lane and pipe
  function automatic tile_c edge_tile(inout coef_set_t set, input int groups, input int round);
    tile_c tile = new_tile($sformatf("edge round %0d", round));
    int    xs [$];
    int    ys [$];
    bit    rows [$];
    int    x;
    int    y;
    int    pick;
    int    slot;
    bit    on_rows;
    coef_t coef;
    int    free_slots [$];
    blank_beats(tile.beats, 3 * groups);
    for (int s = 0; s < SWEEPS; s++) begin
      coef = coprime_rotation();
      on_rows = ((round / 2 + s) % 2) == 0;
      if (!force_edge_pillar(coef, on_rows, x, y)) begin
        fail($sformatf("no edge pillar found for sweep %0d", s));
      end
      set[s] = coef;
      slot = (round + s) % 2;
      put_pillar(tile.beats, s, slot, pack_position(x, y, 1'b1), random64() | 64'h0101_0101_0101_0101);
      note_edge_pillar(set[s], s, slot, x, y, on_rows);

      // Fill the other slots with whatever edge pillars the set allows
      xs = {};
      ys = {};
      rows = {};
      find_edge_pillars(set[s], xs, ys, rows);
      free_slots = {};
      for (int p = 0; p < 4 * groups; p++) begin
        if (p != slot) free_slots.push_back(p);
      end
      while (free_slots.size() > 0) begin
        pick = random_range(0, free_slots.size() - 1);
        slot = free_slots[pick];
        free_slots.delete(pick);
        if (xs.size() > 0) begin
          pick = random_range(0, xs.size() - 1);
          put_pillar(tile.beats, s, slot, pack_position(xs[pick], ys[pick], 1'b1),
                     random64() | 64'h0101_0101_0101_0101);
          note_edge_pillar(set[s], s, slot, xs[pick], ys[pick], rows[pick]);
          xs.delete(pick);
          ys.delete(pick);
          rows.delete(pick);
        end else begin
          put_pillar(tile.beats, s, slot, position_for_cell(set[s], random_range(0, 511)),
                     random64() | 64'h0101_0101_0101_0101);
        end
      end
    end
    return tile;
  endfunction

  // ---------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (load_queue.size() != 0 || expect_queue.size() != 0 || s_axis_load_tvalid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for %s (%0d load beats, %0d tiles left)",
                       limit, what, load_queue.size(), expect_queue.size()));
        finish_bench();
      end
    end
  endtask

  task automatic wait_first_beat(input tile_c tile, input int limit);
    longint start;
    start = cycle;
    while (expect_queue.size() == 0 || expect_queue[expect_queue.size() - 1] != tile) begin
      if (done_tiles.size() > 0 && done_tiles[done_tiles.size() - 1] == tile) break;
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("timeout waiting for the first beat of tile %0d", tile.id));
        finish_bench();
      end
    end
  endtask

  // Step to a clk edge at which axil_clk rises (phase 1) or falls (phase 0)
  task automatic align_phase(input bit phase);
    @(posedge clk);
    while (axil_clk != phase) @(posedge clk);
  endtask

  // Hold each chosen reset low for 8 cycles of its own clock, the minimum
  task automatic pulse_resets(input bit core, input bit lite, input bit phase);
    align_phase(phase);
    if (core) begin
      rst_n <= 1'b0;
      core_reset_drive_cycle = cycle;
    end
    if (lite) begin
      axil_rst_n <= 1'b0;
      lite_reset_drive_cycle = cycle;
    end
    for (int i = 1; i <= 16; i++) begin
      @(posedge clk);
      if (core && i == 8) rst_n <= 1'b1;
      if (lite && i == 16) axil_rst_n <= 1'b1;
      if (!lite && i == 8) break;
    end
  endtask

  task automatic initial_reset();
    rst_n <= 1'b0;
    axil_rst_n <= 1'b0;
    wait_cycles(8);
    rst_n <= 1'b1;
    wait_cycles(8);
    axil_rst_n <= 1'b1;
    wait_cycles(4);
    while (core_in_reset || lite_in_reset) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Sustained full tiles, a new set each tile, no stall at either stream
  task automatic test_workload();
    int         tiles = 10;
    tile_c      tile;
    tile_c      previous;
    coef_set_t  set;
    longint     interval;
    longint     worst = 0;
    logic [31:0] conflicts;

    ready_mode = 0;
    strict_rate = 1;
    for (int n = 0; n < tiles; n++) begin
      set = random_set(300);
      if (previous != null) wait_first_beat(previous, 5000);
      load_set(set);
      tile = conflict_free_tile(set, 128);
      push_tile(tile);
      $display("[%s] tile %0d queued", test_name, n);
      previous = tile;
    end
    wait_idle(20000, "the workload to drain");

    // Skip the first interval, whose scatter waits for the grid clear
    for (int n = 2; n < first_beat_cycles.size(); n++) begin
      interval = first_beat_cycles[n] - first_beat_cycles[n - 1];
      $display("[%s] tile %0d started %0d cycles after the one before", test_name, n, interval);
      if (interval > worst) worst = interval;
    end
    foreach (done_tiles[n]) begin
      $display("[%s] tile %0d drained in %0d cycles", test_name, n,
               done_tiles[n].last_out_cycle - done_tiles[n].first_out_cycle + 1);
    end
    $display("FIGURE tile_cycles %0d", worst);
    if (first_beat_cycles.size() != tiles) fail("not every workload tile started");
    if (worst > 660) fail($sformatf("tile period %0d cycles exceeds 660", worst));

    check_counters("after the workload");
    read_reg(ADDR_CONFLICTS, conflicts);
    $display("[%s] CONFLICTS %0d", test_name, conflicts);
    if (conflicts != 0) fail($sformatf("CONFLICTS is %0d after conflict-free tiles", conflicts));
    expect_reg(ADDR_STATUS, 32'h0, "STATUS when idle");
  endtask

  // Random tiles under back-pressure, with commits during traffic
  task automatic test_random();
    coef_set_t set;
    int        tiles = 9;
    bit        stop_commits = 0;

    load_gap_percent = random_range(5, 30);
    ready_mode = 1;
    ready_low_percent = random_range(10, 50);
    $display("[%s] load gaps %0d%%, output stalls %0d%%", test_name, load_gap_percent, ready_low_percent);

    fork
      begin
        // Recommit sets at random times while tiles flow
        while (!stop_commits) begin
          wait_cycles(random_range(50, 400));
          if (!stop_commits) load_set(nudge_set(committed_now()));
        end
      end
      begin
        for (int n = 0; n < tiles; n++) begin
          set = committed_now();
          case (n % 3)
            0: push_tile(random_tile(set, random_range(1, 128), 40));
            1: push_tile(random_tile(set, random_range(1, 20), 70));
            default: push_tile(conflict_free_tile(set, random_range(1, 128)));
          endcase
          wait_cycles(random_range(0, 300));
          $display("[%s] tile %0d queued", test_name, n);
        end
        wait_idle(60000, "random tiles");
        stop_commits = 1;
      end
    join
    wait_cycles(100);
    check_counters("after random tiles");
  endtask

  // Beat counts off the group boundary and beyond 384
  task automatic test_malformed();
    int        counts [] = '{1, 2, 3, 4, 5, 8, 384, 385, 386, 387, 390, 400, 383, 6};
    beat_t     beats [$];
    tile_c     tile;
    coef_set_t set;
    logic [63:0] features;

    set = random_set(20);
    load_set(set);
    ready_mode = 2;
    ready_low_percent = 5;
    foreach (counts[n]) begin
      tile = random_tile(set, (counts[n] + 2) / 3, 30);
      beats = tile.beats;
      // Fill the beats past 384 with pillars that would land in the tile
      while (beats.size() < counts[n]) begin
        beats.push_back('0);
      end
      for (int b = 384; b < counts[n]; b++) begin
        for (int s = 0; s < SWEEPS; s++) begin
          if (b % 3 == 0) begin
            for (int i = 0; i < 4; i++) begin
              beats[b][128 * s + 32 * i +: 32] = position_for_cell(set[s], random_range(0, 511));
            end
          end else begin
            beats[b][128 * s +: 128] = {random64(), random64()};
          end
        end
      end
      while (beats.size() > counts[n]) void'(beats.pop_back());
      tile = beats_tile(beats, $sformatf("%0d beats", counts[n]));
      push_tile(tile);
      $display("[%s] tile of %0d beats queued", test_name, counts[n]);
    end
    wait_idle(40000, "malformed tiles");
    wait_cycles(50);
    check_counters("after malformed tiles");
  endtask

  // COMMIT at each cycle offset around a tile's first beat
  task automatic test_commit();
    coef_set_t old_set;
    coef_set_t new_set;
    tile_c     tile;
    longint    commit_cycle;
    int        offsets [$];
    int        used_new [$];
    int        last_old = -1000;
    int        first_new = 1000;
    bit        done;

    ready_mode = 0;
    strict_rate = 1;
    old_set = random_set(10);
    load_set(old_set);
    for (int trial = 0; trial < 20; trial++) begin
      // Stage the next set while idle
      new_set = random_set(10);
      for (int s = 0; s < SWEEPS; s++) begin
        write_reg(8'(16 * s), {16'h0, new_set[s].cos});
        write_reg(8'(16 * s + 4), {16'h0, new_set[s].sin});
        write_reg(8'(16 * s + 8), {14'h0, new_set[s].tx});
        write_reg(8'(16 * s + 12), {14'h0, new_set[s].ty});
      end

      // A CONTROL write without its low byte commits nothing
      lite_write(ADDR_CONTROL, 32'h1, 4'b1110, done);

      // Release the first beat at a fixed cycle and move the COMMIT across it
      align_phase(1'b1);
      load_release_cycle = cycle + 8 + trial % 2;
      tile = random_tile(old_set, 4, 0);
      tile.label = $sformatf("commit trial %0d", trial);
      push_tile(tile);
      repeat (trial / 2) @(posedge axil_clk);
      write_reg(ADDR_CONTROL, 32'h1);
      commit_cycle = last_write_taken_cycle;
      wait_idle(3000, "a commit trial");
      if (tile.matched < 0) begin
        fail($sformatf("commit trial %0d matched no set", trial));
      end else begin
        offsets.push_back(int'(tile.first_cycle - commit_cycle));
        used_new.push_back(tile.sets[tile.matched] == new_set);
        $display("[%s] first beat %0d cycles after the COMMIT write was taken: %s set",
                 test_name, offsets[$], used_new[$] ? "new" : "old");
        if (used_new[$] && offsets[$] < first_new) first_new = offsets[$];
        if (!used_new[$] && offsets[$] > last_old) last_old = offsets[$];
      end
      old_set = new_set;
      load_release_cycle = 0;
    end

    // Every offset up to a fixed one takes the old set, every later one the new
    if (last_old >= first_new) begin
      fail($sformatf("commit edge is not fixed: old set at offset %0d, new at %0d", last_old, first_new));
    end
    if (last_old < 0) fail("no trial put the first beat on the COMMIT edge or before it");
    $display("[%s] first beats up to %0d cycles after the COMMIT write take the old set", test_name, last_old);
    check_counters("after commit trials");
  endtask

  // rst_n alone at points of traffic and of transfers between the clocks
  task automatic test_reset_core();
    int        resets_before;
    coef_set_t set;
    tile_c     tile;
    logic [31:0] data;
    bit        done;
    int        points = 14;

    set = random_set(50);
    load_set(set);
    ready_mode = 1;
    ready_low_percent = 20;
    for (int point = 0; point < points; point++) begin
      // Traffic before the reset
      push_tile(random_tile(set, 128, 30));
      push_tile(random_tile(set, 40, 30));
      case (point % 7)
        0: wait_cycles(100);
        1: wait_cycles(383);
        2: wait_cycles(500);
        3: wait_cycles(700);
        4: wait_cycles(900 + 37 * point);
        5: wait_cycles(3);
        default: wait_cycles(random_range(0, 1400));
      endcase

      // A counter read around the assertion must complete with the old value or zero
      fork
        begin
          int sets_before;
          sets_before = model_sets;
          lite_read(ADDR_SETS, data, done);
          if (!done) fail("read of SETS did not complete across rst_n");
          else if (data != 0 && (data < sets_before || data > sets_before + 2))
            fail($sformatf("SETS read across rst_n returned %0d, %0d before", data, sets_before));
        end
        begin
          wait_cycles(point % 6);
          resets_before = core_resets_handled;
          pulse_resets(1'b1, 1'b0, point % 2);
        end
      join
      $display("[%s] rst_n pulse %0d at cycle %0d", test_name, point, core_reset_drive_cycle);

      // A short tile waits during the reset and must be taken on release
      wait (core_resets_handled > resets_before);
      tile = random_tile(set, 1 + point % 5, 50);
      tile.label = "after rst_n";
      push_tile(tile);
      wait_idle(20000, "the tile after rst_n");
      check_counters("after rst_n");
    end

    // The staging registers keep their values across rst_n
    for (int s = 0; s < SWEEPS; s++) begin
      expect_reg(8'(16 * s), {16'h0, set[s].cos}, "COS after rst_n");
      expect_reg(8'(16 * s + 8), {14'h0, set[s].tx}, "TX after rst_n");
    end
  endtask

  // axil_rst_n alone in each cycle of a write and of a read
  task automatic test_reset_lite();
    coef_set_t set;
    tile_c     tile;
    logic [31:0] data;
    bit        done;

    ready_mode = 1;
    ready_low_percent = 10;
    for (int point = 0; point < 16; point++) begin
      set = random_set(30);
      load_set(set);

      // Core traffic goes on through the lite reset
      tile = random_tile(set, 100, 30);
      tile.label = "across axil_rst_n";
      push_tile(tile);
      wait_cycles(50);

      fork
        begin
          align_phase(1'b1);
          if (point < 8) lite_write(8'h04, random32(), 4'hf, done);
          else lite_read(8'h08, data, done);
        end
        begin
          align_phase(1'b1);
          wait_cycles(point % 8);
          pulse_resets(1'b0, 1'b1, point % 2);
        end
      join
      $display("[%s] axil_rst_n pulse %0d at cycle %0d", test_name, point, lite_reset_drive_cycle);

      // A tile started in the lite reset takes the reset set
      if (point == 5) begin
        tile = random_tile(coef_set_identity(), 3, 50);
        tile.label = "started in axil_rst_n";
        push_tile(tile);
      end

      // A write waits during the reset and must be taken on release
      while (!lite_in_reset) @(posedge clk);
      lite_write(8'h18, 32'h0001_2345, 4'hf, done);
      if (!done) fail("write in the first cycle after axil_rst_n did not complete");
      expect_reg(8'h18, 32'h0001_2345, "TX(1) after the first write");

      // Every staging register is back at its reset value
      for (int i = 0; i < 16; i++) begin
        if (i != 6) expect_reg(8'(4 * i), staging_reset_value(i), "staging after axil_rst_n");
      end

      wait_idle(20000, "tiles across axil_rst_n");

      // The committed set is the identity now
      tile = random_tile(coef_set_identity(), 5, 30);
      tile.label = "after axil_rst_n";
      push_tile(tile);
      wait_idle(20000, "the tile after axil_rst_n");
      if (tile.matched < 0 || tile.sets[tile.matched] != coef_set_identity()) begin
        fail("tile after axil_rst_n did not take the identity set");
      end
    end
    check_counters("after axil_rst_n pulses");
  endtask

  // Both resets together in mid-traffic
  task automatic test_reset_both();
    int        resets_before;
    logic [31:0] data;
    coef_set_t set;
    tile_c     tile;
    bit        done;

    ready_mode = 1;
    ready_low_percent = 15;
    for (int point = 0; point < 10; point++) begin
      set = random_set(60);
      load_set(set);
      push_tile(random_tile(set, 128, 30));
      push_tile(random_tile(set, 64, 30));
      fork
        begin
          wait_cycles(random_range(0, 1500));
          resets_before = core_resets_handled;
          pulse_resets(1'b1, 1'b1, point % 2);
        end
        begin
          // Keep the lite side busy
          for (int i = 0; i < 40; i++) begin
            lite_write(8'(4 * random_range(0, 15)), random32(), 4'hf, done);
          end
        end
      join
      $display("[%s] both resets pulsed at cycle %0d", test_name, core_reset_drive_cycle);

      // Accesses wait during the resets and go in the first cycle after each
      wait (core_resets_handled > resets_before);
      tile = random_tile(coef_set_identity(), 2 + point, 50);
      tile.label = "after both resets";
      push_tile(tile);
      lite_write(8'h20, 32'h0000_1234, 4'hf, done);
      if (!done) fail("write after both resets did not complete");
      wait_idle(20000, "the tile after both resets");
      if (tile.matched < 0 || tile.sets[tile.matched] != coef_set_identity()) begin
        fail("tile after both resets did not take the identity set");
      end
      read_reg(8'h20, data);
      read_reg(8'h00, data);
      check_counters("after both resets");
    end
  endtask

  // Short tiles in the first cycle after rst_n release
  task automatic test_first_tile();
    int        resets_before;
    int        groups [] = '{1, 1, 2, 3, 5, 12, 20, 35, 36, 50};
    coef_set_t set;
    tile_c     tile;

    ready_mode = 0;
    strict_rate = 1;
    wait_idle(3000, "the tile loaded at power-on");
    if (done_tiles.size() != 1) fail("the tile loaded at power-on was not drained");
    set = random_set(40);
    load_set(set);
    foreach (groups[n]) begin
      resets_before = core_resets_handled;
      pulse_resets(1'b1, 1'b0, n % 2);
      wait (core_resets_handled > resets_before);
      tile = random_tile(set, groups[n], 10);
      tile.label = $sformatf("%0d groups after rst_n", groups[n]);
      push_tile(tile);
      wait_idle(5000, "the first tile after rst_n");
      $display("[%s] %0d-group tile taken %0d cycles after rst_n was driven low", test_name,
               groups[n], tile.first_cycle - core_reset_drive_cycle);
      if (tile.first_cycle != core_reset_drive_cycle + 11) begin
        fail($sformatf("first beat taken at cycle %0d, expected %0d", tile.first_cycle,
                       core_reset_drive_cycle + 11));
      end
      check_counters("after the first tile");
    end
  endtask

  // Output stalls during the drain, single-cycle ones among them
  task automatic test_drain_stall();
    coef_set_t set;
    int        modes [] = '{3, 3, 3, 2, 1, 1, 3, 0};
    int        periods [] = '{2, 3, 7, 0, 0, 0, 256, 0};
    int        percents [] = '{0, 0, 0, 20, 50, 80, 0, 0};

    set = random_set(30);
    load_set(set);
    foreach (modes[n]) begin
      ready_mode = modes[n];
      ready_period = periods[n];
      ready_low_percent = percents[n];
      $display("[%s] stall pattern %0d", test_name, n);
      push_tile(random_tile(set, 128, 20));
      // A sparse tile shows any word the stalled drain failed to clear
      push_tile(random_tile(set, 2, 0));
      wait_idle(20000, "stalled drains");
    end

    // A long stall holds a whole drain
    ready_mode = 4;
    push_tile(random_tile(set, 128, 20));
    wait_cycles(2000);
    ready_mode = 0;
    push_tile(random_tile(set, 1, 0));
    wait_idle(20000, "the drain after a long stall");
    check_counters("after stalled drains");
  endtask

  // Signed position limits on both axes, with hand-computed cells
  task automatic test_boundary();
    // x or y value, translation and the column or row that results
    logic [13:0] values [] = '{14'h1FFF, 14'h2000, 14'h3FFF, 14'h3FFF, 14'h0000};
    int          shifts [] = '{-8112, 8307, 144, 1, 0};
    int          lines [] = '{4, 7, 8, 0, 0};
    coef_set_t   set;
    tile_c       tile;
    int          x_pick;
    int          y_pick;
    int          cell_index;
    logic [63:0] features;
    int          dropped [SWEEPS];

    ready_mode = 0;
    for (int round = 0; round < 7; round++) begin
      // One pillar per sweep at a limit, plus its invalid twin
      tile = new_tile($sformatf("boundary round %0d", round));
      blank_beats(tile.beats, 3);
      for (int s = 0; s < SWEEPS; s++) begin
        x_pick = (round * 4 + s) % 5;
        y_pick = (round * 4 + s + round) % 5;
        set[s] = coef_identity();
        set[s].tx = 18'(shifts[x_pick]);
        set[s].ty = 18'(shifts[y_pick]);
        cell_index = 32 * lines[y_pick] + lines[x_pick];
        features = random64() | 64'h0101_0101_0101_0101;
        put_pillar(tile.beats, s, 0, {1'b1, 1'b0, values[y_pick], 2'b00, values[x_pick]}, features);
        put_pillar(tile.beats, s, 1, {1'b0, 1'b0, values[y_pick], 2'b00, values[x_pick]}, ~features);
        // Move one step across the lower cell edge on x
        put_pillar(tile.beats, s, 2, {1'b1, 1'b0, values[y_pick], 2'b00, values[x_pick] - 14'd1},
                   features);
        put_pillar(tile.beats, s, 3, 32'h0, 64'h0);
        if (pillar_cell({1'b1, 1'b0, values[y_pick], 2'b00, values[x_pick]}, set[s]) != cell_index) begin
          fail($sformatf("model puts x 0x%h y 0x%h in cell %0d, expected %0d", values[x_pick],
                         values[y_pick], pillar_cell({1'b1, 1'b0, values[y_pick], 2'b00, values[x_pick]},
                         set[s]), cell_index));
        end
      end
      load_set(set);
      push_tile(tile);
      wait_idle(5000, "a boundary tile");

      // Check the directed cells against the output beats too
      for (int s = 0; s < SWEEPS; s++) begin
        x_pick = (round * 4 + s) % 5;
        y_pick = (round * 4 + s + round) % 5;
        cell_index = 32 * lines[y_pick] + lines[x_pick];
        features = tile.beats[1][128 * s +: 64];
        if (tile.results[tile.matched >= 0 ? tile.matched : 0].beats[cell_index / 2]
            [256 * (cell_index % 2) + 64 * s +: 64] != features) begin
          fail($sformatf("sweep %0d: cell %0d does not hold the boundary pillar", s, cell_index));
        end
      end
      $display("[%s] round %0d checked", test_name, round);
    end

    // Rotated pillars on cell edges, in every lane and both pipes
    for (int round = 0; round < 24; round++) begin
      tile = edge_tile(set, 2, round);
      load_set(set);
      push_tile(tile);
      wait_idle(5000, "an edge tile");
    end
    for (int s = 0; s < SWEEPS; s++) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        $display("[%s] lane %0d pipe %0d: %0d pillars on column edges, %0d on row edges, %0d/%0d/%0d %s",
                 test_name, s, pipe, edge_pillars[s][pipe][0], edge_pillars[s][pipe][1],
                 edge_offsets[s][pipe][0], edge_offsets[s][pipe][1], edge_offsets[s][pipe][2],
                 "one unit below, on and above");
        if (edge_pillars[s][pipe][0] < 4 || edge_pillars[s][pipe][1] < 4
            || edge_offsets[s][pipe][0] < 4 || edge_offsets[s][pipe][1] < 4 || edge_offsets[s][pipe][2] < 4) begin
          fail($sformatf("lane %0d pipe %0d saw too few edge pillars", s, pipe));
        end
      end
    end
    check_counters("after boundary tiles");
  endtask

  // Write orderings on the AXI4-Lite slave, each write read back once
  task automatic lite_write_orders();
    logic [7:0]  addresses [$];
    logic [31:0] values [$];
    int          address_gaps [$];
    int          data_gaps [$];
    int          response_gaps [$];
    int          index;
    int          count;
    logic [31:0] expected [16];
    bit          written [16];

    for (int order = 0; order < 12; order++) begin
      addresses = {};
      values = {};
      address_gaps = {};
      data_gaps = {};
      response_gaps = {};
      written = '{default: 0};
      count = (order < 10) ? 4 : 24;
      for (int i = 0; i < count; i++) begin
        index = (order < 10) ? 4 * i + order % 4 : random_range(0, 15);
        addresses.push_back(8'(4 * index));
        // Flip at least the lowest bit, so that a lost write shows
        expected[index] = (written[index] ? expected[index] : staging_now[index]) ^ random32() ^ 32'h1;
        expected[index] &= (index % 4 < 2) ? 32'h0000_ffff : 32'h0003_ffff;
        written[index] = 1;
        values.push_back(expected[index] | (random32() & 32'hfffc_0000));
        case (order)
          // Address and data together
          0: begin address_gaps.push_back(0); data_gaps.push_back(0); response_gaps.push_back(0); end
          // Data ahead of the address by one to three edges
          1, 2, 3: begin address_gaps.push_back(order); data_gaps.push_back(0); response_gaps.push_back(0); end
          // Address ahead of the data
          4, 5, 6: begin address_gaps.push_back(0); data_gaps.push_back(order - 3); response_gaps.push_back(0); end
          // The next write offered while a response waits
          7: begin address_gaps.push_back(0); data_gaps.push_back(0); response_gaps.push_back(4); end
          8: begin address_gaps.push_back(0); data_gaps.push_back(2); response_gaps.push_back(3); end
          9: begin address_gaps.push_back(2); data_gaps.push_back(0); response_gaps.push_back(2); end
          // Back to back, then random timing on every channel
          10: begin address_gaps.push_back(0); data_gaps.push_back(0); response_gaps.push_back(0); end
          default: begin
            address_gaps.push_back(random_range(0, 3));
            data_gaps.push_back(random_range(0, 3));
            response_gaps.push_back(random_range(0, 3));
          end
        endcase
      end
      $display("[%s] write order %0d: %0d writes", test_name, order, count);
      lite_write_stream(addresses, values, address_gaps, data_gaps, response_gaps);
      for (int i = 0; i < 16; i++) begin
        if (written[i]) expect_reg(8'(4 * i), expected[i], $sformatf("staging %0d after write order %0d", i, order));
      end
    end
  endtask

  // Register map, strobes, read-only and unused addresses
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit          done;
    bit          seen_scatter;
    coef_set_t   set;
    tile_c       tile;
    logic [31:0] conflicts;

    // Reset values
    for (int i = 0; i < 16; i++) begin
      expect_reg(8'(4 * i), staging_reset_value(i), "staging reset value");
    end
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL");
    wait_cycles(300);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after the clear");
    check_counters("after reset");
    expect_reg(ADDR_CONFLICTS, 32'h0, "CONFLICTS after reset");

    // Full writes, strobed writes and masks
    for (int i = 0; i < 16; i++) begin
      write_reg(8'(4 * i), random32());
      read_reg(8'(4 * i), data);
    end
    for (int i = 0; i < 16; i++) begin
      bit strobe_done;
      lite_write(8'(4 * i), random32(), 4'(random_range(0, 15)), strobe_done);
      read_reg(8'(4 * i), data);
    end

    lite_write_orders();

    // Read-only, write-only and unused addresses
    write_reg(ADDR_SETS, 32'hffff_ffff);
    write_reg(ADDR_TILES, 32'h1234_5678);
    write_reg(ADDR_STATUS, 32'hffff_ffff);
    write_reg(ADDR_CONTROL, 32'hffff_fffe);
    for (int a = 8'h68; a <= 8'hfc; a += 4) begin
      write_reg(8'(a), 32'hffff_ffff);
      read_reg(8'(a), data);
    end
    check_counters("after writes to read-only registers");

    // A read and a write of one register taken together
    for (int i = 0; i < 8; i++) begin
      fork
        write_reg(8'h2C, random32());
        read_reg(8'h2C, data);
      join
    end

    // STATUS while a tile loads, scatters and drains
    set = random_set(10);
    load_set(set);
    tile = random_tile(set, 20, 30);
    push_tile(tile);
    wait_cycles(5);
    load_hold = 1;
    wait_cycles(10);
    expect_reg(ADDR_STATUS, 32'h1, "STATUS while loading");
    ready_mode = 4;
    load_hold = 0;
    seen_scatter = 0;
    for (int i = 0; i < 100; i++) begin
      read_reg(ADDR_STATUS, status);
      if (status[1]) seen_scatter = 1;
      if (status == 32'h4) break;
    end
    if (!seen_scatter) fail("STATUS never showed the scatter");
    expect_reg(ADDR_STATUS, 32'h4, "STATUS while the drain is stalled");
    ready_mode = 0;
    wait_idle(5000, "the status tile");
    wait_cycles(20);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS when idle");

    // Eight updates to one bank in one read cycle
    read_reg(ADDR_CONFLICTS, conflicts);
    tile = worst_conflict_tile(set, 1);
    for (int s = 0; s < SWEEPS; s++) begin
      tile.beats[0][128 * s + 64 +: 64] = '0;
    end
    push_tile(tile);
    wait_idle(5000, "the conflict tile");
    read_reg(ADDR_CONFLICTS, data);
    $display("[%s] eight updates to one bank cost %0d conflict cycles", test_name, data - conflicts);
    if (data - conflicts < 1 || data - conflicts > 7) begin
      fail($sformatf("CONFLICTS rose by %0d for eight updates to one bank", data - conflicts));
    end

    // Four streams share one bank for a whole tile. Round-robin serves them in
    // turn, so all four stay backlogged and some update waits in every cycle
    // but the last few of the scatter.
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int bank = 0; bank < 8; bank++) begin
        int updates;
        read_reg(ADDR_CONFLICTS, conflicts);
        tile = shared_bank_tile(set, 32, bank, pipe);
        push_tile(tile);
        wait_idle(5000, "a shared-bank tile");
        read_reg(ADDR_CONFLICTS, data);
        updates = 0;
        for (int s = 0; s < SWEEPS; s++) updates += tile.results[0].kept[s];
        $display("[%s] %0d updates from pipe %0d to bank %0d cost %0d conflict cycles", test_name, updates,
                 pipe, bank, data - conflicts);
        if (data - conflicts < updates - 16 || data - conflicts > updates - 1) begin
          fail($sformatf("CONFLICTS rose by %0d for %0d updates that four streams sent to bank %0d",
                         data - conflicts, updates, bank));
        end
      end
    end

    // Tile counters and STATUS after rst_n
    pulse_resets(1'b1, 1'b0, 1'b1);
    while (core_in_reset) @(posedge clk);
    expect_reg(ADDR_STATUS, 32'h8, "STATUS while the grid clears");
    check_counters("after rst_n");
    expect_reg(ADDR_CONFLICTS, 32'h0, "CONFLICTS after rst_n");
  endtask

  // Conflict-free and worst-conflict tiles for the latency measurement
  int latency_phase = 0;

  task automatic test_latency();
    logic [31:0] position;
    coef_set_t set;
    tile_c     tile;
    logic [31:0] conflicts;

    ready_mode = 0;
    set = random_set(100);
    load_set(set);

    // Full conflict-free tile, with rising features so that every update is
    // the new maximum of its cell and can be traced to its read
    latency_phase = 1;
    tile = conflict_free_tile(set, 128);
    for (int s = 0; s < SWEEPS; s++) begin
      for (int p = 0; p < 512; p++) begin
        position = pillar_position(tile.beats, s, p);
        put_pillar(tile.beats, s, p, position, {{7{8'(p / 2)}}, 8'(2 * s + p % 2 + 1)});
      end
    end
    push_tile(tile);
    wait_idle(5000, "the conflict-free tile");
    wait_cycles(50);

    // Eight updates to one bank in a single read cycle
    latency_phase = 2;
    tile = worst_conflict_tile(set, 1);
    for (int s = 0; s < SWEEPS; s++) begin
      tile.beats[0][128 * s + 64 +: 64] = '0;
    end
    push_tile(tile);
    wait_idle(5000, "the single-read conflict tile");
    wait_cycles(50);

    // Every read cycle of a full tile to one bank
    latency_phase = 3;
    push_tile(worst_conflict_tile(set, 128));
    wait_idle(20000, "the full conflict tile");
    wait_cycles(50);
    latency_phase = 4;
    read_reg(ADDR_CONFLICTS, conflicts);
    $display("[%s] CONFLICTS %0d", test_name, conflicts);
    check_counters("after the latency tiles");
  endtask

  // ---------------------------------------------------------------------
  // Watchdog

  initial begin
    forever begin
      @(posedge clk);
      if (cycle - last_progress > 30000) begin
        fail("watchdog: no stream handshake for 30000 cycles");
        finish_bench();
      end
      if (cycle > 400000) begin
        fail("watchdog: run longer than 400000 cycles");
        finish_bench();
      end
    end
  end

  // ---------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    for (int i = 0; i < 8; i++) void'(random32());
    set_before_events = coef_set_identity();
    for (int i = 0; i < 16; i++) begin
      staging_now[i] = staging_reset_value(i);
      staging_before[i] = staging_now[i];
      staging_low[i] = -1;
      staging_high[i] = -1;
    end
    $display("[%s] seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // The first tile of first_tile waits through the power-on reset
    if (test_name == "first_tile") begin
      tile_c tile;
      tile = random_tile(coef_set_identity(), 1, 50);
      tile.label = "one group at power-on";
      load_release_cycle = 3;
      push_tile(tile);
    end

    initial_reset();
    $display("[%s] out of reset at cycle %0d", test_name, cycle);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "malformed":   test_malformed();
      "commit":      test_commit();
      "reset_core":  test_reset_core();
      "reset_lite":  test_reset_lite();
      "reset_both":  test_reset_both();
      "first_tile":  test_first_tile();
      "drain_stall": test_drain_stall();
      "boundary":    test_boundary();
      "registers":   test_registers();
      "latency":     test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(20000, "the end of the run");
    if (load_queue.size() != 0 || expect_queue.size() != 0) fail("traffic left at the end");
    $display("[%s] %0d tiles checked", test_name, done_tiles.size());
    if (done_tiles.size() == 0 && test_name != "registers") fail("no tile was checked");
    finish_bench();
  end

endmodule
