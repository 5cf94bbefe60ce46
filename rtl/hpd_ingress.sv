// Packet ingress and two-clock FIFO

module hpd_ingress (
  // fabric side
  input  logic         clk_fab,
  input  logic         clk_fab_free,
  input  logic         rst_fab,
  input  logic         rst_fab_flag,
  output logic         clk_en_fab,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // core side
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  output logic         idle,
  output logic         clk_en,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [63:0]  rx_data,
  output logic         rx_last,
  output logic         rx_cut
);

  function automatic logic [6:0] bin_to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_bin(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Pointers and side bits shared by both domains
  logic [6:0]  write_bin;
  logic [6:0]  write_gray;
  logic [6:0]  read_bin;
  logic [6:0]  read_gray;
  logic [63:0] side_last;
  logic [63:0] side_cut;
  logic        core_up;

  logic        fifo_we;
  logic [63:0] fifo_wdata;
  logic        fifo_re;
  logic [63:0] fifo_rdata;

  hpd_fifo_ram_64x64 u_fifo_ram (
    .wclk  (clk_fab),
    .we    (fifo_we),
    .waddr (write_bin[5:0]),
    .wdata (fifo_wdata),
    .rclk  (clk),
    .re    (fifo_re),
    .raddr (read_bin[5:0]),
    .rdata (fifo_rdata)
  );

  // Fabric side

  logic [6:0]  read_gray_sync;
  logic [6:0]  read_bin_sync;
  logic        core_up_sync;
  logic [6:0]  alloc_bin;
  logic        ready_q;
  logic        stage_valid;
  logic [63:0] stage_data;
  logic        stage_last;
  logic        stage_cut;
  logic        in_packet;
  logic        discard;
  logic        marker_pending;

  // Sample the core pointer on the free clock so that a closed gate never hides a read
  hpd_sync2 #(.WIDTH(7)) u_read_sync (
    .clk (clk_fab_free),
    .rst (rst_fab),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  hpd_sync2 #(.WIDTH(1)) u_core_up_sync (
    .clk (clk_fab_free),
    .rst (rst_fab),
    .d   (core_up),
    .q   (core_up_sync)
  );

  assign read_bin_sync = gray_to_bin(read_gray_sync);

  // Accept beats
  logic       accept;
  logic       keep;
  logic       room;
  logic       room_after_push;
  logic [6:0] fill_now;
  logic       marker_go;
  logic       marker_pending_next;
  logic [6:0] alloc_next;
  logic       ready_next;

  assign s_axis_tready = ready_q & ~rst_fab;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign keep          = accept & ~discard;

  assign fill_now  = alloc_bin - read_bin_sync;
  assign room      = fill_now != 7'd64;
  assign marker_go = marker_pending & core_up_sync & room & ~rst_fab;

  assign alloc_next = alloc_bin + {6'd0, keep | marker_go};

  always_comb begin
    marker_pending_next = marker_pending;
    if (accept && discard && s_axis_tlast) begin
      marker_pending_next = 1'b1;
    end else if (marker_go) begin
      marker_pending_next = 1'b0;
    end
  end

  // Precompute the room for both outcomes so that s_axis_tvalid only drives a mux
  assign room_after_push = fill_now < 7'd63;
  assign ready_next      = core_up_sync & ~marker_pending_next
                         & ((keep | marker_go) ? room_after_push : room);

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      alloc_bin   <= '0;
      ready_q     <= 1'b0;
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
      stage_cut   <= 1'b0;
    end else begin
      alloc_bin   <= alloc_next;
      ready_q     <= ready_next;
      stage_valid <= keep | marker_go;
      stage_last  <= keep & s_axis_tlast;
      stage_cut   <= marker_go;
    end
  end

  // Register the beat on every edge; stage_valid qualifies it
  always_ff @(posedge clk_fab) begin
    stage_data <= s_axis_tdata;
  end

  // Track packets across a core reset; only rst_fab_n clears these
  always_ff @(posedge clk_fab) begin
    if (rst_fab_flag) begin
      in_packet      <= 1'b0;
      discard        <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      marker_pending <= marker_pending_next;
      if (accept) begin
        in_packet <= ~s_axis_tlast;
      end
      if (rst_fab && in_packet) begin
        discard <= 1'b1;
      end else if (accept && s_axis_tlast) begin
        discard <= 1'b0;
      end
    end
  end

  // Write the staged beat
  assign fifo_we    = stage_valid;
  assign fifo_wdata = stage_data;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (stage_valid) begin
      write_bin  <= write_bin + 7'd1;
      write_gray <= bin_to_gray(write_bin + 7'd1);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (stage_valid) begin
      side_last[write_bin[5:0]] <= stage_last;
      side_cut[write_bin[5:0]]  <= stage_cut;
    end
  end

  assign clk_en_fab = accept | stage_valid | marker_go | (ready_q != ready_next);

  // Core side

  logic [6:0]  write_gray_sync;
  logic [6:0]  write_bin_sync;
  logic        fetch_valid;
  logic        fetch_last;
  logic        fetch_cut;
  logic [63:0] queue_data [3];
  logic [2:0]  queue_last;
  logic [2:0]  queue_cut;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        capture;
  logic        pop;

  hpd_sync2 #(.WIDTH(7)) u_write_sync (
    .clk (clk_free),
    .rst (rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_bin_sync = gray_to_bin(write_gray_sync);

  // Hold a fetched beat in the macro output while the three queue entries are full; the
  // macro keeps its output while ren_in is low, so this acts as a fourth entry
  assign capture = fetch_valid & (queue_count != 3'd3);
  assign fifo_re = core_up & (write_bin_sync != read_bin) & (~fetch_valid | capture);
  assign pop     = rx_valid & rx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_up     <= 1'b0;
      read_bin    <= '0;
      read_gray   <= '0;
      fetch_valid <= 1'b0;
    end else begin
      core_up     <= 1'b1;
      fetch_valid <= fifo_re | (fetch_valid & ~capture);
      if (fifo_re) begin
        read_bin  <= read_bin + 7'd1;
        read_gray <= bin_to_gray(read_bin + 7'd1);
      end
    end
  end

  // Side bits of the beat being fetched, qualified by fetch_valid
  always_ff @(posedge clk) begin
    if (fifo_re) begin
      fetch_last <= side_last[read_bin[5:0]];
      fetch_cut  <= side_cut[read_bin[5:0]];
    end
  end

  // Register the macro output into the queue, pointers one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 3'd1;
      queue_tail  <= 3'd1;
      queue_count <= '0;
    end else begin
      if (capture) begin
        queue_tail <= {queue_tail[1:0], queue_tail[2]};
      end
      if (pop) begin
        queue_head <= {queue_head[1:0], queue_head[2]};
      end
      queue_count <= queue_count + {2'd0, capture} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (capture && queue_tail[i]) begin
        queue_data[i] <= fifo_rdata;
      end
    end
  end

  // The queue's flags are reset: the parser decodes the received last and cut flags in the same
  // expressions as the valid bit, so an unknown flag in an empty queue would reach its error state
  // in a four-state simulation
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_last <= '0;
      queue_cut  <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (capture && queue_tail[i]) begin
          queue_last[i] <= fetch_last;
          queue_cut[i]  <= fetch_cut;
        end
      end
    end
  end

  always_comb begin
    rx_data = '0;
    rx_last = 1'b0;
    rx_cut  = 1'b0;
    for (int i = 0; i < 3; i++) begin
      rx_data = rx_data | (queue_data[i] & {64{queue_head[i]}});
      rx_last = rx_last | (queue_last[i] & queue_head[i]);
      rx_cut  = rx_cut  | (queue_cut[i]  & queue_head[i]);
    end
  end

  assign rx_valid = queue_count != 3'd0;

  assign idle   = (queue_count == 3'd0) & ~fetch_valid & (write_bin_sync == read_bin);
  assign clk_en = ~core_up | fifo_re | fetch_valid | pop;

  // Check that each Gray pointer steps by one bit at most
  assert property (@(posedge clk_fab) disable iff (rst_fab)
    $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge clk) disable iff (rst)
    $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
