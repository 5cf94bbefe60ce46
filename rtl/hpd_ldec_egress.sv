// Latent egress buffer

module hpd_ldec_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  output logic        idle,

  // beats from the packing stage
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        push_first,
  input  logic [13:0] tile_beats,
  output logic        full,
  output logic        full_next,

  // latent stream
  output logic        m_lat_valid,
  output logic [63:0] m_lat_data,
  output logic        m_lat_last,
  input  logic        m_lat_ready,
  output logic        tile_done
);

  logic [63:0] queue_data [2];
  logic [1:0]  queue_last;
  logic [1:0]  queue_first;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        out_open;
  logic        take_zero;
  logic        queue_pop;
  logic        direct;
  logic [1:0]  count_open;
  logic [1:0]  count_held;
  logic        load_beat;
  logic        load_last;
  logic        load_first;
  logic [13:0] zero_beats;
  logic        zero_active;
  logic        zero_last;
  logic [13:0] remaining;
  logic        started;

  // Prepare the next beat and queue for an open output register
  // m_lat_ready arrives late, so it only selects between these and the held state.
  assign out_open   = !m_lat_valid || m_lat_ready;
  assign queue_pop  = !zero_active && queue_count != 2'd0;
  assign direct     = !zero_active && queue_count == 2'd0 && push;
  assign take_zero  = out_open && zero_active;
  assign load_beat  = out_open && (queue_pop || direct);
  assign load_last  = queue_pop ? queue_last[0] : push_last;
  assign load_first = queue_pop ? queue_first[0] : push_first;

  always_comb begin
    case ({queue_pop, push && !direct})
      2'b10:   count_open = queue_count - 2'd1;
      2'b01:   count_open = queue_count + 2'd1;
      default: count_open = queue_count;
    endcase
    count_held       = queue_count + {1'b0, push};
    queue_count_next = out_open ? count_open : count_held;
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      m_lat_valid <= 1'b0;
    end else if (flush) begin
      if (m_lat_ready) begin
        m_lat_valid <= 1'b0;
      end
    end else if (out_open) begin
      m_lat_valid <= zero_active || queue_pop || direct;
    end
    if (!flush && out_open && (zero_active || queue_pop || direct)) begin
      if (zero_active) begin
        m_lat_data <= '0;
      end else begin
        m_lat_data <= queue_pop ? queue_data[0] : push_data;
      end
    end
  end

  // The last flag is a control output, so it resets with the valid flag and is never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      m_lat_last <= 1'b0;
    end else if (!flush && out_open && (zero_active || queue_pop || direct)) begin
      m_lat_last <= zero_active ? zero_last : load_last;
    end
  end

  // Queue beats behind the output register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_count <= '0;
      full        <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      full        <= queue_count_next == 2'd2;
    end
    if (out_open && queue_pop) begin
      queue_data[0]  <= queue_data[1];
      queue_last[0]  <= queue_last[1];
      queue_first[0] <= queue_first[1];
    end
    if (push && !(out_open && direct)) begin
      if (out_open && queue_pop) begin
        queue_data[queue_count[1]]  <= push_data;
        queue_last[queue_count[1]]  <= push_last;
        queue_first[queue_count[1]] <= push_first;
      end else begin
        queue_data[queue_count[0]]  <= push_data;
        queue_last[queue_count[0]]  <= push_last;
        queue_first[queue_count[0]] <= push_first;
      end
    end
  end

  // Count the beats of the tile at the output
  // A flush zero-fills the tile whose first beat has been presented, up to its full count.
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_beats  <= '0;
      zero_active <= 1'b0;
      zero_last   <= 1'b0;
      remaining   <= '0;
      started     <= 1'b0;
    end else if (flush) begin
      if (!zero_active && started) begin
        zero_beats  <= remaining;
        zero_active <= 1'b1;
        zero_last   <= remaining == 14'd1;
      end
      started <= 1'b0;
    end else if (take_zero) begin
      zero_beats  <= zero_beats - 14'd1;
      zero_active <= !zero_last;
      zero_last   <= zero_beats == 14'd2;
    end else if (load_beat) begin
      remaining <= load_first ? tile_beats - 14'd1 : remaining - 14'd1;
      started   <= !load_last;
    end
  end

  // The value full takes at the next edge, for the latent decoder's registered clock enable
  assign full_next = ~(rst | flush) & (queue_count_next == 2'd2);

  assign idle      = !m_lat_valid && queue_count == 2'd0 && !zero_active;
  assign tile_done = m_lat_valid && m_lat_ready && m_lat_last;

endmodule
