// Hyper-synthesis accumulator

module hpd_hsyn_accumulator #(
  parameter int WIDTH = 23
) (
  input  logic                    clk,
  input  logic                    add_a,
  input  logic                    add_b,
  input  logic                    keep,
  input  logic signed [15:0]      product_a,
  input  logic signed [15:0]      product_b,
  output logic signed [WIDTH-1:0] sum
);

  logic signed [15:0] addend;

  // Selects come from flops and are never both high, so the product choice maps to one gate a bit.
  assign addend = (product_a & {16{add_a}}) | (product_b & {16{add_b}});

  always_ff @(posedge clk) begin
    sum <= (sum & {WIDTH{keep}}) + WIDTH'(addend);
  end

endmodule
