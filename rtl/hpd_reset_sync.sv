// Reset synchronizer

module hpd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Assert at once, release after two edges of clk
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Hand the raw pin through in test mode
  assign rst_n_out = scan_mode ? arst_n : sync;

endmodule
