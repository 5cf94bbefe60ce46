// Hyper-synthesis MAC lane

module hpd_hsyn_lane (
  input  logic               clk,
  input  logic [7:0]         weight_next,
  input  logic [11:0]        digits_next,
  output logic signed [15:0] product
);

  // Digit d of the activation is {negative, double, single}, recoded outside the lane and shared by a group.
  // Each row is added with its sign bit inverted and the constant restores the sign extension of the four
  // rows; the increment of a negated row sits in a free low bit of the next row.
  localparam logic [15:0] SIGN_OFFSET = 16'hab00;

  // Register the lane's own copy of the digits, so that no digit net spans the lanes of a half. Keep stops
  // synthesis from merging the copies, which all load the same value.
  (* keep *) logic [11:0] digits;

  (* keep *) always_ff @(posedge clk) begin
    digits <= digits_next;
  end

  // Register the lane's own weight byte as well, so that it can be placed beside the rows. It loads from the
  // macro output register at the same edge as the shared copy, which now serves only the parameter logic.
  (* keep *) logic [7:0] weight;

  (* keep *) always_ff @(posedge clk) begin
    weight <= weight_next;
  end

  logic [15:0] row [4];
  logic [15:0] offset;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [8:0] multiple;
      multiple = ({9{digits[3*d]}} & {weight[7], weight})
               | ({9{digits[3*d+1]}} & {weight, 1'b0});
      if (digits[3*d+2]) begin
        multiple = ~multiple;
      end
      row[d] = 16'({~multiple[8], multiple[7:0]}) << (2 * d);
      if (d > 0) begin
        row[d][2*d-2] = digits[3*d-1];
      end
    end
    offset    = SIGN_OFFSET;
    offset[6] = digits[11];
  end

  // register the product
  always_ff @(posedge clk) begin
    product <= row[0] + row[1] + row[2] + row[3] + offset;
  end

endmodule
