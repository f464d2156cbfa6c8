// Register-port reset skew

`timescale 1ns/1ps

module cfg_reset_tb;
  import tbu_pkg::*;

  localparam int MISS_DEPTH = 16;
  localparam int LAUNCH_W = 50;
  localparam int ANSWER_W = 34;
  localparam int MERGE_W = ANSWER_W + LAUNCH_W;
  localparam real CLK_HALF = 0.5555;
  localparam real CFG_HALF = 5.0;
  localparam logic [15:0] WRITE_ADDR = 16'h0138;
  localparam logic [31:0] WRITE_DATA = 32'h0000_0002;
  localparam logic [15:0] READ_ADDR = 16'h0164;

  // Split kinds
  localparam int SPLIT = 0;
  localparam int WHOLE_BEFORE = 1;
  localparam int WHOLE_AFTER = 2;

  // Clocks. In slow mode clk runs at the cfg_clk rate and rises 0.5 ns
  // before each cfg_clk edge, so that a cfg_clk edge follows every core
  // answer edge closely.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic slow_core = 1'b0;

  always #(CFG_HALF) cfg_clk = !cfg_clk;

  initial begin
    forever begin
      if (slow_core) begin
        @(posedge cfg_clk);
        #4.5;
        clk = 1'b0;
        #5.0;
        clk = 1'b1;
      end else begin
        #(CLK_HALF);
        clk = !clk;
      end
    end
  end

  // Design under test, register port driven, every other input idle
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;

  pipal_tbu #(
    .MISS_DEPTH (MISS_DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (),
    .s0_ar_valid   (1'b0),
    .s0_ar_ready   (),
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
    .s0_aw_ready   (),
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
    .s1_ar_ready   (),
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
    .s1_aw_ready   (),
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
    .m0_ar_valid   (),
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
    .m0_ar_fault   (),
    .m0_aw_valid   (),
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
    .m0_aw_fault   (),
    .m1_ar_valid   (),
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
    .m1_ar_fault   (),
    .m1_aw_valid   (),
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
    .m1_aw_fault   (),
    .rsp0_r_valid  (1'b0),
    .rsp0_r_last   (1'b0),
    .rsp0_r_id     (7'h0),
    .rsp0_b_valid  (1'b0),
    .rsp0_b_id     (7'h0),
    .rsp0_r_ovalid (),
    .rsp0_r_oid    (),
    .rsp0_b_ovalid (),
    .rsp0_b_oid    (),
    .rsp1_r_valid  (1'b0),
    .rsp1_r_last   (1'b0),
    .rsp1_r_id     (7'h0),
    .rsp1_b_valid  (1'b0),
    .rsp1_b_id     (7'h0),
    .rsp1_r_ovalid (),
    .rsp1_r_oid    (),
    .rsp1_b_ovalid (),
    .rsp1_b_oid    (),
    .ltx_flit      (),
    .ltx_valid     (),
    .ltx_credit    (2'h0),
    .lrx_flit      (256'h0),
    .lrx_valid     (1'b0),
    .lrx_credit    (),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata)
  );

  // Reset models of the two register-port halves. Each copy takes exactly
  // the inputs of its unit in the design, so it runs in step with it, and
  // its reset can be asserted alone one edge early. After that edge a flop
  // of the copy differs from its twin only if the reset changed it there.
  logic port_early = 1'b0;
  logic regs_early = 1'b0;
  logic port_model_rst_n;
  logic regs_model_rst_n;
  logic model_ack;
  logic model_err;
  logic [31:0] model_rdata;
  logic model_cross_req;
  logic model_cross_we;
  logic [15:0] model_cross_addr;
  logic [31:0] model_cross_wdata;
  logic model_cross_ack;
  logic model_cross_err;
  logic [31:0] model_cross_rdata;

  assign port_model_rst_n = dut.cfg_side_rst_n && !port_early;
  assign regs_model_rst_n = dut.regs_rst_n && !regs_early;

  tbu_cfg_port u_port_model (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (port_model_rst_n),
    .core_rst_n  (dut.core_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (model_ack),
    .cfg_err     (model_err),
    .cfg_rdata   (model_rdata),
    .cross_req   (model_cross_req),
    .cross_we    (model_cross_we),
    .cross_addr  (model_cross_addr),
    .cross_wdata (model_cross_wdata),
    .cross_ack   (dut.cross_ack),
    .cross_err   (dut.cross_err),
    .cross_rdata (dut.cross_rdata)
  );

  tbu_cfg_regs #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_regs_model (
    .clk             (clk),
    .rst_n           (regs_model_rst_n),
    .cross_req       (dut.cross_req),
    .cross_we        (dut.cross_we),
    .cross_addr      (dut.cross_addr),
    .cross_wdata     (dut.cross_wdata),
    .cross_ack       (model_cross_ack),
    .cross_err       (model_cross_err),
    .cross_rdata     (model_cross_rdata),
    .ctx_entries     (dut.ctx_entries),
    .ctx_hold        (dut.ctx_hold),
    .ctx_write_valid (),
    .ctx_write_index (),
    .ctx_write_field (),
    .ctx_write_data  (),
    .retire_error    (dut.retire_error),
    .link_up         (dut.link_up),
    .init_done       (dut.init_done),
    .inval_busy      (dut.inval_busy),
    .epoch           (dut.epoch_flip)
  );

  // Flop groups, as vectors
  function automatic logic [LAUNCH_W-1:0] launch_group();
    return {dut.u_cfg_port.cross_req, dut.u_cfg_port.cross_we, dut.u_cfg_port.cross_addr, dut.u_cfg_port.cross_wdata};
  endfunction

  function automatic logic [LAUNCH_W-1:0] launch_model();
    return {model_cross_req, model_cross_we, model_cross_addr, model_cross_wdata};
  endfunction

  function automatic logic [ANSWER_W-1:0] answer_group();
    return {dut.u_cfg_port.cfg_ack, dut.u_cfg_port.cfg_err, dut.u_cfg_port.cfg_rdata};
  endfunction

  function automatic logic [ANSWER_W-1:0] answer_model();
    return {model_ack, model_err, model_rdata};
  endfunction

  function automatic logic [ANSWER_W-1:0] core_group();
    return {dut.u_cfg_regs.cross_ack, dut.u_cfg_regs.cross_err, dut.u_cfg_regs.cross_rdata};
  endfunction

  function automatic logic [ANSWER_W-1:0] core_model();
    return {model_cross_ack, model_cross_err, model_cross_rdata};
  endfunction

  // Results
  int failures = 0;
  int scenarios = 0;

  function automatic void fail(string text);
    failures++;
    $display("[%0.3f] FAIL: %s", $realtime, text);
  endfunction

  // Expected register contents, SID, SSID and CFG of every context
  logic [31:0] expected [NUM_CTX][3];

  function automatic logic [31:0] field_mask(int field);
    case (field)
      0: return 32'h0000_FFFF;
      1: return 32'h800F_FFFF;
      default: return 32'h0000_0003;
    endcase
  endfunction

  function automatic logic [31:0] baseline(int index, int field);
    case (field)
      0: return 32'h1000 + 32'(index) * 32'h0111;
      1: return {index[0], 11'b0, 20'hA5000 + 20'(index) * 20'h00123};
      default: return index == 3 ? 32'h1 : 32'(index % 4);
    endcase
  endfunction

  // Run one register access, as a master sampling at each rising edge
  task automatic cfg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic err, output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < 300);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for the access to %04h", addr));
    end
    err = cfg_err;
    rdata = cfg_rdata;
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b0;
  endtask

  // Write every context register to its expected value
  task automatic load_contexts();
    logic err;
    logic [31:0] rdata;
    for (int index = 0; index < NUM_CTX; index++) begin
      for (int field = 0; field < 3; field++) begin
        expected[index][field] = baseline(index, field) & field_mask(field);
        cfg_access(1'b1, 16'h0100 + 16'(index) * 16'h10 + 16'(field) * 16'h4, baseline(index, field), err, rdata);
        if (err) begin
          fail($sformatf("write of context %0d field %0d ends with cfg_err", index, field));
        end
      end
    end
  endtask

  // Read every context register back. The CFG of context 3 may hold either
  // value given, and every other register must be unchanged.
  task automatic check_contexts(input string name, input logic [31:0] previous, input logic [31:0] written,
                                output string outcome);
    logic err;
    logic [31:0] rdata;
    int wrong;
    wrong = 0;
    outcome = "dropped";
    for (int index = 0; index < NUM_CTX; index++) begin
      for (int field = 0; field < 3; field++) begin
        cfg_access(1'b0, 16'h0100 + 16'(index) * 16'h10 + 16'(field) * 16'h4, 32'h0, err, rdata);
        if (index == 3 && field == 2) begin
          if (rdata == written && written != previous) begin
            outcome = "passed whole";
            expected[index][field] = written;
          end else if (rdata != previous) begin
            fail($sformatf("%s: CFG of context 3 reads %08h, neither %08h from before nor %08h as written",
                           name, rdata, previous, written));
            wrong++;
          end
        end else if (err || rdata != expected[index][field]) begin
          fail($sformatf("%s: context %0d field %0d reads %08h (cfg_err %0d), software wrote %08h",
                         name, index, field, rdata, err, expected[index][field]));
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      outcome = "WRONG";
      load_contexts();
    end
  endtask

  // Copy the reset model's value into the early bits of a group, and name
  // the flops that the reset reaches at this edge
  function automatic logic [MERGE_W-1:0] merge(input logic [MERGE_W-1:0] design_value,
                                                input logic [MERGE_W-1:0] model_value,
                                                input logic [MERGE_W-1:0] early, input int width);
    logic [MERGE_W-1:0] reached;
    reached = design_value ^ model_value;
    $display("[%0.3f]   the reset changes %0d of the %0d flops of the group at this edge, %0d of them early",
             $realtime, $countones(reached), width, $countones(reached & early));
    return (design_value & ~early) | (model_value & early);
  endfunction

  // Reset the front end at the edge that launches a write of CFG of context 3
  task automatic launch_case(input string name, input int kind, input logic [LAUNCH_W-1:0] early);
    logic [LAUNCH_W-1:0] value;
    logic err;
    logic [31:0] rdata;
    int waited;
    string outcome;
    scenarios++;
    $display("[%0.3f] %s", $realtime, name);
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = WRITE_ADDR;
    cfg_wdata = WRITE_DATA;

    // Find the launch edge
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!(dut.u_cfg_port.state == 2'd0 && dut.u_cfg_port.req_pin && dut.u_cfg_port.core_up
                 && !dut.u_cfg_port.ack_seen) && waited < 20);
    if (launch_model() !== launch_group() || u_port_model.state !== dut.u_cfg_port.state) begin
      fail($sformatf("%s: the reset model of the front end is out of step", name));
    end
    if (kind == SPLIT) begin
      port_early = 1'b1;
    end else if (kind == WHOLE_BEFORE) begin
      #(CFG_HALF - 0.02);
      cfg_rst_n = 1'b0;
    end

    // Split the group at the edge, then assert the reset everywhere
    @(posedge cfg_clk);
    #0.01;
    if (kind == SPLIT) begin
      if (!dut.u_cfg_port.cross_req) begin
        fail($sformatf("%s: no launch at the chosen edge", name));
      end
      value = LAUNCH_W'(merge(MERGE_W'(launch_group()), MERGE_W'(launch_model()),
                              MERGE_W'(early), LAUNCH_W));
      {dut.u_cfg_port.cross_req, dut.u_cfg_port.cross_we, dut.u_cfg_port.cross_addr, dut.u_cfg_port.cross_wdata} = value;
      $display("[%0.3f]   core sees request %0d, write %0d, address %04h, data %08h",
               $realtime, value[49], value[48], value[47:32], value[31:0]);
    end
    #0.01;
    cfg_rst_n = 1'b0;
    #0.01;
    port_early = 1'b0;
    cfg_req = 1'b0;

    // Hold the reset for its minimum length, then let the handshake settle
    #40;
    cfg_rst_n = 1'b1;
    repeat (30) @(posedge cfg_clk);
    check_contexts(name, 32'h1, WRITE_DATA, outcome);
    $display("[%0.3f]   write of CFG of context 3: %s", $realtime, outcome);
    expected[3][2] = 32'h1;
    cfg_access(1'b1, WRITE_ADDR, 32'h1, err, rdata);
  endtask

  // Reset the front end at the edge that answers a read of SSID of context 6
  task automatic answer_case(input string name, input int kind, input logic [ANSWER_W-1:0] early);
    logic [ANSWER_W-1:0] value;
    logic [31:0] read_value;
    int waited;
    scenarios++;
    read_value = expected[6][1];
    $display("[%0.3f] %s", $realtime, name);
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = READ_ADDR;
    cfg_wdata = '0;

    // Find the answer edge
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!(dut.u_cfg_port.state == 2'd1 && dut.u_cfg_port.core_up && dut.u_cfg_port.ack_seen) && waited < 40);
    if (answer_model() !== answer_group() || u_port_model.state !== dut.u_cfg_port.state) begin
      fail($sformatf("%s: the reset model of the front end is out of step", name));
    end
    if (kind == SPLIT) begin
      port_early = 1'b1;
    end else if (kind == WHOLE_BEFORE) begin
      #(CFG_HALF - 0.02);
      cfg_rst_n = 1'b0;
    end

    // Split the group at the edge, then assert the reset everywhere
    @(posedge cfg_clk);
    #0.01;
    if (kind == SPLIT) begin
      if (!dut.u_cfg_port.cfg_ack) begin
        fail($sformatf("%s: no answer at the chosen edge", name));
      end
      value = ANSWER_W'(merge(MERGE_W'(answer_group()), MERGE_W'(answer_model()),
                              MERGE_W'(early), ANSWER_W));
      {dut.u_cfg_port.cfg_ack, dut.u_cfg_port.cfg_err, dut.u_cfg_port.cfg_rdata} = value;
    end
    #0.01;
    cfg_rst_n = 1'b0;
    #0.01;
    port_early = 1'b0;

    // Sample as the master does at the next edge
    @(negedge cfg_clk);
    if (!cfg_ack) begin
      $display("[%0.3f]   read of SSID of context 6: dropped", $realtime);
    end else if (cfg_err || cfg_rdata != read_value) begin
      fail($sformatf("%s: cfg_ack with cfg_err %0d and cfg_rdata %08h, expected no error and %08h",
                     name, cfg_err, cfg_rdata, read_value));
    end else begin
      $display("[%0.3f]   read of SSID of context 6: passed whole (%08h)", $realtime, cfg_rdata);
    end
    cfg_req = 1'b0;
    #40;
    cfg_rst_n = 1'b1;
    repeat (30) @(posedge cfg_clk);
  endtask

  // Reset the core at the edge that answers a read of SSID of context 6. The
  // front end's synchronizer then takes the reset after its next edge.
  task automatic core_case(input string name, input int kind, input logic [ANSWER_W-1:0] early);
    logic [ANSWER_W-1:0] value;
    logic [31:0] read_value;
    int waited;
    scenarios++;
    read_value = expected[6][1];
    $display("[%0.3f] %s", $realtime, name);
    slow_core = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = READ_ADDR;
    cfg_wdata = '0;

    // Find the core's answer edge
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!dut.u_cfg_regs.answer && waited < 40);
    if (core_model() !== core_group()) begin
      fail($sformatf("%s: the reset model of the registers is out of step", name));
    end
    if (kind == SPLIT) begin
      regs_early = 1'b1;
    end else if (kind == WHOLE_BEFORE) begin
      #(CFG_HALF - 0.02);
      rst_n = 1'b0;
    end

    // Split the group at the edge, then assert the reset everywhere after
    // the front end's next edge
    @(posedge clk);
    #0.01;
    if (kind == SPLIT) begin
      if (!dut.u_cfg_regs.cross_ack) begin
        fail($sformatf("%s: no answer at the chosen edge", name));
      end
      value = ANSWER_W'(merge(MERGE_W'(core_group()), MERGE_W'(core_model()),
                              MERGE_W'(early), ANSWER_W));
      {dut.u_cfg_regs.cross_ack, dut.u_cfg_regs.cross_err, dut.u_cfg_regs.cross_rdata} = value;
    end
    #0.69;
    rst_n = 1'b0;
    #0.01;
    regs_early = 1'b0;

    // Take the answer as the master does
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < 10);
    if (!cfg_ack) begin
      fail($sformatf("%s: no cfg_ack for the read", name));
    end else if (cfg_err) begin
      if (cfg_rdata != 32'h0) begin
        fail($sformatf("%s: cfg_err with cfg_rdata %08h", name, cfg_rdata));
      end else begin
        $display("[%0.3f]   read of SSID of context 6: ends with cfg_err", $realtime);
      end
    end else if (cfg_rdata != read_value) begin
      fail($sformatf("%s: cfg_ack without cfg_err and cfg_rdata %08h, expected %08h", name, cfg_rdata, read_value));
    end else begin
      $display("[%0.3f]   read of SSID of context 6: passed whole (%08h)", $realtime, cfg_rdata);
    end
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b0;
    #40;
    rst_n = 1'b1;
    slow_core = 1'b0;
    repeat (30) @(posedge cfg_clk);

    // The core reset cleared the context table
    load_contexts();
  endtask

  // Bit masks of the groups
  localparam logic [LAUNCH_W-1:0] LAUNCH_REQUEST = {1'b1, 49'b0};
  localparam logic [LAUNCH_W-1:0] LAUNCH_INDEX = {2'b0, 8'h0, 4'hF, 4'h0, 32'h0};
  localparam logic [LAUNCH_W-1:0] LAUNCH_DATA = {18'b0, 32'hFFFF_FFFF};
  localparam logic [LAUNCH_W-1:0] LAUNCH_EVERY_SECOND = {2'b0, 48'h5555_5555_5555};
  localparam logic [ANSWER_W-1:0] ANSWER_ACK = {1'b1, 33'b0};
  localparam logic [ANSWER_W-1:0] ANSWER_DATA = {1'b0, 1'b1, 32'hFFFF_FFFF};
  localparam logic [ANSWER_W-1:0] ANSWER_EVERY_SECOND = {2'b0, 32'h5555_5555};

  initial begin
    $display("[%0.3f] cfg_reset: both resets asserted", $realtime);
    #40;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    load_contexts();
    $display("[%0.3f] cfg_reset: 48 context registers loaded", $realtime);

    // Register-port reset at the launch edge of a write
    launch_case("launch: request and write enable late, context index early", SPLIT, LAUNCH_INDEX);
    launch_case("launch: request and write enable late, write data early", SPLIT, LAUNCH_DATA);
    launch_case("launch: request and write enable late, every second address and data bit early", SPLIT,
                LAUNCH_EVERY_SECOND);
    launch_case("launch: request early, the rest late", SPLIT, LAUNCH_REQUEST);
    launch_case("launch: whole reset before the edge", WHOLE_BEFORE, '0);
    launch_case("launch: whole reset after the edge", WHOLE_AFTER, '0);

    // Register-port reset at the answer edge of a read
    answer_case("answer: acknowledge late, error and read data early", SPLIT, ANSWER_DATA);
    answer_case("answer: acknowledge late, every second read data bit early", SPLIT, ANSWER_EVERY_SECOND);
    answer_case("answer: acknowledge early, the rest late", SPLIT, ANSWER_ACK);
    answer_case("answer: whole reset before the edge", WHOLE_BEFORE, '0);
    answer_case("answer: whole reset after the edge", WHOLE_AFTER, '0);

    // Core reset at the core's answer edge of a read
    core_case("core answer: acknowledge late, error and read data early", SPLIT, ANSWER_DATA);
    core_case("core answer: acknowledge late, every second read data bit early", SPLIT, ANSWER_EVERY_SECOND);
    core_case("core answer: acknowledge early, the rest late", SPLIT, ANSWER_ACK);
    core_case("core answer: whole reset before the edge", WHOLE_BEFORE, '0);
    core_case("core answer: whole reset after the edge", WHOLE_AFTER, '0);

    if (failures != 0) begin
      $display("CFG RESET FAIL: %0d failures in %0d cases", failures, scenarios);
      $fatal(1, "cfg_reset failed");
    end
    $display("CFG RESET PASS: %0d cases, every access dropped or passed whole", scenarios);
    $finish;
  end

endmodule
