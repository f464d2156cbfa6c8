// Pipal-TBU top level

module pipal_tbu
  import tbu_pkg::*;
#(
  parameter int MISS_DEPTH = 16
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Fabric AR, port 0
  input  logic         s0_ar_valid,
  output logic         s0_ar_ready,
  input  logic [47:0]  s0_ar_addr,
  input  logic [5:0]   s0_ar_id,
  input  logic [3:0]   s0_ar_user,
  input  logic [7:0]   s0_ar_len,
  input  logic [2:0]   s0_ar_size,
  input  logic [1:0]   s0_ar_burst,
  input  logic         s0_ar_lock,
  input  logic [3:0]   s0_ar_cache,
  input  logic [2:0]   s0_ar_prot,
  input  logic [3:0]   s0_ar_qos,

  // Fabric AW, port 0
  input  logic         s0_aw_valid,
  output logic         s0_aw_ready,
  input  logic [47:0]  s0_aw_addr,
  input  logic [5:0]   s0_aw_id,
  input  logic [3:0]   s0_aw_user,
  input  logic [7:0]   s0_aw_len,
  input  logic [2:0]   s0_aw_size,
  input  logic [1:0]   s0_aw_burst,
  input  logic         s0_aw_lock,
  input  logic [3:0]   s0_aw_cache,
  input  logic [2:0]   s0_aw_prot,
  input  logic [3:0]   s0_aw_qos,

  // Fabric AR, port 1
  input  logic         s1_ar_valid,
  output logic         s1_ar_ready,
  input  logic [47:0]  s1_ar_addr,
  input  logic [5:0]   s1_ar_id,
  input  logic [3:0]   s1_ar_user,
  input  logic [7:0]   s1_ar_len,
  input  logic [2:0]   s1_ar_size,
  input  logic [1:0]   s1_ar_burst,
  input  logic         s1_ar_lock,
  input  logic [3:0]   s1_ar_cache,
  input  logic [2:0]   s1_ar_prot,
  input  logic [3:0]   s1_ar_qos,

  // Fabric AW, port 1
  input  logic         s1_aw_valid,
  output logic         s1_aw_ready,
  input  logic [47:0]  s1_aw_addr,
  input  logic [5:0]   s1_aw_id,
  input  logic [3:0]   s1_aw_user,
  input  logic [7:0]   s1_aw_len,
  input  logic [2:0]   s1_aw_size,
  input  logic [1:0]   s1_aw_burst,
  input  logic         s1_aw_lock,
  input  logic [3:0]   s1_aw_cache,
  input  logic [2:0]   s1_aw_prot,
  input  logic [3:0]   s1_aw_qos,

  // Outbound AR, port 0
  output logic         m0_ar_valid,
  input  logic         m0_ar_ready,
  output logic [39:0]  m0_ar_addr,
  output logic [6:0]   m0_ar_id,
  output logic [7:0]   m0_ar_len,
  output logic [2:0]   m0_ar_size,
  output logic [1:0]   m0_ar_burst,
  output logic         m0_ar_lock,
  output logic [3:0]   m0_ar_cache,
  output logic [2:0]   m0_ar_prot,
  output logic [3:0]   m0_ar_qos,
  output logic         m0_ar_fault,

  // Outbound AW, port 0
  output logic         m0_aw_valid,
  input  logic         m0_aw_ready,
  output logic [39:0]  m0_aw_addr,
  output logic [6:0]   m0_aw_id,
  output logic [7:0]   m0_aw_len,
  output logic [2:0]   m0_aw_size,
  output logic [1:0]   m0_aw_burst,
  output logic         m0_aw_lock,
  output logic [3:0]   m0_aw_cache,
  output logic [2:0]   m0_aw_prot,
  output logic [3:0]   m0_aw_qos,
  output logic         m0_aw_fault,

  // Outbound AR, port 1
  output logic         m1_ar_valid,
  input  logic         m1_ar_ready,
  output logic [39:0]  m1_ar_addr,
  output logic [6:0]   m1_ar_id,
  output logic [7:0]   m1_ar_len,
  output logic [2:0]   m1_ar_size,
  output logic [1:0]   m1_ar_burst,
  output logic         m1_ar_lock,
  output logic [3:0]   m1_ar_cache,
  output logic [2:0]   m1_ar_prot,
  output logic [3:0]   m1_ar_qos,
  output logic         m1_ar_fault,

  // Outbound AW, port 1
  output logic         m1_aw_valid,
  input  logic         m1_aw_ready,
  output logic [39:0]  m1_aw_addr,
  output logic [6:0]   m1_aw_id,
  output logic [7:0]   m1_aw_len,
  output logic [2:0]   m1_aw_size,
  output logic [1:0]   m1_aw_burst,
  output logic         m1_aw_lock,
  output logic [3:0]   m1_aw_cache,
  output logic [2:0]   m1_aw_prot,
  output logic [3:0]   m1_aw_qos,
  output logic         m1_aw_fault,

  // Response IDs, port 0
  input  logic         rsp0_r_valid,
  input  logic         rsp0_r_last,
  input  logic [6:0]   rsp0_r_id,
  input  logic         rsp0_b_valid,
  input  logic [6:0]   rsp0_b_id,
  output logic         rsp0_r_ovalid,
  output logic [5:0]   rsp0_r_oid,
  output logic         rsp0_b_ovalid,
  output logic [5:0]   rsp0_b_oid,

  // Response IDs, port 1
  input  logic         rsp1_r_valid,
  input  logic         rsp1_r_last,
  input  logic [6:0]   rsp1_r_id,
  input  logic         rsp1_b_valid,
  input  logic [6:0]   rsp1_b_id,
  output logic         rsp1_r_ovalid,
  output logic [5:0]   rsp1_r_oid,
  output logic         rsp1_b_ovalid,
  output logic [5:0]   rsp1_b_oid,

  // Link transmit
  output logic [255:0] ltx_flit,
  output logic         ltx_valid,
  input  logic [1:0]   ltx_credit,

  // Link receive
  input  logic [255:0] lrx_flit,
  input  logic         lrx_valid,
  output logic [1:0]   lrx_credit,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata
);

  // Resets
  logic core_rst_n;
  logic cfg_side_rst_n;

  tbu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tbu_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_side_rst_n)
  );

  // Register the core reset once for each unit
  // The synchronized reset reaches some 25,000 flops across the die. Each
  // unit takes it from a register of its own, which the placer puts among
  // the unit's flops, so that no path carries the whole reset tree. The
  // register asserts with the core reset and releases one edge after it, on
  // the same edge for every unit.
  logic context_rst_n;
  logic xbar_rst_n;
  logic [NUM_CH-1:0] ingress_rst_n;
  logic [NUM_CH-1:0] egress_rst_n;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic miss_rst_n;
  logic [1:0] tracker_rst_n;
  logic link_tx_rst_n;
  logic link_rx_rst_n;
  logic inval_rst_n;
  logic regs_rst_n;

  tbu_reset_stage u_context_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(context_rst_n));
  tbu_reset_stage u_xbar_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(xbar_rst_n));
  tbu_reset_stage u_miss_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(miss_rst_n));
  tbu_reset_stage u_link_tx_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(link_tx_rst_n));
  tbu_reset_stage u_link_rx_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(link_rx_rst_n));
  tbu_reset_stage u_inval_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(inval_rst_n));
  tbu_reset_stage u_regs_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(regs_rst_n));

  for (genvar ch = 0; ch < NUM_CH; ch++) begin : g_channel_reset
    tbu_reset_stage u_ingress_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(ingress_rst_n[ch]));
    tbu_reset_stage u_egress_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(egress_rst_n[ch]));
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_reset
    tbu_reset_stage u_bank_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(bank_rst_n[bank]));
  end

  for (genvar port = 0; port < 2; port++) begin : g_tracker_reset
    tbu_reset_stage u_tracker_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_n(tracker_rst_n[port]));
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Fabric channel bundles, indexed 0 AR0, 1 AW0, 2 AR1, 3 AW1
  logic [NUM_CH-1:0] s_valid;
  logic [NUM_CH-1:0] s_ready;
  logic [VA_W-1:0] s_addr [NUM_CH];
  logic [ID_W-1:0] s_id [NUM_CH];
  logic [CTX_W-1:0] s_user [NUM_CH];
  sideband_t s_sideband [NUM_CH];

  assign s_valid = {s1_aw_valid, s1_ar_valid, s0_aw_valid, s0_ar_valid};
  assign {s1_aw_ready, s1_ar_ready, s0_aw_ready, s0_ar_ready} = s_ready;
  assign s_addr[0] = s0_ar_addr;
  assign s_addr[1] = s0_aw_addr;
  assign s_addr[2] = s1_ar_addr;
  assign s_addr[3] = s1_aw_addr;
  assign s_id[0] = s0_ar_id;
  assign s_id[1] = s0_aw_id;
  assign s_id[2] = s1_ar_id;
  assign s_id[3] = s1_aw_id;
  assign s_user[0] = s0_ar_user;
  assign s_user[1] = s0_aw_user;
  assign s_user[2] = s1_ar_user;
  assign s_user[3] = s1_aw_user;
  assign s_sideband[0] = '{s0_ar_len, s0_ar_size, s0_ar_burst, s0_ar_lock, s0_ar_cache, s0_ar_prot, s0_ar_qos};
  assign s_sideband[1] = '{s0_aw_len, s0_aw_size, s0_aw_burst, s0_aw_lock, s0_aw_cache, s0_aw_prot, s0_aw_qos};
  assign s_sideband[2] = '{s1_ar_len, s1_ar_size, s1_ar_burst, s1_ar_lock, s1_ar_cache, s1_ar_prot, s1_ar_qos};
  assign s_sideband[3] = '{s1_aw_len, s1_aw_size, s1_aw_burst, s1_aw_lock, s1_aw_cache, s1_aw_prot, s1_aw_qos};

  // Outbound channel bundles
  logic [NUM_CH-1:0] m_valid;
  logic [NUM_CH-1:0] m_ready;
  logic [PA_W-1:0] m_addr [NUM_CH];
  logic [RID_W-1:0] m_id [NUM_CH];
  sideband_t m_sideband [NUM_CH];
  logic [NUM_CH-1:0] m_fault;

  assign {m1_aw_valid, m1_ar_valid, m0_aw_valid, m0_ar_valid} = m_valid;
  assign m_ready = {m1_aw_ready, m1_ar_ready, m0_aw_ready, m0_ar_ready};
  assign {m1_aw_fault, m1_ar_fault, m0_aw_fault, m0_ar_fault} = m_fault;
  assign m0_ar_addr = m_addr[0];
  assign m0_aw_addr = m_addr[1];
  assign m1_ar_addr = m_addr[2];
  assign m1_aw_addr = m_addr[3];
  assign m0_ar_id = m_id[0];
  assign m0_aw_id = m_id[1];
  assign m1_ar_id = m_id[2];
  assign m1_aw_id = m_id[3];
  assign {m0_ar_len, m0_ar_size, m0_ar_burst, m0_ar_lock, m0_ar_cache, m0_ar_prot, m0_ar_qos} = m_sideband[0];
  assign {m0_aw_len, m0_aw_size, m0_aw_burst, m0_aw_lock, m0_aw_cache, m0_aw_prot, m0_aw_qos} = m_sideband[1];
  assign {m1_ar_len, m1_ar_size, m1_ar_burst, m1_ar_lock, m1_ar_cache, m1_ar_prot, m1_ar_qos} = m_sideband[2];
  assign {m1_aw_len, m1_aw_size, m1_aw_burst, m1_aw_lock, m1_aw_cache, m1_aw_prot, m1_aw_qos} = m_sideband[3];

  // Context table
  context_t [NUM_CTX-1:0] ctx_entries;
  logic [NUM_CTX-1:0] ctx_hold;
  ctx_class_t [NUM_CTX-1:0] ctx_class_next;
  logic ctx_write_valid;
  logic [CTX_W-1:0] ctx_write_index;
  logic [1:0] ctx_write_field;
  logic [31:0] ctx_write_data;
  logic local_inval_valid;
  logic [CTX_W-1:0] local_inval_ctx;
  logic local_inval_ready;
  logic local_inval_done;

  tbu_context_table u_context_table (
    .clk               (clk),
    .rst_n             (context_rst_n),
    .scan_en           (scan_en),
    .write_valid       (ctx_write_valid),
    .write_index       (ctx_write_index),
    .write_field       (ctx_write_field),
    .write_data        (ctx_write_data),
    .entries           (ctx_entries),
    .hold              (ctx_hold),
    .class_next        (ctx_class_next),
    .local_inval_valid (local_inval_valid),
    .local_inval_ctx   (local_inval_ctx),
    .local_inval_ready (local_inval_ready),
    .local_inval_done  (local_inval_done)
  );

  // Engine status and epoch
  logic epoch_flip;
  logic init_done;
  logic [NUM_CH-1:0] ltr_block;
  logic inval_busy;
  logic [1:0] epoch_pending_bank [NUM_BANKS];
  logic [1:0] epoch_pending_ingress [NUM_CH];
  logic [1:0] epoch_pending_egress [NUM_CH];
  logic [1:0] epoch_pending_miss;
  logic [1:0] epoch_pending_tracker [2];
  logic [1:0] epoch_pending;
  logic tracker_epoch [2];

  always_comb begin
    epoch_pending = epoch_pending_miss | epoch_pending_tracker[0] | epoch_pending_tracker[1];
    for (int unit = 0; unit < 4; unit++) begin
      epoch_pending = epoch_pending | epoch_pending_bank[unit] | epoch_pending_ingress[unit] | epoch_pending_egress[unit];
    end
  end

  // Channel to bank and bank to channel wiring
  logic [NUM_CH-1:0] lookup_valid;
  lookup_t lookup [NUM_CH];
  logic [1:0] lookup_bank [NUM_CH];
  logic [NUM_CH-1:0] lookup_grant;
  logic [NUM_BANKS-1:0] bank_block;
  logic [NUM_BANKS-1:0] bank_lookup_valid;
  logic [CH_W-1:0] bank_lookup_ch [NUM_BANKS];
  lookup_t bank_lookup [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_result_valid;
  logic [CH_W-1:0] bank_result_ch [NUM_BANKS];
  result_t bank_result [NUM_BANKS];
  logic [NUM_CH-1:0] ch_result_valid;
  result_t ch_result [NUM_CH];

  // Return crossbar: each channel has at most one result in flight per cycle
  always_comb begin
    for (int ch = 0; ch < NUM_CH; ch++) begin
      ch_result_valid[ch] = 1'b0;
      ch_result[ch] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_result_valid[bank] && bank_result_ch[bank] == CH_W'(ch)) begin
          ch_result_valid[ch] = 1'b1;
          ch_result[ch] = ch_result[ch] | bank_result[bank];
        end
      end
    end
  end

  tbu_request_xbar u_request_xbar (
    .clk          (clk),
    .rst_n        (xbar_rst_n),
    .lookup_valid (lookup_valid),
    .lookup       (lookup),
    .lookup_bank  (lookup_bank),
    .lookup_grant (lookup_grant),
    .bank_block   (bank_block),
    .bank_valid   (bank_lookup_valid),
    .bank_ch      (bank_lookup_ch),
    .bank_lookup  (bank_lookup)
  );

  // Ingress and egress of each channel
  logic [NUM_CH-1:0] slot_free;
  logic [RB_W-1:0] slot_index [NUM_CH];
  logic [NUM_CH-1:0] admit_valid;
  admit_t admit [NUM_CH];
  logic [NUM_CH-1:0] admit_clean;
  logic [NUM_CH-1:0] direct_valid;
  result_t direct [NUM_CH];
  logic [NUM_CH-1:0] ltr_valid;
  logic [VPN_W-1:0] ltr_vpn [NUM_CH];
  logic [CTX_W-1:0] ltr_ctx [NUM_CH];
  xlat_t ltr_xlat [NUM_CH];
  logic [2:0][ID_W-1:0] query_candidate [NUM_CH];
  logic [1:0] query_pick [NUM_CH];
  logic [NUM_CH-1:0] chain_resolved;
  logic [ID_W-1:0] resolved_id [NUM_CH];
  logic [NUM_CH-1:0] park_valid;
  park_t park [NUM_CH];
  logic [NUM_CH-1:0] park_credit;
  logic [NUM_CH-1:0] park_drop;
  logic [NUM_CH-1:0] release_valid;
  release_t release_data [NUM_CH];
  logic [NUM_CH-1:0] release_ready;
  logic [ID_W-1:0] look_id [NUM_CH];
  logic [ID_W-1:0] track_id [NUM_CH];
  logic [NUM_CH-1:0] head_issue;
  logic [NUM_CH-1:0] look_upper;
  logic [1:0] look_full [NUM_CH];
  logic [NUM_CH-1:0] track_fire;
  logic [NUM_CH-1:0] track_epoch;
  logic [NUM_CH-1:0] track_lock;

  for (genvar ch = 0; ch < NUM_CH; ch++) begin : g_channel
    tbu_ingress #(
      .CHANNEL (ch)
    ) u_ingress (
      .clk            (clk),
      .rst_n          (ingress_rst_n[ch]),
      .accept_enable  (init_done),
      .s_valid        (s_valid[ch]),
      .s_ready        (s_ready[ch]),
      .s_addr         (s_addr[ch]),
      .s_id           (s_id[ch]),
      .s_user         (s_user[ch]),
      .s_sideband     (s_sideband[ch]),
      .ctx_class_next (ctx_class_next),
      .ltr_block      (ltr_block[ch]),
      .ltr_valid      (ltr_valid[ch]),
      .ltr_vpn        (ltr_vpn[ch]),
      .ltr_ctx        (ltr_ctx[ch]),
      .ltr_xlat       (ltr_xlat[ch]),
      .lookup_valid   (lookup_valid[ch]),
      .lookup         (lookup[ch]),
      .lookup_bank    (lookup_bank[ch]),
      .lookup_grant   (lookup_grant[ch]),
      .slot_free      (slot_free[ch]),
      .slot_index     (slot_index[ch]),
      .admit_valid    (admit_valid[ch]),
      .admit          (admit[ch]),
      .admit_clean    (admit_clean[ch]),
      .epoch_in       (tracker_epoch[ch/2]),
      .direct_valid   (direct_valid[ch]),
      .direct         (direct[ch]),
      .epoch_pending  (epoch_pending_ingress[ch])
    );

    tbu_egress #(
      .CHANNEL (ch)
    ) u_egress (
      .clk            (clk),
      .rst_n          (egress_rst_n[ch]),
      .scan_en        (scan_en),
      .slot_free      (slot_free[ch]),
      .slot_index     (slot_index[ch]),
      .admit_valid    (admit_valid[ch]),
      .admit          (admit[ch]),
      .admit_clean    (admit_clean[ch]),
      .result_valid   (ch_result_valid[ch]),
      .result         (ch_result[ch]),
      .direct_valid   (direct_valid[ch]),
      .direct         (direct[ch]),
      .ltr_block      (ltr_block[ch]),
      .ltr_valid      (ltr_valid[ch]),
      .ltr_vpn        (ltr_vpn[ch]),
      .ltr_ctx        (ltr_ctx[ch]),
      .ltr_xlat       (ltr_xlat[ch]),
      .query_candidate (query_candidate[ch]),
      .query_pick     (query_pick[ch]),
      .chain_resolved (chain_resolved[ch]),
      .resolved_id    (resolved_id[ch]),
      .park_valid     (park_valid[ch]),
      .park           (park[ch]),
      .park_credit    (park_credit[ch]),
      .park_drop      (park_drop[ch]),
      .release_valid  (release_valid[ch]),
      .release_data   (release_data[ch]),
      .release_ready  (release_ready[ch]),
      .look_id        (look_id[ch]),
      .look_upper     (look_upper[ch]),
      .look_full      (look_full[ch]),
      .track_fire     (track_fire[ch]),
      .track_id       (track_id[ch]),
      .track_epoch    (track_epoch[ch]),
      .track_lock     (track_lock[ch]),
      .m_valid        (m_valid[ch]),
      .m_ready        (m_ready[ch]),
      .m_addr         (m_addr[ch]),
      .m_id           (m_id[ch]),
      .m_sideband     (m_sideband[ch]),
      .m_fault        (m_fault[ch]),
      .epoch_pending  (epoch_pending_egress[ch])
    );

    assign head_issue[ch] = track_fire[ch] && release_ready[ch];
  end

  // Cache banks
  logic [NUM_BANKS-1:0] bank_fill_valid;
  bank_fill_t bank_fill [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_fill_ready;
  logic [NUM_BANKS-1:0] scan_valid;
  logic [SET_W-1:0] scan_set;
  scope_t scan_scope;
  logic scan_clear;
  logic [NUM_BANKS-1:0] scan_ready;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    tbu_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk),
      .rst_n         (bank_rst_n[bank]),
      .scan_en       (scan_en),
      .lookup_valid  (bank_lookup_valid[bank]),
      .lookup_ch     (bank_lookup_ch[bank]),
      .lookup        (bank_lookup[bank]),
      .lookup_block  (bank_block[bank]),
      .fill_valid    (bank_fill_valid[bank]),
      .fill          (bank_fill[bank]),
      .fill_ready    (bank_fill_ready[bank]),
      .scan_valid    (scan_valid[bank]),
      .scan_set      (scan_set),
      .scan_scope    (scan_scope),
      .scan_clear    (scan_clear),
      .scan_ready    (scan_ready[bank]),
      .epoch_in      (epoch_flip),
      .result_valid  (bank_result_valid[bank]),
      .result_ch     (bank_result_ch[bank]),
      .result        (bank_result[bank]),
      .epoch_pending (epoch_pending_bank[bank])
    );
  end

  // Miss queue
  logic treq_valid;
  miss_req_t treq;
  logic treq_ready;
  logic fill_valid;
  fill_t fill;
  logic cancel_valid;
  scope_t cancel_scope;

  tbu_miss_queue #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_miss_queue (
    .clk             (clk),
    .rst_n           (miss_rst_n),
    .scan_en         (scan_en),
    .query_candidate (query_candidate),
    .query_pick      (query_pick),
    .chain_resolved  (chain_resolved),
    .resolved_id     (resolved_id),
    .park_valid      (park_valid),
    .park            (park),
    .park_credit     (park_credit),
    .park_drop       (park_drop),
    .release_valid   (release_valid),
    .release_data    (release_data),
    .release_ready   (release_ready),
    .head_issue      (head_issue),
    .head_id         (track_id),
    .treq_valid      (treq_valid),
    .treq            (treq),
    .treq_ready      (treq_ready),
    .fill_valid      (fill_valid),
    .fill            (fill),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill       (bank_fill),
    .bank_fill_ready (bank_fill_ready),
    .cancel_valid    (cancel_valid),
    .cancel_scope    (cancel_scope),
    .epoch_pending   (epoch_pending_miss)
  );

  // Check that a request moving between an egress and the miss queue is
  // reported by the unit that takes it in the cycle after the move, since
  // the unit that gave it up stops reporting it at that edge
  for (genvar ch = 0; ch < NUM_CH; ch++) begin : g_handoff_check
    park_handoff_reported: assert property (@(posedge clk) disable iff (!miss_rst_n)
      $past(park_valid[ch]) |-> epoch_pending_miss[$past(park[ch].epoch)]);
    release_handoff_reported: assert property (@(posedge clk) disable iff (!miss_rst_n)
      $past(release_valid[ch]) |-> epoch_pending_egress[ch][$past(release_data[ch].epoch)]);
  end

  // In-flight trackers, one per port
  logic [1:0] retire_error;

  tbu_tracker #(
    .PORT (0)
  ) u_tracker0 (
    .clk           (clk),
    .rst_n         (tracker_rst_n[0]),
    .scan_en       (scan_en),
    .look_id       (look_id[0:1]),
    .look_upper    (look_upper[1:0]),
    .look_full     (look_full[0:1]),
    .track_fire    (track_fire[1:0]),
    .track_id      (track_id[0:1]),
    .track_epoch   (track_epoch[1:0]),
    .track_lock    (track_lock[1:0]),
    .r_valid       (rsp0_r_valid),
    .r_last        (rsp0_r_last),
    .r_id          (rsp0_r_id),
    .b_valid       (rsp0_b_valid),
    .b_id          (rsp0_b_id),
    .r_ovalid      (rsp0_r_ovalid),
    .r_oid         (rsp0_r_oid),
    .b_ovalid      (rsp0_b_ovalid),
    .b_oid         (rsp0_b_oid),
    .epoch_in      (epoch_flip),
    .epoch_out     (tracker_epoch[0]),
    .retire_error  (retire_error[0]),
    .epoch_pending (epoch_pending_tracker[0])
  );

  tbu_tracker #(
    .PORT (1)
  ) u_tracker1 (
    .clk           (clk),
    .rst_n         (tracker_rst_n[1]),
    .scan_en       (scan_en),
    .look_id       (look_id[2:3]),
    .look_upper    (look_upper[3:2]),
    .look_full     (look_full[2:3]),
    .track_fire    (track_fire[3:2]),
    .track_id      (track_id[2:3]),
    .track_epoch   (track_epoch[3:2]),
    .track_lock    (track_lock[3:2]),
    .r_valid       (rsp1_r_valid),
    .r_last        (rsp1_r_last),
    .r_id          (rsp1_r_id),
    .b_valid       (rsp1_b_valid),
    .b_id          (rsp1_b_id),
    .r_ovalid      (rsp1_r_ovalid),
    .r_oid         (rsp1_r_oid),
    .b_ovalid      (rsp1_b_ovalid),
    .b_oid         (rsp1_b_oid),
    .epoch_in      (epoch_flip),
    .epoch_out     (tracker_epoch[1]),
    .retire_error  (retire_error[1]),
    .epoch_pending (epoch_pending_tracker[1])
  );

  // Link transmit and receive
  logic sync_ack_valid;
  logic [7:0] sync_ack_tag;
  logic sync_ack_ready;
  logic link_reset_ack;
  logic link_up;
  logic inval_valid;
  inval_msg_t inval;
  logic inval_ready;

  tbu_link_tx u_link_tx (
    .clk            (clk),
    .rst_n          (link_tx_rst_n),
    .treq_valid     (treq_valid),
    .treq           (treq),
    .treq_ready     (treq_ready),
    .ctx_entries    (ctx_entries),
    .sync_ack_valid (sync_ack_valid),
    .sync_ack_tag   (sync_ack_tag),
    .sync_ack_ready (sync_ack_ready),
    .link_reset_ack (link_reset_ack),
    .ltx_flit       (ltx_flit),
    .ltx_valid      (ltx_valid),
    .ltx_credit     (ltx_credit)
  );

  tbu_link_rx u_link_rx (
    .clk            (clk),
    .rst_n          (link_rx_rst_n),
    .lrx_flit       (lrx_flit),
    .lrx_valid      (lrx_valid),
    .lrx_credit     (lrx_credit),
    .fill_valid     (fill_valid),
    .fill           (fill),
    .inval_valid    (inval_valid),
    .inval          (inval),
    .inval_ready    (inval_ready),
    .link_reset_ack (link_reset_ack),
    .link_up        (link_up)
  );

  // Invalidation engine
  tbu_inval_engine u_inval_engine (
    .clk               (clk),
    .rst_n             (inval_rst_n),
    .inval_valid       (inval_valid),
    .inval             (inval),
    .inval_ready       (inval_ready),
    .local_inval_valid (local_inval_valid),
    .local_inval_ctx   (local_inval_ctx),
    .local_inval_ready (local_inval_ready),
    .local_inval_done  (local_inval_done),
    .ctx_entries       (ctx_entries),
    .scan_valid        (scan_valid),
    .scan_set          (scan_set),
    .scan_scope        (scan_scope),
    .scan_clear        (scan_clear),
    .scan_ready        (scan_ready),
    .cancel_valid      (cancel_valid),
    .cancel_scope      (cancel_scope),
    .ltr_block         (ltr_block),
    .epoch_flip        (epoch_flip),
    .epoch_pending     (epoch_pending),
    .sync_ack_valid    (sync_ack_valid),
    .sync_ack_tag      (sync_ack_tag),
    .sync_ack_ready    (sync_ack_ready),
    .init_done         (init_done),
    .busy              (inval_busy)
  );

  // Register port, front end on cfg_clk and registers on clk
  logic cross_req;
  logic cross_we;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic cross_ack;
  logic cross_err;
  logic [31:0] cross_rdata;

  tbu_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_side_rst_n),
    .core_rst_n  (core_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_err   (cross_err),
    .cross_rdata (cross_rdata)
  );

  tbu_cfg_regs #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_cfg_regs (
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .cross_req       (cross_req),
    .cross_we        (cross_we),
    .cross_addr      (cross_addr),
    .cross_wdata     (cross_wdata),
    .cross_ack       (cross_ack),
    .cross_err       (cross_err),
    .cross_rdata     (cross_rdata),
    .ctx_entries     (ctx_entries),
    .ctx_hold        (ctx_hold),
    .ctx_write_valid (ctx_write_valid),
    .ctx_write_index (ctx_write_index),
    .ctx_write_field (ctx_write_field),
    .ctx_write_data  (ctx_write_data),
    .retire_error    (retire_error),
    .link_up         (link_up),
    .init_done       (init_done),
    .inval_busy      (inval_busy),
    .epoch           (epoch_flip)
  );

endmodule
