// Hyper-synthesis sequencer

module hpd_hsyn_seq #(
  parameter int L1_BUDGET     = 700,
  parameter int DRAIN_CYCLES  = 24,
  parameter int REQUANT_DELAY = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       flush,

  input  logic       zt_tile_valid,
  input  logic       zt_tile_half,
  input  logic [2:0] zt_tile_hz,
  input  logic [3:0] zt_tile_wz,
  output logic       zt_tile_take,
  output logic       zt_release,
  output logic       zt_release_half,
  output logic       zt_rd_en,
  output logic [5:0] zt_rd_addr,
  input  logic [1:0] pm_bank_free,

  output logic       weight_read,
  output logic [9:0] weight_address,
  output logic       row_read,
  output logic [7:0] row_address,
  output logic       word_valid,
  output logic       word_layer1,
  output logic [1:0] word_phase,
  output logic [3:0] word_triplet,
  output logic [1:0] word_input,
  output logic [1:0] word_slot,
  output logic       tap_first,
  output logic       position_first,
  output logic       position_last,
  output logic       param_valid,
  output logic [1:0] param_kind,
  output logic [2:0] param_index,
  output logic [2:0] position_row,
  output logic [3:0] position_column,
  output logic [3:0] position_q,
  output logic [2:0] position_pass,
  output logic       position_bank,
  output logic       position_bank_end,
  output logic       position_bank_last,

  output logic       idle,
  output logic       wake,
  output logic       zt_wake
);

  localparam logic [1:0] PARAM_L1_BIAS = 2'd0;
  localparam logic [1:0] PARAM_L1_PAIR = 2'd1;
  localparam logic [1:0] PARAM_L2_BIAS = 2'd2;
  localparam logic [1:0] PARAM_L2_PAIR = 2'd3;

  localparam logic [9:0] L2_WEIGHT_BASE = 10'd432;
  localparam logic [9:0] L1_BIAS_BASE   = 10'd648;
  localparam logic [9:0] L1_PAIR_BASE   = 10'd654;
  localparam logic [9:0] L2_PARAM_BASE  = 10'd660;

  typedef enum logic [3:0] {
    S_IDLE,
    S_L1,
    S_L1_RUN,
    S_L1_PARAM,
    S_DRAIN,
    S_WAIT_BANK,
    S_L2_PARAM,
    S_L2_RUN,
    S_L2_GAP,
    S_FLUSH
  } state_t;

  state_t state;

  // tile of the banks in progress
  logic [2:0] cur_height;
  logic [3:0] cur_width;
  logic [2:0] cur_base;
  logic [1:0] cur_row;
  logic [2:0] cur_column;
  logic       bank_id;

  // layer-1 cursor, on the bank tile or the tile after it
  logic       l1_next_tile;
  logic       l1_half;
  logic [2:0] l1_height;
  logic [3:0] l1_width;
  logic [2:0] l1_base;
  logic [2:0] l1_group_row;
  logic [2:0] l1_group_column;
  logic [1:0] l1_position;
  (* fsm_encoding = "none" *) logic [1:0] l1_tap;
  logic       l1_tap_fresh;
  logic       l1_first_tap;
  logic [1:0] l1_phase;
  logic [3:0] l1_triplet;
  logic [3:0] param_count;
  logic [10:0] l1_used;

  // layer-2 pass state
  logic [2:0] pass;
  logic [9:0] pass_base;
  logic [3:0] q;
  (* fsm_encoding = "none" *) logic [1:0] l2_tap;
  logic       l2_tap_fresh;
  logic       l2_first_tap;
  logic [1:0] l2_input;
  logic [3:0] l2_since;
  logic [3:0] gap_count;

  logic [2:0] next_base;
  logic [1:0] held;
  logic [4:0] drain_count;

  // cycles per bank, for the testbench and reports
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] bank_cycle_count;
  logic [15:0] bank_cycles;
  logic [15:0] bank_cycles_max;
  logic [31:0] bank_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // tap helpers
  function automatic logic [4:0] tap_source(input logic [4:0] base, input logic odd, input logic second);
    tap_source = (odd && !second) ? base + 5'd1 : base;
  endfunction

  function automatic logic [1:0] tap_kernel(input logic odd, input logic second);
    tap_kernel = odd ? (second ? 2'd2 : 2'd0) : 2'd1;
  endfunction

  function automatic logic [3:0] tap_mask(input logic [4:0] base_y, input logic odd_y, input logic [4:0] limit_y,
                                          input logic [4:0] base_x, input logic odd_x, input logic [4:0] limit_x);
    logic [3:0] mask;
    for (int c = 0; c < 4; c++) begin
      mask[c] = (!c[1] || odd_y) && (!c[0] || odd_x)
                && (tap_source(base_y, odd_y, c[1]) < limit_y)
                && (tap_source(base_x, odd_x, c[0]) < limit_x);
    end
    tap_mask = mask;
  endfunction

  function automatic logic [2:0] tap_find(input logic [3:0] mask, input logic [2:0] start);
    logic [2:0] found;
    found = 3'd4;
    for (int c = 3; c >= 0; c--) begin
      if (mask[c] && 3'(c) >= start) begin
        found = 3'(c);
      end
    end
    tap_find = found;
  endfunction

  // layer-1 position under the cursor
  logic       l1_row_odd;
  logic       l1_column_odd;
  logic [4:0] l1_base_y;
  logic [4:0] l1_base_x;
  logic       l1_exists;
  logic [3:0] l1_mask;
  logic [2:0] l1_taps;
  logic [1:0] l1_tap_now;
  logic [2:0] l1_tap_after;
  logic [1:0] l1_ky;
  logic [1:0] l1_kx;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] l1_tap_first_found;
  logic [4:0] l1_iy;
  logic [4:0] l1_ix;
  logic [5:0] l1_z_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] l1_kernel;
  logic [2:0] l1_out_row;
  logic [3:0] l1_out_column;
  logic       l1_done;
  logic [10:0] l1_cost;

  always_comb begin
    l1_row_odd    = ~l1_position[1];
    l1_column_odd = l1_position[0];
    l1_base_y     = l1_row_odd ? {2'b0, l1_group_row} - 5'd1 : {2'b0, l1_group_row};
    l1_base_x     = {2'b0, l1_group_column};
    l1_exists     = l1_row_odd ? (l1_group_row != 3'd0) : (l1_group_row < l1_height);
    l1_done       = l1_group_row > l1_height;
    l1_mask       = tap_mask(l1_base_y, l1_row_odd, {2'b0, l1_height}, l1_base_x, l1_column_odd, {1'b0, l1_width});
    l1_taps       = 3'(l1_mask[0]) + 3'(l1_mask[1]) + 3'(l1_mask[2]) + 3'(l1_mask[3]);
    l1_cost       = 11'(l1_taps) * 11'd48 + 11'd16;
    l1_tap_first_found = tap_find(l1_mask, 3'd0);
    l1_tap_now    = l1_tap_fresh ? l1_tap_first_found[1:0] : l1_tap;
    l1_tap_after  = tap_find(l1_mask, {1'b0, l1_tap_now} + 3'd1);
    l1_ky         = tap_kernel(l1_row_odd, l1_tap_now[1]);
    l1_kx         = tap_kernel(l1_column_odd, l1_tap_now[0]);
    l1_iy         = tap_source(l1_base_y, l1_row_odd, l1_tap_now[1]);
    l1_ix         = tap_source(l1_base_x, l1_column_odd, l1_tap_now[0]);
    l1_kernel     = 4'(l1_ky) * 4'd3 + 4'(l1_kx);
    l1_out_row    = l1_base + {l1_base_y[1:0], l1_row_odd};
    l1_out_column = {l1_group_column, l1_column_odd};
    l1_z_position = 6'(l1_iy[1:0]) * 6'(l1_width) + 6'(l1_ix[2:0]);
  end

  // layer-1 cursor step
  logic [2:0] l1_step_row;
  logic [2:0] l1_step_column;
  logic [1:0] l1_step_position;

  always_comb begin
    l1_step_row      = l1_group_row;
    l1_step_column   = l1_group_column;
    l1_step_position = l1_position + 2'd1;
    if (l1_position == 2'd3) begin
      if ({1'b0, l1_group_column} == l1_width - 4'd1) begin
        l1_step_column = 3'd0;
        l1_step_row    = l1_group_row + 3'd1;
      end else begin
        l1_step_column = l1_group_column + 3'd1;
      end
    end
  end

  // latent position of the pass
  logic [4:0] l2_base_y;
  logic [4:0] l2_base_x;
  logic [3:0] l2_mask;
  logic [1:0] l2_tap_now;
  logic [2:0] l2_tap_after;
  logic [1:0] l2_ky;
  logic [1:0] l2_kx;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] l2_tap_first_found;
  logic [4:0] l2_iy;
  logic [4:0] l2_ix;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] l2_kernel;
  logic [4:0] l2_words;
  logic       l2_spaced;

  always_comb begin
    l2_base_y    = {2'b0, cur_row, q[3]};
    l2_base_x    = {1'b0, cur_column, q[1]};
    l2_mask      = tap_mask(l2_base_y, q[2], {1'b0, cur_height, 1'b0}, l2_base_x, q[0], {cur_width, 1'b0});
    l2_tap_first_found = tap_find(l2_mask, 3'd0);
    l2_tap_now   = l2_tap_fresh ? l2_tap_first_found[1:0] : l2_tap;
    l2_tap_after = tap_find(l2_mask, {1'b0, l2_tap_now} + 3'd1);
    l2_ky        = tap_kernel(q[2], l2_tap_now[1]);
    l2_kx        = tap_kernel(q[0], l2_tap_now[0]);
    l2_iy        = tap_source(l2_base_y, q[2], l2_tap_now[1]);
    l2_ix        = tap_source(l2_base_x, q[0], l2_tap_now[0]);
    l2_kernel    = 4'(l2_ky) * 4'd3 + 4'(l2_kx);
    l2_words     = 5'd3 * (5'(l2_mask[0]) + 5'(l2_mask[1]) + 5'(l2_mask[2]) + 5'(l2_mask[3]));
    l2_spaced    = 5'(l2_since) + l2_words >= 5'd9;
  end

  // scheduling conditions
  logic cur_last_row;
  logic cur_last_bank;
  logic l1_mandatory;
  logic l1_allowed;
  logic l1_budget_ok;
  logic take_next;

  always_comb begin
    cur_last_row  = {1'b0, cur_row} == cur_height - 3'd1;
    cur_last_bank = cur_last_row && ({1'b0, cur_column} == cur_width - 4'd1);
    l1_mandatory  = !l1_next_tile && (l1_group_row <= {1'b0, cur_row} + 3'd1);
    l1_allowed    = l1_next_tile ? (cur_last_row && l1_group_row <= 3'd1)
                                 : (l1_group_row <= {1'b0, cur_row} + 3'd2);
    l1_budget_ok  = (12'(l1_used) + 12'(l1_cost)) <= 12'(L1_BUDGET);
    take_next     = l1_done && !l1_next_tile && cur_last_row && zt_tile_valid;
  end

  // issue stage and control
  logic       issue_any;
  logic [2:0] l1_param_word;

  assign l1_param_word = 3'((param_count - 4'd2) >> 1);

  always_ff @(posedge clk) begin
    weight_read        <= 1'b0;
    row_read           <= 1'b0;
    zt_rd_en           <= 1'b0;
    word_valid         <= 1'b0;
    param_valid        <= 1'b0;
    tap_first          <= 1'b0;
    position_first     <= 1'b0;
    position_last      <= 1'b0;
    position_bank_end  <= 1'b0;
    zt_tile_take       <= 1'b0;
    zt_release         <= 1'b0;
    issue_any          <= 1'b0;

    if (rst || flush) begin
      state           <= flush && !rst ? S_FLUSH : S_IDLE;
      bank_id         <= 1'b0;
      l1_next_tile    <= 1'b0;
      next_base       <= 3'd0;
      drain_count     <= 5'd0;
      bank_cycle_count <= 16'd0;
      if (rst) begin
        held            <= 2'b00;
        bank_cycles     <= 16'd0;
        bank_cycles_max <= 16'd0;
        bank_count      <= 32'd0;
      end
    end else begin
      if (issue_any) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end

      if (state != S_IDLE && state != S_WAIT_BANK && state != S_FLUSH) begin
        bank_cycle_count <= bank_cycle_count + 16'd1;
      end
      if (state == S_L1 || state == S_L1_RUN || state == S_L1_PARAM) begin
        l1_used <= l1_used + 11'd1;
      end

      case (state)
        // take a tile for both cursors
        S_IDLE: begin
          if (zt_tile_valid) begin
            zt_tile_take     <= 1'b1;
            held[zt_tile_half] <= 1'b1;
            cur_height       <= zt_tile_hz;
            cur_width        <= zt_tile_wz;
            cur_base         <= next_base;
            cur_row          <= 2'd0;
            cur_column       <= 3'd0;
            l1_next_tile     <= 1'b0;
            l1_half          <= zt_tile_half;
            l1_height        <= zt_tile_hz;
            l1_width         <= zt_tile_wz;
            l1_base          <= next_base;
            l1_group_row     <= 3'd0;
            l1_group_column  <= 3'd0;
            l1_position      <= 2'd0;
            next_base        <= next_base + {zt_tile_hz[1:0], 1'b0};
            l1_used          <= 11'd0;
            bank_cycle_count <= 16'd0;
            state            <= S_L1;
          end
        end

        // pick the next layer-1 position or move on to the passes
        S_L1: begin
          if (l1_done) begin
            if (take_next) begin
              zt_tile_take       <= 1'b1;
              held[zt_tile_half] <= 1'b1;
              l1_next_tile       <= 1'b1;
              l1_half            <= zt_tile_half;
              l1_height          <= zt_tile_hz;
              l1_width           <= zt_tile_wz;
              l1_base            <= next_base;
              l1_group_row       <= 3'd0;
              l1_group_column    <= 3'd0;
              l1_position        <= 2'd0;
              next_base          <= next_base + {zt_tile_hz[1:0], 1'b0};
            end else begin
              state <= S_DRAIN;
            end
          end else if (!l1_exists) begin
            l1_group_row    <= l1_step_row;
            l1_group_column <= l1_step_column;
            l1_position     <= l1_step_position;
            if (l1_step_row > l1_height) begin
              zt_release      <= 1'b1;
              zt_release_half <= l1_half;
              held[l1_half]   <= 1'b0;
            end
          end else if (l1_mandatory || (l1_allowed && l1_budget_ok)) begin
            l1_tap_fresh <= 1'b1;
            l1_first_tap <= 1'b1;
            l1_phase     <= 2'd0;
            l1_triplet   <= 4'd0;
            state        <= S_L1_RUN;
          end else begin
            state <= S_DRAIN;
          end
        end

        // layer-1 words of one tap after another
        S_L1_RUN: begin
          issue_any       <= 1'b1;
          weight_read     <= 1'b1;
          weight_address  <= 10'(l1_kernel) * 10'd48 + 10'(l1_triplet) * 10'd3 + 10'(l1_phase);
          word_valid      <= 1'b1;
          word_layer1     <= 1'b1;
          word_phase      <= l1_phase;
          word_triplet    <= l1_triplet;
          tap_first       <= (l1_triplet == 4'd0) && (l1_phase == 2'd0);
          position_first  <= l1_first_tap && (l1_triplet == 4'd0);
          position_last   <= l1_tap_after[2] && (l1_triplet == 4'd15) && (l1_phase == 2'd2);
          position_row    <= l1_out_row;
          position_column <= l1_out_column;
          if ((l1_triplet == 4'd0) && (l1_phase == 2'd0)) begin
            zt_rd_en   <= 1'b1;
            zt_rd_addr <= {l1_half, l1_z_position[4:0]};
          end
          l1_tap_fresh <= 1'b0;
          l1_tap       <= l1_tap_now;
          if (l1_phase == 2'd2) begin
            l1_phase   <= 2'd0;
            l1_triplet <= l1_triplet + 4'd1;
            if (l1_triplet == 4'd15) begin
              l1_first_tap <= 1'b0;
              if (l1_tap_after[2]) begin
                param_count <= 4'd0;
                state       <= S_L1_PARAM;
              end else begin
                l1_tap <= l1_tap_after[1:0];
              end
            end
          end else begin
            l1_phase <= l1_phase + 2'd1;
          end
        end

        // layer-1 biases and pairs, interleaved, after two spare cycles
        S_L1_PARAM: begin
          param_count <= param_count + 4'd1;
          if (param_count >= 4'd2) begin
            issue_any      <= 1'b1;
            weight_read    <= 1'b1;
            param_valid    <= 1'b1;
            param_kind     <= param_count[0] ? PARAM_L1_PAIR : PARAM_L1_BIAS;
            param_index    <= l1_param_word;
            weight_address <= (param_count[0] ? L1_PAIR_BASE : L1_BIAS_BASE) + 10'(l1_param_word);
          end
          if (param_count == 4'd13) begin
            l1_group_row    <= l1_step_row;
            l1_group_column <= l1_step_column;
            l1_position     <= l1_step_position;
            if (l1_step_row > l1_height) begin
              zt_release      <= 1'b1;
              zt_release_half <= l1_half;
              held[l1_half]   <= 1'b0;
            end
            state <= S_L1;
          end
        end

        // let layer-1 rows reach the ring before the passes read them
        S_DRAIN: begin
          if (drain_count <= 5'(DRAIN_CYCLES - 11 - REQUANT_DELAY)) begin
            state <= S_WAIT_BANK;
          end
        end

        S_WAIT_BANK: begin
          if (pm_bank_free[bank_id]) begin
            pass        <= 3'd0;
            pass_base   <= L2_WEIGHT_BASE;
            param_count <= 4'd0;
            state       <= S_L2_PARAM;
          end
        end

        // pass biases and pairs, interleaved per lane group
        S_L2_PARAM: begin
          issue_any      <= 1'b1;
          weight_read    <= 1'b1;
          param_valid    <= 1'b1;
          param_kind     <= param_count[0] ? PARAM_L2_PAIR : PARAM_L2_BIAS;
          param_index    <= {1'b0, param_count[2:1]};
          weight_address <= L2_PARAM_BASE + {4'd0, pass, 3'd0} + (param_count[0] ? 10'd4 : 10'd0) + 10'(param_count[2:1]);
          param_count    <= param_count + 4'd1;
          if (param_count == 4'd7) begin
            q            <= 4'd0;
            l2_tap_fresh <= 1'b1;
            l2_first_tap <= 1'b1;
            l2_input     <= 2'd0;
            l2_since     <= 4'd15;
            state        <= S_L2_RUN;
          end
        end

        // layer-2 words of the 16 latent positions
        S_L2_RUN: begin
          // A short position waits first, so that the hold register drains in eight steps before it refills.
          if (l2_since != 4'd15) begin
            l2_since <= l2_since + 4'd1;
          end
          if (!l2_tap_fresh || l2_spaced) begin
            issue_any          <= 1'b1;
            weight_read        <= 1'b1;
            weight_address     <= pass_base + 10'(l2_kernel) * 10'd3 + 10'(l2_input);
            word_valid         <= 1'b1;
            word_layer1        <= 1'b0;
            word_input         <= l2_input;
            word_slot          <= pass[1:0];
            tap_first          <= l2_input == 2'd0;
            position_first     <= l2_first_tap && (l2_input == 2'd0);
            position_last      <= l2_tap_after[2] && (l2_input == 2'd2);
            position_q         <= q;
            position_pass      <= pass;
            position_bank      <= bank_id;
            position_bank_end  <= l2_tap_after[2] && (l2_input == 2'd2) && (pass == 3'd7) && (q == 4'd15);
            position_bank_last <= cur_last_bank;
            if (l2_input == 2'd0) begin
              row_read    <= 1'b1;
              row_address <= {cur_base + l2_iy[2:0], l2_ix[3:0], pass[2]};
            end
            l2_tap_fresh <= 1'b0;
            l2_tap       <= l2_tap_now;
            if (l2_input == 2'd2) begin
              l2_input     <= 2'd0;
              l2_first_tap <= 1'b0;
              if (l2_tap_after[2]) begin
                l2_since <= 4'd1;
              end
              if (!l2_tap_after[2]) begin
                l2_tap <= l2_tap_after[1:0];
              end else begin
                q            <= q + 4'd1;
                l2_tap_fresh <= 1'b1;
                l2_first_tap <= 1'b1;
                if (q == 4'd15) begin
                  gap_count <= 4'd0;
                  state     <= S_L2_GAP;
                end
              end
            end else begin
              l2_input <= l2_input + 2'd1;
            end
          end
        end

        // end of pass, then next pass or next bank
        S_L2_GAP: begin
          gap_count <= gap_count + 4'd1;
          if (pass != 3'd7 && gap_count == 4'd8) begin
            pass        <= pass + 3'd1;
            pass_base   <= pass_base + 10'd27;
            param_count <= 4'd0;
            state       <= S_L2_PARAM;
          end else if (pass == 3'd7) begin
            bank_cycles      <= bank_cycle_count;
            bank_count       <= bank_count + 32'd1;
            if (bank_cycle_count > bank_cycles_max) begin
              bank_cycles_max <= bank_cycle_count;
            end
            bank_cycle_count <= 16'd0;
            l1_used          <= 11'd0;
            bank_id          <= ~bank_id;
            state            <= S_L1;
            if (cur_last_bank) begin
              cur_row    <= 2'd0;
              cur_column <= 3'd0;
              if (l1_next_tile) begin
                l1_next_tile <= 1'b0;
                cur_height   <= l1_height;
                cur_width    <= l1_width;
                cur_base     <= l1_base;
              end else begin
                state <= S_IDLE;
              end
            end else if ({1'b0, cur_column} == cur_width - 4'd1) begin
              cur_column <= 3'd0;
              cur_row    <= cur_row + 2'd1;
            end else begin
              cur_column <= cur_column + 3'd1;
            end
          end
        end

        // hand back the halves still held
        S_FLUSH: begin
          if (held[0]) begin
            zt_release      <= 1'b1;
            zt_release_half <= 1'b0;
            held[0]         <= 1'b0;
          end else if (held[1]) begin
            zt_release      <= 1'b1;
            zt_release_half <= 1'b1;
            held[1]         <= 1'b0;
          end else begin
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign idle = (state == S_IDLE) && (drain_count == 5'd0) && !zt_release && !zt_tile_take;

  // High in every cycle after which zt_tile_take, zt_release or zt_rd_en may be high: the states that set
  // them, for the factorized decoder's registered clock enable
  assign zt_wake = (state == S_IDLE && zt_tile_valid) || state == S_L1 ||
                   (state == S_L1_RUN && l1_triplet == 4'd0 && l1_phase == 2'd0) ||
                   (state == S_L1_PARAM && param_count == 4'd13) || state == S_FLUSH;

  always_comb begin
    wake = (drain_count != 5'd0) || zt_tile_take || zt_release || issue_any;
    case (state)
      S_IDLE:      wake = wake || zt_tile_valid;
      S_WAIT_BANK: wake = wake || pm_bank_free[bank_id];
      default:     wake = 1'b1;
    endcase
  end

endmodule
