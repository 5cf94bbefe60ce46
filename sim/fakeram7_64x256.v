// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [5:0]       addr_in,
  input  [255:0]     wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // Read the old word, then replace it on a write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
