// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every functional input is held at 0, the resets inactive
  pipal_tbu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s0_ar_valid   (1'b0),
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
    .m0_ar_ready   (1'b0),
    .m0_aw_ready   (1'b0),
    .m1_ar_ready   (1'b0),
    .m1_aw_ready   (1'b0),
    .rsp0_r_valid  (1'b0),
    .rsp0_r_last   (1'b0),
    .rsp0_r_id     (7'h0),
    .rsp0_b_valid  (1'b0),
    .rsp0_b_id     (7'h0),
    .rsp1_r_valid  (1'b0),
    .rsp1_r_last   (1'b0),
    .rsp1_r_id     (7'h0),
    .rsp1_b_valid  (1'b0),
    .rsp1_b_id     (7'h0),
    .ltx_credit    (2'h0),
    .lrx_flit      (256'h0),
    .lrx_valid     (1'b0),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'h0),
    .cfg_wdata     (32'h0)
  );

  // Chain lengths and inversions, one word a chain: {inverted, length[30:0]}
  logic [31:0] chain_words [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  // Alternating bits, then zeros with a single one walking through
  function automatic logic pattern(int cycle);
    if (cycle < longest) begin
      return cycle[0];
    end
    return cycle == longest + 2;
  endfunction

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int cycles;
  int failed;
  string path;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    $readmemh(path, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_words[chain][30:0]);
      inverted[chain] = chain_words[chain][31];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + 4;
    $display("Shifting %0d cycles, longest chain %0d", cycles, longest);

    // Shift both clocks together at the tester's period
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(cycle);
      end
      #(PERIOD / 2);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      cfg_clk = 1'b0;

      // Compare once the first bit has reached the end of the chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] - 1) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern(cycle - length[chain] + 1) ^ inverted[chain])) begin
            mismatches[chain]++;
          end
          if ((unknowns[chain] != 0 || mismatches[chain] != 0) && first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("  %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  inverted %0d  mismatches %5d  unknown %5d  first bad cycle %0d",
               chain, length[chain], inverted[chain], mismatches[chain], unknowns[chain], first_bad[chain]);
      if (length[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d chains", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
