// Scale quantizer and latent CDF row fetch

module hpd_sq (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,
  output logic         idle,
  output logic         clk_en,
  output logic         err,

  // configuration bus
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_target,
  input  logic [9:0]   cfg_addr,
  input  logic [3:0]   cfg_beat,
  input  logic [63:0]  cfg_data,

  // parameter-map reads and bank handshake
  output logic         pm_rd_en,
  output logic         pm_rd_wake,
  output logic [7:0]   pm_rd_addr,
  input  logic [255:0] pm_rd_data,
  input  logic [1:0]   pm_bank_ready,
  input  logic [1:0]   pm_bank_is_last,
  output logic         pm_bank_release,
  output logic         pm_bank_release_id,

  // CDF row toward the latent decoder
  output logic         row_valid,
  output logic [767:0] row_cdf,
  output logic [7:0]   row_mean,
  output logic [2:0]   row_lane,
  output logic         row_first,
  output logic         row_final,
  output logic         row_next_valid,
  output logic         row_next_valid_next,
  output logic         row_next_first,
  output logic [1:0]   row_next_state,
  input  logic         row_take,
  input  logic         row_fill
);

  localparam logic [2:0] TARGET_CDF       = 3'd2;
  localparam logic [2:0] TARGET_THRESHOLD = 3'd4;

  logic [7:0]   threshold [63];
  logic [7:0]   threshold_inverted [63];
  logic         threshold_loaded;
  logic [10:0]  stage_take;
  logic         cdf_write;
  logic         threshold_write;

  // parameter-map fetch
  logic         bank;
  logic         reading;
  logic [6:0]   read_word;
  logic         read_first;
  logic         read_last;
  logic         tile_start;
  logic         fetch_valid;
  logic         fetch_end;
  logic         fetch_first;
  logic         fetch_final;
  logic         fetch_bank;
  logic         fetch_keep;

  // current parameter word, held by the parameter maps, and its last two entries
  logic         word_valid;
  logic         word_first;
  logic         word_final;
  logic         next_valid;
  logic         next_first;
  logic         next_final;
  logic [15:0]  word_tail [2];
  logic [3:0]   entry;
  logic [15:0]  entry_data;
  logic         issue;
  logic         word_done;

  // quantizer stages
  logic         stage_clk;
  logic         a_valid;
  logic [7:0]   a_scale;
  logic [7:0]   a_mean;
  logic [2:0]   a_lane;
  logic         a_first;
  logic         a_final;
  logic         b_valid;
  logic [62:0]  b_above;
  logic [7:0]   b_mean;
  logic [2:0]   b_lane;
  logic         b_first;
  logic         b_final;
  logic         c_valid;
  logic [3:0]   group_count [8];
  logic [3:0]   c_count [8];
  logic [5:0]   bin_sum;
  logic [7:0]   c_mean;
  logic [2:0]   c_lane;
  logic         c_first;
  logic         c_final;
  logic         bin_valid;
  logic [5:0]   bin;
  logic [7:0]   bin_mean;
  logic [2:0]   bin_lane;
  logic         bin_first;
  logic         bin_final;
  logic         d_valid;
  logic [7:0]   d_mean;
  logic [2:0]   d_lane;
  logic         d_first;
  logic         d_final;

  // row register, stored inverted
  logic         row_load;
  logic [767:0] row_inverted;

  // CDF macros
  logic         cdf_ce;
  logic [5:0]   cdf_addr;
  logic [767:0] cdf_wdata;
  logic [767:0] cdf_rdata;

  // Collect configuration beats in the row register until the last beat of a word
  // Configuration is applied only while every unit is idle, so the row register is free then.
  assign cdf_write       = cfg_valid && cfg_target == TARGET_CDF && cfg_beat == 4'd11 &&
                           cfg_addr[9:6] == 4'd0;
  assign threshold_write = cfg_valid && cfg_target == TARGET_THRESHOLD && cfg_beat == 4'd7;

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      stage_take[k] = cfg_valid && (cfg_target == TARGET_CDF || cfg_target == TARGET_THRESHOLD) &&
                      cfg_beat == 4'(k);
    end
  end

  // Load the thresholds
  // Core reset clears only the loaded flag, and every code counts as at or above all thresholds
  // until a load, which gives the bins of cleared thresholds. Flush keeps them. They are stored
  // inverted like the row, which saves an inverter on each bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_loaded <= 1'b0;
    end else if (threshold_write) begin
      threshold_loaded <= 1'b1;
    end
    if (threshold_write) begin
      for (int k = 0; k < 56; k++) begin
        threshold_inverted[k] <= ~row_cdf[8 * k +: 8];
      end
      for (int k = 56; k < 63; k++) begin
        threshold_inverted[k] <= ~cfg_data[8 * (k - 56) +: 8];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 63; k++) begin
      threshold[k] = ~threshold_inverted[k];
    end
  end

  // Fetch parameter words one bank at a time
  // The next word is read while the last two entries of the current one wait in the tail registers.
  assign issue      = row_fill && word_valid;
  assign word_done  = issue && entry == 4'd15;
  assign fetch_keep = word_valid && !word_done;

  assign pm_rd_en           = reading && !fetch_valid && !next_valid && (!word_valid || entry >= 4'd14);
  assign pm_rd_addr         = {bank, read_word};
  assign pm_bank_release    = fetch_valid && fetch_end;
  assign pm_bank_release_id = fetch_bank;

  // High in every cycle after which pm_rd_en may rise, for the parameter maps' registered clock enable: a
  // bank starts, or an issued entry brings the word to its last two entries or ends it. A read that ends a
  // fetch wait (fetch_valid falling) follows a read, which the parameter maps see themselves.
  assign pm_rd_wake = (!reading && pm_bank_ready[bank]) || (issue && entry >= 4'd13);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      bank        <= 1'b0;
      reading     <= 1'b0;
      read_word   <= '0;
      read_first  <= 1'b0;
      read_last   <= 1'b0;
      tile_start  <= 1'b1;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= pm_rd_en;
      if (!reading && pm_bank_ready[bank]) begin
        reading    <= 1'b1;
        read_word  <= '0;
        read_first <= tile_start;
        read_last  <= pm_bank_is_last[bank];
      end else if (pm_rd_en) begin
        read_word <= read_word + 7'd1;
        if (read_word == 7'd127) begin
          reading    <= 1'b0;
          bank       <= ~bank;
          tile_start <= read_last;
        end
      end
    end
    if (pm_rd_en) begin
      fetch_end   <= read_word == 7'd127;
      fetch_first <= read_first && read_word == 7'd0;
      fetch_final <= read_last && read_word == 7'd127;
      fetch_bank  <= bank;
    end
  end

  // Track the word in the parameter-map read register
  // A word that lands while the previous tail still waits is the next word until that tail goes.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      word_valid <= 1'b0;
      next_valid <= 1'b0;
      entry      <= '0;
    end else begin
      if (issue) begin
        entry <= entry + 4'd1;
      end
      if (fetch_valid) begin
        word_valid <= 1'b1;
        next_valid <= fetch_keep;
      end else if (word_done) begin
        word_valid <= next_valid;
        next_valid <= 1'b0;
      end
    end
    if (fetch_valid && !fetch_keep) begin
      word_first <= fetch_first;
      word_final <= fetch_final;
    end else if (word_done) begin
      word_first <= next_first;
      word_final <= next_final;
    end
    if (fetch_valid) begin
      next_first <= fetch_first;
      next_final <= fetch_final;
    end
    if (issue && entry == 4'd13) begin
      word_tail[0] <= pm_rd_data[239:224];
      word_tail[1] <= pm_rd_data[255:240];
    end
  end

  assign entry_data = entry >= 4'd14 ? word_tail[entry[0]] : pm_rd_data[16 * entry +: 16];

  // Count set comparisons per group, then over the groups
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_count[g] = '0;
      for (int k = 8 * g; k < 8 * g + 8 && k < 63; k++) begin
        group_count[g] = group_count[g] + 4'(b_above[k]);
      end
    end
    bin_sum = '0;
    for (int g = 0; g < 8; g++) begin
      bin_sum = bin_sum + 6'(c_count[g]);
    end
  end

  // Advance the quantizer stages with the row pipeline
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      a_valid   <= 1'b0;
      b_valid   <= 1'b0;
      c_valid   <= 1'b0;
      bin_valid <= 1'b0;
      d_valid   <= 1'b0;
    end else if (row_fill) begin
      a_valid   <= word_valid;
      b_valid   <= a_valid;
      c_valid   <= b_valid;
      bin_valid <= c_valid;
      d_valid   <= bin_valid;
    end
  end

  // Gate the stage registers' clock with row_fill instead of holding them through a mux
  // The fill enable comes back late from the latent decoder, and as a hold select it had to be
  // buffered to every stage flop, which left the compares too little time at 1.0 GHz.
  hpd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (row_fill),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    // Select the entry of the word
    a_scale <= entry_data[15:8];
    a_mean  <= entry_data[7:0];
    a_lane  <= entry[2:0];
    a_first <= word_first && entry < 4'd4;
    a_final <= word_final && entry >= 4'd12;

    // Compare the scale code with every threshold
    for (int k = 0; k < 63; k++) begin
      b_above[k] <= a_scale >= threshold[k] || !threshold_loaded;
    end
    b_mean  <= a_mean;
    b_lane  <= a_lane;
    b_first <= a_first;
    b_final <= a_final;

    // Count the comparisons in groups of eight
    c_count <= group_count;
    c_mean  <= b_mean;
    c_lane  <= b_lane;
    c_first <= b_first;
    c_final <= b_final;

    // Sum the group counts into the bin
    bin       <= bin_sum;
    bin_mean  <= c_mean;
    bin_lane  <= c_lane;
    bin_first <= c_first;
    bin_final <= c_final;

    // Follow the row read
    d_mean  <= bin_mean;
    d_lane  <= bin_lane;
    d_first <= bin_first;
    d_final <= bin_final;
  end

  // Read the CDF row, or write one from the configuration bus
  assign cdf_ce    = cdf_write || (row_fill && bin_valid);
  assign cdf_addr  = cdf_write ? cfg_addr[5:0] : bin;
  assign cdf_wdata = {cfg_data, row_cdf[703:0]};

  hpd_ram_64x256 u_cdf_ram_0 (
    .clk   (clk),
    .ce    (cdf_ce),
    .we    (cdf_write),
    .addr  (cdf_addr),
    .wdata (cdf_wdata[255:0]),
    .rdata (cdf_rdata[255:0])
  );

  hpd_ram_64x256 u_cdf_ram_1 (
    .clk   (clk),
    .ce    (cdf_ce),
    .we    (cdf_write),
    .addr  (cdf_addr),
    .wdata (cdf_wdata[511:256]),
    .rdata (cdf_rdata[511:256])
  );

  hpd_ram_64x256 u_cdf_ram_2 (
    .clk   (clk),
    .ce    (cdf_ce),
    .we    (cdf_write),
    .addr  (cdf_addr),
    .wdata (cdf_wdata[767:512]),
    .rdata (cdf_rdata[767:512])
  );

  // Register the row next to the macros
  // The macros hold their output while the row pipeline is frozen, because no read is issued then.
  // The row is stored inverted because the library flops have only an inverted output, so the port
  // needs no inverter.
  assign row_load = row_fill && d_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      row_valid <= 1'b0;
    end else if (row_fill) begin
      row_valid <= d_valid;
    end else if (row_take) begin
      row_valid <= 1'b0;
    end
    for (int k = 0; k < 12; k++) begin
      if (k < 11 && stage_take[k]) begin
        row_inverted[64 * k +: 64] <= ~cfg_data;
      end else if (row_load) begin
        row_inverted[64 * k +: 64] <= ~cdf_rdata[64 * k +: 64];
      end
    end
    if (row_load) begin
      row_mean  <= d_mean;
      row_lane  <= d_lane;
      row_first <= d_first;
      row_final <= d_final;
    end
  end

  assign row_cdf = ~row_inverted;

  assign row_next_valid = d_valid;

  // The value d_valid takes at the next edge, for the latent decoder's registered clock enable
  assign row_next_valid_next = ~(rst | flush) & (row_fill ? bin_valid : d_valid);
  assign row_next_first = d_first;
  assign row_next_state = d_lane[1:0];

  assign idle   = !(reading || fetch_valid || next_valid || word_valid || a_valid || b_valid ||
                    c_valid || bin_valid || d_valid || row_valid);
  assign clk_en = rst || flush || cfg_valid || pm_bank_ready != 2'b00 || !idle;
  assign err    = 1'b0;

endmodule
