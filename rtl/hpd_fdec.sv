// Factorized hyper-latent decoder

module hpd_fdec (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  output logic         idle,
  output logic         clk_en,
  output logic         err,
  input  logic         scan_en,

  // configuration bus
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_target,
  input  logic [9:0]   cfg_addr,
  input  logic [3:0]   cfg_beat,
  input  logic [63:0]  cfg_data,

  // hyper-latent payload from the parser
  input  logic         hyp_valid,
  output logic         hyp_ready,
  input  logic [63:0]  hyp_data,
  input  logic [2:0]   hyp_words,
  input  logic         hyp_first,
  input  logic         hyp_end,
  input  logic [2:0]   hyp_geom_hz,
  input  logic [3:0]   hyp_geom_wz,

  // decoded tiles toward the hyper-synthesis
  output logic         zt_tile_valid,
  output logic         zt_tile_valid_next,
  output logic         zt_tile_half,
  output logic [2:0]   zt_tile_hz,
  output logic [3:0]   zt_tile_wz,
  input  logic         zt_tile_take,
  input  logic         zt_release,
  input  logic         zt_release_half,
  input  logic         zt_rd_en,
  input  logic [5:0]   zt_rd_addr,
  output logic [255:0] zt_rd_data
);

  localparam logic [2:0]  TARGET_HYPER_CDF = 3'd3;
  localparam logic [31:0] STATE_INIT       = 32'h0001_0000;

  typedef enum logic [3:0] {
    IDLE,
    INIT_LOW,
    INIT_HIGH,
    SLOT,
    SELECT,
    MULTIPLY,
    UPDATE,
    RENORM,
    FINISH,
    DISCARD
  } state_t;

  // Input buffer of two packets
  localparam int ENTRIES = 16;

  typedef struct packed {
    logic [4:0]  geom;
    logic        last;
    logic        first;
    logic [2:0]  words;
    logic [63:0] data;
  } beat_t;

  beat_t [ENTRIES-1:0] buffer_beat;
  beat_t               push_beat;
  logic [15:0] buffer_head;
  logic [3:0]  buffer_tail;
  logic [4:0]  buffer_count;
  logic [1:0]  word_index;
  logic        buffer_push;
  logic        buffer_pop;

  assign hyp_ready   = buffer_count != 5'd16;
  assign buffer_push = hyp_valid & hyp_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      buffer_tail <= '0;
    end else if (buffer_push) begin
      buffer_tail <= buffer_tail + 4'd1;
    end
  end

  // Keep the geometry as Hz - 1 and Wz - 1, since the parser sends only legal values
  assign push_beat.geom  = {hyp_geom_hz[1:0] - 2'd1, hyp_geom_wz[2:0] - 3'd1};
  assign push_beat.last  = hyp_end;
  assign push_beat.first = hyp_first;
  assign push_beat.words = hyp_words;
  assign push_beat.data  = hyp_data;

  // Clock each entry through its own gate, so that its flops need no hold mux. The gate
  // latches entry_load while the clock is low, so the entry takes the beat pushed in that cycle.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic  entry_load;
    logic  entry_clk;
    beat_t entry;

    assign entry_load = buffer_push & (buffer_tail == i);

    hpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // Store beats without reset
    always_ff @(posedge entry_clk) begin
      entry <= push_beat;
    end

    assign buffer_beat[i] = entry;
  end

  // Word tokens; a beat without words still passes its first and end flags
  logic        token_valid;
  logic        token_has_word;
  logic [15:0] token_word;
  logic        token_start;
  logic        token_mark;
  logic [6:0]  token_geom;
  logic        token_take;
  logic        token_load;

  logic [63:0] head_data;
  logic [4:0]  head_geom;
  logic [2:0]  head_words;
  logic        head_empty;
  logic        head_final_word;

  // Read the head entry through an AND-OR of the one-hot pointer, cheaper than a mux tree
  logic head_first;
  logic head_end;

  beat_t head_beat;

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (buffer_head[i]) begin
        head_beat = head_beat | buffer_beat[i];
      end
    end
  end

  assign head_data  = head_beat.data;
  assign head_geom  = head_beat.geom;
  assign head_words = head_beat.words;
  assign head_first = head_beat.first;
  assign head_end   = head_beat.last;

  assign head_empty      = head_words == 3'd0;
  assign head_final_word = ({1'b0, word_index} == head_words - 3'd1) | (word_index == 2'd3);
  assign token_load      = (~token_valid | token_take) & (buffer_count != 5'd0);
  assign buffer_pop      = token_load & (head_empty | head_final_word);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      buffer_head    <= 16'd1;
      buffer_count   <= '0;
      word_index     <= '0;
      token_valid    <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {4'd0, buffer_push} - {4'd0, buffer_pop};
      if (buffer_pop) begin
        buffer_head <= {buffer_head[14:0], buffer_head[15]};
      end
      if (token_load) begin
        token_valid <= 1'b1;
        word_index  <= (head_empty | head_final_word) ? 2'd0 : word_index + 2'd1;
      end else if (token_take) begin
        token_valid <= 1'b0;
      end
    end
  end

  // Token fields, qualified by token_valid
  always_ff @(posedge clk) begin
    if (token_load) begin
      token_has_word <= ~head_empty;
      token_word     <= head_data[16*word_index +: 16];
      token_start    <= head_first & (word_index == 2'd0);
      token_mark     <= head_end & (head_empty | head_final_word);
      token_geom     <= {{1'b0, head_geom[4:3]} + 3'd1, {1'b0, head_geom[2:0]} + 4'd1};
    end
  end

  // Tile halves of the hyper-latent tile memory
  logic [1:0] half_busy;
  logic [1:0] half_ready;
  logic [6:0] half_geom [2];
  logic       fill_half;
  logic       show_half;
  logic       tile_begin;
  logic       tile_done;

  assign zt_tile_valid = half_ready[show_half];
  assign zt_tile_half  = show_half;
  assign zt_tile_hz    = half_geom[show_half][6:4];
  assign zt_tile_wz    = half_geom[show_half][3:0];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      half_busy  <= '0;
      half_ready <= '0;
      half_geom  <= '{default: '0};
      fill_half  <= 1'b0;
      show_half  <= 1'b0;
    end else begin
      if (tile_begin) begin
        half_busy[fill_half] <= 1'b1;
        half_geom[fill_half] <= token_geom;
      end
      if (tile_done) begin
        half_ready[fill_half] <= 1'b1;
        fill_half             <= ~fill_half;
      end
      if (zt_tile_take) begin
        half_ready[show_half] <= 1'b0;
        show_half             <= ~show_half;
      end
      if (zt_release) begin
        half_busy[zt_release_half] <= 1'b0;
      end
    end
  end

  // The value zt_tile_valid takes at the next edge, for the receiver's registered clock enable
  logic [1:0] half_ready_next;
  logic       show_half_next;

  always_comb begin
    half_ready_next = half_ready;
    show_half_next  = show_half;
    if (tile_done) begin
      half_ready_next[fill_half] = 1'b1;
    end
    if (zt_tile_take) begin
      half_ready_next[show_half] = 1'b0;
      show_half_next             = ~show_half;
    end
    if (rst || flush) begin
      half_ready_next = '0;
      show_half_next  = 1'b0;
    end
  end

  assign zt_tile_valid_next = half_ready_next[show_half_next];

  // CDF fetch, two words per channel
  logic [191:0] cdf_low;
  logic [191:0] cdf_high;
  logic         cdf_ready;
  logic [4:0]   fetch_channel;
  logic [1:0]   fetch_step;
  logic         fetch_start;
  logic         fetch_read;
  logic [5:0]   fetch_addr;
  logic         capture_low;
  logic         capture_high;
  logic [255:0] hcdf_rdata;

  assign fetch_read = (fetch_step == 2'd1) | (fetch_step == 2'd2);
  assign fetch_addr = {fetch_channel, fetch_step == 2'd2};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fetch_step   <= '0;
      capture_low  <= 1'b0;
      capture_high <= 1'b0;
      cdf_ready    <= 1'b0;
    end else begin
      capture_low  <= fetch_step == 2'd1;
      capture_high <= fetch_step == 2'd2;
      if (fetch_start) begin
        fetch_step <= 2'd1;
        cdf_ready  <= 1'b0;
      end else if (fetch_step == 2'd1) begin
        fetch_step <= 2'd2;
      end else if (fetch_step == 2'd2) begin
        fetch_step <= 2'd0;
      end
      if (capture_high) begin
        cdf_ready <= 1'b1;
      end
    end
  end

  // Keep the used 12 bits of each entry
  logic [191:0] hcdf_entries;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      hcdf_entries[12*k +: 12] = hcdf_rdata[16*k +: 12];
    end
  end

  // Gate the low word's clock instead of holding its 192 flops through a mux
  logic cdf_low_clk;

  hpd_clock_gate u_cdf_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (scan_en),
    .gclk        (cdf_low_clk)
  );

  always_ff @(posedge cdf_low_clk) begin
    cdf_low <= hcdf_entries;
  end

  // Register the high word on every edge with no enable. The macro output holds between
  // reads, and the next channel's low word is read in SELECT, so this copy stays valid
  // through SLOT and SELECT of the symbol.
  always_ff @(posedge clk) begin
    cdf_high <= hcdf_entries;
  end

  // CDF entries of the current channel
  logic [11:0] cdf_entry [32];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      cdf_entry[k]      = cdf_low[12*k +: 12];
      cdf_entry[k + 16] = cdf_high[12*k +: 12];
    end
  end

  // Decoder state
  state_t       state;
  logic [31:0]  x;
  logic         renorm;
  logic [4:0]   channel;
  logic [4:0]   position;
  logic [4:0]   position_last;
  logic         stream_over;
  logic [31:1]  below;
  logic [4:0]   symbol;
  logic [11:0]  offset;
  logic [11:0]  frequency;
  logic [31:0]  product_save;
  logic [31:0]  product_carry;
  logic [191:0] collect;
  logic         write_pending;
  logic [5:0]   write_addr;
  logic         write_go;
  logic         error_event;

  // Word supply; past the end mark a read gives zero and an error
  logic        word_wanted;
  logic        word_ok;
  logic [15:0] word_value;
  logic        word_past;
  logic        word_take;

  always_comb begin
    word_ok    = 1'b0;
    word_value = '0;
    word_past  = 1'b0;
    word_take  = 1'b0;
    if (word_wanted) begin
      if (stream_over) begin
        word_ok   = 1'b1;
        word_past = 1'b1;
      end else if (token_valid) begin
        word_ok = 1'b1;
        if (token_start) begin
          word_past = 1'b1;
        end else begin
          word_take  = 1'b1;
          word_value = token_has_word ? token_word : 16'd0;
          word_past  = ~token_has_word;
        end
      end
    end
  end

  // Compare the slot against the CDF and register the results. The renormalization word
  // of the previous symbol is shifted in during this cycle, so its low bits are the slot.
  logic [11:0] slot;

  assign slot = renorm ? word_value[11:0] : x[11:0];

  always_ff @(posedge clk) begin
    for (int k = 1; k < 32; k++) begin
      below[k] <= cdf_entry[k] <= slot;
    end
  end

  // Pick the symbol's entry at the edge of the thermometer, which is one-hot for a
  // strictly increasing row
  logic [32:0] thermometer;
  logic [12:0] cdf_bound [33];
  logic [4:0]  edge_symbol;
  logic [11:0] edge_start;
  logic [12:0] edge_next;

  assign thermometer = {1'b0, below, 1'b1};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      cdf_bound[k] = {1'b0, cdf_entry[k]};
    end
    cdf_bound[32] = 13'd4096;
  end

  always_comb begin
    edge_symbol = '0;
    edge_start  = '0;
    edge_next   = '0;
    for (int k = 0; k < 32; k++) begin
      if (thermometer[k] && !thermometer[k + 1]) begin
        edge_symbol = edge_symbol | 5'(k);
        edge_start  = edge_start | cdf_entry[k];
        edge_next   = edge_next | cdf_bound[k + 1];
      end
    end
  end

  // Next state, carry-save until the update. The frequency and the offset keep 12 bits, since
  // a strictly increasing row bounds the frequency by 4,065 and the slot never lies below the start.
  logic [31:0] save_next;
  logic [31:0] carry_next;
  logic [31:0] x_step;

  hpd_rans_product u_product (
    .frequency (frequency),
    .high      (x[31:12]),
    .offset    (offset),
    .save      (save_next),
    .carry     (carry_next)
  );

  assign x_step = product_save + product_carry;

  logic [6:0] tile_positions;
  assign tile_positions = {4'd0, token_geom[6:4]} * {3'd0, token_geom[3:0]};

  logic slot_go;
  logic renorm_go;
  logic update_go;
  logic write_block;
  logic symbol_last;

  assign symbol_last = (channel == 5'd31) & (position == position_last);
  assign write_block = (channel == 5'd0) & write_pending;
  assign slot_go     = (state == SLOT) & cdf_ready & (~renorm | word_ok);
  assign renorm_go   = (state == RENORM) & (~renorm | word_ok);
  assign update_go   = (state == UPDATE) & ~write_block;

  // Sequence the tile
  state_t state_next;
  logic   stream_over_next;

  always_comb begin
    state_next       = state;
    word_wanted      = 1'b0;
    fetch_start      = 1'b0;
    tile_begin       = 1'b0;
    tile_done        = 1'b0;
    stream_over_next = stream_over;
    error_event      = 1'b0;

    unique case (state)
      IDLE: begin
        if (token_valid) begin
          if (!token_start) begin
            // Drop words that belong to no tile
            error_event = 1'b1;
          end else if (!half_busy[fill_half]) begin
            tile_begin       = 1'b1;
            fetch_start      = 1'b1;
            stream_over_next = token_mark;
            state_next       = token_has_word ? INIT_HIGH : INIT_LOW;
          end
        end
      end

      INIT_LOW: begin
        word_wanted = 1'b1;
        if (word_ok) begin
          error_event = word_past;
          state_next  = INIT_HIGH;
        end
      end

      INIT_HIGH: begin
        word_wanted = 1'b1;
        if (word_ok) begin
          error_event = word_past;
          state_next  = SLOT;
        end
      end

      SLOT: begin
        // Take the previous symbol's word and fetch the next channel's CDF
        word_wanted = renorm & cdf_ready;
        if (slot_go) begin
          error_event = renorm & word_past;
          fetch_start = 1'b1;
          state_next  = SELECT;
        end
      end

      SELECT: begin
        state_next = MULTIPLY;
      end

      MULTIPLY: begin
        state_next = UPDATE;
      end

      UPDATE: begin
        // Hold the first channel of a position until the last position is written
        if (update_go) begin
          state_next = symbol_last ? RENORM : SLOT;
        end
      end

      RENORM: begin
        word_wanted = renorm;
        if (renorm_go) begin
          error_event = renorm & word_past;
          state_next  = FINISH;
        end
      end

      FINISH: begin
        if (!write_pending) begin
          error_event = x != STATE_INIT;
          tile_done   = 1'b1;
          state_next  = DISCARD;
        end
      end

      DISCARD: begin
        // Drop the unread words of the tile up to its end mark
        if (stream_over) begin
          state_next = IDLE;
        end else if (token_valid) begin
          if (token_start) begin
            stream_over_next = 1'b1;
          end else begin
            stream_over_next = token_mark;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (word_take && token_mark) begin
      stream_over_next = 1'b1;
    end
    if (word_ok && word_past) begin
      stream_over_next = 1'b1;
    end
  end

  // Take tokens for a word, a tile start or a discard
  logic discard_take;
  logic idle_take;

  assign discard_take = (state == DISCARD) & ~stream_over & token_valid & ~token_start;
  assign idle_take    = (state == IDLE) & token_valid & (~token_start | ~half_busy[fill_half]);
  assign token_take   = word_take | idle_take | discard_take;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state         <= IDLE;
      renorm        <= 1'b0;
      channel       <= '0;
      position      <= '0;
      position_last <= '0;
      stream_over   <= 1'b0;
      fetch_channel <= '0;
    end else begin
      state       <= state_next;
      stream_over <= stream_over_next;
      unique case (state)
        IDLE: begin
          if (tile_begin) begin
            renorm        <= 1'b0;
            channel       <= '0;
            position      <= '0;
            position_last <= tile_positions[4:0] - 5'd1;
            fetch_channel <= '0;
          end
        end
        SLOT: begin
          fetch_channel <= channel + 5'd1;
        end
        UPDATE: begin
          if (update_go) begin
            renorm  <= x_step[31:16] == 16'd0;
            channel <= channel + 5'd1;
            if (channel == 5'd31) begin
              position <= position + 5'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Arithmetic of the step
  always_ff @(posedge clk) begin
    unique case (state)
      IDLE: begin
        if (tile_begin) begin
          x <= {16'd0, token_word};
        end
      end
      INIT_LOW: begin
        if (word_ok) begin
          x[15:0] <= word_value;
        end
      end
      INIT_HIGH: begin
        if (word_ok) begin
          x[31:16] <= word_value;
        end
      end
      SLOT: begin
        if (slot_go && renorm) begin
          x <= {x[15:0], word_value};
        end
      end
      SELECT: begin
        symbol    <= edge_symbol;
        offset    <= x[11:0] - edge_start;
        frequency <= edge_next[11:0] - edge_start;
      end
      MULTIPLY: begin
        product_save  <= save_next;
        product_carry <= carry_next;
      end
      UPDATE: begin
        if (update_go) begin
          x <= x_step;
        end
      end
      RENORM: begin
        if (renorm_go && renorm) begin
          x <= {x[15:0], word_value};
        end
      end
      default: begin
      end
    endcase
  end

  // Collect a position's 32 channels, or a configuration word
  logic         cfg_hit;
  logic         cfg_write;
  logic [5:0]   cfg_write_addr;
  logic [255:0] hcdf_wdata;
  logic [255:0] ztile_wdata;

  // Register the configuration bus at the unit's edge before decoding it
  logic        bus_valid;
  logic [2:0]  bus_target;
  logic [5:0]  bus_addr;
  logic [1:0]  bus_beat;
  logic [47:0] bus_entries;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
    end
  end

  // Pass the fields on every edge; bus_valid qualifies them
  always_ff @(posedge clk) begin
    bus_target  <= cfg_target;
    bus_addr    <= cfg_addr[5:0];
    bus_beat    <= cfg_beat[1:0];
    bus_entries <= {cfg_data[59:48], cfg_data[43:32], cfg_data[27:16], cfg_data[11:0]};
  end

  assign cfg_hit = bus_valid & (bus_target == TARGET_HYPER_CDF);

  // Shift in whole beats or symbols; beats arrive in order, so beat 3 ends with beat 0 at the bottom
  logic collect_shift;
  logic collect_clk;

  assign collect_shift = cfg_hit | update_go;

  hpd_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect_shift),
    .test_enable (scan_en),
    .gclk        (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (cfg_hit) begin
      collect <= {bus_entries, collect[191:48]};
    end else begin
      collect <= {~symbol[4], symbol[3:0], collect[191:5]};
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_hit) begin
      cfg_write_addr <= bus_addr;
    end
  end

  // Expand to the memory layouts; CDF bits 15:12 are written as zero and never read
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      hcdf_wdata[16*k +: 16] = {4'd0, collect[12*k +: 12]};
    end
    for (int c = 0; c < 32; c++) begin
      ztile_wdata[8*c +: 8] = {{4{collect[32 + 5*c + 4]}}, collect[32 + 5*c +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pending <= 1'b0;
      write_addr    <= '0;
      cfg_write     <= 1'b0;
    end else begin
      cfg_write <= cfg_hit & (bus_beat == 2'd3);
      if (update_go && channel == 5'd31) begin
        write_pending <= 1'b1;
        write_addr    <= {fill_half, position};
      end else if (write_go) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Hyper CDF memory
  hpd_ram_64x256 u_hcdf_ram (
    .clk   (clk),
    .ce    (fetch_read | cfg_write),
    .we    (cfg_write),
    .addr  (cfg_write ? cfg_write_addr : fetch_addr),
    .wdata (hcdf_wdata),
    .rdata (hcdf_rdata)
  );

  // Hyper-latent tile memory; reads of the hyper-synthesis win
  logic [255:0] ztile_rdata;
  logic         read_pending;

  assign write_go = write_pending & ~zt_rd_en;

  hpd_ram_64x256 u_ztile_ram (
    .clk   (clk),
    .ce    (zt_rd_en | write_go),
    .we    (write_go),
    .addr  (zt_rd_en ? zt_rd_addr : write_addr),
    .wdata (ztile_wdata),
    .rdata (ztile_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= zt_rd_en;
    end
  end

  // Register the macro output on every edge; the word is valid two cycles after zt_rd_en
  always_ff @(posedge clk) begin
    zt_rd_data <= ztile_rdata;
  end

  // Error pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      err <= 1'b0;
    end else begin
      err <= error_event;
    end
  end

  assign idle   = (state == IDLE) & (buffer_count == 5'd0) & ~token_valid & (half_busy == 2'd0)
                & ~write_pending & ~bus_valid & ~cfg_write & (fetch_step == 2'd0) & ~capture_low
                & ~capture_high;
  assign clk_en = ~idle | hyp_valid | cfg_valid | zt_rd_en | read_pending | zt_tile_take | zt_release
                | flush | err;

endmodule
