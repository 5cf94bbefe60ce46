// Hyper-synthesis accumulator

module hpd_hsyn_accumulator (
  input  logic               clk,
  input  logic               enable,
  input  logic               fresh,
  input  logic               select,
  input  logic signed [15:0] product_a,
  input  logic signed [15:0] product_b,
  output logic signed [31:0] sum
);

  logic signed [15:0] addend;
  logic signed [31:0] base;

  assign addend = select ? product_b : product_a;
  assign base   = fresh ? 32'sd0 : sum;

  // add with 32-bit wrap
  always_ff @(posedge clk) begin
    if (enable) begin
      sum <= base + 32'(addend);
    end
  end

endmodule
