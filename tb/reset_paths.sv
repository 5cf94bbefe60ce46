// Reset path-delay model

// The model delays the FIFO reset into the ingress copy and the flush into each unit and its copy, and forces
// the design's registers and nets with the delayed values. It is bound into the ingress, which the design
// instantiates once and a gate-level netlist not at all, so it is never built against a netlist. The sign-off
// bench compiles the testbench without this file, and scripts/reset_skew.sh adds it for the reset_skew run.
//
// Three hazards of Verilator 5.046 shape it. A force takes its value from the last instance of the module that
// holds it, even one that never ran the force, so the model must not go into a module with several instances
// such as the reset synchronizer. A forced value can miss a change of its source, or take it an edge late,
// unless a plain process writes that source with a blocking assignment, so every value is copied that way
// before it is forced, and the design is checked to hold it. An if-else that assigns a variable in both
// branches loses the delay of its assignments, so each delayed assignment stands alone.
module moissanite_hpd_reset_paths (
  input logic clk
);

  logic       ingress_late = 1'b0;
  logic       ingress_copy = 1'b0;
  logic [6:1] flush_late = '0;
  logic [6:1] flush_copy = '0;
  logic       ingress_value = 1'b0;
  logic [6:1] copy_value = '0;
  logic [6:1] flush_value = '0;
  bit         forcing = 1'b0;

  // Take over from the design at a falling clock edge once a run turns the model on
  // Start from the design's own values, because a change that came before is not seen again.
  initial begin
    moissanite_hpd_tb.path_model_bound = 1'b1;
    wait (moissanite_hpd_tb.path_model_on);
    @(negedge clk);
    ingress_late = moissanite_hpd.rst_core_fifo;
    ingress_copy = moissanite_hpd.rst_ingress;
    flush_late = {6{moissanite_hpd.flush_event}};
    flush_copy = {moissanite_hpd.flush_ldec_q, moissanite_hpd.flush_sq_q, moissanite_hpd.flush_pmap_q,
                  moissanite_hpd.flush_hsyn_q, moissanite_hpd.flush_fdec_q, moissanite_hpd.flush_parser_q};
    force moissanite_hpd.rst_ingress = ingress_value;
    force moissanite_hpd.flush_parser_q = copy_value[1];
    force moissanite_hpd.flush_fdec_q = copy_value[2];
    force moissanite_hpd.flush_hsyn_q = copy_value[3];
    force moissanite_hpd.flush_pmap_q = copy_value[4];
    force moissanite_hpd.flush_sq_q = copy_value[5];
    force moissanite_hpd.flush_ldec_q = copy_value[6];
    force moissanite_hpd.flush_parser = flush_value[1];
    force moissanite_hpd.flush_fdec = flush_value[2];
    force moissanite_hpd.flush_hsyn = flush_value[3];
    force moissanite_hpd.flush_pmap = flush_value[4];
    force moissanite_hpd.flush_sq = flush_value[5];
    force moissanite_hpd.flush_ldec = flush_value[6];
    @(negedge clk);
    forcing = 1'b1;
  end

  // Delay the FIFO reset into the ingress copy
  // A zero delay updates the variable as a register would, so that the model then matches the design exactly.
  always @(moissanite_hpd.rst_core_fifo)
    ingress_late <= #(moissanite_hpd_tb.path_delay[0]) moissanite_hpd.rst_core_fifo;

  always @(posedge clk) ingress_copy <= ingress_late;

  // Delay the flush into each unit and its copy, and note the edge of its first flush
  for (genvar u = 1; u <= 6; u++) begin : unit
    always @(moissanite_hpd.flush_event)
      flush_late[u] <= #(moissanite_hpd_tb.path_delay[u]) moissanite_hpd.flush_event;

    always @(posedge clk) begin
      if (flush_value[u] && moissanite_hpd_tb.flush_edge[u] < 0.0)
        moissanite_hpd_tb.flush_edge[u] = $realtime;
      flush_copy[u] <= flush_late[u];
    end
  end

  // Copy the values to force
  always @(ingress_copy, flush_late, flush_copy) begin
    ingress_value = ingress_copy;
    copy_value = flush_copy;
    flush_value = flush_late | flush_copy;
  end

  // Check that the design holds the forced values
  always @(negedge clk) begin
    if (forcing && {moissanite_hpd.rst_ingress, moissanite_hpd.flush_ldec_q, moissanite_hpd.flush_sq_q,
                    moissanite_hpd.flush_pmap_q, moissanite_hpd.flush_hsyn_q, moissanite_hpd.flush_fdec_q,
                    moissanite_hpd.flush_parser_q, moissanite_hpd.flush_ldec, moissanite_hpd.flush_sq,
                    moissanite_hpd.flush_pmap, moissanite_hpd.flush_hsyn, moissanite_hpd.flush_fdec,
                    moissanite_hpd.flush_parser} != {ingress_value, copy_value, flush_value})
      moissanite_hpd_tb.fail("the design does not hold the values that the path-delay model forces");
  end

endmodule

bind hpd_ingress moissanite_hpd_reset_paths u_reset_paths (.clk(clk_free));
