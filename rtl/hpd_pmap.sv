// Parameter-map banks

module hpd_pmap (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  output logic         idle,
  output logic         clk_en,
  output logic         err,

  // writes and bank handshake with the hyper-synthesis
  input  logic         pm_wr_en,
  input  logic [7:0]   pm_wr_addr,
  input  logic [255:0] pm_wr_data,
  output logic [1:0]   pm_bank_free,
  input  logic         pm_bank_done,
  input  logic         pm_bank_done_id,
  input  logic         pm_bank_last,

  // reads and bank handshake with the scale quantizer
  input  logic         pm_rd_en,
  input  logic [7:0]   pm_rd_addr,
  output logic [255:0] pm_rd_data,
  output logic [1:0]   pm_bank_ready,
  output logic [1:0]   pm_bank_ready_next,
  output logic [1:0]   pm_bank_is_last,
  input  logic         pm_bank_release,
  input  logic         pm_bank_release_id
);

  logic [1:0]   bank_full;
  logic [1:0]   bank_last;
  logic         read_pending;
  logic [3:0]   read_select;
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [5:0]   ram_addr [4];
  logic [255:0] ram_rdata [4];
  logic [255:0] read_word;
  logic [255:0] read_word_inverted;

  // Track bank state
  // The write bus goes straight to the macros, so a bank is full from the edge after its done pulse.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      bank_full <= 2'b00;
      bank_last <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pm_bank_done && pm_bank_done_id == b[0]) begin
          bank_full[b] <= 1'b1;
          bank_last[b] <= pm_bank_last;
        end else if (pm_bank_release && pm_bank_release_id == b[0]) begin
          bank_full[b] <= 1'b0;
          bank_last[b] <= 1'b0;
        end
      end
    end
  end

  // The value bank_full takes at the next edge, for the receivers' registered clock enables
  always_comb begin
    pm_bank_ready_next = bank_full;
    for (int b = 0; b < 2; b++) begin
      if (pm_bank_done && pm_bank_done_id == b[0]) begin
        pm_bank_ready_next[b] = 1'b1;
      end else if (pm_bank_release && pm_bank_release_id == b[0]) begin
        pm_bank_ready_next[b] = 1'b0;
      end
    end
    if (rst || flush) begin
      pm_bank_ready_next = 2'b00;
    end
  end

  assign pm_bank_ready   = bank_full;
  assign pm_bank_is_last = bank_last;
  assign pm_bank_free    = ~bank_full;

  // Steer the macro ports
  // Writes and reads never meet in one macro, because they address different banks.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ram_we[r]   = pm_wr_en && pm_wr_addr[7:6] == r[1:0];
      ram_ce[r]   = ram_we[r] || (pm_rd_en && pm_rd_addr[7:6] == r[1:0]);
      ram_addr[r] = ram_we[r] ? pm_wr_addr[5:0] : pm_rd_addr[5:0];
    end
  end

  hpd_ram_64x256 u_pmap_ram_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (pm_wr_data),
    .rdata (ram_rdata[0])
  );

  hpd_ram_64x256 u_pmap_ram_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (pm_wr_data),
    .rdata (ram_rdata[1])
  );

  hpd_ram_64x256 u_pmap_ram_2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (pm_wr_data),
    .rdata (ram_rdata[2])
  );

  hpd_ram_64x256 u_pmap_ram_3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (pm_wr_data),
    .rdata (ram_rdata[3])
  );

  // Capture the read word once, the cycle after the read
  // The word is stored inverted because the library flops have only an inverted output, so the port
  // needs no inverter.
  always_comb begin
    read_word = '0;
    for (int r = 0; r < 4; r++) begin
      read_word = read_word | ({256{read_select[r]}} & ram_rdata[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= pm_rd_en;
    end
    if (pm_rd_en) begin
      for (int r = 0; r < 4; r++) begin
        read_select[r] <= pm_rd_addr[7:6] == r[1:0];
      end
    end
    if (read_pending) begin
      read_word_inverted <= ~read_word;
    end
  end

  assign pm_rd_data = ~read_word_inverted;

  assign idle   = bank_full == 2'b00;
  assign clk_en = rst || flush || pm_wr_en || pm_bank_done || pm_rd_en || read_pending || pm_bank_release;
  assign err    = 1'b0;

endmodule
