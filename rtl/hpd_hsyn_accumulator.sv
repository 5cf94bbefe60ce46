// Hyper-synthesis accumulator ring

module hpd_hsyn_accumulator #(
  parameter int WIDTH = 23
) (
  input  logic                    clk,
  input  logic                    direct_next,
  input  logic                    phase1_next,
  input  logic                    phase2_next,
  input  logic                    keep_pair_next,
  input  logic                    keep_third_next,
  input  logic signed [15:0]      product_a,
  input  logic signed [15:0]      product_b,
  output logic signed [WIDTH-1:0] sum_a,
  output logic signed [WIDTH-1:0] sum_b,
  output logic signed [WIDTH-1:0] sum_c
);

  // Take the controls into every ring on its own flops, so that no shared control net spans the sixteen
  // rings. Keep stops synthesis from merging the two equal keep flops.
  (* keep *) logic       direct;
  (* keep *) logic       phase1;
  (* keep *) logic       phase2;
  (* keep *) logic [2:0] keep;

  (* keep *) always_ff @(posedge clk) begin
    direct  <= direct_next;
    phase1  <= phase1_next;
    phase2  <= phase2_next;
    keep[0] <= keep_pair_next;
    keep[1] <= keep_pair_next;
    keep[2] <= keep_third_next;
  end

  // Each slot stays with its output. Layer 1 hands every slot two of the three words of a triplet, layer 2
  // and idle cycles add the two products into the first two slots.
  logic signed [15:0] addend [3];

  always_comb begin
    addend[0] = (product_a & {16{direct}}) | (product_b & {16{phase1}});
    addend[1] = (product_b & {16{direct}}) | (product_a & {16{phase2}});
    addend[2] = (product_a & {16{phase1}}) | (product_b & {16{phase2}});
  end

  always_ff @(posedge clk) begin
    sum_a <= (sum_a & {WIDTH{keep[0]}}) + WIDTH'(addend[0]);
    sum_b <= (sum_b & {WIDTH{keep[1]}}) + WIDTH'(addend[1]);
    sum_c <= (sum_c & {WIDTH{keep[2]}}) + WIDTH'(addend[2]);
  end

endmodule
