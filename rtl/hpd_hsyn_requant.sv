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
  logic [15:0]        multiplier_1;
  logic [4:0]         shift_1;
  logic [1:0]         mode_1;

  logic signed [40:0] partial_low;
  logic signed [40:0] partial_high;
  logic [4:0]         shift_2;
  logic [1:0]         mode_2;

  logic signed [49:0] rounded;
  logic [4:0]         shift_3;
  logic [1:0]         mode_3;

  logic signed [49:0] shifted;
  logic [7:0]         clamped;

  // add the bias
  always_ff @(posedge clk) begin
    sum          <= 32'($signed(accumulator)) + bias;
    multiplier_1 <= multiplier;
    shift_1      <= shift;
    mode_1       <= mode;
  end

  // multiply by the two bytes of the multiplier
  always_ff @(posedge clk) begin
    partial_low  <= sum * $signed({1'b0, multiplier_1[7:0]});
    partial_high <= sum * $signed({1'b0, multiplier_1[15:8]});
    shift_2      <= shift_1;
    mode_2       <= mode_1;
  end

  // combine and add the rounding constant
  always_ff @(posedge clk) begin
    rounded <= 50'(partial_low) + (50'(partial_high) <<< 8)
             + ((shift_2 == 5'd0) ? 50'sd0 : (50'sd1 <<< (shift_2 - 5'd1)));
    shift_3 <= shift_2;
    mode_3  <= mode_2;
  end

  // shift and clamp
  assign shifted = rounded >>> shift_3;

  always_comb begin
    case (mode_3)
      MODE_MEAN: begin
        if (shifted < -50'sd128) begin
          clamped = 8'h80;
        end else if (shifted > 50'sd127) begin
          clamped = 8'h7f;
        end else begin
          clamped = shifted[7:0];
        end
      end
      MODE_SCALE: begin
        if (shifted < 50'sd0) begin
          clamped = 8'h00;
        end else if (shifted > 50'sd255) begin
          clamped = 8'hff;
        end else begin
          clamped = shifted[7:0];
        end
      end
      // ReLU for layer 1
      default: begin
        if (shifted < 50'sd0) begin
          clamped = 8'h00;
        end else if (shifted > 50'sd127) begin
          clamped = 8'h7f;
        end else begin
          clamped = shifted[7:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    result <= clamped;
  end

endmodule
