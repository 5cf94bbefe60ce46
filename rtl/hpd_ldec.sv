// Latent rANS decoder and egress

module hpd_ldec (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,
  output logic         idle,
  output logic         clk_en,
  output logic         wake,
  output logic         err,

  // latent word stream from the parser
  input  logic         lat_valid,
  output logic         lat_ready,
  input  logic [63:0]  lat_data,
  input  logic [2:0]   lat_words,
  input  logic         lat_end,

  // initial states of the next tile, with that tile's geometry
  input  logic         init_valid,
  output logic         init_ready,
  input  logic [127:0] init_states,
  input  logic [2:0]   init_geom_hz,
  input  logic [3:0]   init_geom_wz,

  // CDF row from the scale quantizer
  input  logic         row_valid,
  input  logic [767:0] row_cdf,
  input  logic [7:0]   row_mean,
  input  logic [2:0]   row_lane,
  input  logic         row_first,
  input  logic         row_final,
  input  logic         row_next_valid,
  input  logic         row_next_first,
  input  logic [1:0]   row_next_state,
  output logic         row_take,
  output logic         row_fill,

  // egress on the ungated clock
  output logic         m_lat_valid,
  output logic [63:0]  m_lat_data,
  output logic         m_lat_last,
  input  logic         m_lat_ready,
  output logic         lat_tile_done
);

  // holding register and states
  logic         hold_valid;
  logic [127:0] hold_states;
  logic [5:0]   hold_banks;
  logic [5:0]   tile_banks;
  logic [31:0]  state [4];
  logic         loop_load;
  logic         loop_clk;
  logic [31:0]  loop_next;
  logic [31:0]  loop_x;

  // loop control
  logic         take;
  logic         fill_ok;
  logic         stream_ready;
  logic         lat_ready_next;
  logic         stream_empty;
  logic         stream_draining;
  logic         egress_full;
  logic         egress_full_next;
  logic         egress_idle;
  logic         loop_active;

  // S1 compare and group pick
  logic [64:0]  row_below;
  logic [7:0]   group_select;
  logic [95:0]  group_entries;
  logic [12:0]  group_end;
  logic [7:1]   group_below;
  logic [2:0]   group_index;

  // S2 inputs
  logic         s2_clk;
  logic         s2_valid;
  logic [95:0]  s2_entries;
  logic [12:0]  s2_group_end;
  logic [7:1]   s2_below;
  logic [2:0]   s2_group;
  logic [31:0]  s2_x;
  logic [7:0]   s2_mean;
  logic [2:0]   s2_lane;
  logic         s2_first;
  logic         s2_final;
  logic [7:0]   s2_select;
  logic [11:0]  s2_start;
  logic [12:0]  s2_end;
  logic [5:0]   s2_symbol;
  logic [6:0]   s2_rounded_mean;

  // S3 inputs
  logic         s3_valid;
  logic [11:0]  s3_frequency;
  logic [19:0]  s3_high;
  logic [11:0]  s3_offset;
  logic [5:0]   s3_symbol;
  logic         s3_escape;
  logic [6:0]   s3_rounded_mean;
  logic [2:0]   s3_lane;
  logic         s3_first;
  logic         s3_final;
  logic [31:0]  product_save;
  logic [31:0]  product_carry;
  logic [16:0]  product_low;

  // S4 inputs
  logic         s4_valid;
  logic [5:0]   s4_symbol;
  logic         s4_escape;
  logic [6:0]   s4_rounded_mean;
  logic [2:0]   s4_lane;
  logic         s4_first;
  logic         s4_final;
  logic [15:0]  s4_save;
  logic [15:0]  s4_carry;
  logic [15:0]  s4_low;
  logic         s4_low_carry;
  logic [31:0]  s4_sum;
  logic [15:1]  s4_upper_zero;
  logic         s4_upper_one;
  logic         s4_final_state;
  logic         s4_renormalize;
  logic [1:0]   s4_words;
  logic [15:0]  s4_word_first;
  logic [15:0]  s4_word_second;
  logic         s4_overrun;
  logic [31:0]  s4_x;
  logic [15:0]  s4_residual;
  logic         s4_step;

  // mean add and packing
  logic         add_valid;
  logic [15:0]  add_residual;
  logic [6:0]   add_rounded_mean;
  logic [2:0]   add_lane;
  logic         add_first;
  logic         add_last;
  logic [16:0]  add_sum;
  logic         add_saturate;
  logic [7:0]   add_latent;
  logic         pack_valid;
  logic         pack_beat;
  logic [7:0]   pack_latent;
  logic [2:0]   pack_lane;
  logic         pack_first;
  logic         pack_last;
  logic [7:0]   pack_byte [7];
  logic         pack_open;
  logic         pack_beat_first;
  logic         push;
  logic         error_seen;

  // Freeze the loop when a beat meets a full egress queue or a step may lack words
  assign take     = !(pack_beat && egress_full) && !(s4_valid && !stream_ready);
  assign fill_ok  = !(row_next_valid && row_next_first && !hold_valid);
  assign row_take = take;
  assign row_fill = take && fill_ok;
  assign s4_step  = take && s4_valid;

  // Hold the next tile's initial states
  assign init_ready = !hold_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hold_valid <= 1'b0;
    end else if (init_valid && !hold_valid) begin
      hold_valid <= 1'b1;
    end else if (row_fill && row_next_valid && row_next_first && row_next_state == 2'd3) begin
      hold_valid <= 1'b0;
    end
    if (init_valid && !hold_valid) begin
      hold_states <= init_states;
      hold_banks  <= 6'(init_geom_hz * init_geom_wz);
    end
    if (row_fill && row_next_valid && row_next_first && row_next_state == 2'd0) begin
      tile_banks <= hold_banks;
    end
  end

  // Load the state for S1
  // A tile's first step takes the held state, later steps the state just left by S4.
  always_comb begin
    if (row_next_first) begin
      loop_next = hold_states[32 * row_next_state +: 32];
    end else if (s4_valid && s4_lane[1:0] == row_next_state) begin
      loop_next = s4_x;
    end else begin
      loop_next = state[row_next_state];
    end
  end

  always_ff @(posedge clk) begin
    if (s4_step) begin
      state[s4_lane[1:0]] <= s4_x;
    end
  end

  // Gate the S1 registers' clock instead of holding them through a mux
  assign loop_load = row_fill && row_next_valid;

  hpd_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_load),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_x <= loop_next;
  end

  // S1: compare the slot with every CDF entry, then keep the group of eight entries around it
  // Rows must be strictly increasing from zero, so the compares form a thermometer and the group
  // whose first entry is the last one at or below the slot holds the symbol.
  assign row_below[0]  = 1'b1;
  assign row_below[64] = 1'b0;

  // Give each group of eight compares its own copy of the slot
  // One slot flop cannot drive all 63 compares in time at 1.0 GHz. Synthesis merges equal flops
  // unless the flop itself carries keep.
  for (genvar g = 0; g < 8; g++) begin : g_slot
    logic [11:0] slot;

    (* keep *) always_ff @(posedge loop_clk) slot <= loop_next[11:0];

    for (genvar j = (g == 0 ? 1 : 0); j < 8; j++) begin : g_compare
      assign row_below[8 * g + j] = row_cdf[12 * (8 * g + j) +: 12] <= slot;
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_select[g] = row_below[8 * g] && !row_below[8 * g + 8];
    end
    group_entries = '0;
    group_end     = '0;
    group_below   = '0;
    group_index   = '0;
    for (int g = 0; g < 8; g++) begin
      group_entries = group_entries | ({96{group_select[g]}} & row_cdf[96 * g +: 96]);
      group_below   = group_below | ({7{group_select[g]}} & row_below[8 * g + 1 +: 7]);
      group_index   = group_index | ({3{group_select[g]}} & 3'(g));
      if (g < 7) begin
        group_end = group_end | ({13{group_select[g]}} & {1'b0, row_cdf[96 * g + 96 +: 12]});
      end else begin
        group_end = group_end | ({13{group_select[g]}} & 13'd4096);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid <= 1'b0;
    end else if (take) begin
      s2_valid <= row_valid;
    end
  end

  // Gate the S2 registers' clock with take, so that the group pick ends at the flops
  hpd_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_entries   <= group_entries;
    s2_group_end <= group_end;
    s2_below     <= group_below;
    s2_group     <= group_index;
    s2_x         <= loop_x;
    s2_mean      <= row_mean;
    s2_lane      <= row_lane;
    s2_first     <= row_first;
    s2_final     <= row_final;
  end

  // S2: pick the entry where the thermometer ends inside the group
  always_comb begin
    s2_select = {s2_below, 1'b1} & ~{1'b0, s2_below};
    s2_start  = '0;
    s2_end    = '0;
    s2_symbol = {s2_group, 3'd0};
    for (int j = 0; j < 8; j++) begin
      s2_start  = s2_start | (s2_select[j] ? s2_entries[12 * j +: 12] : 12'd0);
      s2_symbol = s2_symbol | (s2_select[j] ? 6'(j) : 6'd0);
      if (j < 7) begin
        s2_end = s2_end | (s2_select[j] ? {1'b0, s2_entries[12 * (j + 1) +: 12]} : 13'd0);
      end else begin
        s2_end = s2_end | (s2_select[j] ? s2_group_end : 13'd0);
      end
    end
    s2_rounded_mean = 7'(($signed({s2_mean[7], s2_mean}) + 9'sd2) >>> 2);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s3_valid <= 1'b0;
    end else if (take) begin
      s3_valid <= s2_valid;
    end
    if (take && s2_valid) begin
      s3_frequency    <= 12'(s2_end - {1'b0, s2_start});
      s3_high         <= s2_x[31:12];
      s3_offset       <= s2_x[11:0] - s2_start;
      s3_symbol       <= s2_symbol;
      s3_escape       <= s2_symbol == 6'd63;
      s3_rounded_mean <= s2_rounded_mean;
      s3_lane         <= s2_lane;
      s3_first        <= s2_first;
      s3_final        <= s2_final;
    end
  end

  // S3: multiply the frequency by the state's upper bits and add the slot offset
  // Only the lower half of the final add is done here. The upper half leaves S3 in carry-save
  // form, because the whole add does not fit in the cycle after the reduction tree.
  hpd_rans_product u_product (
    .frequency (s3_frequency),
    .high      (s3_high),
    .offset    (s3_offset),
    .save      (product_save),
    .carry     (product_carry)
  );

  assign product_low = {1'b0, product_save[15:0]} + {1'b0, product_carry[15:0]};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s4_valid <= 1'b0;
    end else if (take) begin
      s4_valid <= s3_valid;
    end
    if (take && s3_valid) begin
      s4_save         <= product_save[31:16];
      s4_carry        <= product_carry[31:16];
      s4_low          <= product_low[15:0];
      s4_low_carry    <= product_low[16];
      s4_symbol       <= s3_symbol;
      s4_escape       <= s3_escape;
      s4_rounded_mean <= s3_rounded_mean;
      s4_lane         <= s3_lane;
      s4_first        <= s3_first;
      s4_final        <= s3_final;
    end
  end

  // S4: finish the upper half of the product, renormalize with one word, take the escape word
  // The upper half is tested for zero on its carry-save pair, so the test does not wait for the add.
  always_comb begin
    s4_sum = {s4_save + s4_carry + 16'(s4_low_carry), s4_low};
    for (int i = 1; i < 16; i++) begin
      s4_upper_zero[i] = (s4_save[i] ^ s4_carry[i]) == (s4_save[i - 1] | s4_carry[i - 1]);
    end
    s4_renormalize = &s4_upper_zero && (s4_save[0] ^ s4_carry[0]) == s4_low_carry;
    s4_upper_one   = s4_low_carry ? &s4_upper_zero && !(s4_save[0] ^ s4_carry[0]) :
                                    &s4_upper_zero[15:2] && !(s4_save[1] ^ s4_carry[1]) &&
                                    (s4_save[0] ^ s4_carry[0]);
    s4_words       = {1'b0, s4_renormalize} + {1'b0, s4_escape};
    s4_x           = s4_renormalize ? {s4_sum[15:0], s4_word_first} : s4_sum;
    if (s4_escape) begin
      s4_residual = s4_renormalize ? s4_word_second : s4_word_first;
    end else begin
      s4_residual = 16'({10'd0, s4_symbol} - 16'd31);
    end
  end

  // Check the final state without waiting for the add and the word select
  assign s4_final_state = s4_renormalize ? s4_low == 16'd1 && s4_word_first == 16'd0 :
                                           s4_low == 16'd0 && s4_upper_one;

  hpd_ldec_stream u_stream (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .empty          (stream_empty),
    .lat_valid      (lat_valid),
    .lat_ready      (lat_ready),
    .lat_ready_next (lat_ready_next),
    .lat_data       (lat_data),
    .lat_words      (lat_words),
    .lat_end        (lat_end),
    .step_ready     (stream_ready),
    .step           (s4_step),
    .step_words     (s4_words),
    .step_tile_end  (s4_final && s4_lane == 3'd7),
    .word_first     (s4_word_first),
    .word_second    (s4_word_second),
    .overrun        (s4_overrun),
    .draining       (stream_draining)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      add_valid <= 1'b0;
    end else if (take) begin
      add_valid <= s4_valid;
    end
    if (s4_step) begin
      add_residual     <= s4_residual;
      add_rounded_mean <= s4_rounded_mean;
      add_lane         <= s4_lane;
      add_first        <= s4_first;
      add_last         <= s4_final && s4_lane == 3'd7;
    end
  end

  // Add the rounded mean and saturate to INT8
  always_comb begin
    add_sum      = {add_residual[15], add_residual} + {{10{add_rounded_mean[6]}}, add_rounded_mean};
    add_saturate = $signed(add_sum) > 17'sd127 || $signed(add_sum) < -17'sd128;
    if (add_saturate) begin
      add_latent = add_sum[16] ? 8'h80 : 8'h7f;
    end else begin
      add_latent = add_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pack_valid <= 1'b0;
      pack_beat  <= 1'b0;
    end else if (take) begin
      pack_valid <= add_valid;
      pack_beat  <= add_valid && add_lane == 3'd7;
    end
    if (take && add_valid) begin
      pack_latent <= add_latent;
      pack_lane   <= add_lane;
      pack_first  <= add_first;
      pack_last   <= add_last;
    end
  end

  // Pack eight latents a beat
  assign push = take && pack_beat;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pack_open <= 1'b0;
    end else if (take && pack_valid) begin
      pack_open <= pack_lane != 3'd7;
    end
    if (take && pack_valid && pack_lane != 3'd7) begin
      pack_byte[pack_lane] <= pack_latent;
    end
    if (take && pack_valid && pack_lane == 3'd0) begin
      pack_beat_first <= pack_first;
    end
  end

  hpd_ldec_egress u_egress (
    .clk         (clk_free),
    .rst         (rst),
    .flush       (flush),
    .idle        (egress_idle),
    .push        (push),
    .push_data   ({pack_latent, pack_byte[6], pack_byte[5], pack_byte[4], pack_byte[3],
                   pack_byte[2], pack_byte[1], pack_byte[0]}),
    .push_last   (pack_last),
    .push_first  (pack_beat_first),
    .tile_beats  ({tile_banks, 8'd0}),
    .full        (egress_full),
    .full_next   (egress_full_next),
    .m_lat_valid (m_lat_valid),
    .m_lat_data  (m_lat_data),
    .m_lat_last  (m_lat_last),
    .m_lat_ready (m_lat_ready),
    .tile_done   (lat_tile_done)
  );

  // Report errors a cycle late, and a flush at once
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= (s4_step && (s4_overrun || (s4_final && !s4_final_state))) ||
                    (take && add_valid && add_saturate);
    end
  end

  assign err = error_seen || flush;

  // Run the clock while anything can move
  assign loop_active = row_valid || row_next_valid || s2_valid || s3_valid || s4_valid ||
                       add_valid || pack_valid;
  assign clk_en      = rst || flush || (lat_valid && lat_ready) || (init_valid && !hold_valid) ||
                       stream_draining || error_seen || (s4_valid && !stream_ready) ||
                       (take && loop_active);
  assign idle        = !(loop_active || pack_open || hold_valid || !stream_empty) && egress_idle;

  // Terms of clk_en that may rise at the next edge without clk_en high now, for the registered clock enable:
  // the egress runs on the ungated clock, so a queue that drains may restart the loop, and the stream's ready
  // flag follows its count a cycle late
  assign wake = (egress_full & ~egress_full_next) | (lat_ready_next & ~lat_ready);

endmodule
