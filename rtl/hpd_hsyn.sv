// Hyper-synthesis engine

module hpd_hsyn #(
  parameter int MAC_COUNT = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  output logic         idle,
  output logic         clk_en,
  output logic         err,

  // configuration bus
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_target,
  input  logic [9:0]   cfg_addr,
  input  logic [3:0]   cfg_beat,
  input  logic [63:0]  cfg_data,

  // hyper-latent tiles from the factorized decoder
  input  logic         zt_tile_valid,
  input  logic         zt_tile_half,
  input  logic [2:0]   zt_tile_hz,
  input  logic [3:0]   zt_tile_wz,
  output logic         zt_tile_take,
  output logic         zt_release,
  output logic         zt_release_half,
  output logic         zt_rd_en,
  output logic [5:0]   zt_rd_addr,
  input  logic [255:0] zt_rd_data,

  // parameter-map writes and bank handshake
  output logic         pm_wr_en,
  output logic [7:0]   pm_wr_addr,
  output logic [255:0] pm_wr_data,
  input  logic [1:0]   pm_bank_free,
  output logic         pm_bank_done,
  output logic         pm_bank_done_id,
  output logic         pm_bank_last
);

  localparam int         LANES         = 32;
  localparam int         L1_OUTPUTS    = 48;
  localparam int         REQUANTIZERS  = 8;
  localparam logic [1:0] PARAM_L1_BIAS = 2'd0;
  localparam logic [1:0] PARAM_L1_PAIR = 2'd1;
  localparam logic [1:0] PARAM_L2_BIAS = 2'd2;
  localparam logic [1:0] PARAM_L2_PAIR = 2'd3;
  localparam logic [1:0] MODE_RELU     = 2'd0;
  localparam logic [1:0] MODE_MEAN     = 2'd1;
  localparam logic [1:0] MODE_SCALE    = 2'd2;

  // stop elaboration for lane counts the schedule does not cover
  generate
    if (MAC_COUNT != LANES) begin : g_mac_count_check
      hpd_hsyn_mac_count_must_be_32 u_mac_count_must_be_32 ();
    end
  endgenerate

  typedef struct packed {
    logic       word;
    logic       layer1;
    logic [1:0] phase;
    logic [3:0] triplet;
    logic [1:0] input_index;
    logic [1:0] slot;
    logic       tap_first;
    logic       position_first;
    logic       position_last;
    logic       param;
    logic [1:0] param_kind;
    logic [2:0] param_index;
    logic [1:0] pair;
    logic [2:0] row;
    logic [3:0] column;
    logic [3:0] q;
    logic [2:0] pass;
    logic       bank;
    logic       bank_end;
    logic       bank_last;
  } stage_t;

  typedef struct packed {
    logic       valid;
    logic       layer1;
    logic [2:0] group;
    logic       last;
    logic [2:0] row;
    logic [3:0] column;
    logic [3:0] q;
    logic [2:0] pass;
    logic       bank;
    logic       bank_end;
    logic       bank_last;
  } requant_tag_t;

  // configuration words
  logic [255:0] cfg_word;
  logic         cfg_write;
  logic [9:0]   cfg_write_address;
  logic         cfg_hit;

  assign cfg_hit = cfg_valid && (cfg_target == 3'd1);

  always_ff @(posedge clk) begin
    if (cfg_hit) begin
      cfg_word[64*cfg_beat[1:0] +: 64] <= cfg_data;
      cfg_write_address                <= cfg_addr;
    end
    if (rst) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= cfg_hit && (cfg_beat == 4'd3) && (cfg_addr[9:8] != 2'd3);
    end
  end

  // sequencer
  logic       weight_read;
  logic [9:0] weight_address;
  logic       row_read;
  logic [7:0] row_address;
  logic       seq_idle;
  logic       seq_wake;
  stage_t     stage0;

  hpd_hsyn_seq u_seq (
    .clk                (clk),
    .rst                (rst),
    .flush              (flush),
    .zt_tile_valid      (zt_tile_valid),
    .zt_tile_half       (zt_tile_half),
    .zt_tile_hz         (zt_tile_hz),
    .zt_tile_wz         (zt_tile_wz),
    .zt_tile_take       (zt_tile_take),
    .zt_release         (zt_release),
    .zt_release_half    (zt_release_half),
    .zt_rd_en           (zt_rd_en),
    .zt_rd_addr         (zt_rd_addr),
    .pm_bank_free       (pm_bank_free),
    .weight_read        (weight_read),
    .weight_address     (weight_address),
    .row_read           (row_read),
    .row_address        (row_address),
    .word_valid         (stage0.word),
    .word_layer1        (stage0.layer1),
    .word_phase         (stage0.phase),
    .word_triplet       (stage0.triplet),
    .word_input         (stage0.input_index),
    .word_slot          (stage0.slot),
    .tap_first          (stage0.tap_first),
    .position_first     (stage0.position_first),
    .position_last      (stage0.position_last),
    .param_valid        (stage0.param),
    .param_kind         (stage0.param_kind),
    .param_index        (stage0.param_index),
    .position_row       (stage0.row),
    .position_column    (stage0.column),
    .position_q         (stage0.q),
    .position_pass      (stage0.pass),
    .position_bank      (stage0.bank),
    .position_bank_end  (stage0.bank_end),
    .position_bank_last (stage0.bank_last),
    .idle               (seq_idle),
    .wake               (seq_wake)
  );

  assign stage0.pair = weight_address[9:8];

  // weight macros, three pairs of 128-bit halves
  logic [2:0]   weight_enable;
  logic [7:0]   weight_row;
  logic [255:0] weight_data [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      weight_enable[p] = (weight_read && weight_address[9:8] == 2'(p))
                         || (cfg_write && cfg_write_address[9:8] == 2'(p));
    end
    weight_row = cfg_write ? cfg_write_address[7:0] : weight_address[7:0];
  end

  hpd_ram_256x128 u_wgt_ram_0 (.clk(clk), .ce(weight_enable[0]), .we(cfg_write), .addr(weight_row),
                               .wdata(cfg_word[127:0]), .rdata(weight_data[0][127:0]));
  hpd_ram_256x128 u_wgt_ram_1 (.clk(clk), .ce(weight_enable[0]), .we(cfg_write), .addr(weight_row),
                               .wdata(cfg_word[255:128]), .rdata(weight_data[0][255:128]));
  hpd_ram_256x128 u_wgt_ram_2 (.clk(clk), .ce(weight_enable[1]), .we(cfg_write), .addr(weight_row),
                               .wdata(cfg_word[127:0]), .rdata(weight_data[1][127:0]));
  hpd_ram_256x128 u_wgt_ram_3 (.clk(clk), .ce(weight_enable[1]), .we(cfg_write), .addr(weight_row),
                               .wdata(cfg_word[255:128]), .rdata(weight_data[1][255:128]));
  hpd_ram_256x128 u_wgt_ram_4 (.clk(clk), .ce(weight_enable[2]), .we(cfg_write), .addr(weight_row),
                               .wdata(cfg_word[127:0]), .rdata(weight_data[2][127:0]));
  hpd_ram_256x128 u_wgt_ram_5 (.clk(clk), .ce(weight_enable[2]), .we(cfg_write), .addr(weight_row),
                               .wdata(cfg_word[255:128]), .rdata(weight_data[2][255:128]));

  // layer-1 row ring, three macros side by side
  logic         row_write;
  logic         row_write_half;
  logic [6:0]   row_write_position;
  logic [383:0] l1_out;
  logic         row_enable;
  logic [7:0]   row_addr;
  logic [191:0] row_wdata;
  logic [191:0] row_rdata;

  assign row_enable = row_read || row_write;
  assign row_addr   = row_write ? {row_write_position, row_write_half} : row_address;
  assign row_wdata  = row_write_half ? l1_out[383:192] : l1_out[191:0];

  hpd_ram_256x64 u_row_ram_0 (.clk(clk), .ce(row_enable), .we(row_write), .addr(row_addr),
                              .wdata(row_wdata[63:0]), .rdata(row_rdata[63:0]));
  hpd_ram_256x64 u_row_ram_1 (.clk(clk), .ce(row_enable), .we(row_write), .addr(row_addr),
                              .wdata(row_wdata[127:64]), .rdata(row_rdata[127:64]));
  hpd_ram_256x64 u_row_ram_2 (.clk(clk), .ce(row_enable), .we(row_write), .addr(row_addr),
                              .wdata(row_wdata[191:128]), .rdata(row_rdata[191:128]));

  // stage tags
  stage_t stage1;
  stage_t stage2;
  stage_t stage3;
  stage_t stage4;
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t stage5;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    stage1 <= stage0;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
    if (rst || flush) begin
      stage1.word  <= 1'b0;
      stage1.param <= 1'b0;
      stage2.word  <= 1'b0;
      stage2.param <= 1'b0;
      stage3.word  <= 1'b0;
      stage3.param <= 1'b0;
      stage4.word  <= 1'b0;
      stage4.param <= 1'b0;
      stage5.word  <= 1'b0;
      stage5.param <= 1'b0;
    end
  end

  // register the macro outputs
  logic [255:0] weight_q;
  logic [191:0] row_q;

  always_ff @(posedge clk) begin
    if (stage1.word || stage1.param) begin
      weight_q <= weight_data[stage1.pair];
    end
    if (stage1.word && !stage1.layer1 && stage1.tap_first) begin
      row_q <= row_rdata;
    end
  end

  // activations for the two lane halves
  logic [255:0] z_q;
  logic [255:0] z_source;
  logic [4:0]   z_low_index;
  logic [4:0]   z_high_index;
  logic [4:0]   row_low_index;
  logic [4:0]   row_high_index;
  logic [7:0]   activation_low;
  logic [7:0]   activation_high;

  always_comb begin
    z_source       = stage2.tap_first ? zt_rd_data : z_q;
    z_low_index    = {stage2.triplet, 1'b0} + 5'(stage2.phase == 2'd2);
    z_high_index   = {stage2.triplet, 1'b0} + 5'(stage2.phase != 2'd0);
    row_low_index  = 5'(stage2.slot) * 5'd6 + 5'(stage2.input_index);
    row_high_index = row_low_index + 5'd3;
    if (stage2.layer1) begin
      activation_low  = z_source[8*z_low_index +: 8];
      activation_high = z_source[8*z_high_index +: 8];
    end else begin
      activation_low  = row_q[8*row_low_index +: 8];
      activation_high = row_q[8*row_high_index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (stage2.word && stage2.layer1 && stage2.tap_first) begin
      z_q <= zt_rd_data;
    end
  end

  // MAC lanes
  logic signed [15:0] product [LANES];

  generate
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      hpd_hsyn_lane u_lane (
        .clk        (clk),
        .weight     (weight_q[8*j +: 8]),
        .activation ((j < LANES / 2) ? activation_low : activation_high),
        .product    (product[j])
      );
    end
  endgenerate

  // accumulators: layer 2 uses the first 32, layer 1 all 48 in a three-word rotation
  logic signed [31:0] accumulator [L1_OUTPUTS];

  generate
    for (genvar o = 0; o < L1_OUTPUTS; o++) begin : g_accumulator
      logic               enable;
      logic               fresh;
      logic               select;
      logic signed [15:0] product_a;
      logic signed [15:0] product_b;

      if (o < 16) begin : g_low
        assign product_a = product[o];
        assign product_b = product[o + 16];
        assign enable    = stage4.word && (!stage4.layer1 || stage4.phase != 2'd2);
        assign select    = stage4.layer1 && stage4.phase == 2'd1;
        assign fresh     = stage4.position_first && (!stage4.layer1 || stage4.phase == 2'd0);
      end else if (o < 32) begin : g_middle
        assign product_a = product[o];
        assign product_b = product[o - 16];
        assign enable    = stage4.word && (!stage4.layer1 || stage4.phase != 2'd1);
        assign select    = stage4.layer1 && stage4.phase == 2'd2;
        assign fresh     = stage4.position_first && (!stage4.layer1 || stage4.phase == 2'd0);
      end else begin : g_high
        assign product_a = product[o - 32];
        assign product_b = product[o - 16];
        assign enable    = stage4.word && stage4.layer1 && stage4.phase != 2'd0;
        assign select    = stage4.phase == 2'd2;
        assign fresh     = stage4.position_first && stage4.phase == 2'd1;
      end

      hpd_hsyn_accumulator u_accumulator (
        .clk       (clk),
        .enable    (enable),
        .fresh     (fresh),
        .select    (select),
        .product_a (product_a),
        .product_b (product_b),
        .sum       (accumulator[o])
      );
    end
  endgenerate

  // finished sums wait here for the requantizers
  logic [31:0]  hold [L1_OUTPUTS];
  requant_tag_t hold_tag;
  logic         hold_load;
  logic         l2_group_active;
  logic [1:0]   l2_group;

  assign hold_load = stage5.word && stage5.position_last;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      for (int o = 0; o < L1_OUTPUTS; o++) begin
        hold[o] <= accumulator[o];
      end
      hold_tag.valid     <= 1'b0;
      hold_tag.group     <= 3'd0;
      hold_tag.last      <= 1'b0;
      hold_tag.layer1    <= stage5.layer1;
      hold_tag.row       <= stage5.row;
      hold_tag.column    <= stage5.column;
      hold_tag.q         <= stage5.q;
      hold_tag.pass      <= stage5.pass;
      hold_tag.bank      <= stage5.bank;
      hold_tag.bank_end  <= stage5.bank_end;
      hold_tag.bank_last <= stage5.bank_last;
    end
    if (rst || flush) begin
      l2_group_active <= 1'b0;
      l2_group        <= 2'd0;
    end else if (hold_load && !stage5.layer1) begin
      l2_group_active <= 1'b1;
      l2_group        <= 2'd0;
    end else if (l2_group_active) begin
      l2_group        <= l2_group + 2'd1;
      l2_group_active <= l2_group != 2'd3;
    end
  end

  // biases and pairs
  logic [255:0] l1_bias_q;
  logic [31:0]  pass_bias [LANES];
  logic [20:0]  pass_pair [LANES];

  always_ff @(posedge clk) begin
    if (stage2.param && stage2.param_kind == PARAM_L1_BIAS) begin
      l1_bias_q <= weight_q;
    end
    for (int j = 0; j < LANES; j++) begin
      if (stage2.param && stage2.param_kind == PARAM_L2_BIAS && stage2.param_index[1:0] == 2'(j / 8)) begin
        pass_bias[j] <= weight_q[32*(j%8) +: 32];
      end
      if (stage2.param && stage2.param_kind == PARAM_L2_PAIR && stage2.param_index[1:0] == 2'(j / 8)) begin
        pass_pair[j] <= weight_q[32*(j%8) +: 21];
      end
    end
  end

  // requantizer inputs
  logic         l1_requant;
  logic [2:0]   requant_group;
  logic [31:0]  requant_accumulator [REQUANTIZERS];
  logic [31:0]  requant_bias [REQUANTIZERS];
  logic [20:0]  requant_pair [REQUANTIZERS];
  logic [1:0]   requant_mode;
  requant_tag_t requant_tag [5];

  always_comb begin
    l1_requant    = stage2.param && stage2.param_kind == PARAM_L1_PAIR;
    requant_group = l1_requant ? stage2.param_index : {1'b0, l2_group};
    requant_mode  = l1_requant ? MODE_RELU : (l2_group[1] ? MODE_SCALE : MODE_MEAN);
    for (int i = 0; i < REQUANTIZERS; i++) begin
      requant_accumulator[i] = hold[8*requant_group + i];
      requant_bias[i]        = l1_requant ? l1_bias_q[32*i +: 32] : pass_bias[8*l2_group + i];
      requant_pair[i]        = l1_requant ? weight_q[32*i +: 21] : pass_pair[8*l2_group + i];
    end
    requant_tag[0]       = hold_tag;
    requant_tag[0].valid = l1_requant || l2_group_active;
    requant_tag[0].layer1 = l1_requant;
    requant_tag[0].group = requant_group;
    requant_tag[0].last  = l1_requant ? (stage2.param_index == 3'd5) : (l2_group == 2'd3);
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < 5; s++) begin
      requant_tag[s] <= requant_tag[s-1];
    end
    if (rst || flush) begin
      for (int s = 1; s < 5; s++) begin
        requant_tag[s].valid <= 1'b0;
      end
    end
  end

  logic [7:0] requant_result [REQUANTIZERS];

  generate
    for (genvar i = 0; i < REQUANTIZERS; i++) begin : g_requant
      hpd_hsyn_requant u_requant (
        .clk         (clk),
        .accumulator (requant_accumulator[i]),
        .bias        (requant_bias[i]),
        .multiplier  (requant_pair[i][15:0]),
        .shift       (requant_pair[i][20:16]),
        .mode        (requant_mode),
        .result      (requant_result[i])
      );
    end
  endgenerate

  // layer-1 results into a ring word pair
  requant_tag_t result_tag;

  assign result_tag = requant_tag[4];

  generate
    for (genvar o = 0; o < L1_OUTPUTS; o++) begin : g_l1_out
      localparam int PASS_OF  = (o < 24) ? o / 3 : (o - 24) / 3;
      localparam int BYTE_OF  = 24 * (PASS_OF / 4) + 6 * (PASS_OF % 4) + ((o < 24) ? 0 : 3) + o % 3;
      always_ff @(posedge clk) begin
        if (result_tag.valid && result_tag.layer1 && result_tag.group == 3'(o / 8)) begin
          l1_out[8*BYTE_OF +: 8] <= requant_result[o % 8];
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      row_write <= 1'b0;
    end else if (result_tag.valid && result_tag.layer1 && result_tag.last) begin
      row_write          <= 1'b1;
      row_write_half     <= 1'b0;
      row_write_position <= {result_tag.row, result_tag.column};
    end else if (row_write && !row_write_half) begin
      row_write_half <= 1'b1;
    end else begin
      row_write <= 1'b0;
    end
  end

  // layer-2 results into a parameter-map word
  generate
    for (genvar j = 0; j < LANES; j++) begin : g_l2_out
      localparam int BIT_OF = (j < 16) ? 16 * j : 16 * (j - 16) + 8;
      always_ff @(posedge clk) begin
        if (result_tag.valid && !result_tag.layer1 && result_tag.group == 3'(j / 8)) begin
          pm_wr_data[BIT_OF +: 8] <= requant_result[j % 8];
        end
      end
    end
  endgenerate

  logic write_bank_end;
  logic write_bank_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pm_wr_en     <= 1'b0;
      pm_bank_done <= 1'b0;
    end else begin
      pm_wr_en     <= result_tag.valid && !result_tag.layer1 && result_tag.last;
      pm_bank_done <= pm_wr_en && write_bank_end;
    end
    if (result_tag.valid && !result_tag.layer1 && result_tag.last) begin
      pm_wr_addr      <= {result_tag.bank, result_tag.q, result_tag.pass};
      write_bank_end  <= result_tag.bank_end;
      write_bank_last <= result_tag.bank_last;
    end
    if (pm_wr_en) begin
      pm_bank_done_id <= pm_wr_addr[7];
      pm_bank_last    <= write_bank_last;
    end
  end

  // status
  assign idle   = seq_idle && !cfg_write;
  assign clk_en = flush || cfg_hit || cfg_write || seq_wake || pm_wr_en || pm_bank_done || row_write;
  assign err    = 1'b0;

endmodule
