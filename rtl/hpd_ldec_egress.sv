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
  logic        out_open;
  logic        take_zero;
  logic        take_queue;
  logic        take_push;
  logic        load_beat;
  logic [63:0] load_data;
  logic        load_last;
  logic        load_first;
  logic [13:0] zero_beats;
  logic [13:0] remaining;
  logic        started;

  // Choose the next beat for the output register
  // Zero beats that finish a flushed tile go first, then queued beats, then a new beat.
  assign out_open   = !m_lat_valid || m_lat_ready;
  assign take_zero  = out_open && zero_beats != 14'd0;
  assign take_queue = out_open && zero_beats == 14'd0 && queue_count != 2'd0;
  assign take_push  = out_open && zero_beats == 14'd0 && queue_count == 2'd0 && push;
  assign load_beat  = take_queue || take_push;

  always_comb begin
    if (take_queue) begin
      load_data  = queue_data[0];
      load_last  = queue_last[0];
      load_first = queue_first[0];
    end else begin
      load_data  = push_data;
      load_last  = push_last;
      load_first = push_first;
    end
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      m_lat_valid <= 1'b0;
    end else if (flush) begin
      if (m_lat_ready) begin
        m_lat_valid <= 1'b0;
      end
    end else if (take_zero) begin
      m_lat_valid <= 1'b1;
    end else if (out_open) begin
      m_lat_valid <= load_beat;
    end
    if (!flush && take_zero) begin
      m_lat_data <= '0;
      m_lat_last <= zero_beats == 14'd1;
    end else if (!flush && load_beat) begin
      m_lat_data <= load_data;
      m_lat_last <= load_last;
    end
  end

  // Queue beats behind the output register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_count <= '0;
    end else begin
      case ({take_queue, push && !take_push})
        2'b10: begin
          queue_data[0]  <= queue_data[1];
          queue_last[0]  <= queue_last[1];
          queue_first[0] <= queue_first[1];
          queue_count    <= queue_count - 2'd1;
        end
        2'b01: begin
          queue_data[queue_count[0]]  <= push_data;
          queue_last[queue_count[0]]  <= push_last;
          queue_first[queue_count[0]] <= push_first;
          queue_count                 <= queue_count + 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd2) begin
            queue_data[0]  <= queue_data[1];
            queue_last[0]  <= queue_last[1];
            queue_first[0] <= queue_first[1];
          end
          queue_data[queue_count[1]]  <= push_data;
          queue_last[queue_count[1]]  <= push_last;
          queue_first[queue_count[1]] <= push_first;
        end
        default: begin
        end
      endcase
    end
  end

  // Count the beats of the tile at the output
  // A flush zero-fills the tile whose first beat has been presented, up to its full count.
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_beats <= '0;
      remaining  <= '0;
      started    <= 1'b0;
    end else if (flush) begin
      if (zero_beats == 14'd0 && started) begin
        zero_beats <= remaining;
      end
      started <= 1'b0;
    end else if (take_zero) begin
      zero_beats <= zero_beats - 14'd1;
    end else if (load_beat) begin
      remaining <= (load_first ? tile_beats : remaining) - 14'd1;
      started   <= !load_last;
    end
  end

  assign full      = queue_count == 2'd2;
  assign idle      = !m_lat_valid && queue_count == 2'd0 && zero_beats == 14'd0;
  assign tile_done = m_lat_valid && m_lat_ready && m_lat_last;

endmodule
