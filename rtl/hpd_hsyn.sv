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
  output logic         zt_wake,
  input  logic [255:0] zt_rd_data,

  // parameter-map writes and bank handshake
  output logic         pm_wr_en,
  output logic         pm_wr_en_next,
  output logic [7:0]   pm_wr_addr,
  output logic [255:0] pm_wr_data,
  input  logic [1:0]   pm_bank_free,
  output logic         pm_bank_done,
  output logic         pm_bank_done_id,
  output logic         pm_bank_last
);

  localparam int         LANES         = 32;
  localparam int         L1_OUTPUTS    = 48;
  localparam int         REQUANTIZERS  = 4;
  localparam int         SUM_WIDTH     = 23;
  localparam int         REQUANT_DELAY = 5;
  localparam logic [1:0] PARAM_L1_PAIR = 2'd1;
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
    logic       last;
    logic [2:0] row;
    logic [3:0] column;
    logic [3:0] q;
    logic [2:0] pass;
    logic       bank;
    logic       bank_end;
    logic       bank_last;
  } requant_tag_t;

  // configuration words, written the cycle after the last beat arrives
  logic         cfg_hit;
  logic         cfg_write;
  logic [191:0] cfg_held;
  logic         write_valid;
  logic [2:0]   write_pair;
  logic [7:0]   write_row;
  logic [63:0]  write_last;
  logic [255:0] write_word;

  // Register the configuration bus at the unit's edge before decoding it, because the parser sits at the
  // far west end of the strip.
  logic         cfg_arrive;
  logic         bus_valid;
  logic [2:0]   bus_target;
  logic [9:0]   bus_addr;
  logic [3:0]   bus_beat;
  logic [63:0]  bus_data;

  assign cfg_arrive = cfg_valid && (cfg_target == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
    end
    bus_target <= cfg_target;
    bus_addr   <= cfg_addr;
    bus_beat   <= cfg_beat;
    bus_data   <= cfg_data;
  end

  assign cfg_hit    = bus_valid && (bus_target == 3'd1);
  assign cfg_write  = cfg_hit && (bus_beat == 4'd3) && (bus_addr[9:8] != 2'd3);
  assign write_word = {write_last, cfg_held};

  // Hold each beat through a constant part-select. Yosys turns a variable base on the left-hand side into a
  // shift by a negative amount, and Verilator evaluates that wrongly in the netlist Yosys writes back.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (cfg_hit && bus_beat[1:0] == 2'(b)) begin
        cfg_held[64*b +: 64] <= bus_data;
      end
    end
  end

  // Register the last beat and the write controls before the macros, which sit far from the parser. The held
  // beats stay valid for that cycle because the next word's first beat lands at the same edge as the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_pair  <= 3'b000;
    end else begin
      write_valid <= cfg_write;
      for (int p = 0; p < 3; p++) begin
        write_pair[p] <= cfg_write && bus_addr[9:8] == 2'(p);
      end
    end
    if (cfg_write) begin
      write_row  <= bus_addr[7:0];
      write_last <= bus_data;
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

  hpd_hsyn_seq #(.REQUANT_DELAY(REQUANT_DELAY)) u_seq (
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
    .wake               (seq_wake),
    .zt_wake            (zt_wake)
  );

  assign stage0.pair = weight_address[9:8];

  // weight macros, three pairs of 128-bit halves
  logic [2:0]   weight_enable;
  logic [7:0]   weight_row;
  logic [255:0] weight_data [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      weight_enable[p] = (weight_read && weight_address[9:8] == 2'(p)) || write_pair[p];
    end
    weight_row = write_valid ? write_row : weight_address[7:0];
  end

  hpd_ram_256x128 u_wgt_ram_0 (.clk(clk), .ce(weight_enable[0]), .we(write_valid), .addr(weight_row),
                               .wdata(write_word[127:0]), .rdata(weight_data[0][127:0]));
  hpd_ram_256x128 u_wgt_ram_1 (.clk(clk), .ce(weight_enable[0]), .we(write_valid), .addr(weight_row),
                               .wdata(write_word[255:128]), .rdata(weight_data[0][255:128]));
  hpd_ram_256x128 u_wgt_ram_2 (.clk(clk), .ce(weight_enable[1]), .we(write_valid), .addr(weight_row),
                               .wdata(write_word[127:0]), .rdata(weight_data[1][127:0]));
  hpd_ram_256x128 u_wgt_ram_3 (.clk(clk), .ce(weight_enable[1]), .we(write_valid), .addr(weight_row),
                               .wdata(write_word[255:128]), .rdata(weight_data[1][255:128]));
  hpd_ram_256x128 u_wgt_ram_4 (.clk(clk), .ce(weight_enable[2]), .we(write_valid), .addr(weight_row),
                               .wdata(write_word[127:0]), .rdata(weight_data[2][127:0]));
  hpd_ram_256x128 u_wgt_ram_5 (.clk(clk), .ce(weight_enable[2]), .we(write_valid), .addr(weight_row),
                               .wdata(write_word[255:128]), .rdata(weight_data[2][255:128]));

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
  stage_t stage5;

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

  // Most data registers below load from one of two or three sources chosen by flops that are set a cycle
  // ahead and are one-hot by construction, so that each bit maps to one and-or gate instead of a mux.

  // register the macro outputs, then delay them for the lanes and the parameter halves
  logic [255:0] weight_q;
  logic [255:0] weight_d1;
  logic [127:0] weight_d2;
  logic [2:0]   pair_select;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      pair_select[p] <= stage0.pair == 2'(p);
    end
    weight_q  <= (weight_data[0] & {256{pair_select[0]}})
               | (weight_data[1] & {256{pair_select[1]}})
               | (weight_data[2] & {256{pair_select[2]}});
    weight_d1 <= weight_q;
    weight_d2 <= weight_d1[255:128];
  end

  // layer-2 inputs of the pass from the ring word
  logic [47:0]  row_q;
  logic [3:0]   row_load;
  logic         row_keep;

  logic [47:0]  row_next;

  assign row_next = (row_rdata[47:0]    & {48{row_load[0]}})
                  | (row_rdata[95:48]   & {48{row_load[1]}})
                  | (row_rdata[143:96]  & {48{row_load[2]}})
                  | (row_rdata[191:144] & {48{row_load[3]}})
                  | (row_q              & {48{row_keep}});

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      row_load[s] <= stage0.word && !stage0.layer1 && stage0.tap_first && stage0.slot == 2'(s);
    end
    row_keep <= !(stage0.word && !stage0.layer1 && stage0.tap_first);
    row_q    <= row_next;
  end

  // hyper-latent word of the tap, two channels used per triplet
  logic [255:0] z_q;
  logic         z_load;
  logic         z_shift;
  logic         z_keep;
  logic [255:0] z_next;

  assign z_next = (zt_rd_data          & {256{z_load}})
                | ({16'd0, z_q[255:16]} & {256{z_shift}})
                | (z_q                  & {256{z_keep}});

  always_ff @(posedge clk) begin
    z_load  <= stage1.word && stage1.layer1 && stage1.tap_first;
    z_shift <= stage1.word && stage1.layer1 && stage1.phase == 2'd2;
    z_keep  <= !(stage1.word && stage1.layer1 && (stage1.tap_first || stage1.phase == 2'd2));
    z_q     <= z_next;
  end

  // activations of the two lane halves, recoded as radix-4 digits
  function automatic logic [11:0] booth_digits(input logic [7:0] value);
    logic [11:0] digits;
    for (int d = 0; d < 4; d++) begin
      logic upper;
      logic middle;
      logic lower;
      upper           = value[2*d+1];
      middle          = value[2*d];
      lower           = (d == 0) ? 1'b0 : value[2*d-1];
      digits[3*d]     = middle ^ lower;
      digits[3*d+1]   = (upper && !middle && !lower) || (!upper && middle && lower);
      digits[3*d+2]   = upper;
    end
    booth_digits = digits;
  endfunction

  // Split each activation into the byte of the tile read and the byte held in z_q or row_q. At most one
  // source is selected in a cycle and a zero byte recodes to zero digits, so the digits of the two parts can
  // be or-ed. The selects are clear on idle cycles, which gives zero digits, so the rings add nothing.
  logic [1:0]  tile_select_low;
  logic [1:0]  tile_select_high;
  logic [1:0]  held_select_low;
  logic [1:0]  held_select_high;
  logic [2:0]  row_select;

  always_comb begin
    if (rst || flush) begin
      held_select_low  = 2'd0;
      held_select_high = 2'd0;
      row_select       = 3'd0;
    end else begin
      held_select_low[0]  = stage1.word && stage1.layer1 && !stage1.tap_first && stage1.phase != 2'd2;
      held_select_low[1]  = stage1.word && stage1.layer1 && !stage1.tap_first && stage1.phase == 2'd2;
      held_select_high[0] = stage1.word && stage1.layer1 && !stage1.tap_first && stage1.phase == 2'd0;
      held_select_high[1] = stage1.word && stage1.layer1 && !stage1.tap_first && stage1.phase != 2'd0;
      for (int k = 0; k < 3; k++) begin
        row_select[k] = stage1.word && !stage1.layer1 && stage1.input_index == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tile_select_low  <= 2'd0;
      tile_select_high <= 2'd0;
    end else begin
      tile_select_low[0]  <= stage1.word && stage1.layer1 && stage1.tap_first && stage1.phase != 2'd2;
      tile_select_low[1]  <= stage1.word && stage1.layer1 && stage1.tap_first && stage1.phase == 2'd2;
      tile_select_high[0] <= stage1.word && stage1.layer1 && stage1.tap_first && stage1.phase == 2'd0;
      tile_select_high[1] <= stage1.word && stage1.layer1 && stage1.tap_first && stage1.phase != 2'd0;
    end
  end

  // recode the held bytes a cycle ahead, from the values z_q and row_q take at the next edge
  logic [7:0]  held_low_next;
  logic [7:0]  held_high_next;
  logic [11:0] held_digits_low_next;
  logic [11:0] held_digits_high_next;

  always_comb begin
    held_low_next  = (z_next[7:0]  & {8{held_select_low[0]}})
                   | (z_next[15:8] & {8{held_select_low[1]}});
    held_high_next = (z_next[7:0]  & {8{held_select_high[0]}})
                   | (z_next[15:8] & {8{held_select_high[1]}});
    for (int k = 0; k < 3; k++) begin
      held_low_next  = held_low_next | (row_next[8*k +: 8] & {8{row_select[k]}});
      held_high_next = held_high_next | (row_next[24 + 8*k +: 8] & {8{row_select[k]}});
    end
    held_digits_low_next  = booth_digits(held_low_next);
    held_digits_high_next = booth_digits(held_high_next);
  end

  // recode the tile bytes in the cycle they arrive
  logic [11:0] tile_digits_low;
  logic [11:0] tile_digits_high;

  always_comb begin
    tile_digits_low  = booth_digits((zt_rd_data[7:0]  & {8{tile_select_low[0]}})
                                  | (zt_rd_data[15:8] & {8{tile_select_low[1]}}));
    tile_digits_high = booth_digits((zt_rd_data[7:0]  & {8{tile_select_high[0]}})
                                  | (zt_rd_data[15:8] & {8{tile_select_high[1]}}));
  end

  // Register the held digits once for every group of four lanes, so that each lane copy loads from a
  // nearby flop through one or gate. Keep stops synthesis from merging the groups of a half.
  localparam int GROUP_LANES = 4;

  logic [11:0] group_digits_next [LANES / GROUP_LANES];

  generate
    for (genvar g = 0; g < LANES / GROUP_LANES; g++) begin : g_digit_group
      (* keep *) logic [11:0] held_digits;

      (* keep *) always_ff @(posedge clk) begin
        held_digits <= (g < LANES / GROUP_LANES / 2) ? held_digits_low_next : held_digits_high_next;
      end

      assign group_digits_next[g] = held_digits
                                  | ((g < LANES / GROUP_LANES / 2) ? tile_digits_low : tile_digits_high);
    end
  endgenerate

  // MAC lanes
  logic signed [15:0] product [LANES];

  generate
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      hpd_hsyn_lane u_lane (
        .clk         (clk),
        .weight_next (weight_q[8*j +: 8]),
        .digits_next (group_digits_next[j / GROUP_LANES]),
        .product     (product[j])
      );
    end
  endgenerate

  // accumulator controls, registered in each ring
  logic direct_next;
  logic phase1_next;
  logic phase2_next;
  logic keep_pair_next;
  logic keep_third_next;

  always_comb begin
    direct_next     = !(stage3.word && stage3.layer1) || stage3.phase == 2'd0;
    phase1_next     = stage3.word && stage3.layer1 && stage3.phase == 2'd1;
    phase2_next     = stage3.word && stage3.layer1 && stage3.phase == 2'd2;
    keep_pair_next  = !(stage3.word && stage3.position_first && (!stage3.layer1 || stage3.phase == 2'd0));
    keep_third_next = !(stage3.word && stage3.position_first && stage3.layer1 && stage3.phase == 2'd1);
  end

  // accumulator rings, ring k for outputs k, 16+k and 32+k
  logic signed [SUM_WIDTH-1:0] accumulator [L1_OUTPUTS];

  generate
    for (genvar k = 0; k < LANES / 2; k++) begin : g_accumulator
      hpd_hsyn_accumulator #(.WIDTH(SUM_WIDTH)) u_accumulator (
        .clk             (clk),
        .direct_next     (direct_next),
        .phase1_next     (phase1_next),
        .phase2_next     (phase2_next),
        .keep_pair_next  (keep_pair_next),
        .keep_third_next (keep_third_next),
        .product_a       (product[k]),
        .product_b       (product[k + LANES / 2]),
        .sum_a           (accumulator[k]),
        .sum_b           (accumulator[k + LANES / 2]),
        .sum_c           (accumulator[k + LANES])
      );
    end
  endgenerate

  // requantizer issue: layer-1 halves follow the pair words, layer-2 sums drain in eight steps
  logic         hold_load;
  logic         l1_first;
  logic         l1_second;
  logic         l1_last_first;
  logic         l1_last_second;
  logic         l2_insert_first;
  logic         l2_insert_second;
  logic         l2_group_active;
  logic [2:0]   l2_group;
  logic         l2_active_next;
  logic         l1_first_next;
  logic         l1_issue_next;

  assign l2_active_next = (hold_load && !stage5.layer1) || (l2_group_active && l2_group != 3'd7);
  assign l1_first_next  = stage1.param && stage1.param_kind == PARAM_L1_PAIR;
  assign l1_issue_next  = l1_first_next || l1_first;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hold_load        <= 1'b0;
      l1_first         <= 1'b0;
      l1_second        <= 1'b0;
      l2_insert_first  <= 1'b0;
      l2_insert_second <= 1'b0;
      l2_group_active  <= 1'b0;
      l2_group         <= 3'd0;
    end else begin
      hold_load        <= stage4.word && stage4.position_last;
      l1_first         <= l1_first_next;
      l1_second        <= l1_first;
      l2_insert_first  <= stage1.param && stage1.param_kind == PARAM_L2_PAIR;
      l2_insert_second <= l2_insert_first;
      l2_group_active  <= l2_active_next;
      l2_group         <= (hold_load && !stage5.layer1) ? 3'd0 : l2_group + 3'(l2_group_active);
    end
    l1_last_first  <= stage1.param_index == 3'd5;
    l1_last_second <= l1_last_first;
  end

  // finished sums wait here and shift toward the requantizers
  logic [SUM_WIDTH-1:0] hold [L1_OUTPUTS];
  requant_tag_t         hold_tag;
  logic                 hold_take;
  logic                 hold_shift;
  logic                 hold_keep;

  always_ff @(posedge clk) begin
    hold_take  <= stage4.word && stage4.position_last;
    hold_shift <= !(stage4.word && stage4.position_last) && (l2_active_next || l1_issue_next);
    hold_keep  <= !(stage4.word && stage4.position_last) && !(l2_active_next || l1_issue_next);
    for (int o = 0; o < L1_OUTPUTS; o++) begin
      hold[o] <= (accumulator[o] & {SUM_WIDTH{hold_take}})
               | (((o + REQUANTIZERS < L1_OUTPUTS) ? hold[(o + REQUANTIZERS) % L1_OUTPUTS] : '0)
                  & {SUM_WIDTH{hold_shift}})
               | (hold[o] & {SUM_WIDTH{hold_keep}});
    end
    if (hold_load) begin
      hold_tag.valid     <= 1'b0;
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
  end

  // parameter halves: the first half pairs the bias word before with the pair word, the second the halves after
  logic [31:0] fresh_bias [REQUANTIZERS];
  logic [20:0] fresh_pair [REQUANTIZERS];

  always_comb begin
    for (int i = 0; i < REQUANTIZERS; i++) begin
      fresh_bias[i] = (weight_d1[32*i +: 32] & {32{l2_insert_first}})
                    | (weight_d2[32*i +: 32] & {32{l2_insert_second}});
      fresh_pair[i] = (weight_q[32*i +: 21] & {21{l2_insert_first}})
                    | (weight_d1[128 + 32*i +: 21] & {21{l2_insert_second}});
    end
  end

  // pass biases and pairs, rotated by one requantizer group per drain step
  logic [31:0] pass_bias [LANES];
  logic [20:0] pass_pair [LANES];
  logic [31:0] pass_bias_next [LANES];
  logic [20:0] pass_pair_next [LANES];
  logic        pass_insert;
  logic        pass_rotate;
  logic        pass_keep;
  logic        insert_next;

  assign insert_next = (stage1.param && stage1.param_kind == PARAM_L2_PAIR) || l2_insert_first;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (j + REQUANTIZERS < LANES) begin
        pass_bias_next[j] = (pass_bias[j + REQUANTIZERS] & {32{pass_insert || pass_rotate}})
                          | (pass_bias[j] & {32{pass_keep}});
        pass_pair_next[j] = (pass_pair[j + REQUANTIZERS] & {21{pass_insert || pass_rotate}})
                          | (pass_pair[j] & {21{pass_keep}});
      end else begin
        pass_bias_next[j] = (fresh_bias[j + REQUANTIZERS - LANES] & {32{pass_insert}})
                          | (pass_bias[j + REQUANTIZERS - LANES] & {32{pass_rotate}})
                          | (pass_bias[j] & {32{pass_keep}});
        pass_pair_next[j] = (fresh_pair[j + REQUANTIZERS - LANES] & {21{pass_insert}})
                          | (pass_pair[j + REQUANTIZERS - LANES] & {21{pass_rotate}})
                          | (pass_pair[j] & {21{pass_keep}});
      end
    end
  end

  always_ff @(posedge clk) begin
    pass_insert <= insert_next;
    pass_rotate <= !insert_next && l2_active_next;
    pass_keep   <= !insert_next && !l2_active_next;
    pass_bias   <= pass_bias_next;
    pass_pair   <= pass_pair_next;
  end

  // requantizer inputs
  logic         l1_requant;
  logic [31:0]  requant_bias [REQUANTIZERS];
  logic [20:0]  requant_pair [REQUANTIZERS];
  logic [1:0]   requant_mode;
  requant_tag_t requant_tag [REQUANT_DELAY + 1];

  // Select the biases a cycle early so that the bias add in the requantizers starts from flops. The sources
  // are those of the cycle after, taken one step up their delay lines.
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUANTIZERS; i++) begin
      requant_bias[i] <= (weight_q[32*i +: 32] & {32{l1_first_next}})
                       | (weight_d1[128 + 32*i +: 32] & {32{l1_first}})
                       | (pass_bias_next[i] & {32{l2_active_next}});
    end
  end

  always_comb begin
    l1_requant   = l1_first || l1_second;
    requant_mode = l1_requant ? MODE_RELU : (l2_group[2] ? MODE_SCALE : MODE_MEAN);
    for (int i = 0; i < REQUANTIZERS; i++) begin
      requant_pair[i] = (weight_q[32*i +: 21] & {21{l1_first}})
                      | (weight_d1[128 + 32*i +: 21] & {21{l1_second}})
                      | (pass_pair[i] & {21{l2_group_active}});
    end
    requant_tag[0]        = hold_tag;
    requant_tag[0].valid  = l1_requant || l2_group_active;
    requant_tag[0].layer1 = l1_requant;
    requant_tag[0].last   = l1_requant ? (l1_second && l1_last_second) : (l2_group == 3'd7);
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= REQUANT_DELAY; s++) begin
      requant_tag[s] <= requant_tag[s-1];
    end
    if (rst || flush) begin
      for (int s = 1; s <= REQUANT_DELAY; s++) begin
        requant_tag[s].valid <= 1'b0;
      end
    end
  end

  logic [7:0] requant_result [REQUANTIZERS];

  generate
    for (genvar i = 0; i < REQUANTIZERS; i++) begin : g_requant
      hpd_hsyn_requant u_requant (
        .clk         (clk),
        .accumulator (hold[i]),
        .bias        (requant_bias[i]),
        .multiplier  (requant_pair[i][15:0]),
        .shift       (requant_pair[i][20:16]),
        .mode        (requant_mode),
        .result      (requant_result[i])
      );
    end
  endgenerate

  // results shift in four at a time: layer 1 fills all 48 bytes, layer 2 the upper 32
  requant_tag_t result_tag;
  logic [7:0]   result [L1_OUTPUTS];
  logic         result_shift;
  logic         result_keep;

  assign result_tag = requant_tag[REQUANT_DELAY];

  always_ff @(posedge clk) begin
    result_shift <= requant_tag[REQUANT_DELAY-1].valid;
    result_keep  <= !requant_tag[REQUANT_DELAY-1].valid;
    for (int o = 0; o < L1_OUTPUTS; o++) begin
      if (o + REQUANTIZERS < L1_OUTPUTS) begin
        result[o] <= (result[o + REQUANTIZERS] & {8{result_shift}}) | (result[o] & {8{result_keep}});
      end else begin
        result[o] <= (requant_result[o + REQUANTIZERS - L1_OUTPUTS] & {8{result_shift}})
                   | (result[o] & {8{result_keep}});
      end
    end
  end

  // layer-1 results into a ring word pair
  generate
    for (genvar o = 0; o < L1_OUTPUTS; o++) begin : g_l1_out
      localparam int PASS_OF  = (o < 24) ? o / 3 : (o - 24) / 3;
      localparam int BYTE_OF  = 24 * (PASS_OF / 4) + 6 * (PASS_OF % 4) + ((o < 24) ? 0 : 3) + o % 3;
      assign l1_out[8*BYTE_OF +: 8] = result[o];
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
      assign pm_wr_data[BIT_OF +: 8] = result[L1_OUTPUTS - LANES + j];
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

  // The value pm_wr_en takes at the next edge, for the parameter maps' registered clock enable
  assign pm_wr_en_next = ~(rst | flush) & result_tag.valid & ~result_tag.layer1 & result_tag.last;

  // status
  logic requant_busy;

  always_comb begin
    requant_busy = 1'b0;
    for (int s = 1; s <= REQUANT_DELAY; s++) begin
      requant_busy = requant_busy || requant_tag[s].valid;
    end
  end

  assign idle   = seq_idle;
  assign clk_en = flush || cfg_arrive || cfg_hit || write_valid || seq_wake || pm_wr_en || pm_bank_done || row_write
                  || l2_group_active || l1_requant || requant_busy;
  assign err    = 1'b0;

endmodule
