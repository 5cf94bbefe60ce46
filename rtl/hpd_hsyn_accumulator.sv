// Hyper-synthesis accumulator ring

module hpd_hsyn_accumulator #(
  parameter int WIDTH = 23
) (
  input  logic                    clk,
  input  logic                    rotate,
  input  logic                    keep_a,
  input  logic                    keep_b,
  input  logic signed [15:0]      product_a,
  input  logic signed [15:0]      product_b,
  output logic signed [WIDTH-1:0] sum_a,
  output logic signed [WIDTH-1:0] sum_b,
  output logic signed [WIDTH-1:0] sum_idle
);

  // Layer 1 adds into the first two slots and turns the ring once a word, so the three sums meet the two
  // products in the order of the weight words; layer 2 and idle cycles add in place.
  logic signed [WIDTH-1:0] next_a;
  logic signed [WIDTH-1:0] next_b;

  assign next_a = (sum_a & {WIDTH{keep_a}}) + WIDTH'(product_a);
  assign next_b = (sum_b & {WIDTH{keep_b}}) + WIDTH'(product_b);

  always_ff @(posedge clk) begin
    sum_a    <= rotate ? sum_idle : next_a;
    sum_b    <= rotate ? next_a : next_b;
    sum_idle <= rotate ? next_b : sum_idle;
  end

endmodule
