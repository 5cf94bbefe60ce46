// Hyper-synthesis cycles per bank by kind

module hsyn_probe (
  input logic clk
);

  // counted cycles of the bank in progress, by sequencer state
  int run_l1, param_l1, step_l1, drain, param_l2, issue_l2, wait_l2, gap, total;
  int positions [2][16];

  logic [3:0] state;
  logic       counted;
  logic       bank_end;

  assign state    = hsyn_tb.dut.u_seq.state;
  assign counted  = state != 4'd0 && state != 4'd5 && state != 4'd9;
  assign bank_end = state == 4'd8 && hsyn_tb.dut.u_seq.pass == 3'd7;

  initial begin
    for (int f = 0; f < 2; f++) for (int w = 0; w < 16; w++) positions[f][w] = 0;
    {run_l1, param_l1, step_l1, drain, param_l2, issue_l2, wait_l2, gap, total} = '0;
  end

  always @(posedge clk) begin
    if (!hsyn_tb.rst && !hsyn_tb.flush) begin
      if (counted && !bank_end) begin
        total++;
        case (state)
          4'd1: step_l1++;
          4'd2: run_l1++;
          4'd3: param_l1++;
          4'd4: drain++;
          4'd6: param_l2++;
          4'd7: if (!hsyn_tb.dut.u_seq.l2_tap_fresh || hsyn_tb.dut.u_seq.l2_spaced) issue_l2++; else wait_l2++;
          4'd8: gap++;
          default: ;
        endcase
        if (state == 4'd7 && hsyn_tb.dut.u_seq.l2_tap_fresh && hsyn_tb.dut.u_seq.l2_spaced) begin
          positions[hsyn_tb.dut.u_seq.l2_since == 4'd15][hsyn_tb.dut.u_seq.l2_words]++;
        end
      end
      if (bank_end) begin
        string words;
        words = "";
        for (int f = 0; f < 2; f++) begin
          for (int w = 0; w < 16; w++) begin
            if (positions[f][w] != 0) words = {words, $sformatf(" %s%0d %0d", f ? "first" : "words", w, positions[f][w])};
          end
        end
        $display("PROBE total %0d step_l1 %0d run_l1 %0d param_l1 %0d drain %0d param_l2 %0d issue_l2 %0d wait_l2 %0d gap %0d%s",
                 total, step_l1, run_l1, param_l1, drain, param_l2, issue_l2, wait_l2, gap, words);
        {run_l1, param_l1, step_l1, drain, param_l2, issue_l2, wait_l2, gap, total} = '0;
        for (int f = 0; f < 2; f++) for (int w = 0; w < 16; w++) positions[f][w] = 0;
      end
    end
  end

endmodule

bind hsyn_tb hsyn_probe u_probe (.clk(clk));
