// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real CFG_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  logic [3:0] s_ready;
  logic [3:0] m_valid;
  logic [3:0] m_fault;
  logic [3:0] rsp_valid;
  logic ltx_valid;
  logic [1:0] lrx_credit;
  logic cfg_ack;
  logic cfg_err;
  logic [15:0] scan_out;

  // Inputs idle: no request, every outbound channel ready, no credit
  pipal_tbu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .s0_ar_valid   (1'b0),
    .s0_ar_ready   (s_ready[0]),
    .s0_ar_addr    (48'h0),
    .s0_ar_id      (6'h0),
    .s0_ar_user    (4'h0),
    .s0_ar_len     (8'h0),
    .s0_ar_size    (3'h0),
    .s0_ar_burst   (2'h0),
    .s0_ar_lock    (1'b0),
    .s0_ar_cache   (4'h0),
    .s0_ar_prot    (3'h0),
    .s0_ar_qos     (4'h0),
    .s0_aw_valid   (1'b0),
    .s0_aw_ready   (s_ready[1]),
    .s0_aw_addr    (48'h0),
    .s0_aw_id      (6'h0),
    .s0_aw_user    (4'h0),
    .s0_aw_len     (8'h0),
    .s0_aw_size    (3'h0),
    .s0_aw_burst   (2'h0),
    .s0_aw_lock    (1'b0),
    .s0_aw_cache   (4'h0),
    .s0_aw_prot    (3'h0),
    .s0_aw_qos     (4'h0),
    .s1_ar_valid   (1'b0),
    .s1_ar_ready   (s_ready[2]),
    .s1_ar_addr    (48'h0),
    .s1_ar_id      (6'h0),
    .s1_ar_user    (4'h0),
    .s1_ar_len     (8'h0),
    .s1_ar_size    (3'h0),
    .s1_ar_burst   (2'h0),
    .s1_ar_lock    (1'b0),
    .s1_ar_cache   (4'h0),
    .s1_ar_prot    (3'h0),
    .s1_ar_qos     (4'h0),
    .s1_aw_valid   (1'b0),
    .s1_aw_ready   (s_ready[3]),
    .s1_aw_addr    (48'h0),
    .s1_aw_id      (6'h0),
    .s1_aw_user    (4'h0),
    .s1_aw_len     (8'h0),
    .s1_aw_size    (3'h0),
    .s1_aw_burst   (2'h0),
    .s1_aw_lock    (1'b0),
    .s1_aw_cache   (4'h0),
    .s1_aw_prot    (3'h0),
    .s1_aw_qos     (4'h0),
    .m0_ar_valid   (m_valid[0]),
    .m0_ar_ready   (1'b1),
    .m0_ar_addr    (),
    .m0_ar_id      (),
    .m0_ar_len     (),
    .m0_ar_size    (),
    .m0_ar_burst   (),
    .m0_ar_lock    (),
    .m0_ar_cache   (),
    .m0_ar_prot    (),
    .m0_ar_qos     (),
    .m0_ar_fault   (m_fault[0]),
    .m0_aw_valid   (m_valid[1]),
    .m0_aw_ready   (1'b1),
    .m0_aw_addr    (),
    .m0_aw_id      (),
    .m0_aw_len     (),
    .m0_aw_size    (),
    .m0_aw_burst   (),
    .m0_aw_lock    (),
    .m0_aw_cache   (),
    .m0_aw_prot    (),
    .m0_aw_qos     (),
    .m0_aw_fault   (m_fault[1]),
    .m1_ar_valid   (m_valid[2]),
    .m1_ar_ready   (1'b1),
    .m1_ar_addr    (),
    .m1_ar_id      (),
    .m1_ar_len     (),
    .m1_ar_size    (),
    .m1_ar_burst   (),
    .m1_ar_lock    (),
    .m1_ar_cache   (),
    .m1_ar_prot    (),
    .m1_ar_qos     (),
    .m1_ar_fault   (m_fault[2]),
    .m1_aw_valid   (m_valid[3]),
    .m1_aw_ready   (1'b1),
    .m1_aw_addr    (),
    .m1_aw_id      (),
    .m1_aw_len     (),
    .m1_aw_size    (),
    .m1_aw_burst   (),
    .m1_aw_lock    (),
    .m1_aw_cache   (),
    .m1_aw_prot    (),
    .m1_aw_qos     (),
    .m1_aw_fault   (m_fault[3]),
    .rsp0_r_valid  (1'b0),
    .rsp0_r_last   (1'b0),
    .rsp0_r_id     (7'h0),
    .rsp0_b_valid  (1'b0),
    .rsp0_b_id     (7'h0),
    .rsp0_r_ovalid (rsp_valid[0]),
    .rsp0_r_oid    (),
    .rsp0_b_ovalid (rsp_valid[1]),
    .rsp0_b_oid    (),
    .rsp1_r_valid  (1'b0),
    .rsp1_r_last   (1'b0),
    .rsp1_r_id     (7'h0),
    .rsp1_b_valid  (1'b0),
    .rsp1_b_id     (7'h0),
    .rsp1_r_ovalid (rsp_valid[2]),
    .rsp1_r_oid    (),
    .rsp1_b_ovalid (rsp_valid[3]),
    .rsp1_b_oid    (),
    .ltx_flit      (),
    .ltx_valid     (ltx_valid),
    .ltx_credit    (2'h0),
    .lrx_flit      (256'h0),
    .lrx_valid     (1'b0),
    .lrx_credit    (lrx_credit),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'h0),
    .cfg_wdata     (32'h0),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     ()
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  // Name each unknown control output
  function automatic string unknown_outputs();
    string found = "";
    for (int channel = 0; channel < 4; channel++) begin
      if ($isunknown(s_ready[channel])) found = {found, $sformatf(" s_ready[%0d]", channel)};
      if ($isunknown(m_valid[channel])) found = {found, $sformatf(" m_valid[%0d]", channel)};
      if ($isunknown(m_fault[channel])) found = {found, $sformatf(" m_fault[%0d]", channel)};
      if ($isunknown(rsp_valid[channel])) found = {found, $sformatf(" rsp_ovalid[%0d]", channel)};
    end
    if ($isunknown(ltx_valid)) found = {found, " ltx_valid"};
    if ($isunknown(lrx_credit)) found = {found, " lrx_credit"};
    if ($isunknown(cfg_ack)) found = {found, " cfg_ack"};
    if ($isunknown(cfg_err)) found = {found, " cfg_err"};
    for (int chain = 0; chain < 16; chain++) begin
      if ($isunknown(scan_out[chain])) found = {found, $sformatf(" scan_out[%0d]", chain)};
    end
    return found;
  endfunction

  int checks = 0;
  int unknown_cycles = 0;
  string first = "";
  string now;

  initial begin
    // Hold both resets for their minimum length. With +skip_reset they are
    // never asserted, which must fail.
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      $display("Resets never asserted");
    end else begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("Resets released at %0.3f ns", $realtime);

    // Sample every falling edge of clk from the end of the reset
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      checks++;
      now = unknown_outputs();
      if (now != "") begin
        unknown_cycles++;
        if (first == "") begin
          first = $sformatf("at %0.3f ns:%s", $realtime, now);
        end
      end
      if (cycle % 100 == 99) begin
        $display("  %0d cycles, %0d with an unknown control output", cycle + 1, unknown_cycles);
      end
    end
    $display("ready %b  valid %b  fault %b  response valid %b  ltx_valid %b  lrx_credit %b  cfg_ack %b  cfg_err %b  scan_out %h",
             s_ready, m_valid, m_fault, rsp_valid, ltx_valid, lrx_credit, cfg_ack, cfg_err, scan_out);
    if (unknown_cycles != 0) begin
      $display("XPROP FAIL: %0d of %0d cycles, first %s", unknown_cycles, checks, first);
    end else begin
      $display("XPROP PASS: %0d cycles with every control output known", checks);
    end
    $finish;
  end

endmodule
