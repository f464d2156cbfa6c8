// Invalidation engine

module tbu_inval_engine
  import tbu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      inval_valid,
  input  inval_msg_t                inval,
  output logic                      inval_ready,
  input  logic                      local_inval_valid,
  input  logic [CTX_W-1:0]          local_inval_ctx,
  output logic                      local_inval_ready,
  output logic                      local_inval_done,
  input  context_t [NUM_CTX-1:0]    ctx_entries,
  output logic [NUM_BANKS-1:0]      scan_valid,
  output logic [SET_W-1:0]          scan_set,
  output scope_t                    scan_scope,
  output logic                      scan_clear,
  input  logic [NUM_BANKS-1:0]      scan_ready,
  output logic                      cancel_valid,
  output scope_t                    cancel_scope,
  output logic [NUM_CH-1:0]         ltr_block,
  output logic                      epoch_flip,
  input  logic [1:0]                epoch_pending,
  output logic                      sync_ack_valid,
  output logic [7:0]                sync_ack_tag,
  input  logic                      sync_ack_ready,
  output logic                      init_done,
  output logic                      busy
);

  // Cycles from the last scan step to the end of an invalidation
  localparam int DRAIN_CYCLES = 6;
  localparam int FLIP_CYCLES = 2;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_SCOPE,
    STATE_SCAN,
    STATE_DRAIN,
    STATE_FLIP,
    STATE_PENDING,
    STATE_ACK
  } state_t;

  state_t state;
  logic [1:0] message_scope;
  logic [SID_W-1:0] message_sid;
  logic [SSID_W-1:0] message_ssid;
  logic message_ssid_valid;
  logic [VPN_W-1:0] message_vpn;
  logic message_local;
  logic [CTX_W-1:0] message_ctx;
  logic prefer_local;
  scope_t scope;
  logic [SET_W-1:0] set;
  logic [NUM_BANKS-1:0] bank_mask;
  logic [NUM_BANKS-1:0] bank_done;
  logic [2:0] countdown;
  logic [1:0] pending_seen;

  // Take one message at a time, alternating between link and local work
  logic idle;
  logic take_link;
  logic take_local;

  assign idle = state == STATE_IDLE;
  assign inval_ready = idle && !(local_inval_valid && prefer_local);
  assign local_inval_ready = idle && (prefer_local || !inval_valid);
  assign take_link = inval_valid && inval_ready;
  assign take_local = local_inval_valid && local_inval_ready;

  // Match contexts against the message scope
  logic [NUM_CTX-1:0] ctx_match;

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      logic stream_match;
      logic substream_match;

      substream_match = !message_ssid_valid || (ctx_entries[n].ssid_valid && ctx_entries[n].ssid == message_ssid);
      stream_match = ctx_entries[n].valid && ctx_entries[n].sid == message_sid && substream_match;
      if (message_local) begin
        ctx_match[n] = message_ctx == CTX_W'(n);
      end else if (message_scope == SCOPE_STREAM || message_scope == SCOPE_PAGE) begin
        ctx_match[n] = stream_match;
      end else begin
        ctx_match[n] = 1'b1;
      end
    end
  end

  // Step the banks, holding each request until its bank takes it
  logic scanning;
  logic [NUM_BANKS-1:0] bank_taken;
  logic step_done;
  logic last_step;

  always_comb begin
    scanning = state == STATE_INIT || state == STATE_SCAN;
    scan_valid = scanning ? bank_mask & ~bank_done : '0;
    bank_taken = bank_done | (scan_valid & scan_ready);
    step_done = &(bank_taken | ~bank_mask);
    last_step = scope.page_only || set == '1;
  end

  assign scan_set = set;
  assign scan_scope = scope;
  assign scan_clear = state == STATE_INIT;
  assign cancel_scope = scope;
  assign busy = state != STATE_IDLE;

  // Sequence init, invalidations and syncs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      message_scope <= '0;
      message_sid <= '0;
      message_ssid <= '0;
      message_ssid_valid <= 1'b0;
      message_vpn <= '0;
      message_local <= 1'b0;
      message_ctx <= '0;
      prefer_local <= 1'b0;
      scope <= '0;
      set <= '0;
      bank_mask <= '1;
      bank_done <= '0;
      countdown <= '0;
      init_done <= 1'b0;
      cancel_valid <= 1'b0;
      epoch_flip <= 1'b0;
      sync_ack_valid <= 1'b0;
      sync_ack_tag <= '0;
      local_inval_done <= 1'b0;
    end else begin
      cancel_valid <= 1'b0;
      local_inval_done <= 1'b0;

      case (state)
        STATE_INIT: begin
          if (step_done) begin
            bank_done <= '0;
            set <= set + 1'b1;
            if (set == '1) begin
              init_done <= 1'b1;
              state <= STATE_IDLE;
            end
          end else begin
            bank_done <= bank_taken;
          end
        end

        STATE_IDLE: begin
          if (take_link) begin
            message_scope <= inval.scope;
            message_sid <= inval.sid;
            message_ssid <= inval.ssid;
            message_ssid_valid <= inval.ssid_valid;
            message_vpn <= inval.vpn;
            message_local <= 1'b0;
            prefer_local <= 1'b1;
            if (inval.is_sync) begin
              epoch_flip <= !epoch_flip;
              sync_ack_tag <= inval.sync_tag;
              countdown <= 3'(FLIP_CYCLES - 1);
              state <= STATE_FLIP;
            end else begin
              state <= STATE_SCOPE;
            end
          end else if (take_local) begin
            message_local <= 1'b1;
            message_ctx <= local_inval_ctx;
            prefer_local <= 1'b0;
            state <= STATE_SCOPE;
          end
        end

        STATE_SCOPE: begin
          scope.ctx_mask <= ctx_match;
          scope.page_only <= !message_local && message_scope == SCOPE_PAGE;
          scope.vpn <= message_vpn;
          bank_done <= '0;
          if (!message_local && message_scope == SCOPE_PAGE) begin
            bank_mask <= NUM_BANKS'(1) << message_vpn[1:0];
            set <= message_vpn[SET_W+1:2];
          end else begin
            bank_mask <= '1;
            set <= '0;
          end
          cancel_valid <= 1'b1;
          state <= STATE_SCAN;
        end

        STATE_SCAN: begin
          if (step_done) begin
            bank_done <= '0;
            set <= set + 1'b1;
            if (last_step) begin
              countdown <= 3'(DRAIN_CYCLES - 1);
              state <= STATE_DRAIN;
            end
          end else begin
            bank_done <= bank_taken;
          end
        end

        STATE_DRAIN: begin
          if (countdown == '0) begin
            local_inval_done <= message_local;
            state <= STATE_IDLE;
          end else begin
            countdown <= countdown - 1'b1;
          end
        end

        STATE_FLIP: begin
          if (countdown == '0) begin
            state <= STATE_PENDING;
          end else begin
            countdown <= countdown - 1'b1;
          end
        end

        STATE_PENDING: begin
          if (!pending_seen[!epoch_flip]) begin
            sync_ack_valid <= 1'b1;
            state <= STATE_ACK;
          end
        end

        STATE_ACK: begin
          if (sync_ack_ready) begin
            sync_ack_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Block the last-translation registers from the start of an invalidation
  // to its end. Give each channel its own copy, kept apart in synthesis, so
  // that each sits beside its channel. A single flop led its net through all
  // four channels, with the egress of channel 3 last.
  logic block_set;
  logic block_clear;

  assign block_set = take_link ? !inval.is_sync : take_local;
  assign block_clear = state == STATE_DRAIN && countdown == '0;

  for (genvar ch = 0; ch < NUM_CH; ch++) begin : g_block
    (* keep *) logic block_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_copy <= 1'b0;
      end else if (block_set) begin
        block_copy <= 1'b1;
      end else if (block_clear) begin
        block_copy <= 1'b0;
      end
    end

    assign ltr_block[ch] = block_copy;
  end

  block_copies_agree: assert property (@(posedge clk) disable iff (!rst_n) ltr_block == '0 || ltr_block == '1);

  // Register the pending epochs, since they are gathered across the whole block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_seen <= 2'b11;
    end else begin
      pending_seen <= epoch_pending;
    end
  end

endmodule
