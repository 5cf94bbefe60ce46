// Hyper-synthesis unit testbench
`timescale 1ns/1ps
module hsyn_tb;
  localparam int MAX_TILES = 8;
  localparam int MAX_BANKS = 256;

  logic clk = 0;
  always #0.5 clk = ~clk;
  logic rst = 1, flush = 0;
  logic idle, clk_en, err;
  logic cfg_valid = 0;
  logic [2:0] cfg_target = 0;
  logic [9:0] cfg_addr = 0;
  logic [3:0] cfg_beat = 0;
  logic [63:0] cfg_data = 0;
  logic zt_tile_valid, zt_tile_half;
  logic [2:0] zt_tile_hz;
  logic [3:0] zt_tile_wz;
  logic zt_tile_take, zt_release, zt_release_half, zt_rd_en, zt_wake;
  logic [5:0] zt_rd_addr;
  logic [255:0] zt_rd_data;
  logic pm_wr_en, pm_wr_en_next;
  logic [7:0] pm_wr_addr;
  logic [255:0] pm_wr_data;
  logic [1:0] pm_bank_free;
  logic pm_bank_done, pm_bank_done_id, pm_bank_last;

  hpd_hsyn #(.MAC_COUNT(32)) dut (.*);

  logic [255:0] weights [768];
  logic [255:0] tiles [1 + 33*MAX_TILES];
  logic [255:0] expect_words [128*MAX_BANKS];
  int tile_count, bank_total, errors = 0, cycle = 0;
  int consume_cycles = 0, ztile_delay = 0, flush_at = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ztile buffer, two halves filled in turn
  logic [255:0] zmem [64];
  logic [1:0] half_busy = 0, half_ready = 0;
  logic [6:0] half_geometry [2];
  logic show_half = 0, fill_half = 0;
  int next_tile = 0, fill_wait = 0;
  logic [255:0] read_stage;
  logic read_pending = 0;
  assign zt_tile_valid = half_ready[show_half];
  assign zt_tile_half = show_half;
  assign zt_tile_hz = half_geometry[show_half][6:4];
  assign zt_tile_wz = half_geometry[show_half][3:0];
  always @(posedge clk) begin
    if (rst || flush) begin
      half_busy <= 0; half_ready <= 0; show_half <= 0; fill_half <= 0; fill_wait <= ztile_delay;
      if (flush) next_tile <= 0;
    end else begin
      if (!half_busy[fill_half] && next_tile < tile_count) begin
        if (fill_wait != 0) fill_wait <= fill_wait - 1;
        else begin
          for (int p = 0; p < 32; p++) zmem[32*fill_half + p] <= tiles[1 + 33*next_tile + 1 + p];
          half_geometry[fill_half] <= tiles[1 + 33*next_tile][6:0];
          half_busy[fill_half] <= 1; half_ready[fill_half] <= 1; fill_half <= ~fill_half;
          next_tile <= next_tile + 1; fill_wait <= ztile_delay;
        end
      end
      if (zt_tile_take) begin
        if (!half_ready[show_half]) begin $display("ERROR tile taken while none is offered"); errors++; end
        half_ready[show_half] <= 0; show_half <= ~show_half;
      end
      if (zt_release) half_busy[zt_release_half] <= 0;
    end

    // two-cycle read latency of the ztile buffer
    read_pending <= zt_rd_en;
    if (zt_rd_en) read_stage <= zmem[zt_rd_addr];
    if (read_pending) zt_rd_data <= read_stage;
  end

  // check reads against held halves
  always @(posedge clk) if (!rst && zt_rd_en && !half_busy[zt_rd_addr[5]]) begin
    $display("ERROR ztile read of a free half at cycle %0d", cycle); errors++;
  end

  // parameter-map banks and consumer
  logic [255:0] bank_words [2][128];
  logic [127:0] written [2];
  logic [1:0] full = 0;
  int consume_count [2];
  int bank_index = 0, expect_id = 0, tile_bank = 0, tile_index = 0;
  int cycles_max = 0, cycles_sum = 0, cycles_count = 0;
  assign pm_bank_free = ~full;
  always @(posedge clk) begin
    if (rst || flush) begin
      full <= 0; written[0] <= 0; written[1] <= 0; expect_id <= 0;
      if (flush) begin bank_index <= 0; tile_bank <= 0; tile_index <= 0; end
    end else begin
      if (pm_wr_en) begin
        if (full[pm_wr_addr[7]]) begin $display("ERROR write into a full bank at cycle %0d", cycle); errors++; end
        if (written[pm_wr_addr[7]][pm_wr_addr[6:0]]) begin $display("ERROR word %0d written twice", pm_wr_addr); errors++; end
        bank_words[pm_wr_addr[7]][pm_wr_addr[6:0]] <= pm_wr_data;
        written[pm_wr_addr[7]][pm_wr_addr[6:0]] <= 1;
      end

      if (pm_bank_done) begin : check_bank
        int bad, hz, wz, cycles;
        bad = 0;
        if (pm_bank_done_id != expect_id[0]) begin
          $display("ERROR bank id %0d, expected %0d", pm_bank_done_id, expect_id[0]); errors++;
        end
        if (written[pm_bank_done_id] != '1) begin
          $display("ERROR bank %0d incomplete, written %h", bank_index, written[pm_bank_done_id]); errors++;
        end
        for (int a = 0; a < 128; a++) begin
          if (bank_words[pm_bank_done_id][a] !== expect_words[128*bank_index + a]) begin
            if (bad < 4) $display("ERROR bank %0d word q=%0d g=%0d got %h expected %h", bank_index, a/8, a%8,
                                  bank_words[pm_bank_done_id][a], expect_words[128*bank_index + a]);
            bad++;
          end
        end
        errors += bad;

        hz = int'(tiles[1 + 33*tile_index][6:4]);
        wz = int'(tiles[1 + 33*tile_index][3:0]);
        cycles = int'(dut.u_seq.bank_cycles);
        $display("bank %0d (tile %0d, %0d of %0dx%0d) at cycle %0d: %0d mismatches, %0d cycles", bank_index, tile_index,
                 tile_bank, hz, wz, cycle, bad, cycles);
        if (pm_bank_last != (tile_bank == hz*wz - 1)) begin
          $display("ERROR pm_bank_last %0d at bank %0d of %0d", pm_bank_last, tile_bank, hz*wz); errors++;
        end

        // leave out the refill after a reset or flush
        if (bank_index == 0) $display("bank %0d is the refill and not counted", bank_index);
        else begin
          cycles_sum += cycles; cycles_count++;
          if (cycles > cycles_max) cycles_max = cycles;
        end

        if (tile_bank == hz*wz - 1) begin tile_bank <= 0; tile_index <= tile_index + 1; end
        else tile_bank <= tile_bank + 1;
        full[pm_bank_done_id] <= 1; consume_count[pm_bank_done_id] <= consume_cycles;
        written[pm_bank_done_id] <= 0;
        bank_index <= bank_index + 1; expect_id <= expect_id + 1;
      end

      // free the banks in order once consumed
      for (int b = 0; b < 2; b++) begin
        if (full[b] && !(pm_bank_done && pm_bank_done_id == b)) begin
          if (consume_count[b] > 0) consume_count[b] <= consume_count[b] - 1;
          else if (b == (expect_id - (full == 2'b11 ? 2 : 1)) % 2 || full != 2'b11) full[b] <= 0;
        end
      end
    end
  end

  // check port sharing
  always @(posedge clk) if (!rst && dut.row_read && dut.row_write) begin
    $display("ERROR ring read and write in one cycle at %0d", cycle); errors++;
  end
  always @(posedge clk) if (!rst && dut.weight_read && dut.cfg_write) begin
    $display("ERROR weight read during a write at %0d", cycle); errors++;
  end
  always @(posedge clk) if (!rst && dut.weight_read && dut.write_valid) begin
    $display("ERROR weight read during the registered write at %0d", cycle); errors++;
  end

  // check that nothing moves with clk_en low
  always @(posedge clk) if (!rst && !clk_en && (dut.weight_read || dut.stage0.word || pm_wr_en || zt_tile_take ||
                                                zt_release || dut.u_seq.state != 4'd0 && dut.u_seq.state != 4'd5)) begin
    $display("ERROR activity with clk_en low at %0d", cycle); errors++;
  end

  initial begin
    string prefix;
    if (!$value$plusargs("case=%s", prefix)) begin
      $display("ERROR no +case=PREFIX given");
      $display("FAIL: no case");
      $finish;
    end
    void'($value$plusargs("consume=%d", consume_cycles));
    void'($value$plusargs("ztile_delay=%d", ztile_delay));
    void'($value$plusargs("flush_at=%d", flush_at));
    $display("case %s, consumer hold %0d, ztile delay %0d, flush %0d", prefix, consume_cycles, ztile_delay, flush_at);

    // read the vectors
    tiles[0] = '0;
    $readmemh({prefix, ".weights.hex"}, weights);
    $readmemh({prefix, ".tiles.hex"}, tiles);
    $readmemh({prefix, ".expect.hex"}, expect_words);
    tile_count = int'(tiles[0]);
    if (tile_count < 1 || tile_count > MAX_TILES) begin
      $display("ERROR tile count %0d", tile_count); errors++; tile_count = 0;
    end
    bank_total = 0;
    for (int t = 0; t < tile_count; t++) bank_total += int'(tiles[1 + 33*t][6:4]) * int'(tiles[1 + 33*t][3:0]);
    if (bank_total > MAX_BANKS) begin $display("ERROR %0d banks, at most %0d", bank_total, MAX_BANKS); errors++; end

    // hold the tiles back until the weights are in
    next_tile = tile_count;
    repeat (4) @(posedge clk);
    rst <= 0;
    @(posedge clk);
    if (!idle) begin $display("ERROR not idle after reset"); errors++; end

    $display("loading 768 weight words over the configuration bus");
    for (int w = 0; w < 768; w++) begin
      for (int b = 0; b < 4; b++) begin
        cfg_valid <= 1; cfg_target <= 1; cfg_addr <= 10'(w); cfg_beat <= 4'(b); cfg_data <= weights[w][64*b +: 64];
        @(posedge clk);
      end
    end
    cfg_valid <= 0;
    repeat (3) @(posedge clk);

    // compare the macros with the image
    for (int w = 0; w < 768; w++) begin
      logic [255:0] got;
      case (w / 256)
        0: got = {dut.u_wgt_ram_1.u_mem.mem[w%256], dut.u_wgt_ram_0.u_mem.mem[w%256]};
        1: got = {dut.u_wgt_ram_3.u_mem.mem[w%256], dut.u_wgt_ram_2.u_mem.mem[w%256]};
        default: got = {dut.u_wgt_ram_5.u_mem.mem[w%256], dut.u_wgt_ram_4.u_mem.mem[w%256]};
      endcase
      if (got !== weights[w]) begin if (errors < 5) $display("ERROR weight word %0d", w); errors++; end
    end
    $display("weights checked, starting %0d tiles, %0d banks", tile_count, bank_total);
    next_tile = 0;

    // flush once after the first bank, then the tiles are sent again
    if (flush_at != 0) begin
      wait (bank_index == 1);
      repeat (flush_at) @(posedge clk);
      flush <= 1;
      @(posedge clk);
      flush <= 0;
      $display("flush at cycle %0d", cycle);
      repeat (6) @(posedge clk);
      if (!idle) begin $display("ERROR not idle after the flush"); errors++; end
      if (dut.u_seq.held != 0) begin $display("ERROR halves still held after the flush"); errors++; end
    end

    fork
      wait (bank_index == bank_total);
      begin
        repeat (200000 * (bank_total + 1)) @(posedge clk);
        $display("ERROR timeout at bank %0d, sequencer state %0d", bank_index, dut.u_seq.state);
        errors++;
      end
    join_any
    repeat (40) @(posedge clk);
    if (!idle) begin $display("ERROR not idle at the end"); errors++; end
    if (bank_index != bank_total) begin $display("ERROR %0d of %0d banks done", bank_index, bank_total); errors++; end

    // figures over every bank after the refill
    if (cycles_count == 0) begin
      $display("ERROR no bank after the refill, no figures");
      errors++;
    end else begin
      $display("cycles per bank over %0d banks after the refill: max %0d, mean %0d", cycles_count, cycles_max,
               (cycles_sum + cycles_count / 2) / cycles_count);
      $display("FIGURE hsyn_cycles_per_bank_max %0d", cycles_max);
      $display("FIGURE hsyn_cycles_per_bank_mean %0d", (cycles_sum + cycles_count / 2) / cycles_count);
    end
    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end
endmodule
