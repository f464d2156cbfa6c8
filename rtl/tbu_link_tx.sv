// Link transmitter

module tbu_link_tx
  import tbu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      treq_valid,
  input  miss_req_t                 treq,
  output logic                      treq_ready,
  input  context_t [NUM_CTX-1:0]    ctx_entries,
  input  logic                      sync_ack_valid,
  input  logic [7:0]                sync_ack_tag,
  output logic                      sync_ack_ready,
  input  logic                      link_reset_ack,
  output logic [FLIT_W-1:0]         ltx_flit,
  output logic                      ltx_valid,
  input  logic [1:0]                ltx_credit
);

  localparam int CREDIT_W = 4;

  typedef struct packed {
    logic [MISS_IDX_W-1:0] index;
    logic [SID_W-1:0] sid;
    logic [SSID_W-1:0] ssid;
    logic ssid_valid;
    logic [VPN_W-1:0] vpn;
  } request_msg_t;

  // Register the credit pins
  logic [1:0] credit_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= 2'b00;
    end else begin
      credit_pin <= ltx_credit;
    end
  end

  // Waiting messages, two per class, oldest in entry 0
  logic [1:0] request_held;
  request_msg_t request_msg [2];
  logic [1:0] sync_held;
  logic [7:0] sync_msg [2];
  logic reset_pending;
  logic [CREDIT_W-1:0] credits [2];

  // Choose the flit for the next edge
  logic send_reset;
  logic send_sync;
  logic send_request;

  assign send_reset = reset_pending;
  assign send_sync = !reset_pending && sync_held[0] && credits[1] != '0;
  assign send_request = !reset_pending && !send_sync && request_held[0] && credits[0] != '0;

  assign treq_ready = !request_held[1] || send_request;
  assign sync_ack_ready = !sync_held[1] || send_sync;

  // Attach stream and substream to an accepted request
  request_msg_t incoming_request;

  always_comb begin
    incoming_request.index = treq.index;
    incoming_request.sid = ctx_entries[treq.ctx].sid;
    incoming_request.ssid = ctx_entries[treq.ctx].ssid;
    incoming_request.ssid_valid = ctx_entries[treq.ctx].ssid_valid;
    incoming_request.vpn = treq.vpn;
  end

  // Hold translation requests
  logic take_request;

  assign take_request = treq_valid && treq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 2'b00;
    end else if (send_request) begin
      request_held <= {1'b0, take_request};
    end else if (take_request) begin
      request_held <= {request_held[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      if (send_request || !request_held[0]) begin
        request_msg[0] <= incoming_request;
      end else begin
        request_msg[1] <= incoming_request;
      end
    end
  end

  // Hold sync completions
  logic take_sync;

  assign take_sync = sync_ack_valid && sync_ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_held <= 2'b00;
      sync_msg[0] <= '0;
      sync_msg[1] <= '0;
    end else begin
      if (send_sync) begin
        sync_held <= {1'b0, take_sync};
      end else if (take_sync) begin
        sync_held <= {sync_held[0], 1'b1};
      end
      if (take_sync) begin
        if (send_sync || !sync_held[0]) begin
          sync_msg[0] <= sync_ack_tag;
        end else begin
          sync_msg[1] <= sync_ack_tag;
        end
      end
    end
  end

  // Send one link reset after reset, without credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  // Restart credits on the acknowledgement
  // Credits that arrive before it are ignored, because the SMMU returns them
  // on the count that it held before it received the link reset.
  logic credits_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_live <= 1'b0;
    end else if (link_reset_ack) begin
      credits_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits[0] <= '0;
      credits[1] <= '0;
    end else if (link_reset_ack) begin
      credits[0] <= CREDIT_W'(TX_CREDITS);
      credits[1] <= CREDIT_W'(TX_CREDITS);
    end else if (credits_live) begin
      credits[0] <= credits[0] + CREDIT_W'(credit_pin[0]) - CREDIT_W'(send_request);
      credits[1] <= credits[1] + CREDIT_W'(credit_pin[1]) - CREDIT_W'(send_sync);
    end
  end

  // Build the flit
  logic [FLIT_W-1:0] flit_next;

  always_comb begin
    flit_next = '0;
    if (send_reset) begin
      flit_next[MSG_W-1 -: 4] = MSG_LINK_RESET;
    end else if (send_sync) begin
      for (int s = 0; s < 2; s++) begin
        if (sync_held[s]) begin
          flit_next[s*MSG_W+127 -: 4] = MSG_SYNC_ACK;
          flit_next[s*MSG_W+123 -: 8] = sync_msg[s];
        end
      end
    end else if (send_request) begin
      for (int s = 0; s < 2; s++) begin
        if (request_held[s]) begin
          flit_next[s*MSG_W+127 -: 4] = MSG_TREQ;
          flit_next[s*MSG_W+123 -: 6] = request_msg[s].index;
          flit_next[s*MSG_W+117 -: 16] = request_msg[s].sid;
          flit_next[s*MSG_W+101 -: 20] = request_msg[s].ssid;
          flit_next[s*MSG_W+81] = request_msg[s].ssid_valid;
          flit_next[s*MSG_W+80 -: 36] = request_msg[s].vpn;
        end
      end
    end
  end

  // Register the link outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltx_valid <= 1'b0;
      ltx_flit <= '0;
    end else begin
      ltx_valid <= send_reset || send_sync || send_request;
      ltx_flit <= flit_next;
    end
  end

endmodule
