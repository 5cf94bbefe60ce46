// Latent word stream buffer

module hpd_ldec_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  output logic        empty,

  // words from the parser
  input  logic        lat_valid,
  output logic        lat_ready,
  input  logic [63:0] lat_data,
  input  logic [2:0]  lat_words,
  input  logic        lat_end,

  // words for one decode step
  output logic        step_ready,
  input  logic        step,
  input  logic [1:0]  step_words,
  input  logic        step_tile_end,
  output logic [15:0] word_first,
  output logic [15:0] word_second,
  output logic        overrun,
  output logic        draining
);

  localparam int DEPTH = 32;

  logic [15:0] word_store [DEPTH];
  logic        mark_store [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  count;
  logic [5:0]  marks;
  logic        past_end;
  logic        push;
  logic [2:0]  push_words;
  logic        push_mark;
  logic [15:0] head_word [2];
  logic [1:0]  head_mark;
  logic [1:0]  pop_words;
  logic        pop_mark;
  logic        step_pop_mark;
  logic        drain_done;
  logic [5:0]  count_next;

  // Accept a beat of up to four words
  assign push       = lat_valid && lat_ready;
  assign push_words = push ? lat_words : 3'd0;
  assign push_mark  = push && lat_end;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [4:0] offset;
      offset = 5'(e) - write_pointer;
      if (push && offset < {2'b00, lat_words}) begin
        word_store[e] <= lat_data[16 * offset[1:0] +: 16];
        mark_store[e] <= lat_end && offset == {2'b00, lat_words} - 5'd1;
      end
    end
  end

  // Present the two head words
  // A word past the tile's end mark reads as zero.
  always_comb begin
    head_word[0] = word_store[read_pointer];
    head_word[1] = word_store[read_pointer + 5'd1];
    head_mark[0] = mark_store[read_pointer];
    head_mark[1] = mark_store[read_pointer + 5'd1];
    word_first   = past_end ? 16'd0 : head_word[0];
    word_second  = (past_end || head_mark[0]) ? 16'd0 : head_word[1];
  end

  // Let a step go only when it cannot run short of words
  assign step_ready = !draining && (past_end || count >= 6'd2 || marks != 6'd0);

  // Pop the words of a step, or drop unread words up to the mark after a tile
  always_comb begin
    pop_words     = 2'd0;
    step_pop_mark = 1'b0;
    overrun       = 1'b0;
    drain_done    = 1'b0;
    if (step) begin
      if (past_end) begin
        overrun = step_words != 2'd0;
      end else if (step_words == 2'd1) begin
        pop_words     = 2'd1;
        step_pop_mark = head_mark[0];
      end else if (step_words == 2'd2) begin
        pop_words     = head_mark[0] ? 2'd1 : 2'd2;
        step_pop_mark = head_mark[0] || head_mark[1];
        overrun       = head_mark[0];
      end
    end else if (draining && count != 6'd0) begin
      if (head_mark[0] || count == 6'd1) begin
        pop_words  = 2'd1;
        drain_done = head_mark[0];
      end else begin
        pop_words  = 2'd2;
        drain_done = head_mark[1];
      end
    end
  end

  assign pop_mark   = step_pop_mark || drain_done;
  assign count_next = count + {3'b000, push_words} - {4'b0000, pop_words};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      marks         <= '0;
      past_end      <= 1'b0;
      draining      <= 1'b0;
      lat_ready     <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {2'b00, push_words};
      read_pointer  <= read_pointer + {3'b000, pop_words};
      count         <= count_next;
      marks         <= marks + {5'd0, push_mark} - {5'd0, pop_mark};
      lat_ready     <= count_next <= 6'(DEPTH - 4);
      if (step && step_tile_end) begin
        past_end <= 1'b0;
        draining <= !past_end && !step_pop_mark;
      end else if (step && step_pop_mark) begin
        past_end <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
    end
  end

  assign empty = count == 6'd0 && !draining;

endmodule
