// Context table

module tbu_context_table
  import tbu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      write_valid,
  input  logic [CTX_W-1:0]          write_index,
  input  logic [1:0]                write_field,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               write_data,
  // verilator lint_on UNUSEDSIGNAL
  output context_t [NUM_CTX-1:0]    entries,
  output logic [NUM_CTX-1:0]        hold,
  output ctx_class_t [NUM_CTX-1:0]  class_next,
  output logic                      local_inval_valid,
  output logic [CTX_W-1:0]          local_inval_ctx,
  input  logic                      local_inval_ready,
  input  logic                      local_inval_done
);

  localparam logic [1:0] FIELD_SID = 2'd0;
  localparam logic [1:0] FIELD_SSID = 2'd1;
  localparam logic [1:0] FIELD_CFG = 2'd2;
  localparam logic [1:0] FIELD_HOLD = 2'd3;

  // Register the written entry and field beside the table
  // The access register that drives the write stands at the west-edge pins.
  // Decoding it here one edge ahead keeps that wire out of the hold and the
  // gate enables, and the entry then changes at the edge of the acknowledge.
  logic [NUM_CTX-1:0] select_next;
  logic [NUM_CTX-1:0] write_select;
  logic [1:0] select_field;

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      select_next[n] = write_valid && write_index == CTX_W'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= select_next;
    end
  end

  always_ff @(posedge clk) begin
    select_field <= write_field;
  end

  // Decode the field of the registered write
  logic [NUM_CTX-1:0] write_entry;
  logic [NUM_CTX-1:0] write_sid;
  logic [NUM_CTX-1:0] write_ssid;
  logic [NUM_CTX-1:0] write_cfg;

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      write_sid[n] = write_select[n] && select_field == FIELD_SID;
      write_ssid[n] = write_select[n] && select_field == FIELD_SSID;
      write_cfg[n] = write_select[n] && select_field == FIELD_CFG;
    end
  end

  assign write_entry = write_select;

  // Check the spacing and the held data of register-port writes
  // The entries take write_data one edge after write_valid, so the data must
  // hold for that edge, and a second write must not arrive in between.
  no_hold_write: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && write_field == FIELD_HOLD));
  one_write_registered: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && |write_select));
  write_data_held: assert property (@(posedge clk) disable iff (!rst_n) !(|write_select) || write_data == $past(write_data));

  // Store each field behind its own clock gate, so that no flop needs a hold mux
  for (genvar n = 0; n < NUM_CTX; n++) begin : g_entry
    logic sid_clk;
    logic ssid_clk;
    logic flags_clk;
    logic [SID_W-1:0] sid;
    logic [SSID_W-1:0] ssid;
    logic ssid_valid;
    logic valid;
    logic bypass;

    tbu_clock_gate u_sid_gate (
      .clk         (clk),
      .enable      (write_sid[n] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (sid_clk)
    );

    tbu_clock_gate u_ssid_gate (
      .clk         (clk),
      .enable      (write_ssid[n] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (ssid_clk)
    );

    tbu_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (write_cfg[n] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge sid_clk) begin
      if (!rst_n) begin
        sid <= '0;
      end else begin
        sid <= write_data[SID_W-1:0];
      end
    end

    always_ff @(posedge ssid_clk) begin
      if (!rst_n) begin
        ssid <= '0;
        ssid_valid <= 1'b0;
      end else begin
        ssid <= write_data[SSID_W-1:0];
        ssid_valid <= write_data[31];
      end
    end

    always_ff @(posedge flags_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        bypass <= 1'b0;
      end else begin
        valid <= write_data[0];
        bypass <= write_data[1];
      end
    end

    assign entries[n].valid = valid;
    assign entries[n].bypass = bypass;
    assign entries[n].ssid_valid = ssid_valid;
    assign entries[n].sid = sid;
    assign entries[n].ssid = ssid;
  end

  // Queue a local invalidation for every write, valid entry or not
  // A fill requested under the old stream ID before an earlier write cleared
  // the valid bit can land after that write's scan has passed its set, so a
  // write to an invalid entry must scan again.
  logic [NUM_CTX-1:0] queue_set;
  logic [NUM_CTX-1:0] queued;
  logic [NUM_CTX-1:0] queued_next;
  logic [CTX_W-1:0] active_ctx;
  logic take;

  assign queue_set = write_entry;

  // Present the lowest queued context
  always_comb begin
    local_inval_valid = |queued;
    local_inval_ctx = '0;
    for (int n = NUM_CTX - 1; n >= 0; n--) begin
      if (queued[n]) begin
        local_inval_ctx = CTX_W'(n);
      end
    end
  end

  assign take = local_inval_valid && local_inval_ready;

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      queued_next[n] = queue_set[n] || (queued[n] && !(take && local_inval_ctx == CTX_W'(n)));
    end
  end

  // Hold a context until its last queued invalidation has finished
  logic [NUM_CTX-1:0] held;
  logic [NUM_CTX-1:0] held_next;

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      if (queue_set[n]) begin
        held_next[n] = 1'b1;
      end else if (local_inval_done && active_ctx == CTX_W'(n) && !queued[n]) begin
        held_next[n] = 1'b0;
      end else begin
        held_next[n] = held[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      held <= '0;
      active_ctx <= '0;
    end else begin
      queued <= queued_next;
      held <= held_next;
      if (take) begin
        active_ctx <= local_inval_ctx;
      end
    end
  end

  // Raise the hold in the cycle of the registered write. Each ingress
  // registers the class with this hold, which is then set by the edge at which
  // the entry changes.
  assign hold = held | queue_set;

  // Classify each context as the table stands
  ctx_class_t [NUM_CTX-1:0] class_now;

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      class_now[n].lookup = entries[n].valid && !entries[n].bypass && !hold[n];
      class_now[n].direct = !(entries[n].valid && !entries[n].bypass) && !hold[n];
      class_now[n].pass = entries[n].valid && entries[n].bypass;
    end
  end

  // Predict the class after this edge from the terms that load the table
  // Each ingress registers this prediction, so that its copy equals class_now
  // in every cycle and the decode at its fabric pins reads nearby flops.
  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      logic valid_next;
      logic bypass_next;
      logic hold_next;

      valid_next = write_cfg[n] ? write_data[0] : entries[n].valid;
      bypass_next = write_cfg[n] ? write_data[1] : entries[n].bypass;
      hold_next = held_next[n] || select_next[n];
      if (!rst_n) begin
        valid_next = 1'b0;
        bypass_next = 1'b0;
        hold_next = 1'b0;
      end
      class_next[n].lookup = valid_next && !bypass_next && !hold_next;
      class_next[n].direct = !(valid_next && !bypass_next) && !hold_next;
      class_next[n].pass = valid_next && bypass_next;
    end
  end

  // Check the prediction against the table one edge later
  class_predicted: assert property (@(posedge clk) disable iff (!rst_n) class_now == $past(class_next));

endmodule
