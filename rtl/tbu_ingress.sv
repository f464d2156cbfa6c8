// Fabric channel ingress

module tbu_ingress
  import tbu_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      accept_enable,
  input  logic                      s_valid,
  output logic                      s_ready,
  input  logic [VA_W-1:0]           s_addr,
  input  logic [ID_W-1:0]           s_id,
  input  logic [CTX_W-1:0]          s_user,
  input  sideband_t                 s_sideband,
  input  context_t [NUM_CTX-1:0]    ctx_entries,
  input  logic [NUM_CTX-1:0]        ctx_hold,
  input  logic                      ltr_block,
  input  logic                      ltr_valid,
  input  logic [VPN_W-1:0]          ltr_vpn,
  input  logic [CTX_W-1:0]          ltr_ctx,
  input  xlat_t                     ltr_xlat,
  output logic                      lookup_valid,
  output lookup_t                   lookup,
  output logic [1:0]                lookup_bank,
  input  logic                      lookup_grant,
  input  logic                      slot_free,
  input  logic [RB_W-1:0]           slot_index,
  output logic                      admit_valid,
  output admit_t                    admit,
  output logic                      admit_clean,
  input  logic                      epoch_in,
  output logic                      direct_valid,
  output result_t                   direct,
  output logic [1:0]                epoch_pending
);

  localparam bit WRITE_CHANNEL = (CHANNEL % 2) == 1;
  localparam int DELAY_STAGES = 3;

  typedef struct packed {
    logic [VA_W-1:0] addr;
    logic [ID_W-1:0] id;
    logic [CTX_W-1:0] user;
    sideband_t sideband;
  } request_t;

  // Copy the context bits that admission needs
  // Admission then reads flops of its own channel only, and the wires from
  // the context table end in these copies. The table raises a hold in the
  // cycle of its write, so a copied hold is set by the edge at which the
  // entry changes.
  logic [NUM_CTX-1:0] ctx_lookup;
  logic [NUM_CTX-1:0] ctx_direct;
  logic [NUM_CTX-1:0] ctx_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_lookup <= '0;
      ctx_direct <= '0;
      ctx_pass <= '0;
    end else begin
      for (int n = 0; n < NUM_CTX; n++) begin
        ctx_lookup[n] <= ctx_entries[n].valid && !ctx_entries[n].bypass && !ctx_hold[n];
        ctx_direct[n] <= !(ctx_entries[n].valid && !ctx_entries[n].bypass) && !ctx_hold[n];
        ctx_pass[n] <= ctx_entries[n].valid && ctx_entries[n].bypass;
      end
    end
  end

  // Skid buffer, head in the first entry
  request_t incoming;
  request_t head;
  request_t second;
  logic head_valid;
  logic second_valid;
  logic head_valid_next;
  logic second_valid_next;
  logic push;
  logic pop;

  assign incoming.addr = s_addr;
  assign incoming.id = s_id;
  assign incoming.user = s_user;
  assign incoming.sideband = s_sideband;
  assign push = s_valid && s_ready;

  always_comb begin
    if (pop) begin
      head_valid_next = second_valid || push;
      second_valid_next = second_valid && push;
    end else begin
      head_valid_next = head_valid || push;
      second_valid_next = second_valid || (push && head_valid);
    end
  end

  // Raise ready only while an entry is certain to be free at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      s_ready <= accept_enable && !(head_valid_next && second_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && second_valid) begin
      head <= second;
    end else if (push && (!head_valid || pop)) begin
      head <= incoming;
    end
    if (push && head_valid && (second_valid || !pop)) begin
      second <= incoming;
    end
  end

  // Decode the head context and compare with the last translation
  // The compare leaves out ltr_block, which comes from the far engine. The
  // egress clears the register one edge after an invalidation starts, so a
  // head admitted at that edge can still take the old translation, as a bank
  // lookup admitted then would.
  logic [VPN_W-1:0] head_vpn;
  logic head_lookup;
  logic head_direct;
  logic head_pass;
  logic ltr_hit;

  assign head_vpn = head.addr[VA_W-1:OFF_W];
  assign head_lookup = ctx_lookup[head.user];
  assign head_direct = ctx_direct[head.user];
  assign head_pass = ctx_pass[head.user];
  assign ltr_hit = ltr_valid && ltr_vpn == head_vpn && ltr_ctx == head.user;

  // Choose the path
  logic direct_path;
  logic offer;

  assign direct_path = head_direct || (head_lookup && ltr_hit);
  assign offer = head_valid && head_lookup && !ltr_hit;
  assign lookup_valid = offer && slot_free;
  assign admit_valid = slot_free && ((head_valid && direct_path) || (offer && lookup_grant));
  assign pop = admit_valid;

  // Lookup towards the crossbar
  assign lookup.vpn = head_vpn;
  assign lookup.ctx = head.user;
  assign lookup.slot = slot_index;
  assign lookup_bank = head_vpn[1:0];

  // Static part of the result slot
  assign admit.id = head.id;
  assign admit.vpn = head_vpn;
  assign admit.ctx = head.user;
  assign admit.offset = head.addr[OFF_W-1:0];
  assign admit.sideband = head.sideband;
  assign admit_clean = !ltr_block;

  // Translate without a bank
  // Only a head that is not held is admitted, so ctx_lookup then stands for
  // a valid context that is not in bypass.
  xlat_t direct_xlat;
  logic ltr_permitted;

  assign ltr_permitted = WRITE_CHANNEL ? ltr_xlat.perm_write : ltr_xlat.perm_read;

  always_comb begin
    direct_xlat = '0;
    if (head_pass) begin
      direct_xlat.perm_read = 1'b1;
      direct_xlat.perm_write = 1'b1;
      if (head.addr[VA_W-1:PA_W] != '0) begin
        direct_xlat.fault = 1'b1;
      end else begin
        direct_xlat.ppn = head.addr[PA_W-1:OFF_W];
      end
    end else if (head_lookup) begin
      direct_xlat.perm_read = ltr_xlat.perm_read;
      direct_xlat.perm_write = ltr_xlat.perm_write;
      if (ltr_xlat.fault || !ltr_permitted) begin
        direct_xlat.fault = 1'b1;
      end else begin
        direct_xlat.ppn = ltr_xlat.ppn;
      end
    end else begin
      direct_xlat.fault = 1'b1;
    end
  end

  // Delay direct results to the bank latency
  logic [DELAY_STAGES-1:0] delay_valid;
  logic [RB_W-1:0] delay_slot [DELAY_STAGES];
  xlat_t delay_xlat [DELAY_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      direct_valid <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], slot_free && head_valid && direct_path};
      direct_valid <= delay_valid[DELAY_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    delay_slot[0] <= slot_index;
    delay_xlat[0] <= direct_xlat;
    for (int stage = 1; stage < DELAY_STAGES; stage++) begin
      delay_slot[stage] <= delay_slot[stage-1];
      delay_xlat[stage] <= delay_xlat[stage-1];
    end
  end

  // Tag at the same edge as a bank lookup
  logic [RB_W-1:0] direct_slot;
  xlat_t direct_result_xlat;
  logic direct_epoch;

  always_ff @(posedge clk) begin
    direct_slot <= delay_slot[DELAY_STAGES-1];
    direct_result_xlat <= delay_xlat[DELAY_STAGES-1];
    direct_epoch <= epoch_in;
  end

  assign direct.slot = direct_slot;
  assign direct.hit = 1'b1;
  assign direct.xlat = direct_result_xlat;
  assign direct.epoch = direct_epoch;

  assign epoch_pending[0] = direct_valid && !direct_epoch;
  assign epoch_pending[1] = direct_valid && direct_epoch;

endmodule
