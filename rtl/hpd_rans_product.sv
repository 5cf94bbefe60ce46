// Carry-save product for the rANS decode step

module hpd_rans_product (
  input  logic [11:0] frequency,
  input  logic [19:0] high,
  input  logic [11:0] offset,
  output logic [31:0] save,
  output logic [31:0] carry
);

  logic [31:0] rows [13];
  logic [31:0] level_one [9];
  logic [31:0] level_two [6];
  logic [31:0] level_three [4];
  logic [31:0] level_four [3];

  // Add three rows without carry propagation
  // The carry out of bit 31 is dropped, since the step works modulo 2^32.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c);
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // Form the partial products and the offset row
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      rows[i] = {12'd0, high & {20{frequency[i]}}} << i;
    end
    rows[12] = {20'd0, offset};
  end

  // Reduce thirteen rows to two
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {level_one[2 * k + 1], level_one[2 * k]} = compress(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    level_one[8] = rows[12];
    for (int k = 0; k < 3; k++) begin
      {level_two[2 * k + 1], level_two[2 * k]} = compress(level_one[3 * k], level_one[3 * k + 1],
                                                          level_one[3 * k + 2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level_three[2 * k + 1], level_three[2 * k]} = compress(level_two[3 * k], level_two[3 * k + 1],
                                                              level_two[3 * k + 2]);
    end
    {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    {carry, save} = compress(level_four[0], level_four[1], level_four[2]);
  end

endmodule
