// Hyper-synthesis MAC lane

module hpd_hsyn_lane (
  input  logic               clk,
  input  logic signed [7:0]  weight,
  input  logic signed [7:0]  activation,
  output logic signed [15:0] product
);

  logic signed [7:0] weight_q;
  logic signed [7:0] activation_q;

  // register operands, then the product
  always_ff @(posedge clk) begin
    weight_q     <= weight;
    activation_q <= activation;
    product      <= weight_q * activation_q;
  end

endmodule
