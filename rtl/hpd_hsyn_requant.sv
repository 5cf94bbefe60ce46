// Hyper-synthesis requantizer

module hpd_hsyn_requant (
  input  logic        clk,
  input  logic [22:0] accumulator,
  input  logic [31:0] bias,
  input  logic [15:0] multiplier,
  input  logic [4:0]  shift,
  input  logic [1:0]  mode,
  output logic [7:0]  result
);

  localparam logic [1:0] MODE_MEAN  = 2'd1;
  localparam logic [1:0] MODE_SCALE = 2'd2;

  logic signed [31:0] sum;
  logic [7:0]         negative_1;
  logic [7:0]         single_1;
  logic [7:0]         double_1;
  logic               top_1;
  logic [4:0]         shift_1;
  logic [1:0]         mode_1;

  logic [47:0]        partial_sum;
  logic [47:0]        partial_carry;
  logic [4:0]         shift_2;
  logic [1:0]         mode_2;

  logic [24:0]        low_3;
  logic [23:0]        high_sum_3;
  logic [23:0]        high_carry_3;
  logic [4:0]         shift_3;
  logic [1:0]         mode_3;

  logic [47:0]        product;
  logic [4:0]         shift_4;
  logic [1:0]         mode_4;

  logic [8:0]         window;
  logic               round_up;
  logic               overflow;
  logic               sign;
  logic [1:0]         mode_5;

  // add the bias and recode the multiplier as radix-4 digits
  always_ff @(posedge clk) begin
    sum <= 32'($signed(accumulator)) + bias;
    for (int d = 0; d < 8; d++) begin
      logic upper;
      logic middle;
      logic lower;
      upper         = multiplier[2*d+1];
      middle        = multiplier[2*d];
      lower         = (d == 0) ? 1'b0 : multiplier[2*d-1];
      negative_1[d] <= upper;
      single_1[d]   <= middle ^ lower;
      double_1[d]   <= (upper && !middle && !lower) || (!upper && middle && lower);
    end
    top_1   <= multiplier[15];
    shift_1 <= shift;
    mode_1  <= mode;
  end

  // Each signed row is added as its low bits with the sign bit inverted. The constant 2aab_0000_0000 that
  // restores the sign extension of all nine rows is folded into the top bits of the first row, so the tree
  // takes nine rows and needs four levels of 3:2 compressors.
  logic [47:0] row [9];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [32:0] multiple;
      multiple = ({33{single_1[d]}} & {sum[31], sum})
               | ({33{double_1[d]}} & {sum, 1'b0});
      if (negative_1[d]) begin
        multiple = ~multiple;
      end
      if (d == 0) begin
        row[d] = {13'h0555, ~multiple[32], multiple[32], multiple[32:0]};
      end else begin
        row[d] = 48'({~multiple[32], multiple[31:0]}) << (2 * d);
        row[d][2*d-2] = negative_1[d-1];
      end
    end
    row[8]     = 48'({~(sum[31] && top_1), sum[30:0] & {31{top_1}}}) << 16;
    row[8][14] = negative_1[7];
  end

  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // reduce the rows to a sum and a carry word
  logic [95:0] level_1 [3];
  logic [95:0] level_2 [2];
  logic [95:0] level_3;
  logic [95:0] level_4;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level_1[k] = compress(row[3*k], row[3*k+1], row[3*k+2]);
    end
    level_2[0] = compress(level_1[0][47:0], level_1[0][95:48], level_1[1][47:0]);
    level_2[1] = compress(level_1[1][95:48], level_1[2][47:0], level_1[2][95:48]);
    level_3    = compress(level_2[0][47:0], level_2[0][95:48], level_2[1][47:0]);
    level_4    = compress(level_3[47:0], level_3[95:48], level_2[1][95:48]);
  end

  always_ff @(posedge clk) begin
    partial_sum   <= level_4[47:0];
    partial_carry <= level_4[95:48];
    shift_2       <= shift_1;
    mode_2        <= mode_1;
  end

  // add the sum and carry words in two halves, the low half first
  always_ff @(posedge clk) begin
    low_3        <= 25'(partial_sum[23:0]) + 25'(partial_carry[23:0]);
    high_sum_3   <= partial_sum[47:24];
    high_carry_3 <= partial_carry[47:24];
    shift_3      <= shift_2;
    mode_3       <= mode_2;
  end

  always_ff @(posedge clk) begin
    product <= {high_sum_3 + high_carry_3 + 24'(low_3[24]), low_3[23:0]};
    shift_4 <= shift_3;
    mode_4  <= mode_3;
  end

  // flag a product beyond the nine bits that survive the clamp
  logic [47:0] above;
  logic [38:0] reach;

  always_comb begin
    above = product ^ {48{product[47]}};
    for (int k = 0; k < 39; k++) begin
      reach[k] = above[k + 8] && (k >= 32 || 5'(k) >= shift_4);
    end
  end

  // take those nine bits and the rounding bit under them, which is zero for a zero shift
  logic [9:0] slice;

  assign slice = 10'({product, 1'b0} >> shift_4);

  always_ff @(posedge clk) begin
    window   <= slice[9:1];
    round_up <= slice[0];
    overflow <= |reach;
    sign     <= product[47];
    mode_5   <= mode_4;
  end

  // round and clamp
  logic signed [9:0] rounded;
  logic              below_low;
  logic              above_high;

  assign rounded = $signed({window[8], window}) + $signed({9'd0, round_up});

  always_comb begin
    case (mode_5)
      MODE_MEAN: begin
        below_low  = overflow ? sign  : (rounded < -10'sd128);
        above_high = overflow ? !sign : (rounded > 10'sd127);
      end
      MODE_SCALE: begin
        below_low  = overflow ? sign  : (rounded < 10'sd0);
        above_high = overflow ? !sign : (rounded > 10'sd255);
      end
      // ReLU for layer 1
      default: begin
        below_low  = overflow ? sign  : (rounded < 10'sd0);
        above_high = overflow ? !sign : (rounded > 10'sd127);
      end
    endcase
  end

  // The result is left unregistered because the result shift register of the engine takes it directly.
  always_comb begin
    if (below_low) begin
      result = (mode_5 == MODE_MEAN) ? 8'h80 : 8'h00;
    end else if (above_high) begin
      result = (mode_5 == MODE_SCALE) ? 8'hff : 8'h7f;
    end else begin
      result = rounded[7:0];
    end
  end

endmodule
