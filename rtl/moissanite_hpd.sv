// Moissanite-HPD hyperprior entropy-parameter decoder

module moissanite_hpd #(
  parameter int MAC_COUNT = 32
) (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_lat_data,
  output logic        m_lat_valid,
  output logic        m_lat_last,
  input  logic        m_lat_ready,

  output logic        stat_busy,
  output logic        stat_err,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_core_sync_n;
  logic rst_core_fifo_sync_n;
  logic rst_fab_fifo_sync_n;
  logic rst_fab_flag_sync_n;
  logic rst_core;
  logic rst_core_fifo;
  logic rst_fab_fifo;
  logic rst_fab_flag;

  hpd_reset_sync u_rst_core (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  // Take rst_fab_n alone here and add the core reset after it, so that both sides of a core reset come from
  // one synchronizer
  hpd_reset_sync u_rst_core_fifo (
    .clk       (clk_core),
    .arst_n    (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_fifo_sync_n)
  );

  hpd_reset_sync u_rst_fab_fifo (
    .clk       (clk_fab),
    .arst_n    (rst_fab_n & rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_fab_fifo_sync_n)
  );

  hpd_reset_sync u_rst_fab_flag (
    .clk       (clk_fab),
    .arst_n    (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_fab_flag_sync_n)
  );

  assign rst_core      = ~rst_core_sync_n;
  assign rst_core_fifo = rst_core | ~rst_core_fifo_sync_n;
  assign rst_fab_fifo  = ~rst_fab_fifo_sync_n;
  assign rst_fab_flag  = ~rst_fab_flag_sync_n;

  // Copy the core resets once per unit
  // Synthesis merges equal flops unless the flop itself carries keep, so each copy has its own block. Every
  // copy lies one edge behind its synchronizer, and all units leave reset in the same cycle. The fabric side
  // takes its synchronizers directly because s_axis_tready must fall as soon as a reset asserts.
  logic rst_top;
  logic rst_ingress;
  logic rst_parser;
  logic rst_fdec;
  logic rst_hsyn;
  logic rst_pmap;
  logic rst_sq;
  logic rst_ldec;

  (* keep *) always_ff @(posedge clk_core) rst_top     <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_ingress <= rst_core_fifo;
  (* keep *) always_ff @(posedge clk_core) rst_parser  <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_fdec    <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_hsyn    <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_pmap    <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_sq      <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_ldec    <= rst_core;

  // Reset the top's registers at once and release them with the units
  // The status outputs must be low from the first edge of a core reset, one edge before the copies assert.
  logic rst_status;

  assign rst_status = rst_core | rst_top;

  // Flush on a fabric reset that the core side sees alone
  // The ingress copy is the only register that takes the FIFO reset, which asserts at any time. The flush comes
  // from a second stage behind it, so stat_err, the tile count and every unit take it at the same edge, the third
  // after rst_fab_n falls.
  logic fabric_reset_alone;
  logic flush_armed;
  logic flush_event;

  always_ff @(posedge clk_core) fabric_reset_alone <= rst_ingress & ~rst_top;

  // Arm only once the FIFO reset has been seen low, so the end of a core reset never flushes
  assign flush_event = flush_armed & fabric_reset_alone;

  always_ff @(posedge clk_core) begin
    if (rst_status) begin
      flush_armed <= 1'b0;
    end else if (!fabric_reset_alone) begin
      flush_armed <= 1'b1;
    end else if (flush_event) begin
      flush_armed <= 1'b0;
    end
  end

  // Copy the flush pulse once per unit
  logic flush_parser_q;
  logic flush_fdec_q;
  logic flush_hsyn_q;
  logic flush_pmap_q;
  logic flush_sq_q;
  logic flush_ldec_q;

  (* keep *) always_ff @(posedge clk_core) flush_parser_q <= flush_event;
  (* keep *) always_ff @(posedge clk_core) flush_fdec_q   <= flush_event;
  (* keep *) always_ff @(posedge clk_core) flush_hsyn_q   <= flush_event;
  (* keep *) always_ff @(posedge clk_core) flush_pmap_q   <= flush_event;
  (* keep *) always_ff @(posedge clk_core) flush_sq_q     <= flush_event;
  (* keep *) always_ff @(posedge clk_core) flush_ldec_q   <= flush_event;

  // Flush each unit at the event and again at its copy
  logic flush_parser;
  logic flush_fdec;
  logic flush_hsyn;
  logic flush_pmap;
  logic flush_sq;
  logic flush_ldec;

  assign flush_parser = flush_event | flush_parser_q;
  assign flush_fdec   = flush_event | flush_fdec_q;
  assign flush_hsyn   = flush_event | flush_hsyn_q;
  assign flush_pmap   = flush_event | flush_pmap_q;
  assign flush_sq     = flush_event | flush_sq_q;
  assign flush_ldec   = flush_event | flush_ldec_q;

  // Unit clock gates
  logic clk_ingress_fab;
  logic clk_ingress_core;
  logic clk_parser;
  logic clk_fdec;
  logic clk_hsyn;
  logic clk_pmap;
  logic clk_sq;
  logic clk_ldec;

  logic ingress_clk_en_fab;
  logic ingress_clk_en;
  logic parser_clk_en;
  logic fdec_clk_en;
  logic hsyn_clk_en;
  logic pmap_clk_en;
  logic sq_clk_en;
  logic ldec_clk_en;

  // Gate enables of the units with a registered enable (see Registered enables below)
  logic fdec_gate_en;
  logic hsyn_gate_en;
  logic pmap_gate_en;
  logic sq_gate_en;
  logic ldec_gate_en;

  // Next values and wake terms of the units' outputs, for the registered enables
  logic         cfg_valid_next;
  logic         hyp_valid_next;
  logic         zt_tile_valid_next;
  logic         zt_wake;
  logic         pm_wr_en_next;
  logic [1:0]   pm_bank_ready_next;
  logic         pm_rd_wake;
  logic         lat_valid_rise;
  logic         init_valid_next;
  logic         row_next_valid_next;
  logic         ldec_unit_wake;

  hpd_clock_gate u_gate_ingress_fab (
    .clk         (clk_fab),
    .enable      (ingress_clk_en_fab | rst_fab_fifo | rst_fab_flag),
    .test_enable (scan_en),
    .gclk        (clk_ingress_fab)
  );

  hpd_clock_gate u_gate_ingress_core (
    .clk         (clk_core),
    .enable      (ingress_clk_en | rst_ingress),
    .test_enable (scan_en),
    .gclk        (clk_ingress_core)
  );

  hpd_clock_gate u_gate_parser (
    .clk         (clk_core),
    .enable      (parser_clk_en | rst_parser | flush_parser),
    .test_enable (scan_en),
    .gclk        (clk_parser)
  );

  hpd_clock_gate u_gate_fdec (
    .clk         (clk_core),
    .enable      (fdec_gate_en),
    .test_enable (scan_en),
    .gclk        (clk_fdec)
  );

  hpd_clock_gate u_gate_hsyn (
    .clk         (clk_core),
    .enable      (hsyn_gate_en),
    .test_enable (scan_en),
    .gclk        (clk_hsyn)
  );

  hpd_clock_gate u_gate_pmap (
    .clk         (clk_core),
    .enable      (pmap_gate_en),
    .test_enable (scan_en),
    .gclk        (clk_pmap)
  );

  hpd_clock_gate u_gate_sq (
    .clk         (clk_core),
    .enable      (sq_gate_en),
    .test_enable (scan_en),
    .gclk        (clk_sq)
  );

  hpd_clock_gate u_gate_ldec (
    .clk         (clk_core),
    .enable      (ldec_gate_en),
    .test_enable (scan_en),
    .gclk        (clk_ldec)
  );

  // Ingress
  logic        ingress_idle;
  logic        rx_valid;
  logic        rx_ready;
  logic [63:0] rx_data;
  logic        rx_last;
  logic        rx_cut;

  hpd_ingress u_ingress (
    .clk_fab       (clk_ingress_fab),
    .clk_fab_free  (clk_fab),
    .rst_fab       (rst_fab_fifo),
    .rst_fab_flag  (rst_fab_flag),
    .clk_en_fab    (ingress_clk_en_fab),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .clk           (clk_ingress_core),
    .clk_free      (clk_core),
    .rst           (rst_ingress),
    .idle          (ingress_idle),
    .clk_en        (ingress_clk_en),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_last       (rx_last),
    .rx_cut        (rx_cut)
  );

  // Parser
  logic         parser_idle;
  logic         parser_err;
  logic         units_idle;
  logic         tile_start;
  logic         cfg_valid;
  logic [2:0]   cfg_target;
  logic [9:0]   cfg_addr;
  logic [3:0]   cfg_beat;
  logic [63:0]  cfg_data;
  logic         err_clear;
  logic         hyp_valid;
  logic         hyp_ready;
  logic [63:0]  hyp_data;
  logic [2:0]   hyp_words;
  logic         hyp_first;
  logic         hyp_end;
  logic [2:0]   hyp_geom_hz;
  logic [3:0]   hyp_geom_wz;
  logic         lat_valid;
  logic         lat_ready;
  logic [63:0]  lat_data;
  logic [2:0]   lat_words;
  logic         lat_end;
  logic         init_valid;
  logic         init_ready;
  logic [127:0] init_states;
  logic [2:0]   init_geom_hz;
  logic [3:0]   init_geom_wz;

  hpd_parser u_parser (
    .clk             (clk_parser),
    .rst             (rst_parser),
    .flush           (flush_parser),
    .idle            (parser_idle),
    .clk_en          (parser_clk_en),
    .err             (parser_err),
    .units_idle      (units_idle),
    .tile_start      (tile_start),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .rx_cut          (rx_cut),
    .cfg_valid       (cfg_valid),
    .cfg_valid_next  (cfg_valid_next),
    .cfg_target      (cfg_target),
    .cfg_addr        (cfg_addr),
    .cfg_beat        (cfg_beat),
    .cfg_data        (cfg_data),
    .err_clear       (err_clear),
    .hyp_valid       (hyp_valid),
    .hyp_valid_next  (hyp_valid_next),
    .hyp_ready       (hyp_ready),
    .hyp_data        (hyp_data),
    .hyp_words       (hyp_words),
    .hyp_first       (hyp_first),
    .hyp_end         (hyp_end),
    .hyp_geom_hz     (hyp_geom_hz),
    .hyp_geom_wz     (hyp_geom_wz),
    .lat_valid       (lat_valid),
    .lat_valid_rise  (lat_valid_rise),
    .lat_ready       (lat_ready),
    .lat_data        (lat_data),
    .lat_words       (lat_words),
    .lat_end         (lat_end),
    .init_valid      (init_valid),
    .init_valid_next (init_valid_next),
    .init_ready      (init_ready),
    .init_states     (init_states),
    .init_geom_hz    (init_geom_hz),
    .init_geom_wz    (init_geom_wz)
  );

  // Factorized decoder
  logic         fdec_idle;
  logic         fdec_err;
  logic         zt_tile_valid;
  logic         zt_tile_half;
  logic [2:0]   zt_tile_hz;
  logic [3:0]   zt_tile_wz;
  logic         zt_tile_take;
  logic         zt_release;
  logic         zt_release_half;
  logic         zt_rd_en;
  logic [5:0]   zt_rd_addr;
  logic [255:0] zt_rd_data;

  hpd_fdec u_fdec (
    .clk                (clk_fdec),
    .rst                (rst_fdec),
    .flush              (flush_fdec),
    .idle               (fdec_idle),
    .clk_en             (fdec_clk_en),
    .err                (fdec_err),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_target         (cfg_target),
    .cfg_addr           (cfg_addr),
    .cfg_beat           (cfg_beat),
    .cfg_data           (cfg_data),
    .hyp_valid          (hyp_valid),
    .hyp_ready          (hyp_ready),
    .hyp_data           (hyp_data),
    .hyp_words          (hyp_words),
    .hyp_first          (hyp_first),
    .hyp_end            (hyp_end),
    .hyp_geom_hz        (hyp_geom_hz),
    .hyp_geom_wz        (hyp_geom_wz),
    .zt_tile_valid      (zt_tile_valid),
    .zt_tile_valid_next (zt_tile_valid_next),
    .zt_tile_half       (zt_tile_half),
    .zt_tile_hz         (zt_tile_hz),
    .zt_tile_wz         (zt_tile_wz),
    .zt_tile_take       (zt_tile_take),
    .zt_release         (zt_release),
    .zt_release_half    (zt_release_half),
    .zt_rd_en           (zt_rd_en),
    .zt_rd_addr         (zt_rd_addr),
    .zt_rd_data         (zt_rd_data)
  );

  // Hyper-synthesis
  logic         hsyn_idle;
  logic         hsyn_err;
  logic         pm_wr_en;
  logic [7:0]   pm_wr_addr;
  logic [255:0] pm_wr_data;
  logic [1:0]   pm_bank_free;
  logic         pm_bank_done;
  logic         pm_bank_done_id;
  logic         pm_bank_last;

  hpd_hsyn #(
    .MAC_COUNT (MAC_COUNT)
  ) u_hsyn (
    .clk             (clk_hsyn),
    .rst             (rst_hsyn),
    .flush           (flush_hsyn),
    .idle            (hsyn_idle),
    .clk_en          (hsyn_clk_en),
    .err             (hsyn_err),
    .cfg_valid       (cfg_valid),
    .cfg_target      (cfg_target),
    .cfg_addr        (cfg_addr),
    .cfg_beat        (cfg_beat),
    .cfg_data        (cfg_data),
    .zt_tile_valid   (zt_tile_valid),
    .zt_tile_half    (zt_tile_half),
    .zt_tile_hz      (zt_tile_hz),
    .zt_tile_wz      (zt_tile_wz),
    .zt_tile_take    (zt_tile_take),
    .zt_release      (zt_release),
    .zt_release_half (zt_release_half),
    .zt_rd_en        (zt_rd_en),
    .zt_rd_addr      (zt_rd_addr),
    .zt_wake         (zt_wake),
    .zt_rd_data      (zt_rd_data),
    .pm_wr_en        (pm_wr_en),
    .pm_wr_en_next   (pm_wr_en_next),
    .pm_wr_addr      (pm_wr_addr),
    .pm_wr_data      (pm_wr_data),
    .pm_bank_free    (pm_bank_free),
    .pm_bank_done    (pm_bank_done),
    .pm_bank_done_id (pm_bank_done_id),
    .pm_bank_last    (pm_bank_last)
  );

  // Parameter maps
  logic         pmap_idle;
  logic         pmap_err;
  logic         pm_rd_en;
  logic [7:0]   pm_rd_addr;
  logic [255:0] pm_rd_data;
  logic [1:0]   pm_bank_ready;
  logic [1:0]   pm_bank_is_last;
  logic         pm_bank_release;
  logic         pm_bank_release_id;

  hpd_pmap u_pmap (
    .clk                (clk_pmap),
    .rst                (rst_pmap),
    .flush              (flush_pmap),
    .idle               (pmap_idle),
    .clk_en             (pmap_clk_en),
    .err                (pmap_err),
    .pm_wr_en           (pm_wr_en),
    .pm_wr_addr         (pm_wr_addr),
    .pm_wr_data         (pm_wr_data),
    .pm_bank_free       (pm_bank_free),
    .pm_bank_done       (pm_bank_done),
    .pm_bank_done_id    (pm_bank_done_id),
    .pm_bank_last       (pm_bank_last),
    .pm_rd_en           (pm_rd_en),
    .pm_rd_addr         (pm_rd_addr),
    .pm_rd_data         (pm_rd_data),
    .pm_bank_ready      (pm_bank_ready),
    .pm_bank_ready_next (pm_bank_ready_next),
    .pm_bank_is_last    (pm_bank_is_last),
    .pm_bank_release    (pm_bank_release),
    .pm_bank_release_id (pm_bank_release_id)
  );

  // Scale quantizer
  logic         sq_idle;
  logic         sq_err;
  logic         row_valid;
  logic [767:0] row_cdf;
  logic [7:0]   row_mean;
  logic [2:0]   row_lane;
  logic         row_first;
  logic         row_final;
  logic         row_next_valid;
  logic         row_next_first;
  logic [1:0]   row_next_state;
  logic         row_take;
  logic         row_fill;

  hpd_sq u_sq (
    .clk                 (clk_sq),
    .rst                 (rst_sq),
    .flush               (flush_sq),
    .scan_en             (scan_en),
    .idle                (sq_idle),
    .clk_en              (sq_clk_en),
    .err                 (sq_err),
    .cfg_valid           (cfg_valid),
    .cfg_target          (cfg_target),
    .cfg_addr            (cfg_addr),
    .cfg_beat            (cfg_beat),
    .cfg_data            (cfg_data),
    .pm_rd_en            (pm_rd_en),
    .pm_rd_wake          (pm_rd_wake),
    .pm_rd_addr          (pm_rd_addr),
    .pm_rd_data          (pm_rd_data),
    .pm_bank_ready       (pm_bank_ready),
    .pm_bank_is_last     (pm_bank_is_last),
    .pm_bank_release     (pm_bank_release),
    .pm_bank_release_id  (pm_bank_release_id),
    .row_valid           (row_valid),
    .row_cdf             (row_cdf),
    .row_mean            (row_mean),
    .row_lane            (row_lane),
    .row_first           (row_first),
    .row_final           (row_final),
    .row_next_valid      (row_next_valid),
    .row_next_valid_next (row_next_valid_next),
    .row_next_first      (row_next_first),
    .row_next_state      (row_next_state),
    .row_take            (row_take),
    .row_fill            (row_fill)
  );

  // Latent decoder
  logic ldec_idle;
  logic ldec_err;
  logic lat_tile_done;
  logic egress_valid;

  hpd_ldec u_ldec (
    .clk            (clk_ldec),
    .clk_free       (clk_core),
    .rst            (rst_ldec),
    .flush          (flush_ldec),
    .scan_en        (scan_en),
    .idle           (ldec_idle),
    .clk_en         (ldec_clk_en),
    .wake           (ldec_unit_wake),
    .err            (ldec_err),
    .lat_valid      (lat_valid),
    .lat_ready      (lat_ready),
    .lat_data       (lat_data),
    .lat_words      (lat_words),
    .lat_end        (lat_end),
    .init_valid     (init_valid),
    .init_ready     (init_ready),
    .init_states    (init_states),
    .init_geom_hz   (init_geom_hz),
    .init_geom_wz   (init_geom_wz),
    .row_valid      (row_valid),
    .row_cdf        (row_cdf),
    .row_mean       (row_mean),
    .row_lane       (row_lane),
    .row_first      (row_first),
    .row_final      (row_final),
    .row_next_valid (row_next_valid),
    .row_next_first (row_next_first),
    .row_next_state (row_next_state),
    .row_take       (row_take),
    .row_fill       (row_fill),
    .m_lat_valid    (egress_valid),
    .m_lat_data     (m_lat_data),
    .m_lat_last     (m_lat_last),
    .m_lat_ready    (m_lat_ready),
    .lat_tile_done  (lat_tile_done)
  );

  // Registered enables
  // The gates of the factorized decoder, the hyper-synthesis, the parameter maps, the scale quantizer and the
  // latent decoder take their enables from flops, so that an enable's path to the gate clones starts at a
  // register. Each flop loads the unit's clk_en, its reset and flush copies, and a wake term that is high in
  // every cycle before one in which an input of the unit's clk_en may rise: the next value of that input from
  // its sender, or a term of the sender's that is high before every edge at which the input may rise. A unit
  // whose clk_en is low keeps its registers, so the terms of its clk_en that come from its own registers
  // cannot rise at the next edge, and the flop is high in every cycle in which clk_en is high.
  logic fdec_wake;
  logic hsyn_wake;
  logic pmap_wake;
  logic sq_wake;
  logic ldec_wake;
  logic fdec_en_q;
  logic hsyn_en_q;
  logic pmap_en_q;
  logic sq_en_q;
  logic ldec_en_q;

  // The factorized decoder takes hyper-latent beats and configuration from the parser, and the tile
  // handshake and reads that the hyper-synthesis sequencer issues
  assign fdec_wake = hyp_valid_next | cfg_valid_next | zt_wake;

  // The hyper-synthesis takes configuration, a tile that becomes ready, and a bank that becomes free
  assign hsyn_wake = cfg_valid_next | (zt_tile_valid_next & ~zt_tile_valid)
                   | (|(pm_bank_ready & ~pm_bank_ready_next));

  // The parameter maps take writes from the hyper-synthesis and reads from the scale quantizer; a bank's
  // done pulse and release follow a write and a read, which they see themselves
  assign pmap_wake = pm_wr_en_next | pm_rd_wake;

  // The scale quantizer takes configuration and full banks
  assign sq_wake = cfg_valid_next | (|pm_bank_ready_next);

  // The latent decoder takes latent words and initial states from the parser, rows from the scale quantizer
  // (a row follows row_next_valid and a fill, which it sees itself), room in its ungated egress, and its
  // stream's ready flag
  assign ldec_wake = lat_valid_rise | (init_valid_next & ~init_valid)
                   | (row_next_valid_next & ~row_next_valid) | ldec_unit_wake;

  always_ff @(posedge clk_core) begin
    fdec_en_q <= fdec_clk_en | fdec_wake | rst_fdec | flush_fdec;
    hsyn_en_q <= hsyn_clk_en | hsyn_wake | rst_hsyn | flush_hsyn;
    pmap_en_q <= pmap_clk_en | pmap_wake | rst_pmap | flush_pmap;
    sq_en_q   <= sq_clk_en | sq_wake | rst_sq | flush_sq;
    ldec_en_q <= ldec_clk_en | ldec_wake | rst_ldec | flush_ldec;
  end

  assign fdec_gate_en = fdec_en_q | rst_fdec | flush_fdec;
  assign hsyn_gate_en = hsyn_en_q | rst_hsyn | flush_hsyn;
  assign pmap_gate_en = pmap_en_q | rst_pmap | flush_pmap;
  assign sq_gate_en   = sq_en_q | rst_sq | flush_sq;
  assign ldec_gate_en = ldec_en_q | rst_ldec | flush_ldec;

  // Check that each registered enable covers the unit's own
  assert property (@(posedge clk_core) disable iff (rst_core) fdec_clk_en |-> fdec_gate_en)
    else $error("fdec_clk_en high while its gate enable is low");
  assert property (@(posedge clk_core) disable iff (rst_core) hsyn_clk_en |-> hsyn_gate_en)
    else $error("hsyn_clk_en high while its gate enable is low");
  assert property (@(posedge clk_core) disable iff (rst_core) pmap_clk_en |-> pmap_gate_en)
    else $error("pmap_clk_en high while its gate enable is low");
  assert property (@(posedge clk_core) disable iff (rst_core) sq_clk_en |-> sq_gate_en)
    else $error("sq_clk_en high while its gate enable is low");
  assert property (@(posedge clk_core) disable iff (rst_core) ldec_clk_en |-> ldec_gate_en)
    else $error("ldec_clk_en high while its gate enable is low");

  // Drop m_lat_valid in the first cycle of a core reset; the latent decoder's copy asserts one edge later
  assign m_lat_valid = egress_valid & ~rst_core;

  assign units_idle = fdec_idle & hsyn_idle & pmap_idle & sq_idle & ldec_idle;

  // Sticky error flag; a new error wins over a clear in the same cycle
  logic error_any;

  assign error_any = parser_err | fdec_err | hsyn_err | pmap_err | sq_err | ldec_err | fabric_reset_alone;

  always_ff @(posedge clk_core) begin
    if (rst_status) begin
      stat_err <= 1'b0;
    end else if (error_any) begin
      stat_err <= 1'b1;
    end else if (err_clear) begin
      stat_err <= 1'b0;
    end
  end

  // Count tiles in flight; a flush keeps only the tile already started at the egress
  logic [2:0] tiles;
  logic [2:0] tiles_next;
  logic       egress_open;

  always_comb begin
    if (flush_event || flush_ldec_q) begin
      tiles_next = {2'd0, (egress_open | egress_valid) & ~lat_tile_done};
    end else begin
      tiles_next = tiles + {2'd0, tile_start} - {2'd0, lat_tile_done};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_status) begin
      tiles       <= '0;
      egress_open <= 1'b0;
      stat_busy   <= 1'b0;
    end else begin
      tiles     <= tiles_next;
      stat_busy <= tiles_next != 3'd0;
      if (lat_tile_done) begin
        egress_open <= 1'b0;
      end else if (egress_valid) begin
        egress_open <= 1'b1;
      end
    end
  end

endmodule
