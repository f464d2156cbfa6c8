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
  input  ctx_class_t [NUM_CTX-1:0]  ctx_class_next,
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

  // Copy the class of each context beside this channel's pins
  // The table predicts its class after each edge, so this copy equals the
  // table's class in every cycle. A hold that the table raises in the cycle
  // of its write is seen here, so no request of that context is admitted from
  // the edge at which its entry changes. The attribute on the process stops
  // synthesis from merging the four channels' copies into one.
  (* keep *) ctx_class_t [NUM_CTX-1:0] ctx_class;
  logic [NUM_CTX-1:0] ctx_lookup;
  logic [NUM_CTX-1:0] ctx_direct;
  logic [NUM_CTX-1:0] ctx_pass;

  (* keep *) always_ff @(posedge clk) begin
    ctx_class <= ctx_class_next;
  end

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      ctx_lookup[n] = ctx_class[n].lookup;
      ctx_direct[n] = ctx_class[n].direct;
      ctx_pass[n] = ctx_class[n].pass;
    end
  end

  // Mark the contexts whose bank request the last translation can cover
  logic [NUM_CTX-1:0] ltr_covers;
  logic [NUM_CTX-1:0] ctx_lookup_covered;
  logic [NUM_CTX-1:0] ctx_lookup_by_ltr;

  always_comb begin
    for (int n = 0; n < NUM_CTX; n++) begin
      ltr_covers[n] = ltr_valid && !ltr_block && ltr_ctx == CTX_W'(n);
      ctx_lookup_covered[n] = ctx_lookup[n] && !ltr_covers[n];
      ctx_lookup_by_ltr[n] = ctx_lookup[n] && ltr_covers[n];
    end
  end

  // Skid buffer of two entries, read and written in turn
  // An entry loads the pins whenever it is free, so that the wide load enables
  // never wait for admission.
  request_t incoming;
  request_t entry [2];
  logic read_ptr;
  logic write_ptr;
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

  // Track the skid buffer entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      read_ptr <= 1'b0;
      write_ptr <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      if (push) begin
        write_ptr <= !write_ptr;
      end
    end
  end

  // Raise ready only while an entry is certain to be free at the next edge
  // The unit reset register clears ready at once, since a flop that cleared
  // only at the first edge of a reset would complete a handshake at that
  // edge, which the reset then loses. That register asserts with rst_n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_ready <= 1'b0;
    end else begin
      s_ready <= accept_enable && !(head_valid_next && second_valid_next);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_ptr == 1'(k) && !(head_valid && second_valid)) begin
        entry[k] <= incoming;
      end
    end
  end

  // Classify each request that can be the head after this edge
  // The bank request is decided here, from the last-translation register of
  // this cycle, so that the crossbar sees flops only. A head that the
  // register covers now is admitted without a bank, with the translation
  // kept from this cycle, even when a bank hit loads the register with
  // another page at this edge. A head that a register loaded at this edge
  // would cover still asks for its bank, and takes the bank if it wins it.
  typedef struct packed {
    logic request;
    logic covered;
    logic paged;
    logic direct;
    logic pass;
    logic [1:0] bank;
  } head_class_t;

  // Index by the context first, so that the VPN compare picks one of two bits
  function automatic head_class_t classify(logic [1:0] bank, logic [CTX_W-1:0] user, logic vpn_match);
    head_class_t result;
    result.request = vpn_match ? ctx_lookup_covered[user] : ctx_lookup[user];
    result.covered = vpn_match && ctx_lookup_by_ltr[user];
    result.paged = ctx_lookup[user];
    result.direct = ctx_direct[user];
    result.pass = ctx_pass[user];
    result.bank = bank;
    return result;
  endfunction

  logic [1:0] entry_match;
  logic [1:0] entry_vpn_match;
  logic incoming_vpn_match;
  head_class_t entry_class [2];
  head_class_t incoming_class;
  head_class_t kept_class;
  logic take_incoming;
  head_class_t head_class;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_vpn_match[k] = ltr_vpn == entry[k].addr[VA_W-1:OFF_W];
      entry_match[k] = ltr_valid && entry_vpn_match[k] && ltr_ctx == entry[k].user;
      entry_class[k] = classify(entry[k].addr[OFF_W+1:OFF_W], entry[k].user, entry_vpn_match[k]);
    end
    incoming_vpn_match = ltr_vpn == s_addr[VA_W-1:OFF_W];
    incoming_class = push ? classify(s_addr[OFF_W+1:OFF_W], s_user, incoming_vpn_match) : '0;
  end

  // Select the entry first, so that the pins pass one mux only
  assign kept_class = entry_class[read_ptr ^ pop];
  assign take_incoming = pop ? !second_valid : !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_class <= '0;
    end else if (take_incoming) begin
      head_class <= incoming_class;
    end else begin
      head_class <= kept_class;
    end
  end

  // Keep the translation that a covered head matched
  xlat_t covered_xlat;

  always_ff @(posedge clk) begin
    covered_xlat <= ltr_xlat;
  end

  // Compare the head with the last translation, both entries in parallel
  // The compare leaves out ltr_block, which comes from the far engine. The
  // egress clears the register one edge after an invalidation starts, so a
  // head admitted at that edge can still take the old translation, as a bank
  // lookup admitted then would.
  request_t head;
  logic [VPN_W-1:0] head_vpn;
  logic ltr_hit;

  assign head = entry[read_ptr];
  assign head_vpn = head.addr[VA_W-1:OFF_W];
  assign ltr_hit = entry_match[read_ptr];

  // Choose the path, with the grant as the last input
  // A head that wins its bank takes it even when the last translation
  // matches, since the bank has registered its lookup.
  logic granted;
  logic direct_path;

  assign granted = head_class.request && lookup_grant;
  assign direct_path = head_class.direct || head_class.covered || (head_class.paged && ltr_hit && !granted);
  assign lookup_valid = slot_free && head_class.request;
  assign admit_valid = slot_free && (head_class.direct || head_class.covered || (head_class.paged && ltr_hit) || granted);
  assign pop = admit_valid;

  // Lookup towards the crossbar
  assign lookup.vpn = head_vpn;
  assign lookup.ctx = head.user;
  assign lookup.slot = slot_index;
  assign lookup_bank = head_class.bank;

  // Static part of the result slot
  assign admit.id = head.id;
  assign admit.vpn = head_vpn;
  assign admit.ctx = head.user;
  assign admit.offset = head.addr[OFF_W-1:0];
  assign admit.sideband = head.sideband;
  assign admit_clean = !ltr_block;

  // Translate without a bank
  xlat_t direct_xlat;
  xlat_t ltr_used;
  logic ltr_permitted;

  assign ltr_used = head_class.covered ? covered_xlat : ltr_xlat;
  assign ltr_permitted = WRITE_CHANNEL ? ltr_used.perm_write : ltr_used.perm_read;

  always_comb begin
    direct_xlat = '0;
    if (head_class.pass) begin
      direct_xlat.perm_read = 1'b1;
      direct_xlat.perm_write = 1'b1;
      if (head.addr[VA_W-1:PA_W] != '0) begin
        direct_xlat.fault = 1'b1;
      end else begin
        direct_xlat.ppn = head.addr[PA_W-1:OFF_W];
      end
    end else if (head_class.paged) begin
      direct_xlat.perm_read = ltr_used.perm_read;
      direct_xlat.perm_write = ltr_used.perm_write;
      if (ltr_used.fault || !ltr_permitted) begin
        direct_xlat.fault = 1'b1;
      end else begin
        direct_xlat.ppn = ltr_used.ppn;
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
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], slot_free && direct_path};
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
