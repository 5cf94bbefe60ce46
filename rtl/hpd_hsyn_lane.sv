// Hyper-synthesis MAC lane

module hpd_hsyn_lane (
  input  logic               clk,
  input  logic [7:0]         weight,
  input  logic [11:0]        digits,
  output logic signed [15:0] product
);

  // Digit d of the activation is {negative, double, single}, recoded once for the lanes that share it.
  logic [15:0] partial [4];
  logic [15:0] correction;

  always_comb begin
    correction = 16'd0;
    for (int d = 0; d < 4; d++) begin
      logic [8:0] multiple;
      multiple = ({9{digits[3*d]}} & {weight[7], weight})
               | ({9{digits[3*d+1]}} & {weight, 1'b0});
      if (digits[3*d+2]) begin
        multiple = ~multiple;
      end
      partial[d]         = 16'($signed(multiple)) << (2 * d);
      correction[2 * d]  = digits[3*d+2];
    end
  end

  // register the product
  always_ff @(posedge clk) begin
    product <= partial[0] + partial[1] + partial[2] + partial[3] + correction;
  end

endmodule
