// Packet parser

module hpd_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  output logic         idle,
  output logic         clk_en,
  output logic         err,
  input  logic         units_idle,
  output logic         tile_start,

  // beats from the ingress
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_last,
  input  logic         rx_cut,

  // configuration bus
  output logic         cfg_valid,
  output logic         cfg_valid_next,
  output logic [2:0]   cfg_target,
  output logic [9:0]   cfg_addr,
  output logic [3:0]   cfg_beat,
  output logic [63:0]  cfg_data,
  output logic         err_clear,

  // hyper-latent payload
  output logic         hyp_valid,
  output logic         hyp_valid_next,
  input  logic         hyp_ready,
  output logic [63:0]  hyp_data,
  output logic [2:0]   hyp_words,
  output logic         hyp_first,
  output logic         hyp_end,
  output logic [2:0]   hyp_geom_hz,
  output logic [3:0]   hyp_geom_wz,

  // latent payload and initial states
  output logic         lat_valid,
  output logic         lat_valid_rise,
  input  logic         lat_ready,
  output logic [63:0]  lat_data,
  output logic [2:0]   lat_words,
  output logic         lat_end,
  output logic         init_valid,
  output logic         init_valid_next,
  input  logic         init_ready,
  output logic [127:0] init_states,
  output logic [2:0]   init_geom_hz,
  output logic [3:0]   init_geom_wz
);

  localparam logic [7:0] TYPE_WEIGHTS     = 8'h01;
  localparam logic [7:0] TYPE_LATENT_CDF  = 8'h02;
  localparam logic [7:0] TYPE_HYPER_CDF   = 8'h03;
  localparam logic [7:0] TYPE_THRESHOLDS  = 8'h04;
  localparam logic [7:0] TYPE_GEOMETRY    = 8'h05;
  localparam logic [7:0] TYPE_ERROR_CLEAR = 8'h06;
  localparam logic [7:0] TYPE_HYPER       = 8'h07;
  localparam logic [7:0] TYPE_LATENT      = 8'h08;

  localparam logic [2:0] TARGET_WEIGHTS    = 3'd1;
  localparam logic [2:0] TARGET_LATENT_CDF = 3'd2;
  localparam logic [2:0] TARGET_HYPER_CDF  = 3'd3;
  localparam logic [2:0] TARGET_THRESHOLDS = 3'd4;

  typedef enum logic [2:0] {
    HEADER,
    CONFIG,
    HYPER,
    STATES,
    LATENT,
    PAD,
    DISCARD
  } state_t;

  // Register the beats from the ingress so that the header decode starts from flops
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_cut;
  logic        pop;

  hpd_parser_slice #(.WIDTH(66)) u_rx_slice (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .in_valid  (rx_valid),
    .in_ready  (rx_ready),
    .in_data   ({rx_cut, rx_last, rx_data}),
    .out_valid (beat_valid),
    .out_ready (pop),
    .out_data  ({beat_cut, beat_last, beat_data})
  );

  state_t      state;
  logic [2:0]  target;
  logic [9:0]  word_addr;
  logic [3:0]  beat;
  logic [3:0]  last_beat;
  logic [10:0] word_limit;
  logic        word_dropped;
  logic [15:0] words_left;
  logic        tile_last;
  logic        first_pending;
  logic        pad_latent;
  logic        state_beat;
  logic [2:0]  geom_hz;
  logic [3:0]  geom_wz;
  logic [2:0]  tile_hz;
  logic [3:0]  tile_wz;
  logic [2:0]  settle;
  logic [1:0]  drain_count;

  // Header fields
  logic [7:0]  head_type;
  logic        head_first;
  logic        head_last;
  logic [5:0]  head_hyper_words;
  logic [15:0] head_latent_words;
  logic [2:0]  head_hz;
  logic [3:0]  head_wz;
  logic        is_config;
  logic        geometry_ok;

  assign head_type         = beat_data[7:0];
  assign head_first        = beat_data[8];
  assign head_last         = beat_data[9];
  assign head_hyper_words  = beat_data[21:16];
  assign head_latent_words = beat_data[31:16];
  assign head_hz           = beat_data[18:16];
  assign head_wz           = beat_data[27:24];
  assign is_config         = (head_type == TYPE_WEIGHTS) | (head_type == TYPE_LATENT_CDF)
                           | (head_type == TYPE_HYPER_CDF) | (head_type == TYPE_THRESHOLDS)
                           | (head_type == TYPE_ERROR_CLEAR);
  assign geometry_ok       = (head_hz >= 3'd1) & (head_hz <= 3'd4)
                           & (head_wz >= 4'd1) & (head_wz <= 4'd8);

  // Output stage handshakes
  logic        hyp_load;
  logic        hyp_free;
  logic [63:0] hyp_next_data;
  logic [2:0]  hyp_next_words;
  logic        hyp_next_first;
  logic        hyp_next_end;

  logic        lat_load;
  logic        lat_free;
  logic [63:0] lat_next_data;
  logic [2:0]  lat_next_words;
  logic        lat_next_end;
  logic        lat_mid_valid;
  logic        lat_mid_ready;
  logic [67:0] lat_mid_data;
  logic        lat_near_skid;
  logic        lat_far_skid;
  logic        lat_far_valid;

  logic        cfg_load;
  logic        clear_load;
  logic        error_event;
  logic        drain_ok;
  logic        drain_now;
  logic        states_free;

  assign hyp_free    = ~hyp_valid | hyp_ready;
  assign states_free = ~init_valid;
  assign drain_ok    = drain_count == 2'd3;

  // Words carried by a payload beat
  logic [2:0] beat_words;
  logic       beat_final;
  assign beat_words = (words_left >= 16'd4) ? 3'd4 : words_left[2:0];
  assign beat_final = words_left <= 16'd4;

  // Parse one beat
  state_t      state_next;
  logic [9:0]  word_addr_next;
  logic [3:0]  beat_next;
  logic        word_dropped_next;
  logic [15:0] words_left_next;
  logic        first_pending_next;
  logic        take_geometry;
  logic        start_tile;
  logic        states_low;
  logic        states_high;
  logic        states_zero_high;
  logic        states_zero_all;

  always_comb begin
    state_next         = state;
    pop                = 1'b0;
    word_addr_next     = word_addr;
    beat_next          = beat;
    word_dropped_next  = word_dropped;
    words_left_next    = words_left;
    first_pending_next = first_pending;
    take_geometry      = 1'b0;
    start_tile         = 1'b0;
    states_low         = 1'b0;
    states_high        = 1'b0;
    states_zero_high   = 1'b0;
    states_zero_all    = 1'b0;
    error_event        = 1'b0;
    cfg_load           = 1'b0;
    clear_load         = 1'b0;
    hyp_load           = 1'b0;
    hyp_next_data      = beat_data;
    hyp_next_words     = beat_words;
    hyp_next_first     = first_pending;
    hyp_next_end       = tile_last & (beat_final | beat_last);
    lat_load           = 1'b0;
    lat_next_data      = beat_data;
    lat_next_words     = beat_words;
    lat_next_end       = tile_last & (beat_final | beat_last);

    if (beat_valid && beat_cut && state != PAD) begin
      // Drop the marker left by a packet that a core reset cut
      pop         = 1'b1;
      error_event = 1'b1;
      state_next  = HEADER;
    end else begin
      unique case (state)
        HEADER: begin
          if (beat_valid) begin
            word_addr_next    = (head_type == TYPE_WEIGHTS) ? beat_data[25:16]
                                                          : {4'd0, beat_data[21:16]};
            beat_next         = '0;
            word_dropped_next = 1'b0;
            if (is_config) begin
              // Hold configuration until every unit has drained
              if (drain_ok) begin
                pop = 1'b1;
                if (head_type == TYPE_ERROR_CLEAR) begin
                  clear_load = 1'b1;
                  if (!beat_last) begin
                    error_event = 1'b1;
                    state_next  = DISCARD;
                  end
                end else if (beat_last) begin
                  error_event = 1'b1;
                end else begin
                  state_next = CONFIG;
                end
              end
            end else if (head_type == TYPE_GEOMETRY) begin
              pop           = 1'b1;
              take_geometry = geometry_ok;
              error_event   = ~geometry_ok | ~beat_last;
              if (!beat_last) begin
                state_next = DISCARD;
              end
            end else if (head_type == TYPE_HYPER) begin
              if (settle == '0) begin
                pop                = 1'b1;
                words_left_next    = {10'd0, head_hyper_words};
                first_pending_next = head_first;
                if (head_hyper_words == '0 || head_hyper_words > 6'd32) begin
                  error_event = 1'b1;
                  if (!beat_last) begin
                    state_next = DISCARD;
                  end
                end else begin
                  start_tile = head_first;
                  if (beat_last) begin
                    error_event = 1'b1;
                    if (head_first || head_last) begin
                      state_next = PAD;
                    end
                  end else begin
                    state_next = HYPER;
                  end
                end
              end
            end else if (head_type == TYPE_LATENT) begin
              if (settle == '0) begin
                pop             = 1'b1;
                words_left_next = head_latent_words;
                if (head_latent_words == '0) begin
                  error_event = 1'b1;
                  if (!beat_last) begin
                    state_next = DISCARD;
                  end
                end else if (beat_last) begin
                  // Deliver zero states for a first packet that carries none
                  if (head_first && !states_free) begin
                    pop = 1'b0;
                  end else begin
                    error_event     = 1'b1;
                    states_zero_all = head_first;
                    if (head_last) begin
                      state_next = PAD;
                    end
                  end
                end else if (head_first) begin
                  state_next = STATES;
                end else begin
                  state_next = LATENT;
                end
              end
            end else begin
              pop         = 1'b1;
              error_event = 1'b1;
              if (!beat_last) begin
                state_next = DISCARD;
              end
            end
          end
        end

        CONFIG: begin
          if (beat_valid) begin
            pop = 1'b1;
            if ({1'b0, word_addr} < word_limit) begin
              cfg_load = 1'b1;
            end else begin
              word_dropped_next = 1'b1;
              error_event       = ~word_dropped;
            end
            if (beat == last_beat) begin
              beat_next      = '0;
              word_addr_next = word_addr + 10'd1;
            end else begin
              beat_next = beat + 4'd1;
            end
            if (beat_last) begin
              state_next = HEADER;
              if (beat != last_beat && {1'b0, word_addr} < word_limit) begin
                error_event = 1'b1;
              end
            end
          end
        end

        HYPER: begin
          if (beat_valid && hyp_free) begin
            pop                = 1'b1;
            hyp_load           = 1'b1;
            first_pending_next = 1'b0;
            words_left_next    = beat_final ? 16'd0 : words_left - 16'd4;
            if (beat_last) begin
              state_next  = HEADER;
              error_event = ~beat_final;
            end else if (beat_final) begin
              state_next  = DISCARD;
              error_event = 1'b1;
            end
          end
        end

        STATES: begin
          // A truncated first packet still delivers its states, zero where missing
          if (beat_valid && states_free) begin
            pop = 1'b1;
            if (!state_beat) begin
              states_low = 1'b1;
              if (beat_last) begin
                states_zero_high = 1'b1;
                error_event      = 1'b1;
                state_next       = tile_last ? PAD : HEADER;
              end
            end else begin
              states_high = 1'b1;
              if (beat_last) begin
                error_event = 1'b1;
                state_next  = tile_last ? PAD : HEADER;
              end else begin
                state_next = LATENT;
              end
            end
          end
        end

        LATENT: begin
          if (beat_valid && lat_free) begin
            pop             = 1'b1;
            lat_load        = 1'b1;
            words_left_next = beat_final ? 16'd0 : words_left - 16'd4;
            if (beat_last) begin
              state_next  = HEADER;
              error_event = ~beat_final;
            end else if (beat_final) begin
              state_next  = DISCARD;
              error_event = 1'b1;
            end
          end
        end

        PAD: begin
          // Close a truncated packet: a hyper beat without words carries its flags, a latent
          // beat carries one zero word because the latent decoder needs a word for its end mark
          hyp_next_data  = '0;
          hyp_next_words = 3'd0;
          hyp_next_end   = tile_last;
          lat_next_data  = '0;
          lat_next_words = 3'd1;
          lat_next_end   = tile_last;
          if (pad_latent) begin
            if (lat_free) begin
              lat_load   = 1'b1;
              state_next = HEADER;
            end
          end else if (hyp_free) begin
            hyp_load           = 1'b1;
            first_pending_next = 1'b0;
            state_next         = HEADER;
          end
        end

        DISCARD: begin
          if (beat_valid) begin
            pop = 1'b1;
            if (beat_last) begin
              state_next = HEADER;
            end
          end
        end

        default: begin
          state_next = HEADER;
        end
      endcase
    end
  end

  assign tile_start = start_tile;

  // Sequence the packet
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state         <= HEADER;
      target        <= '0;
      word_addr     <= '0;
      beat          <= '0;
      last_beat     <= '0;
      word_limit    <= '0;
      word_dropped  <= 1'b0;
      words_left    <= '0;
      tile_last     <= 1'b0;
      first_pending <= 1'b0;
      pad_latent    <= 1'b0;
      state_beat    <= 1'b0;
    end else begin
      state         <= state_next;
      word_addr     <= word_addr_next;
      beat          <= beat_next;
      word_dropped  <= word_dropped_next;
      words_left    <= words_left_next;
      first_pending <= first_pending_next;
      if (states_low) begin
        state_beat <= 1'b1;
      end else if (states_high || state == HEADER) begin
        state_beat <= 1'b0;
      end
      if (state == HEADER && pop && !beat_cut) begin
        tile_last  <= head_last;
        pad_latent <= head_type == TYPE_LATENT;
        unique case (head_type)
          TYPE_WEIGHTS: begin
            target     <= TARGET_WEIGHTS;
            last_beat  <= 4'd3;
            word_limit <= 11'd768;
          end
          TYPE_LATENT_CDF: begin
            target     <= TARGET_LATENT_CDF;
            last_beat  <= 4'd11;
            word_limit <= 11'd64;
          end
          TYPE_HYPER_CDF: begin
            target     <= TARGET_HYPER_CDF;
            last_beat  <= 4'd3;
            word_limit <= 11'd64;
          end
          TYPE_THRESHOLDS: begin
            target     <= TARGET_THRESHOLDS;
            last_beat  <= 4'd7;
            word_limit <= 11'd1;
          end
          default: begin
            target     <= '0;
            last_beat  <= '0;
            word_limit <= '0;
          end
        endcase
        if (head_type == TYPE_THRESHOLDS) begin
          word_addr <= '0;
        end
      end
    end
  end

  // Apply geometry at once and latch it per tile
  // A flush drops a GEOMETRY header taken in the same cycle, since the FIFO behind it is being emptied.
  always_ff @(posedge clk) begin
    if (rst) begin
      geom_hz <= 3'd4;
      geom_wz <= 4'd8;
      tile_hz <= 3'd4;
      tile_wz <= 4'd8;
    end else if (!flush) begin
      if (take_geometry) begin
        geom_hz <= head_hz;
        geom_wz <= head_wz;
      end
      if (start_tile) begin
        tile_hz <= geom_hz;
        tile_wz <= geom_wz;
      end
    end
  end

  // Queue tile geometry from the first hyper packet to the first latent packet
  logic [6:0] geom_queue [4];
  logic [1:0] geom_head;
  logic [1:0] geom_tail;
  logic       states_done;

  assign states_done = states_high | states_zero_high | states_zero_all;

  always_ff @(posedge clk) begin
    if (start_tile) begin
      geom_queue[geom_tail] <= {geom_hz, geom_wz};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      geom_head <= '0;
      geom_tail <= '0;
    end else begin
      if (start_tile) begin
        geom_tail <= geom_tail + 2'd1;
      end
      if (states_done) begin
        geom_head <= geom_head + 2'd1;
      end
    end
  end

  // Count settling cycles of the configuration bus and drained cycles of the units
  assign drain_now = units_idle & ~hyp_valid & ~lat_near_skid & ~lat_mid_valid & ~lat_far_skid
                   & ~lat_far_valid & ~init_valid & (state == HEADER);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle      <= '0;
      drain_count <= '0;
    end else begin
      if (cfg_load) begin
        settle <= 3'd5;
      end else if (settle != '0) begin
        settle <= settle - 3'd1;
      end
      if (!drain_now) begin
        drain_count <= '0;
      end else if (!drain_ok) begin
        drain_count <= drain_count + 2'd1;
      end
    end
  end

  // Hyper-latent output register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hyp_valid <= 1'b0;
    end else if (hyp_free) begin
      hyp_valid <= hyp_load;
    end
  end

  // The value hyp_valid takes at the next edge, for the receiver's registered clock enable
  assign hyp_valid_next = ~(rst | flush) & (hyp_free ? hyp_load : hyp_valid);

  always_ff @(posedge clk) begin
    if (hyp_free && hyp_load) begin
      hyp_data    <= hyp_next_data;
      hyp_words   <= hyp_next_words;
      hyp_first   <= hyp_next_first;
      hyp_end     <= hyp_next_end;
      hyp_geom_hz <= tile_hz;
      hyp_geom_wz <= tile_wz;
    end
  end

  // Latent stream, two slices toward the east
  logic        lat_near_ready;
  logic [67:0] lat_far_data;

  assign lat_free = lat_near_ready;

  hpd_parser_slice #(.WIDTH(68)) u_lat_near (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .in_valid  (lat_load),
    .in_ready  (lat_near_ready),
    .in_data   ({lat_next_end, lat_next_words, lat_next_data}),
    .out_valid (lat_mid_valid),
    .out_ready (lat_mid_ready),
    .out_data  (lat_mid_data)
  );

  hpd_parser_slice #(.WIDTH(68)) u_lat_far (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .in_valid  (lat_mid_valid),
    .in_ready  (lat_mid_ready),
    .in_data   (lat_mid_data),
    .out_valid (lat_far_valid),
    .out_ready (lat_ready),
    .out_data  (lat_far_data)
  );

  assign lat_near_skid  = ~lat_near_ready;
  assign lat_far_skid   = ~lat_mid_ready;
  assign lat_valid      = lat_far_valid;
  assign lat_end        = lat_far_data[67];
  assign lat_words      = lat_far_data[66:64];
  assign lat_data       = lat_far_data[63:0];

  // High before every edge at which lat_valid may rise, for the receiver's registered clock enable: an empty
  // far slice takes the middle beat (its skid entry fills only while it holds a beat)
  assign lat_valid_rise = ~lat_far_valid & lat_mid_valid;

  // Initial states toward the latent decoder's holding register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      init_valid <= 1'b0;
    end else begin
      if (init_valid && init_ready) begin
        init_valid <= 1'b0;
      end
      if (states_zero_high || states_zero_all || states_high) begin
        init_valid <= 1'b1;
      end
    end
  end

  // The value init_valid takes at the next edge, for the receiver's registered clock enable
  assign init_valid_next = ~(rst | flush) & ((init_valid & ~init_ready) | states_zero_high | states_zero_all
                                            | states_high);

  always_ff @(posedge clk) begin
    if (states_done) begin
      init_geom_hz <= geom_queue[geom_head][6:4];
      init_geom_wz <= geom_queue[geom_head][3:0];
    end
    if (states_low || states_zero_all) begin
      init_states[63:0] <= beat_data & {64{~states_zero_all}};
    end
    if (states_high || states_zero_high || states_zero_all) begin
      init_states[127:64] <= beat_data & {64{states_high}};
    end
  end

  // Configuration bus, two stages
  // A flush drops the configuration beat taken in the same cycle.
  logic        cfg_near_valid;
  logic [2:0]  cfg_near_target;
  logic [9:0]  cfg_near_addr;
  logic [3:0]  cfg_near_beat;
  logic [63:0] cfg_near_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_near_valid <= 1'b0;
      cfg_valid      <= 1'b0;
    end else begin
      cfg_near_valid <= cfg_load & ~flush;
      cfg_valid      <= cfg_near_valid;
    end
  end

  // The value cfg_valid takes at the next edge, for the receivers' registered clock enables
  assign cfg_valid_next = ~rst & cfg_near_valid;

  // Pass the fields on every edge without enable; receivers look at them only with cfg_valid
  always_ff @(posedge clk) begin
    cfg_near_target <= target;
    cfg_near_addr   <= word_addr;
    cfg_near_beat   <= beat;
    cfg_near_data   <= beat_data;
    cfg_target      <= cfg_near_target;
    cfg_addr        <= cfg_near_addr;
    cfg_beat        <= cfg_near_beat;
    cfg_data        <= cfg_near_data;
  end

  // Error and clear pulses
  // A flush drops an ERROR_CLEAR taken in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      err       <= 1'b0;
      err_clear <= 1'b0;
    end else begin
      err       <= error_event;
      err_clear <= clear_load & ~flush;
    end
  end

  assign idle   = (state == HEADER) & ~beat_valid & ~hyp_valid & ~lat_near_skid & ~lat_mid_valid
                & ~lat_far_skid & ~lat_far_valid & ~init_valid & ~cfg_near_valid & ~cfg_valid;
  assign clk_en = rx_valid | ~idle | flush | err | err_clear | (settle != '0)
                | (drain_now & ~drain_ok) | (~drain_now & (drain_count != '0));

endmodule
