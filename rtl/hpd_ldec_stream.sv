// Latent word stream buffer

module hpd_ldec_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  output logic        empty,

  // words from the parser
  input  logic        lat_valid,
  output logic        lat_ready,
  output logic        lat_ready_next,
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

  logic [15:0] word_even [DEPTH / 2];
  logic [15:0] word_odd [DEPTH / 2];
  logic        mark_even [DEPTH / 2];
  logic        mark_odd [DEPTH / 2];
  logic [15:0] lane_word [4];
  logic        lane_mark [4];
  logic [4:0]  last_offset;
  logic [3:0]  even_index;
  logic [3:0]  odd_index;
  logic [15:0] even_word;
  logic [15:0] odd_word;
  logic        even_mark;
  logic        odd_mark;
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
  logic [5:0]  count_pushed;
  logic [5:0]  count_next;
  logic [5:0]  count_least;
  logic        count_floor;
  logic [4:0]  read_pointer_next;
  logic [5:0]  marks_pushed;
  logic [5:0]  marks_next;
  logic        ready_next;

  // Accept a beat of up to four words
  assign push       = lat_valid && lat_ready;
  assign push_words = push ? lat_words : 3'd0;
  assign push_mark  = push && lat_end;

  // Rotate the beat so that each word sits on the lane of its entry
  assign last_offset = {2'b00, lat_words} - 5'd1;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] offset;
      offset       = 2'(l) - write_pointer[1:0];
      lane_word[l] = lat_data[16 * offset +: 16];
      lane_mark[l] = lat_end && {3'b000, offset} == last_offset;
    end
  end

  // Store even and odd entries apart, so the two head words come from one read of each half
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [4:0] offset;
      offset = 5'(e) - write_pointer;
      if (push && offset < {2'b00, lat_words}) begin
        if (e % 2 == 0) begin
          word_even[e / 2] <= lane_word[e % 4];
          mark_even[e / 2] <= lane_mark[e % 4];
        end else begin
          word_odd[e / 2] <= lane_word[e % 4];
          mark_odd[e / 2] <= lane_mark[e % 4];
        end
      end
    end
  end

  // Present the two head words
  // A word past the tile's end mark reads as zero.
  always_comb begin
    even_index = read_pointer[4:1] + {3'd0, read_pointer[0]};
    odd_index  = read_pointer[4:1];
    even_word  = word_even[even_index];
    odd_word   = word_odd[odd_index];
    even_mark  = mark_even[even_index];
    odd_mark   = mark_odd[odd_index];
    if (read_pointer[0]) begin
      head_word[0] = odd_word;
      head_word[1] = even_word;
      head_mark[0] = odd_mark;
      head_mark[1] = even_mark;
    end else begin
      head_word[0] = even_word;
      head_word[1] = odd_word;
      head_mark[0] = even_mark;
      head_mark[1] = odd_mark;
    end
    word_first  = past_end ? 16'd0 : head_word[0];
    word_second = (past_end || head_mark[0]) ? 16'd0 : head_word[1];
  end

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

  assign pop_mark = step_pop_mark || drain_done;

  // Prepare the next count and pointer for every pop size
  // The pop size of a step is known late in the cycle, so it only selects among these.
  always_comb begin
    count_pushed = count + {3'b000, push_words};
    case (pop_words)
      2'd1:    count_next = count_pushed - 6'd1;
      2'd2:    count_next = count_pushed - 6'd2;
      default: count_next = count_pushed;
    endcase
    case (pop_words)
      2'd1:    read_pointer_next = read_pointer + 5'd1;
      2'd2:    read_pointer_next = read_pointer + 5'd2;
      default: read_pointer_next = read_pointer;
    endcase
    marks_pushed = marks + {5'd0, push_mark};
    marks_next   = pop_mark ? marks_pushed - 6'd1 : marks_pushed;
  end

  // Decide whether the next step may go, assuming it pops two words
  // The flag is registered because it feeds the enable of the whole loop.
  always_comb begin
    if (step) begin
      count_least = count_pushed - 6'd2;
      count_floor = count_pushed < 6'd2;
    end else begin
      count_least = count_pushed - {4'b0000, pop_words};
      count_floor = 1'b0;
    end
    ready_next = !(step && step_tile_end) && !(draining && !drain_done) &&
                 (past_end || push_mark || (marks - {5'd0, drain_done}) != 6'd0 ||
                  (!count_floor && count_least >= 6'd2));
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      marks         <= '0;
      past_end      <= 1'b0;
      draining      <= 1'b0;
      step_ready    <= 1'b0;
      lat_ready     <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {2'b00, push_words};
      read_pointer  <= read_pointer_next;
      count         <= count_next;
      marks         <= marks_next;
      step_ready    <= ready_next;
      lat_ready     <= count_pushed <= 6'(DEPTH - 4);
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

  // The value lat_ready takes at the next edge. It follows the count a cycle late, so it may still rise in a
  // cycle whose clk_en is low; the latent decoder's registered enable wakes for that.
  assign lat_ready_next = rst || flush || count_pushed <= 6'(DEPTH - 4);

  assign empty = count == 6'd0 && !draining;

endmodule
