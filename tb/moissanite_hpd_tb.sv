// Moissanite-HPD top-level testbench

`timescale 1ns / 1ps

module moissanite_hpd_tb;

  localparam int InputDepth = 1 << 18;
  localparam int OutputDepth = 1 << 16;
  localparam int MetaDepth = 64;
  localparam int TileMetaBase = 7;
  localparam int ErrorNotFixed = 2;
  localparam int ErrorLowUntilEnd = 3;
  localparam int LowUntilBeatsLeft = 4;
  localparam int ErrorLimit = 8;
  localparam int WatchdogCycles = 20000;
  localparam int CycleLimit = 4000000;
  localparam int SettleCycles = 400;
  localparam int ResetCycles = 24;
  localparam int ReadyRiseLimit = 64;
  localparam int BankWaitCycles = 6000;
  localparam int CutDepth = 700;
  localparam int FabricCutBeat = 3000;
  localparam real FabricPeriod = 1.25;
  localparam real FabricPhase = 0.3137;
  localparam real SettleDelay = 0.02;
  localparam real ResetDelay = 0.2;
  localparam real PulseStart = 0.45;
  localparam real PulseWidth = 0.3;
  localparam real DriverStep = 0.4;
  localparam int  StarveQuiet = 600;
  localparam int ReadyHigh = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow = 2;
  localparam int NoPosition = 1 << 30;
  localparam real EdgeGuard = 0.01;
  localparam int FabricSettleEdge = 3;
  localparam int SettleLead = FabricSettleEdge - 1;

  // Fabric reset sweeps over the small tiles of the reset_sweep case
  localparam int SweepTile = 3;
  localparam int PairTile = 4;
  localparam int DamagedTile = 6;
  localparam int SmallBeats = 256;
  localparam int SweepPoints = 12;
  localparam int PairPoints = 12;
  localparam int DamagedPoints = 8;
  localparam int FirstSweepBeat = 10;
  localparam int LastSweepBeat = 240;
  localparam int PairBeat = SmallBeats - 2;
  localparam real ClearFirst = 3.0;
  localparam real ClearLast = 6.0;
  localparam real ClearMargin = 0.04;

  // Fabric resets with modelled reset path delays
  localparam int PathCount = 7;
  localparam int SkewPoints = 16;
  localparam int SkewFirstBeat = 88;
  localparam int SkewLastBeat = 104;
  localparam real SkewDelayMax = 0.9;

  // Design ports
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_lat_data;
  logic        m_lat_valid;
  logic        m_lat_last;
  logic        m_lat_ready = 1'b0;
  logic        stat_busy;
  logic        stat_err;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  moissanite_hpd dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_lat_data    (m_lat_data),
    .m_lat_valid   (m_lat_valid),
    .m_lat_last    (m_lat_last),
    .m_lat_ready   (m_lat_ready),
    .stat_busy     (stat_busy),
    .stat_err      (stat_err),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  real   core_period = 1.0417;

  // Case contents
  logic [67:0] input_beats [InputDepth];
  logic [67:0] output_beats [OutputDepth];
  logic [31:0] meta [MetaDepth];
  int input_count = 0;
  int output_count = 0;
  int tile_count = 0;
  bit has_error_clear = 1'b0;

  int packet_start [$];
  int packet_length [$];
  int packet_type [$];
  int packet_tile [$];
  int tile_first_beat [$];
  int tile_beats [$];
  int tile_first_hyper [$];
  int tile_last_hyper [$];
  int config_next = 0;
  int queued_position [$];
  int queued_length [$];
  int queued_type [$];
  int queued_packet [$];

  // Stimulus and expectation
  logic [64:0] send_queue [$];
  int  sent_total = 0;
  int  expected_tiles [$];
  int  beat_in_tile = 0;
  int  received_total = 0;
  int  tiles_done = 0;

  // Run state
  int  error_count = 0;
  int  error_limit = ErrorLimit;
  int  core_cycle = 0;
  int  fabric_cycle = 0;
  int  last_progress = 0;
  bit  watchdog_paused = 1'b0;
  bit  checks_enabled = 1'b0;
  bit  err_must_stay_low = 1'b0;
  bit  tile_err_checks = 1'b0;
  int  expected_err = 0;
  int  ready_mode = ReadyHigh;
  int  gap_mode = 0;
  int unsigned ready_random = 32'h1;
  int unsigned gap_random = 32'h1;
  int  ready_burst = 0;
  bit  ready_level = 1'b1;
  int  gap_left = 0;

  // Triggers between the sequence and the monitors
  int  fabric_trigger = -1;
  bit  fabric_trigger_hold = 1'b0;
  bit  fabric_trigger_hit = 1'b0;
  bit  send_hold = 1'b0;
  int  starve_points [$];
  bit  starve_hold = 1'b0;
  int  starve_quiet = 0;
  int  starve_count = 0;
  bit  in_packet = 1'b0;
  int  core_trigger = -1;
  bit  core_trigger_hit = 1'b0;
  bit  cut_active = 1'b0;
  int  cut_zero_beats = 0;
  int  cut_tile = -1;
  real fabric_seen_time = 0.0;
  int  fabric_edges = 0;
  bit  fabric_edge_due = 1'b0;
  bit  fabric_hold_err = 1'b0;
  bit  fabric_hold_tiles = 1'b0;
  int  resend_clear_position = NoPosition;
  int  resend_tile_position = NoPosition;
  int  fabric_resets = 0;
  bit  watch_first_access = 1'b0;
  int  release_fabric_cycle = 0;
  real core_reset_time = 0.0;
  real last_core_edge = 0.0;
  real last_core_sample = 0.0;
  bit  quiet_after_core_reset = 1'b0;
  int  sent_at_core_reset = 0;
  bit  err_seen = 1'b0;
  bit  busy_must_fall = 1'b0;
  int  first_valid_cycle = -1;

  // Egress samples
  bit  sample_valid = 1'b0;
  logic [63:0] sample_data = '0;
  bit  fabric_ready_sample = 1'b0;
  bit  sample_err = 1'b0;
  bit  sample_busy = 1'b0;
  bit  previous_valid = 1'b0;
  bit  previous_ready = 1'b0;
  bit  previous_err = 1'b0;
  bit  previous_busy = 1'b0;
  bit  previous_last = 1'b0;
  logic [63:0] previous_data = '0;
  bit  beat_zero_due = 1'b0;
  bit  beat_stray = 1'b0;
  bit  stray_tile = 1'b0;
  int  low_checks_due = 0;
  int  low_checks_done = 0;

  // Rate measurement
  int  rate_first_cycle = -1;
  int  rate_last_cycle = -1;

  // Path-delay model state
  // The model of tb/reset_paths.sv, bound into the design's ingress, sets path_model_bound and writes the edge at
  // which each unit first takes the flush into flush_edge. Path 0 is the FIFO reset into the ingress copy, and
  // paths 1 to 6 carry the flush to the units.
  bit  path_model_bound = 1'b0;
  bit  path_model_on = 1'b0;
  real path_delay [PathCount] = '{default: 0.0};
  real flush_edge [PathCount] = '{default: -1.0};
  string path_names [PathCount] = '{"ingress", "parser", "fdec", "hsyn", "pmap", "sq", "ldec"};
  int unsigned skew_random = 32'h1;
  int  skew_late = 0;
  real skew_phase_low = 1.0;
  real skew_phase_high = 0.0;
  real skew_delay_low = 1.0;
  real skew_delay_high = 0.0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL test=%s case=%s core cycle %0d: %s", test_name, case_name, core_cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Load one case
  task automatic load_case();
    string base;
    int    file;
    base = {"tests/cases/", case_name};
    foreach (meta[k]) meta[k] = '1;

    file = $fopen({base, ".meta.hex"}, "r");
    if (file == 0) begin
      fail({"cannot read ", base, ".meta.hex"});
      $finish;
    end
    $fclose(file);
    $readmemh({base, ".meta.hex"}, meta);
    input_count = int'(meta[0]);
    output_count = int'(meta[1]);
    expected_err = int'(meta[2]);
    if (input_count < 1 || input_count > InputDepth || output_count < 1 || output_count > OutputDepth) begin
      fail($sformatf("case sizes %0d in, %0d out do not fit the bench", input_count, output_count));
      $finish;
    end

    file = $fopen({base, ".in.hex"}, "r");
    if (file == 0) begin
      fail({"cannot read ", base, ".in.hex"});
      $finish;
    end
    $fclose(file);
    $readmemh({base, ".in.hex"}, input_beats, 0, input_count - 1);

    file = $fopen({base, ".out.hex"}, "r");
    if (file == 0) begin
      fail({"cannot read ", base, ".out.hex"});
      $finish;
    end
    $fclose(file);
    $readmemh({base, ".out.hex"}, output_beats, 0, output_count - 1);

    split_packets();
    split_tiles();
    check_tile_meta();
    $display("case %s: %0d input beats, %0d packets, %0d tiles, %0d output beats, stat_err %0d expected",
             case_name, input_count, packet_start.size(), tile_count, output_count, expected_err);
  endtask

  // Split the input stream into packets and number the tiles
  function automatic void split_packets();
    int index;
    int hyper_tile;
    int latent_tile;
    index = 0;
    hyper_tile = -1;
    latent_tile = -1;
    while (index < input_count) begin
      int length;
      int kind;
      int tile;
      logic [63:0] header;
      length = 1;
      while (!input_beats[index + length - 1][64] && index + length < input_count) length++;
      header = input_beats[index][63:0];
      kind = int'(header[7:0]);
      tile = -1;
      if (kind == 7) begin
        if (header[8]) begin
          hyper_tile++;
          tile_first_hyper.push_back(packet_start.size());
          tile_last_hyper.push_back(packet_start.size());
        end
        tile = hyper_tile;
        if (hyper_tile >= 0) tile_last_hyper[hyper_tile] = packet_start.size();
      end
      if (kind == 8) begin
        if (header[8]) latent_tile++;
        tile = latent_tile;
      end
      if (kind == 6) has_error_clear = 1'b1;
      packet_start.push_back(index);
      packet_length.push_back(length);
      packet_type.push_back(kind);
      packet_tile.push_back(tile);
      index += length;
    end
  endfunction

  // Find each tile's beats in the expected output by m_lat_last
  function automatic void split_tiles();
    int first;
    first = 0;
    for (int i = 0; i < output_count; i++) begin
      if (output_beats[i][64]) begin
        tile_first_beat.push_back(first);
        tile_beats.push_back(i - first + 1);
        first = i + 1;
      end
    end
    tile_count = tile_beats.size();
    if (first != output_count) fail("expected output does not end with m_lat_last");
    if (tile_count != int'(meta[3])) fail($sformatf("expected output holds %0d tiles, meta says %0d", tile_count, meta[3]));
    if (tile_count > 1 && tile_first_beat[1] != int'(meta[4])) fail("meta [4] disagrees with the expected output");
    if (tile_beats[0] != int'(meta[6])) fail("meta [6] disagrees with the expected output");
  endfunction

  // Check that meta holds stat_err at the end of every tile
  function automatic void check_tile_meta();
    if (TileMetaBase + tile_count > MetaDepth) begin
      fail($sformatf("case has %0d tiles, the bench keeps stat_err for %0d", tile_count, MetaDepth - TileMetaBase));
      $finish;
    end
    for (int t = 0; t < tile_count; t++) begin
      if (meta[TileMetaBase + t] > ErrorLowUntilEnd) fail($sformatf("meta has no stat_err for the end of tile %0d", t));
      if (meta[TileMetaBase + t] == ErrorLowUntilEnd) low_checks_due++;
    end
  endfunction

  // Queue the whole case as it stands
  function automatic void queue_case();
    for (int i = 0; i < input_count; i++) send_queue.push_back(input_beats[i][64:0]);
    for (int t = 0; t < tile_count; t++) expected_tiles.push_back(t);
  endfunction

  // Queue one packet of the case
  function automatic void queue_packet(input int p);
    queued_position.push_back(sent_total + send_queue.size());
    queued_length.push_back(packet_length[p]);
    queued_type.push_back(packet_type[p]);
    queued_packet.push_back(p);
    for (int i = 0; i < packet_length[p]; i++) send_queue.push_back(input_beats[packet_start[p] + i][64:0]);
  endfunction

  // Check that a latent packet holds exactly the beats its word count implies
  function automatic bit latent_packet_whole(input int p);
    logic [63:0] header;
    int words;
    header = input_beats[packet_start[p]][63:0];
    words = int'(header[31:16]);
    return packet_length[p] == 1 + (header[8] ? 2 : 0) + (words + 3) / 4;
  endfunction

  // Queue latent packets as one, so that the stream holds a long packet to cut
  function automatic void queue_merged(input int packets [$]);
    logic [63:0] first_header;
    logic [63:0] last_header;
    logic [15:0] words [$];
    logic [63:0] beat;
    int base;
    int count;
    first_header = input_beats[packet_start[packets[0]]][63:0];
    last_header = input_beats[packet_start[packets[packets.size() - 1]]][63:0];
    foreach (packets[k]) begin
      logic [63:0] header;
      header = input_beats[packet_start[packets[k]]][63:0];
      base = packet_start[packets[k]] + 1 + (header[8] ? 2 : 0);
      count = int'(header[31:16]);
      for (int w = 0; w < count; w++) words.push_back(input_beats[base + w / 4][16 * (w % 4) +: 16]);
    end
    queued_position.push_back(sent_total + send_queue.size());
    queued_type.push_back(8);
    queued_packet.push_back(packets[0]);
    count = send_queue.size();
    send_queue.push_back({1'b0, 32'h0, 16'(words.size()), 6'h0, last_header[9], first_header[8], 8'h08});
    if (first_header[8]) begin
      send_queue.push_back({1'b0, input_beats[packet_start[packets[0]] + 1][63:0]});
      send_queue.push_back({1'b0, input_beats[packet_start[packets[0]] + 2][63:0]});
    end
    for (int w = 0; w < words.size(); w += 4) begin
      beat = '0;
      for (int k = 0; k < 4 && w + k < words.size(); k++) beat[16 * k +: 16] = words[w + k];
      send_queue.push_back({1'b0, beat});
    end
    send_queue[send_queue.size() - 1][64] = 1'b1;
    queued_length.push_back(send_queue.size() - count);
  endfunction

  // Queue tiles first..last with the configuration that applies to them
  function automatic void queue_tiles(input int first, input int last, input int config_from, input bit clear,
                                      input bit merge);
    int config_to;
    int kept [$];
    int index;
    if (first < 0 || last >= tile_count || last >= tile_first_hyper.size() || first > last) begin
      fail($sformatf("case %s has no tiles %0d to %0d", case_name, first, last));
      $finish;
    end

    // Keep the payload of these tiles and the configuration ahead of the last one
    config_to = tile_first_hyper[last];
    for (int p = 0; p < packet_start.size(); p++) begin
      if (packet_type[p] == 7 || packet_type[p] == 8) begin
        if (packet_tile[p] >= first && packet_tile[p] <= last) kept.push_back(p);
      end else if (p >= config_from && p < config_to) begin
        kept.push_back(p);
      end
    end

    if (clear) begin
      queued_position.push_back(sent_total + send_queue.size());
      queued_length.push_back(1);
      queued_type.push_back(6);
      queued_packet.push_back(-1);
      send_queue.push_back({1'b1, 64'h6});
    end
    index = 0;
    while (index < kept.size()) begin
      int run [$];
      int words;
      int p;
      p = kept[index];
      run.push_back(p);
      index++;

      // Join the following latent packets of the same tile up to the word limit
      if (merge && packet_type[p] == 8 && latent_packet_whole(p)) begin
        words = int'(input_beats[packet_start[p]][31:16]);
        while (index < kept.size() && packet_type[kept[index]] == 8 && packet_tile[kept[index]] == packet_tile[p] &&
               !input_beats[packet_start[kept[index]]][8] && latent_packet_whole(kept[index]) &&
               words + int'(input_beats[packet_start[kept[index]]][31:16]) <= 65535) begin
          words += int'(input_beats[packet_start[kept[index]]][31:16]);
          run.push_back(kept[index]);
          index++;
        end
      end
      if (run.size() > 1) queue_merged(run);
      else queue_packet(p);
    end
    for (int t = first; t <= last; t++) expected_tiles.push_back(t);
    config_next = config_to;
  endfunction

  // Count the output beats of tiles before a given one
  function automatic int beats_before(input int tile);
    int total;
    total = 0;
    for (int t = 0; t < tile; t++) total += tile_beats[t];
    return total;
  endfunction

  // Clock generators
  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0417;
    next_edge = 0.0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    string name;
    int    draw;
    real   phase;

    // Start clk_fab at a phase drawn from the seed in the fabric reset runs
    phase = FabricPhase;
    if ($value$plusargs("test=%s", name) && (name == "fabric_reset" || name == "reset_skew") &&
        $value$plusargs("seed=%d", draw))
      phase = FabricPeriod * real'((draw * 7919) % 1000) / 1000.0;
    #(phase);
    forever begin
      #(FabricPeriod / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // Compare one accepted output beat
  function automatic void take_beat(input logic [63:0] data, input bit last);
    int tile;
    int index;
    logic [63:0] want;
    bit want_last;
    if (beat_stray) return;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("unexpected beat %016h last %0d after all expected tiles", data, last));
      return;
    end
    tile = expected_tiles[0];
    index = tile_first_beat[tile] + beat_in_tile;
    want = output_beats[index][63:0];
    want_last = output_beats[index][64];
    if (beat_zero_due) want = '0;
    if (data != want || last != want_last)
      fail($sformatf("tile %0d beat %0d (case output beat %0d): expected %016h last %0d, got %016h last %0d%s",
                     tile, beat_in_tile, index, want, want_last, data, last,
                     beat_zero_due ? " (first presented after rst_fab_n fell)" : ""));
    if (index == int'(meta[4]) && tile > 0) rate_first_cycle = core_cycle;
    if (index == output_count - 1) rate_last_cycle = core_cycle;
    if (beat_zero_due) cut_zero_beats++;
    received_total++;
    beat_in_tile++;
    if (beat_in_tile == tile_beats[tile]) begin
      check_tile_err(tile);
      void'(expected_tiles.pop_front());
      if (expected_tiles.size() == 0 && send_queue.size() == 0) busy_must_fall = 1'b1;
      beat_in_tile = 0;
      tiles_done++;
      $display("tile %0d: %0d beats checked at core cycle %0d", tile, tile_beats[tile], core_cycle);
      if (cut_active && tile == cut_tile) begin
        cut_active = 1'b0;
        if (fabric_hold_tiles) busy_must_fall = 1'b1;
        $display("tile %0d was cut by the fabric reset: %0d beats of data, then %0d zero beats", tile,
                 tile_beats[tile] - cut_zero_beats, cut_zero_beats);
      end
    end
    if (core_trigger >= 0 && received_total == core_trigger) core_trigger_hit = 1'b1;
  endfunction

  // Compare stat_err at a tile's last beat where the case fixes it
  function automatic void check_tile_err(input int tile);
    int want;
    if (!tile_err_checks) return;
    want = int'(meta[TileMetaBase + tile]);
    if (want != ErrorNotFixed && want != ErrorLowUntilEnd && int'(sample_err) != want)
      fail($sformatf("stat_err %0d at the last beat of tile %0d, expected %0d", sample_err, tile, want));
  endfunction

  // Check that stat_err is still low when a tile's fourth-last beat is first presented, where the case says so
  function automatic void check_err_low(input bit err);
    int tile;
    if (!tile_err_checks || expected_tiles.size() == 0) return;
    tile = expected_tiles[0];
    if (int'(meta[TileMetaBase + tile]) != ErrorLowUntilEnd || beat_in_tile != tile_beats[tile] - LowUntilBeatsLeft) return;
    low_checks_done++;
    if (err) fail($sformatf("stat_err high when beat %0d of tile %0d was presented, expected low until its last %0d beats",
                            beat_in_tile, tile, LowUntilBeatsLeft - 1));
  endfunction

  // Choose m_lat_ready for the coming edge
  function automatic bit next_ready();
    int unsigned draw;
    if (ready_mode == ReadyHigh) return 1'b1;
    if (ready_mode == ReadyLow) return 1'b0;
    if (ready_burst == 0) begin
      draw = next_random(ready_random);
      ready_level = !ready_level;
      if (ready_level) ready_burst = 1 + int'(draw % 48);
      else if (draw[4:0] == 5'd0) ready_burst = 64 + int'((draw >> 8) % 256);
      else ready_burst = 1 + int'((draw >> 8) % 6);
    end
    ready_burst--;
    return ready_level;
  endfunction

  // Egress monitor, one step per clk_core cycle
  // Inputs are driven and outputs sampled 30% into the cycle, so the transfer at the coming edge is known at
  // the step. The outputs are compared again at the edge to catch any that change between edges.
  initial begin
    forever begin
      bit ready;
      bit in_reset;
      @(posedge clk_core);
      last_core_edge = $realtime;
      if (checks_enabled && rst_core_n && core_reset_time < last_core_sample &&
          (m_lat_valid != sample_valid || m_lat_data != sample_data))
        fail("m_lat_valid or m_lat_data changed between its clk_core sample and the next clk_core edge");
      #(core_period * 0.3);
      core_cycle++;
      ready = next_ready();
      m_lat_ready = ready;
      #(SettleDelay);

      sample_valid = m_lat_valid;
      sample_data = m_lat_data;
      sample_err = stat_err;
      sample_busy = stat_busy;
      // A core reset pulse that came and went since the last sample counts as this cycle's reset
      in_reset = !rst_core_n || core_reset_time > last_core_sample;
      last_core_sample = $realtime;

      if (checks_enabled) begin
        if ($isunknown({m_lat_valid, stat_err, stat_busy, s_axis_tready}))
          fail("X on m_lat_valid, stat_err, stat_busy or s_axis_tready");

        // Check the outputs held in reset
        if (in_reset && last_core_edge > core_reset_time + SettleDelay) begin
          if (m_lat_valid) fail("m_lat_valid high during the core reset");
          if (stat_busy) fail("stat_busy high during the core reset");
          if (stat_err) fail("stat_err high during the core reset");
        end

        // Check that nothing comes out after a core reset before the block has taken a beat
        if (quiet_after_core_reset && sent_total > sent_at_core_reset) quiet_after_core_reset = 1'b0;
        if (quiet_after_core_reset && !in_reset) begin
          if (m_lat_valid) fail("m_lat_valid high after a core reset, before any beat was sent");
          if (stat_busy) fail("stat_busy high after a core reset, before any beat was sent");
          if (stat_err) fail("stat_err high after a core reset, before any beat was sent");
        end

        // Check the AXI rules on the egress
        if (!in_reset && previous_valid && !previous_ready) begin
          if (!m_lat_valid) fail("m_lat_valid fell without a transfer");
          else if (m_lat_data != previous_data || m_lat_last != previous_last)
            fail($sformatf("m_lat_data or m_lat_last changed while stalled: %016h last %0d, then %016h last %0d",
                           previous_data, previous_last, m_lat_data, m_lat_last));
        end
        if (m_lat_valid && !stat_busy && !in_reset) fail("stat_busy low while m_lat_valid is high");
        if (busy_must_fall && stat_busy) fail("stat_busy still high in the cycle after the last beat was accepted");
        if (err_must_stay_low && stat_err) begin
          fail("stat_err rose on a stream without errors");
          err_must_stay_low = 1'b0;
        end
      end

      // Hold stat_err high and the egress quiet after a fabric reset until the resend gets in
      if (fabric_hold_err && sent_total > resend_clear_position) fabric_hold_err = 1'b0;
      if (fabric_hold_tiles && sent_total > resend_tile_position) fabric_hold_tiles = 1'b0;
      if (checks_enabled) begin
        if (fabric_hold_err && previous_err && !stat_err)
          fail("stat_err fell after rst_fab_n fell, before the ERROR_CLEAR of the resend was sent");
        if (fabric_hold_tiles && stat_busy && !previous_busy)
          fail("stat_busy rose after rst_fab_n fell, before the resend's first hyper-latent packet was sent");
      end

      // Settle a fabric reset at the third clk_core edge after rst_fab_n fell, counting from the first edge
      // that its path to the ingress copy reaches. Only a tile that has shown a beat before that edge is kept,
      // and its later beats must be zero.
      if (fabric_edge_due && last_core_edge > fabric_seen_time) fabric_edges++;
      if (fabric_edge_due && fabric_edges == FabricSettleEdge) begin
        bit keep;
        fabric_edge_due = 1'b0;
        fabric_hold_err = 1'b1;
        fabric_hold_tiles = 1'b1;
        if (checks_enabled && !stat_err) fail("stat_err low at the third clk_core edge after rst_fab_n fell");
        if (path_model_on) check_flush_edges();
        keep = expected_tiles.size() > 0 && (beat_in_tile > 0 || (previous_valid && !previous_ready));
        while (expected_tiles.size() > (keep ? 1 : 0)) void'(expected_tiles.pop_back());
        cut_active = keep;
        cut_tile = keep ? expected_tiles[0] : -1;
        cut_zero_beats = 0;
        if (checks_enabled && !keep && stat_busy)
          fail("stat_busy high at the third clk_core edge after rst_fab_n fell, with every tile dropped");
        if (keep) $display("fabric reset settled at core cycle %0d, tile %0d kept after %0d beats", core_cycle,
                           cut_tile, beat_in_tile);
        else $display("fabric reset settled at core cycle %0d, no tile kept", core_cycle);
      end

      if (stat_err && checks_enabled) err_seen = 1'b1;

      // Resume the input once the decoder has run out of words
      if (starve_hold) begin
        starve_quiet = m_lat_valid ? 0 : starve_quiet + 1;
        if (starve_quiet >= StarveQuiet) begin
          starve_hold = 1'b0;
          starve_count++;
          $display("input resumed at core cycle %0d after %0d beats sent, m_lat_valid low for %0d cycles",
                   core_cycle, sent_total, StarveQuiet);
        end
      end
      if (m_lat_valid && first_valid_cycle < 0) first_valid_cycle = core_cycle;

      // Track when each beat was first presented
      if (m_lat_valid && !(previous_valid && !previous_ready)) begin
        beat_zero_due = cut_active;
        beat_stray = 1'b0;
        if (!in_reset) begin
          check_err_low(stat_err);

          // Report the first beat of a tile that should have been dropped, and set aside the rest of it
          if (stray_tile || (fabric_hold_tiles && !cut_active)) begin
            beat_stray = 1'b1;
            if (!stray_tile)
              fail($sformatf("beat %016h last %0d presented after rst_fab_n fell, from a tile that had shown no beat",
                             m_lat_data, m_lat_last));
            stray_tile = !m_lat_last;
          end
        end
      end

      busy_must_fall = 1'b0;
      if (m_lat_valid && ready && !in_reset) begin
        take_beat(m_lat_data, m_lat_last);
        last_progress = core_cycle;
      end

      previous_valid = m_lat_valid && !in_reset;
      previous_ready = ready;
      previous_data = m_lat_data;
      previous_last = m_lat_last;
      previous_err = stat_err;
      previous_busy = stat_busy;

      // Stop a run that makes no progress
      if (watchdog_paused) last_progress = core_cycle;
      if (core_cycle - last_progress > WatchdogCycles) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d beats sent, %0d beats received, %0d tiles left",
                       WatchdogCycles, sent_total, sent_total + send_queue.size(), received_total, expected_tiles.size()));
        $finish;
      end
      if (core_cycle > CycleLimit) begin
        fail("cycle limit reached");
        $finish;
      end
    end
  end

  // Ingress driver, one step per clk_fab cycle
  initial begin
    bit presenting;
    presenting = 1'b0;
    forever begin
      int unsigned draw;
      @(posedge clk_fab);
      if (checks_enabled && rst_fab_n && rst_core_n && s_axis_tready != fabric_ready_sample)
        fail("s_axis_tready changed between its clk_fab sample and the next clk_fab edge");
      #(DriverStep);
      fabric_cycle++;

      // Present the next beat or leave a gap
      if (!rst_fab_n) begin
        presenting = 1'b0;
        in_packet = 1'b0;
      end else if (!presenting) begin
        if (gap_left > 0) gap_left--;
        else if (send_queue.size() > 0 && !send_hold && !starve_hold) presenting = 1'b1;
      end
      if (presenting && send_queue.size() == 0) presenting = 1'b0;
      s_axis_tvalid = presenting;
      s_axis_tdata = presenting ? send_queue[0][63:0] : 64'h0;
      s_axis_tlast = presenting ? send_queue[0][64] : 1'b0;
      #(SettleDelay);
      fabric_ready_sample = s_axis_tready;

      if (checks_enabled && (!rst_fab_n || !rst_core_n) && s_axis_tready)
        fail($sformatf("s_axis_tready high during reset (rst_core_n %0d, rst_fab_n %0d)", rst_core_n, rst_fab_n));

      // Check the first access after a reset
      if (watch_first_access && s_axis_tready) begin
        watch_first_access = 1'b0;
        if (!presenting) fail("bench had no beat ready when s_axis_tready rose");
        $display("s_axis_tready rose %0d clk_fab cycles after the reset, first beat taken in that cycle",
                 fabric_cycle - release_fabric_cycle);
      end
      if (watch_first_access && fabric_cycle - release_fabric_cycle > ReadyRiseLimit) begin
        watch_first_access = 1'b0;
        fail($sformatf("s_axis_tready still low %0d clk_fab cycles after the reset", ReadyRiseLimit));
      end

      // Take the transfer of the coming edge
      if (presenting && s_axis_tready) begin
        in_packet = !send_queue[0][64];
        void'(send_queue.pop_front());
        sent_total++;
        presenting = 1'b0;
        last_progress = core_cycle;
        if (fabric_trigger >= 0 && sent_total == fabric_trigger) begin
          fabric_trigger_hit = 1'b1;
          if (fabric_trigger_hold) send_hold = 1'b1;
        end
        if (starve_points.size() > 0 && sent_total == starve_points[0]) begin
          void'(starve_points.pop_front());
          starve_hold = 1'b1;
          starve_quiet = 0;
        end
        if (gap_mode != 0) begin
          draw = next_random(gap_random);
          if (draw[2:0] == 3'd0) gap_left = 1 + int'((draw >> 8) % 12);
          if (draw[9:3] == 7'd1) gap_left = 50 + int'((draw >> 12) % 300);
        end
      end
    end
  end

  // Assert resets 0.2 ns after a clk_fab edge, ahead of the driver's step, so that the step already sees
  // the reset and no transfer is counted that the design could not take.
  task automatic assert_reset(input bit core, input bit fabric);
    string which;
    @(posedge clk_fab);
    #(ResetDelay);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_time = $realtime;
      quiet_after_core_reset = 1'b1;
      sent_at_core_reset = sent_total;
    end
    if (fabric) rst_fab_n = 1'b0;
    which = core ? "core" : "fabric";
    $display("%s reset asserted at core cycle %0d, %0d beats sent, %0d beats received",
             which, core_cycle, sent_total, received_total);
  endtask

  task automatic release_reset(input int fabric_cycles = ResetCycles);
    repeat (fabric_cycles) @(posedge clk_fab);
    #(ResetDelay);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    gap_left = 0;
    release_fabric_cycle = fabric_cycle;
    watch_first_access = 1'b1;
    $display("reset released at core cycle %0d", core_cycle);
  endtask

  // Start a core reset pulse shorter than a clk_core cycle. It begins after a clk_fab edge, ahead of the
  // driver's step, and lies between two clk_core edges after the monitor's sample, so that no clock edge sees
  // rst_core_n low and only its asynchronous assertion can act.
  task automatic start_core_pulse();
    real phase;
    real delay;
    delay = -1.0;
    while (delay < 0.0) begin
      @(posedge clk_fab);
      phase = $realtime - last_core_edge;
      delay = PulseStart * core_period - phase;
      if (delay < 0.05 || delay > DriverStep - 0.05) delay = -1.0;
    end
    #(delay);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    quiet_after_core_reset = 1'b1;
    sent_at_core_reset = sent_total;
    $display("core reset pulse of %0.3f ns at core cycle %0d, %0d beats sent, %0d beats received",
             PulseWidth * core_period, core_cycle, sent_total, received_total);
  endtask

  task automatic end_core_pulse();
    #(PulseWidth * core_period);
    rst_core_n = 1'b1;
    gap_left = 0;
    release_fabric_cycle = fabric_cycle;
    watch_first_access = 1'b1;
  endtask

  // Wait for every queued beat to go in and every expected beat to come out
  task automatic wait_done();
    while (expected_tiles.size() > 0 || send_queue.size() > 0) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    wait_done();
    repeat (SettleCycles) @(posedge clk_core);
    if (sample_busy) fail("stat_busy high with no tile in flight");
  endtask

  // Assert rst_fab_n alone after a delay, or 0.2 ns after the next clk_fab edge for a negative delay. The
  // monitor settles the reset at the third clk_core edge.
  task automatic start_fabric_reset(input real delay);
    real phase;
    if (delay < 0.0) begin
      @(posedge clk_fab);
      #(ResetDelay);
    end else begin
      #(delay);
    end

    // Step off a clk_core edge, where the order of the two events would decide the outcome
    phase = $realtime - last_core_edge;
    if (phase < EdgeGuard || phase > core_period - EdgeGuard) begin
      #(2.0 * EdgeGuard);
      phase = $realtime - last_core_edge;
    end
    if (path_model_on) draw_path_delays(phase);

    rst_fab_n = 1'b0;
    fabric_seen_time = $realtime + path_delay[0];
    fabric_edges = 0;
    foreach (flush_edge[i]) flush_edge[i] = -1.0;
    fabric_edge_due = 1'b1;
    fabric_resets++;
    err_must_stay_low = 1'b0;
    resend_clear_position = NoPosition;
    resend_tile_position = NoPosition;
    send_queue.delete();
    if (path_model_on)
      $display("fabric reset %0d at phase %0.3f of clk_core cycle %0d, path delays %s, %0d beats sent, %0d received",
               fabric_resets, phase / core_period, core_cycle, delay_list(), sent_total, received_total);
    else
      $display("fabric reset asserted %0.3f ns after a clk_core edge at core cycle %0d, %0d beats sent, %0d received",
               phase, core_cycle, sent_total, received_total);
  endtask

  // Draw the path delays of one fabric reset, keeping the reset's arrival at the ingress copy off the clk_core
  // edges. Delays are whole picoseconds, so that none rounds to a zero delay that would race the clock.
  function automatic void draw_path_delays(input real phase);
    real arrival;
    foreach (path_delay[i])
      path_delay[i] = real'($rtoi(SkewDelayMax * core_period * real'(next_random(skew_random) % 1000))) / 1000.0;
    arrival = phase + path_delay[0];
    if (arrival >= core_period) arrival -= core_period;
    if (arrival < EdgeGuard || arrival > core_period - EdgeGuard) path_delay[0] += 2.0 * EdgeGuard;

    // Note the spread of the sweep
    if (phase + path_delay[0] > core_period) skew_late++;
    if (phase / core_period < skew_phase_low) skew_phase_low = phase / core_period;
    if (phase / core_period > skew_phase_high) skew_phase_high = phase / core_period;
    foreach (path_delay[i]) begin
      if (path_delay[i] / core_period < skew_delay_low) skew_delay_low = path_delay[i] / core_period;
      if (path_delay[i] / core_period > skew_delay_high) skew_delay_high = path_delay[i] / core_period;
    end
  endfunction

  function automatic string delay_list();
    string text;
    text = "";
    foreach (path_delay[i])
      text = {text, i > 0 ? " " : "", $sformatf("%s %0.2f", path_names[i], path_delay[i] / core_period)};
    return text;
  endfunction

  // Check that every unit took the flush by the edge that settled the fabric reset, all at one edge
  function automatic void check_flush_edges();
    int first;
    first = 0;
    for (int i = 1; i < PathCount; i++) begin
      if (flush_edge[i] < 0.0) begin
        fail($sformatf("%s not flushed by the third clk_core edge after rst_fab_n fell (path delay %0.2f)",
                       path_names[i], path_delay[i] / core_period));
      end else if (first == 0) begin
        first = i;
      end else if (flush_edge[i] != flush_edge[first]) begin
        fail($sformatf("%s and %s took the flush at different clk_core edges", path_names[first], path_names[i]));
      end
    end
  endfunction

  // Queue a resend behind an ERROR_CLEAR and note where it ends the holds of the fabric reset
  function automatic void queue_resend(input int first, input int last, input int config_from);
    int index;
    index = queued_position.size();
    queue_tiles(first, last, config_from, 1'b1, 1'b0);
    resend_clear_position = queued_position[index];
    for (int q = queued_type.size() - 1; q > index; q--)
      if (queued_type[q] == 7) resend_tile_position = queued_position[q];
  endfunction

  // Wait until a beat of the last queued copy of a tile has been taken
  task automatic wait_tile_beat(input int tile, input int beat);
    int ahead;
    int total;
    ahead = -1;
    total = -beat_in_tile;
    foreach (expected_tiles[i]) begin
      if (expected_tiles[i] == tile) ahead = total;
      total += tile_beats[expected_tiles[i]];
    end
    if (ahead < 0) begin
      fail($sformatf("tile %0d is not queued", tile));
      $finish;
    end
    core_trigger_hit = 1'b0;
    core_trigger = received_total + ahead + beat + 1;
    wait (core_trigger_hit);
    core_trigger = -1;
  endtask

  // Find the GEOMETRY packet just ahead of a tile's first hyper-latent packet
  function automatic int geometry_before(input int tile);
    int p;
    p = tile_first_hyper[tile] - 1;
    if (p < 0 || packet_type[p] != 5) begin
      fail($sformatf("case %s has no GEOMETRY packet ahead of tile %0d", case_name, tile));
      $finish;
    end
    return p;
  endfunction

  // Spread sweep points over the clk_core cycle, clear of its edges
  function automatic real sweep_phase(input int point);
    real position;
    position = real'(point + seed) * 0.6180339887;
    position -= $floor(position);
    return 0.04 + 0.92 * position;
  endfunction

  // Pick the smallest tile with at least three hyper-latent positions
  function automatic int bank_wait_tile();
    int best;
    best = -1;
    for (int t = 0; t < tile_count && t < tile_first_hyper.size(); t++)
      if (tile_beats[t] >= 3 * 256 && (best < 0 || tile_beats[t] < tile_beats[best])) best = t;
    return best;
  endfunction

  // Hold the input inside the latent stream of every tile that has two or more latent packets, in the
  // middle of a packet or ahead of its header in turn, until the decoder has used every word it has
  function automatic void plan_starvation();
    for (int t = 0; t < tile_count; t++) begin
      int latent [$];
      int p;
      for (int q = 0; q < packet_start.size(); q++)
        if (packet_type[q] == 8 && packet_tile[q] == t) latent.push_back(q);
      if (latent.size() < 2) continue;
      p = latent[latent.size() / 2];
      if (starve_points.size() % 2 == 0) starve_points.push_back(packet_start[p] + packet_length[p] / 2);
      else starve_points.push_back(packet_start[p]);
    end
    $display("input held %0d times until the decoder runs dry", starve_points.size());
  endfunction

  // Runs
  task automatic run_stream();
    queue_case();
    err_must_stay_low = expected_err == 0 && !has_error_clear;
    tile_err_checks = 1'b1;
    release_reset();
    wait_idle();
    if (low_checks_done != low_checks_due)
      fail($sformatf("stat_err checked low in %0d of %0d tiles that the case marks", low_checks_done, low_checks_due));
    if (test_name == "workload") begin
      real rate;
      if (rate_first_cycle < 0 || rate_last_cycle <= rate_first_cycle) begin
        fail("no second tile to measure the rate on");
      end else begin
        rate = 8.0 * real'(output_count - 1 - int'(meta[4])) / real'(rate_last_cycle - rate_first_cycle);
        $display("FIGURE latents_per_cycle %0.4f", rate);
        if (rate < 0.99) fail($sformatf("latents per cycle %0.4f below 0.99", rate));
      end
    end
  endtask

  // Reset the core side alone and queue the resend of tiles from the first unfinished one, or from a given one
  task automatic core_reset_resend(input int first, input int last, input bit pulse);
    int head;
    int tail;
    bit cut;
    if (pulse) start_core_pulse();
    else assert_reset(1'b1, 1'b0);
    head = expected_tiles.size() > 0 ? expected_tiles[0] : last;
    if (first >= 0) head = first;
    expected_tiles.delete();
    beat_in_tile = 0;
    cut = in_packet;

    // Let the rest of a cut packet follow, since the NoC keeps driving it
    tail = 0;
    if (cut) begin
      while (tail < send_queue.size() && !send_queue[tail][64]) tail++;
      tail++;
    end
    while (send_queue.size() > tail) void'(send_queue.pop_back());
    if (cut) err_must_stay_low = 1'b0;
    queue_tiles(head, last, 0, cut, 1'b0);
    $display("%0d beats of the cut packet follow, then the resend of tiles %0d to %0d", cut ? tail : 0, head, last);
    err_seen = 1'b0;
    if (pulse) end_core_pulse();
    else release_reset();
    send_hold = 1'b0;
    while (cut && send_queue.size() > 0 && !err_seen) @(posedge clk_core);
    if (cut && !err_seen) fail("stat_err never rose for the packet cut by the core reset");
  endtask

  // Fabric reset in mid-tile under backpressure
  task automatic run_fabric_reset();
    int cut;
    int last;
    cut = tile_count > 1 ? 1 : 0;
    last = tile_count > 2 ? 2 : tile_count - 1;
    if (tile_beats[cut] <= FabricCutBeat) begin
      fail($sformatf("tile %0d of case %s is too short for a cut at beat %0d", cut, case_name, FabricCutBeat));
      return;
    end
    queue_tiles(0, last, 0, 1'b0, 1'b0);
    err_must_stay_low = 1'b1;
    core_trigger = beats_before(cut) + FabricCutBeat;
    release_reset();
    wait (core_trigger_hit);

    // Reset the fabric side and queue the resend
    start_fabric_reset(-1.0);
    wait (!fabric_edge_due);
    queue_resend(cut, last, 0);
    release_reset();
    wait_idle();
  endtask

  // Hold rst_fab_n low for some clk_core cycles, then release it with the resend queued
  task automatic finish_fabric_reset(input int first, input int last, input int config_from, input int low_cycles);
    wait (!fabric_edge_due);
    queue_resend(first, last, config_from);
    repeat (low_cycles - 1) @(posedge clk_core);
    release_reset(1);
  endtask

  // Check that the case holds the small tiles of the fabric reset sweeps
  function automatic bit sweep_case_fits();
    int joint;
    if (tile_count < DamagedTile + 2) begin
      fail($sformatf("case %s has no tiles for the fabric reset sweeps", case_name));
      return 1'b0;
    end
    for (int t = SweepTile; t < DamagedTile + 2; t++)
      if (tile_beats[t] != SmallBeats) fail($sformatf("tile %0d of case %s is not a 1 x 1 tile", t, case_name));
    joint = tile_first_hyper[PairTile + 1] - 1;
    if (packet_type[joint] != 8 || packet_tile[joint] != PairTile)
      fail($sformatf("tile %0d of case %s does not start right after a latent packet of tile %0d", PairTile + 1,
                     case_name, PairTile));
    if (packet_type[geometry_before(DamagedTile + 1) - 1] != 6)
      fail($sformatf("case %s has no ERROR_CLEAR behind tile %0d", case_name, DamagedTile));
    return 1'b1;
  endfunction

  // Cut one tile at beats first to last, each resend being the next point's tile
  task automatic sweep_mid_tile(input int points, input int first, input int last);
    real fall;
    $display("sweep: tile %0d cut at beats %0d to %0d", SweepTile, first, last);
    queue_tiles(SweepTile, SweepTile, config_next, 1'b0, 1'b0);
    for (int k = 0; k < points; k++) begin
      wait_tile_beat(SweepTile, first + k * (last - first) / (points - 1));
      fall = last_core_edge + (1.0 + real'(k % 8) + sweep_phase(k)) * core_period;
      start_fabric_reset(fall - $realtime);
      finish_fabric_reset(SweepTile, SweepTile, geometry_before(SweepTile), 4 + (k * 13) % 37);
    end
    wait_done();
  endtask

  // Reset in the cycles before a tile's first beat, and with the last beat of the tile before stalled over the
  // edge that settles the reset. A lead moves every fall that many clk_core cycles earlier.
  task automatic sweep_tile_start(input int points, input int lead);
    int pair_gap;
    int start;
    real fall;

    // Measure how long after beat 254 of the first tile of the pair the second tile's first beat comes
    queue_tiles(PairTile, PairTile + 1, geometry_before(PairTile), 1'b0, 1'b0);
    wait_tile_beat(PairTile, PairBeat);
    start = core_cycle;
    wait_tile_beat(PairTile + 1, 0);
    pair_gap = core_cycle - start;
    $display("sweep: tile %0d starts %0d clk_core cycles after beat %0d of tile %0d", PairTile + 1, pair_gap, PairBeat,
             PairTile);
    wait_done();

    queue_tiles(PairTile, PairTile + 1, geometry_before(PairTile), 1'b0, 1'b0);
    for (int k = 0; k < points; k++) begin
      bit stall;
      stall = k >= points / 2;
      wait_tile_beat(PairTile, PairBeat);
      fall = last_core_edge + (real'(pair_gap - 3 - lead + k % 3) + sweep_phase(k)) * core_period;
      if (stall) ready_mode = ReadyLow;
      start_fabric_reset(fall - $realtime);
      if (stall) begin
        repeat (lead + 1) @(posedge clk_core);
        ready_mode = ReadyHigh;
      end
      finish_fabric_reset(PairTile, PairTile + 1, geometry_before(PairTile), 4 + (k * 17) % 37);
    end
    wait_done();
  endtask

  // Reset 3.0 to 6.0 cycles, less the lead, after the last beat of the damaged tile, with the ERROR_CLEAR
  // behind it held
  task automatic sweep_held_clear(input int points, input int lead);
    int clear_cycles;
    real after;
    real fall;

    // Measure when the ERROR_CLEAR behind the damaged tile applies
    queue_tiles(DamagedTile, DamagedTile + 1, geometry_before(DamagedTile), 1'b1, 1'b0);
    wait_tile_beat(DamagedTile, SmallBeats - 1);
    if (!sample_err) fail($sformatf("stat_err low at the last beat of tile %0d, which has a damaged stream",
                                    DamagedTile));
    @(posedge clk_core);
    clear_cycles = 0;
    while (sample_err && clear_cycles < WatchdogCycles) begin
      @(posedge clk_core);
      #(core_period * 0.5);
      clear_cycles++;
    end
    $display("sweep: ERROR_CLEAR applied %0d clk_core cycles after the last beat of tile %0d", clear_cycles,
             DamagedTile);
    wait_done();

    queue_tiles(DamagedTile, DamagedTile + 1, geometry_before(DamagedTile), 1'b1, 1'b0);
    for (int k = 0; k < points; k++) begin
      wait_tile_beat(DamagedTile, SmallBeats - 1);
      after = ClearFirst + ClearMargin - real'(lead) +
              (ClearLast - ClearFirst - 2.0 * ClearMargin) * real'(k) / real'(points - 1);
      $display("sweep: reset %0.2f clk_core cycles after the last beat of tile %0d", after, DamagedTile);
      fall = last_core_edge + (1.0 + after) * core_period;
      start_fabric_reset(fall - $realtime);
      finish_fabric_reset(DamagedTile, DamagedTile + 1, geometry_before(DamagedTile), 4 + (k * 23) % 37);
    end
    wait_idle();
  endtask

  // Fabric resets swept over the small tiles that follow, with m_lat_ready high and no input gaps
  task automatic run_fabric_sweep();
    if (!sweep_case_fits()) return;
    ready_mode = ReadyHigh;
    gap_mode = 0;
    sweep_mid_tile(SweepPoints, FirstSweepBeat, LastSweepBeat);

    // Start the falls before a tile start and around the held clear two cycles early, so that the third edge,
    // where the reset settles, still meets the stalled beat and the held ERROR_CLEAR
    sweep_tile_start(PairPoints, SettleLead);
    sweep_held_clear(DamagedPoints, SettleLead);
    $display("sweep: %0d fabric resets", fabric_resets);
  endtask

  // Fabric resets with path delays drawn per reset, each settling two edges after the first that the reset
  // reaches through the ingress copy's path
  task automatic run_reset_skew();
    if (!path_model_bound) begin
      fail("reset_skew needs the path-delay model of tb/reset_paths.sv, which is not bound in this build");
      return;
    end
    if (!sweep_case_fits()) return;
    path_model_on = 1'b1;
    skew_random = 32'hC2B2_AE35 ^ (seed * 32'd7919);
    if (skew_random == 0) skew_random = 1;
    ready_mode = ReadyHigh;
    gap_mode = 0;

    // Load the configuration with one whole tile
    queue_tiles(SweepTile, SweepTile, 0, 1'b0, 1'b0);
    release_reset();
    wait_done();

    sweep_mid_tile(SkewPoints, SkewFirstBeat, SkewLastBeat);
    sweep_tile_start(SkewPoints, SettleLead);

    // Start the resets around the clear one cycle earlier still, since the ingress path moves about a third of
    // them an edge later
    sweep_held_clear(SkewPoints, SettleLead + 1);
    $display("reset_skew: %0d fabric resets at phases %0.3f to %0.3f, path delays %0.2f to %0.2f, %0d seen an edge later",
             fabric_resets, skew_phase_low, skew_phase_high, skew_delay_low, skew_delay_high, skew_late);
  endtask

  // Core reset in mid-packet or at a packet boundary
  task automatic run_core_reset(input bit boundary);
    int last;
    int target;
    last = tile_count > 2 ? 2 : tile_count - 1;
    queue_tiles(0, last, 0, 1'b0, !boundary);
    err_must_stay_low = 1'b1;

    // Find the cut point in the queued stream
    target = -1;
    for (int q = 0; q < queued_position.size() && target < 0; q++) begin
      if (boundary) begin
        if (last > 0 && queued_packet[q] == tile_last_hyper[last])
          target = queued_position[q] + queued_length[q];
      end else if (queued_type[q] == 8 && queued_length[q] > CutDepth + 1) begin
        target = queued_position[q] + CutDepth;
        $display("cutting a latent packet of %0d beats after %0d beats", queued_length[q], CutDepth);
      end
    end
    if (target < 0) begin
      fail(boundary ? "case has no second tile to place the boundary reset in"
                    : $sformatf("case has no latent packet longer than %0d beats", CutDepth + 1));
      return;
    end
    // Make the first beat after the cut read as the header of a whole hyper-latent tile, so that a block
    // that takes it as a header starts a tile that never ends
    if (!boundary) begin
      send_queue[target - sent_total][63:0] = 64'h0000_0000_0020_0307;
    end
    fabric_trigger = target;
    fabric_trigger_hold = boundary;
    release_reset();
    wait (fabric_trigger_hit);
    core_reset_resend(-1, last, 1'b0);
    wait_idle();
  endtask

  // Each reset alone while idle, or while the hyper-synthesis waits for a bank
  task automatic run_idle_reset(input bit bank_wait);
    int tile;
    int next;
    int after;
    tile = bank_wait ? bank_wait_tile() : 0;
    if (tile < 0) begin
      fail("case has no tile of three or more hyper-latent positions");
      return;
    end
    next = bank_wait ? tile : (tile + 1 < tile_count ? tile + 1 : tile);
    after = bank_wait ? tile : (next + 1 < tile_count ? next + 1 : next);
    err_must_stay_low = 1'b1;

    // Core reset, a pulse shorter than a clk_core cycle. While idle, the first run sends three tiles and loads
    // the thresholds, and the resend starts again from the first tile, which must see cleared thresholds as
    // it did after power-up. While the egress holds a beat, that beat must not come back after the pulse.
    if (bank_wait) ready_mode = ReadyLow;
    queue_tiles(tile, after, 0, 1'b0, 1'b0);
    release_reset();
    if (bank_wait) hold_for_banks();
    else wait_idle();
    core_reset_resend(bank_wait ? -1 : tile, next, 1'b1);
    ready_mode = ReadyRandom;
    wait_idle();

    // Fabric reset
    if (bank_wait) begin
      ready_mode = ReadyLow;
      queue_tiles(next, next, config_next, 1'b0, 1'b0);
      hold_for_banks();
    end
    start_fabric_reset(-1.0);
    wait (!fabric_edge_due);
    queue_resend(after, after, bank_wait ? 0 : config_next);
    release_reset();
    ready_mode = ReadyRandom;
    wait_idle();
  endtask

  // Hold m_lat_ready low until both parameter banks have filled
  task automatic hold_for_banks();
    int start;
    start = core_cycle;
    first_valid_cycle = -1;
    watchdog_paused = 1'b1;
    while (first_valid_cycle < 0 && core_cycle - start < 10 * WatchdogCycles) @(posedge clk_core);
    if (first_valid_cycle < 0) begin
      fail("no beat presented while m_lat_ready was held low");
      $finish;
    end
    repeat (BankWaitCycles) @(posedge clk_core);
    watchdog_paused = 1'b0;
    $display("m_lat_ready held low for %0d cycles after the first beat", core_cycle - first_valid_cycle);
  endtask

  // Sequence
  initial begin
    string default_case;

    // Assert both resets before the first clock edge, so that their asynchronous paths act from any start
    #(0.05);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    quiet_after_core_reset = 1'b1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    case (test_name)
      "workload": default_case = "workload";
      "config": default_case = "config_geometry";
      "escapes": default_case = "escapes";
      "smallest": default_case = "smallest";
      "stalls": default_case = "config_geometry";
      "malformed": default_case = "malformed";
      "fabric_reset": default_case = "reset_sweep";
      "core_reset_packet": default_case = "reset_base";
      "core_reset_boundary": default_case = "reset_base";
      "idle_reset": default_case = "smallest";
      "bank_reset": default_case = "config_geometry";
      "reset_skew": default_case = "reset_sweep";
      default: default_case = "";
    endcase
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case;
    ready_random = 32'h9E37_79B9 ^ (seed * 32'd7919);
    gap_random = 32'h85EB_CA6B ^ (seed * 32'd104729);
    if (ready_random == 0) ready_random = 1;
    if (gap_random == 0) gap_random = 1;
    $display("test %s, case %s, seed %0d, clk_core %0.4f ns, clk_fab %0.4f ns",
             test_name, case_name, seed, core_period, FabricPeriod);
    if (case_name == "") begin
      fail({"unknown test ", test_name});
      $finish;
    end
    load_case();

    // Hold both resets; each run releases them once its stream is queued
    core_reset_time = 0.0;
    repeat (10) @(posedge clk_core);
    checks_enabled = 1'b1;

    case (test_name)
      "workload", "config", "escapes", "smallest", "malformed": begin
        ready_mode = ReadyHigh;
        run_stream();
      end
      "stalls": begin
        ready_mode = ReadyRandom;
        gap_mode = 1;
        plan_starvation();
        run_stream();
        if (starve_count == 0) fail("the input was never held until the decoder ran dry");
      end
      "fabric_reset": begin
        ready_mode = ReadyRandom;
        gap_mode = 1;
        expected_err = 0;
        run_fabric_reset();
        run_fabric_sweep();
      end
      "core_reset_packet": begin
        expected_err = 0;
        run_core_reset(1'b0);
      end
      "core_reset_boundary": begin
        expected_err = 0;
        run_core_reset(1'b1);
      end
      "idle_reset": begin
        expected_err = 0;
        run_idle_reset(1'b0);
      end
      "bank_reset": begin
        expected_err = 0;
        run_idle_reset(1'b1);
      end
      "reset_skew": begin
        expected_err = 0;
        run_reset_skew();
      end
      default: fail({"unknown test ", test_name});
    endcase

    // Final checks
    if (sample_valid) fail("m_lat_valid high at the end of the run");
    if (int'(sample_err) != expected_err) fail($sformatf("stat_err %0d at the end, expected %0d", sample_err, expected_err));
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d beats sent, %0d beats checked in %0d tiles, %0d clk_core cycles", sent_total, received_total,
             tiles_done, core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
