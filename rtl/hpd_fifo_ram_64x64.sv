// Two-clock FIFO register file, 64 words x 64 bits

module hpd_fifo_ram_64x64 (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_mem (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
