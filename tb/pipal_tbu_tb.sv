// Pipal-TBU top-level testbench

`timescale 1ns/1ps

module pipal_tbu_tb;

  // Sizes from the specification
  localparam int CHANNELS = 4;
  localparam int PORTS = 2;
  localparam int POOL = 128;
  localparam int MAX_COUNT = 63;
  localparam int SMMU_QUEUE = 8;
  localparam int UNIT_QUEUE = 4;
  localparam int HIT_LATENCY = 7;
  localparam int NEVER = 32'h3fff_ffff;

  // Margins of the uncontended-hit definition
  localparam int FILL_QUIET = 64;
  localparam int CACHE_SETTLE = 64;
  localparam int FREE_SLACK = 2;

  typedef logic [72:0] page_key_t;

  typedef struct packed {
    logic [27:0] ppn;
    logic read;
    logic write;
    logic fault;
  } xlat_t;

  typedef struct {
    page_key_t key;
    xlat_t xlat;
    int installed;
    int replaced;
    int retired;
    int sync_tag;
  } version_t;

  typedef struct {
    bit valid;
    bit bypass;
    bit ssv;
    logic [15:0] sid;
    logic [19:0] ssid;
  } context_t;

  typedef struct {
    int channel;
    logic [47:0] addr;
    logic [5:0] id;
    logic [3:0] ctx;
    logic [7:0] len;
    logic lock;
    int gap;
    logic [15:0] tag;
    int accepted;
    context_t context_at_accept;
    bit alt_valid;
    context_t context_alt;
    bit uncontended;
    int issued;
    logic [6:0] rid;
    logic [39:0] out_addr;
    bit fault;
    bit paged;
    page_key_t key;
    xlat_t xlat;
    int due;
    int retired;
    bit dropped;
    bit loaded;
  } txn_t;

  typedef struct {
    bit valid;
    bit care;
    logic [5:0] oid;
  } expect_t;

  typedef struct {
    bit is_b;
    logic [6:0] rid;
    bit last;
  } inject_t;

  // Clocks and resets
  real clk_period = 1.111;
  real cfg_period = 10.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Fabric inputs
  logic s_valid [CHANNELS];
  logic [47:0] s_addr [CHANNELS];
  logic [5:0] s_id [CHANNELS];
  logic [3:0] s_user [CHANNELS];
  logic [7:0] s_len [CHANNELS];
  logic [2:0] s_size [CHANNELS];
  logic [1:0] s_burst [CHANNELS];
  logic s_lock [CHANNELS];
  logic [3:0] s_cache [CHANNELS];
  logic [2:0] s_prot [CHANNELS];
  logic [3:0] s_qos [CHANNELS];
  logic s_ready [CHANNELS];

  // Outbound channels
  logic m_valid [CHANNELS];
  logic m_ready [CHANNELS];
  logic [39:0] m_addr [CHANNELS];
  logic [6:0] m_id [CHANNELS];
  logic [7:0] m_len [CHANNELS];
  logic [2:0] m_size [CHANNELS];
  logic [1:0] m_burst [CHANNELS];
  logic m_lock [CHANNELS];
  logic [3:0] m_cache [CHANNELS];
  logic [2:0] m_prot [CHANNELS];
  logic [3:0] m_qos [CHANNELS];
  logic m_fault [CHANNELS];

  // Response-ID ports
  logic r_valid [PORTS];
  logic r_last [PORTS];
  logic [6:0] r_id [PORTS];
  logic b_valid [PORTS];
  logic [6:0] b_id [PORTS];
  logic r_ovalid [PORTS];
  logic [5:0] r_oid [PORTS];
  logic b_ovalid [PORTS];
  logic [5:0] b_oid [PORTS];

  // Link
  logic [255:0] ltx_flit;
  logic ltx_valid;
  logic [1:0] ltx_credit;
  logic [255:0] lrx_flit;
  logic lrx_valid;
  logic [1:0] lrx_credit;

  // Register port
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;

  // Test pins
  logic [15:0] scan_out;

  // Inputs as the unit sees them, loaded at each rising edge
  logic pin_s_valid [CHANNELS];
  logic [47:0] pin_s_addr [CHANNELS];
  logic [5:0] pin_s_id [CHANNELS];
  logic [3:0] pin_s_user [CHANNELS];
  logic [7:0] pin_s_len [CHANNELS];
  logic [2:0] pin_s_size [CHANNELS];
  logic [1:0] pin_s_burst [CHANNELS];
  logic pin_s_lock [CHANNELS];
  logic [3:0] pin_s_cache [CHANNELS];
  logic [2:0] pin_s_prot [CHANNELS];
  logic [3:0] pin_s_qos [CHANNELS];
  logic pin_m_ready [CHANNELS];
  logic pin_r_valid [PORTS];
  logic pin_r_last [PORTS];
  logic [6:0] pin_r_id [PORTS];
  logic pin_b_valid [PORTS];
  logic [6:0] pin_b_id [PORTS];
  logic [1:0] pin_ltx_credit;
  logic [255:0] pin_lrx_flit;
  logic pin_lrx_valid;

  pipal_tbu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .s0_ar_valid   (pin_s_valid[0]),
    .s0_ar_ready   (s_ready[0]),
    .s0_ar_addr    (pin_s_addr[0]),
    .s0_ar_id      (pin_s_id[0]),
    .s0_ar_user    (pin_s_user[0]),
    .s0_ar_len     (pin_s_len[0]),
    .s0_ar_size    (pin_s_size[0]),
    .s0_ar_burst   (pin_s_burst[0]),
    .s0_ar_lock    (pin_s_lock[0]),
    .s0_ar_cache   (pin_s_cache[0]),
    .s0_ar_prot    (pin_s_prot[0]),
    .s0_ar_qos     (pin_s_qos[0]),
    .s0_aw_valid   (pin_s_valid[1]),
    .s0_aw_ready   (s_ready[1]),
    .s0_aw_addr    (pin_s_addr[1]),
    .s0_aw_id      (pin_s_id[1]),
    .s0_aw_user    (pin_s_user[1]),
    .s0_aw_len     (pin_s_len[1]),
    .s0_aw_size    (pin_s_size[1]),
    .s0_aw_burst   (pin_s_burst[1]),
    .s0_aw_lock    (pin_s_lock[1]),
    .s0_aw_cache   (pin_s_cache[1]),
    .s0_aw_prot    (pin_s_prot[1]),
    .s0_aw_qos     (pin_s_qos[1]),
    .s1_ar_valid   (pin_s_valid[2]),
    .s1_ar_ready   (s_ready[2]),
    .s1_ar_addr    (pin_s_addr[2]),
    .s1_ar_id      (pin_s_id[2]),
    .s1_ar_user    (pin_s_user[2]),
    .s1_ar_len     (pin_s_len[2]),
    .s1_ar_size    (pin_s_size[2]),
    .s1_ar_burst   (pin_s_burst[2]),
    .s1_ar_lock    (pin_s_lock[2]),
    .s1_ar_cache   (pin_s_cache[2]),
    .s1_ar_prot    (pin_s_prot[2]),
    .s1_ar_qos     (pin_s_qos[2]),
    .s1_aw_valid   (pin_s_valid[3]),
    .s1_aw_ready   (s_ready[3]),
    .s1_aw_addr    (pin_s_addr[3]),
    .s1_aw_id      (pin_s_id[3]),
    .s1_aw_user    (pin_s_user[3]),
    .s1_aw_len     (pin_s_len[3]),
    .s1_aw_size    (pin_s_size[3]),
    .s1_aw_burst   (pin_s_burst[3]),
    .s1_aw_lock    (pin_s_lock[3]),
    .s1_aw_cache   (pin_s_cache[3]),
    .s1_aw_prot    (pin_s_prot[3]),
    .s1_aw_qos     (pin_s_qos[3]),
    .m0_ar_valid   (m_valid[0]),
    .m0_ar_ready   (pin_m_ready[0]),
    .m0_ar_addr    (m_addr[0]),
    .m0_ar_id      (m_id[0]),
    .m0_ar_len     (m_len[0]),
    .m0_ar_size    (m_size[0]),
    .m0_ar_burst   (m_burst[0]),
    .m0_ar_lock    (m_lock[0]),
    .m0_ar_cache   (m_cache[0]),
    .m0_ar_prot    (m_prot[0]),
    .m0_ar_qos     (m_qos[0]),
    .m0_ar_fault   (m_fault[0]),
    .m0_aw_valid   (m_valid[1]),
    .m0_aw_ready   (pin_m_ready[1]),
    .m0_aw_addr    (m_addr[1]),
    .m0_aw_id      (m_id[1]),
    .m0_aw_len     (m_len[1]),
    .m0_aw_size    (m_size[1]),
    .m0_aw_burst   (m_burst[1]),
    .m0_aw_lock    (m_lock[1]),
    .m0_aw_cache   (m_cache[1]),
    .m0_aw_prot    (m_prot[1]),
    .m0_aw_qos     (m_qos[1]),
    .m0_aw_fault   (m_fault[1]),
    .m1_ar_valid   (m_valid[2]),
    .m1_ar_ready   (pin_m_ready[2]),
    .m1_ar_addr    (m_addr[2]),
    .m1_ar_id      (m_id[2]),
    .m1_ar_len     (m_len[2]),
    .m1_ar_size    (m_size[2]),
    .m1_ar_burst   (m_burst[2]),
    .m1_ar_lock    (m_lock[2]),
    .m1_ar_cache   (m_cache[2]),
    .m1_ar_prot    (m_prot[2]),
    .m1_ar_qos     (m_qos[2]),
    .m1_ar_fault   (m_fault[2]),
    .m1_aw_valid   (m_valid[3]),
    .m1_aw_ready   (pin_m_ready[3]),
    .m1_aw_addr    (m_addr[3]),
    .m1_aw_id      (m_id[3]),
    .m1_aw_len     (m_len[3]),
    .m1_aw_size    (m_size[3]),
    .m1_aw_burst   (m_burst[3]),
    .m1_aw_lock    (m_lock[3]),
    .m1_aw_cache   (m_cache[3]),
    .m1_aw_prot    (m_prot[3]),
    .m1_aw_qos     (m_qos[3]),
    .m1_aw_fault   (m_fault[3]),
    .rsp0_r_valid  (pin_r_valid[0]),
    .rsp0_r_last   (pin_r_last[0]),
    .rsp0_r_id     (pin_r_id[0]),
    .rsp0_b_valid  (pin_b_valid[0]),
    .rsp0_b_id     (pin_b_id[0]),
    .rsp0_r_ovalid (r_ovalid[0]),
    .rsp0_r_oid    (r_oid[0]),
    .rsp0_b_ovalid (b_ovalid[0]),
    .rsp0_b_oid    (b_oid[0]),
    .rsp1_r_valid  (pin_r_valid[1]),
    .rsp1_r_last   (pin_r_last[1]),
    .rsp1_r_id     (pin_r_id[1]),
    .rsp1_b_valid  (pin_b_valid[1]),
    .rsp1_b_id     (pin_b_id[1]),
    .rsp1_r_ovalid (r_ovalid[1]),
    .rsp1_r_oid    (r_oid[1]),
    .rsp1_b_ovalid (b_ovalid[1]),
    .rsp1_b_oid    (b_oid[1]),
    .ltx_flit      (ltx_flit),
    .ltx_valid     (ltx_valid),
    .ltx_credit    (pin_ltx_credit),
    .lrx_flit      (pin_lrx_flit),
    .lrx_valid     (pin_lrx_valid),
    .lrx_credit    (lrx_credit),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  int now = 0;
  int errors = 0;
  string first_error = "";
  int error_kinds [string];
  bit finished = 1'b0;
  bit verbose = 1'b0;
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  // Bench view of the context table, and of a write in flight
  context_t ctx_cfg [16];
  bit ctx_write_busy = 1'b0;
  bit ctx_write_pending [16];
  context_t ctx_pending [16];

  // Transactions, by serial number
  txn_t txns [$];
  int send_queue [CHANNELS][$];
  int presented [CHANNELS];
  int gap_left [CHANNELS];
  int outstanding [CHANNELS][$];
  logic [15:0] next_tag [CHANNELS];
  int deadline_queue [$];
  int accepted_count [CHANNELS];
  int issued_count [CHANNELS];
  int out_edges [CHANNELS][$];
  int uncontended_max = 0;
  int uncontended_checked = 0;
  int latency_histogram [16];

  // Tracker model, per port
  bit rid_live [PORTS][POOL];
  logic [5:0] rid_orig [PORTS][POOL];
  int orig_rid [PORTS][64];
  int rid_reads [PORTS][POOL];
  int rid_writes [PORTS][POOL];
  bit rid_excl [PORTS][POOL];
  int rid_freed [PORTS][POOL];
  int orig_last_rid [PORTS][64];
  bit orig_maybe_kept [PORTS][64];
  int rid_excl_edge [PORTS][POOL];
  int rid_clear_edge [PORTS][POOL];
  bit rid_excl_maybe [PORTS][POOL];
  int pick_seen [POOL];
  int pick_stamp = 0;
  int walks_busy = 0;
  int load_edge_now;
  int shown_edge [CHANNELS];
  logic [15:0] shown_tag [CHANNELS];
  bit shown_valid [CHANNELS];
  bit shown_done [CHANNELS];
  logic [74:0] shown_content [CHANNELS];
  bit any_sync_sent = 1'b0;

  // Slave model
  int ready_mode [CHANNELS];
  int ready_percent [CHANNELS];
  int resp_latency = 16;
  int resp_jitter = 0;
  int resp_gap_percent = 0;
  bit resp_hold [PORTS];
  int resp_budget [PORTS];
  bit rid_hold [PORTS][POOL];
  int read_pending [PORTS][$];
  int write_pending [PORTS][$];
  int beat_serial [PORTS];
  int beats_left [PORTS];
  inject_t inject_queue [PORTS][$];
  bit junk_in_reset = 1'b0;
  expect_t expect_r [PORTS][8];
  expect_t expect_b [PORTS][8];

  // SMMU model
  int link_state = 0;
  bit expect_link_reset = 1'b1;
  int ack_due = 0;
  int ack_delay = 6;
  int link_resets_seen = 0;
  bit walk_busy [64];
  bit walk_stale [64];
  page_key_t walk_key [64];
  xlat_t walk_xlat [64];
  int walk_due [64];
  int walk_recv [64];
  logic [127:0] smmu_tx_queue [2][$];
  int smmu_inflight [2];
  int smmu_used [2];
  int smmu_rtt = 200;
  int smmu_jitter = 0;
  int credit_percent = 100;
  bit credit_hold [2] = '{1'b0, 1'b0};
  logic [1:0] stray_credit = 2'b00;
  int flits_since_reset [2];
  int pack_percent = 50;
  bit hold_all_fills = 1'b0;
  bit page_hold [string];
  int treq_count = 0;
  int treq_edges [$];
  int treq_per_page [string];
  bit deliver_stale_fills = 1'b0;
  int stale_fills_sent = 0;
  int fills_sent = 0;
  bit junk_link_in_reset = 1'b0;
  int last_inval_edge = -NEVER;
  int last_fill_edge [4];
  int scan_busy_until = NEVER;
  int sync_next_tag = 0;
  int sync_pending [$];
  int sync_sent_edge [256];
  int sync_done_edge [256];
  int sync_flit_edge [256];
  int fill_flit_edge = -NEVER;
  int miss_depth = 32;
  version_t versions [$];
  bit stream_seen [string];

  // Bench view of cached pages, for the uncontended-hit definition
  int cached_since [longint];
  bit page_filled [longint];
  int set_pages [int];

  // Register-port master
  bit cfg_cmd_valid = 1'b0;
  bit cfg_cmd_we;
  logic [15:0] cfg_cmd_addr;
  logic [31:0] cfg_cmd_wdata;
  bit cfg_cmd_done = 1'b0;
  bit cfg_res_err;
  bit cfg_res_aborted;
  logic [31:0] cfg_res_rdata;
  int cfg_state = 0;
  int cfg_wait = 0;
  int cfg_gap = 2;
  int cfg_gap_left = 0;
  bit cfg_ack_previous = 1'b0;
  int cfg_edges = 0;
  int cfg_core_reset_edges = 0;
  int cfg_acks_in_core_reset = 0;
  int cfg_transfer_cycles = 0;

  // Reset state as seen at the latest edges
  bit core_reset_at_edge = 1'b1;
  int core_reset_edges = 0;
  bit core_reset_previous = 1'b1;
  int core_release_edge = 0;
  bit cfg_reset_at_edge = 1'b1;

  // Sampled outputs
  logic s_ready_s [CHANNELS];
  logic m_valid_s [CHANNELS];
  logic [39:0] m_addr_s [CHANNELS];
  logic [6:0] m_id_s [CHANNELS];
  logic [24:0] m_sideband_s [CHANNELS];
  logic m_fault_s [CHANNELS];
  logic r_ovalid_s [PORTS];
  logic [5:0] r_oid_s [PORTS];
  logic b_ovalid_s [PORTS];
  logic [5:0] b_oid_s [PORTS];
  logic [255:0] ltx_flit_s;
  logic ltx_valid_s;
  logic [1:0] lrx_credit_s;

  // Report an error and stop after a few
  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("edge %0d: %s", now, message);
    end
    if (!error_kinds.exists(message.substr(0, 24))) begin
      error_kinds[message.substr(0, 24)] = 0;
    end
    error_kinds[message.substr(0, 24)]++;
    if (error_kinds[message.substr(0, 24)] <= 3 && errors <= 200) begin
      $display("[%0d] ERROR %s", now, message);
    end
  endfunction

  // Draw a number in 0 .. n-1
  function automatic int rnd(int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (n <= 1) begin
      return 0;
    end
    return int'(rng_state[62:31] % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic int channel_port(int channel);
    return channel / 2;
  endfunction

  function automatic bit channel_writes(int channel);
    return channel % 2 == 1;
  endfunction

  // Page table of the SMMU model
  function automatic page_key_t make_key(logic [15:0] sid, bit ssv, logic [19:0] ssid, logic [35:0] vpn);
    return {sid, ssv, ssv ? ssid : 20'h0, vpn};
  endfunction

  function automatic string key_text(page_key_t key);
    return $sformatf("%019h", key);
  endfunction

  function automatic xlat_t pt_default(page_key_t key);
    logic [63:0] hash;
    xlat_t result;
    hash = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < 73; i += 8) begin
      hash = hash ^ (64'(key >> i) & 64'hff);
      hash = hash * 64'h0000_0100_0000_01b3;
    end
    result.ppn = hash[27:0] ^ hash[55:28];
    if (result.ppn == 0) begin
      result.ppn = 28'h1;
    end
    result.read = 1'b1;
    result.write = 1'b1;
    result.fault = 1'b0;
    // Regions by VPN[35:32]: fault, read-only and write-only pages
    case (key[35:32])
      4'hf: result.fault = 1'b1;
      4'he: result.write = 1'b0;
      4'hd: result.read = 1'b0;
      default: ;
    endcase
    return result;
  endfunction

  function automatic xlat_t pt_current(page_key_t key);
    for (int i = versions.size() - 1; i >= 0; i--) begin
      if (versions[i].key == key && versions[i].replaced == NEVER) begin
        return versions[i].xlat;
      end
    end
    return pt_default(key);
  endfunction

  // Change a page; the caller sends the invalidation
  function automatic void pt_remap(page_key_t key, xlat_t xlat);
    bit found;
    found = 1'b0;
    foreach (versions[i]) begin
      if (versions[i].key == key && versions[i].replaced == NEVER) begin
        versions[i].replaced = now;
        found = 1'b1;
      end
    end
    if (!found) begin
      versions.push_back('{key, pt_default(key), 0, now, NEVER, -1});
    end
    versions.push_back('{key, xlat, now, NEVER, NEVER, -1});
  endfunction

  // Drop every replaced mapping at once, as a reset of the SMMU and the unit together does
  function automatic void retire_replaced();
    foreach (versions[i]) begin
      if (versions[i].replaced <= now && versions[i].retired > now) begin
        versions[i].retired = now;
      end
    end
  endfunction

  function automatic xlat_t fresh_xlat(page_key_t key, int salt);
    xlat_t result;
    result = pt_current(key);
    result.ppn = result.ppn ^ 28'(32'h0123_4567 * (salt + 1));
    if (result.ppn == 0) begin
      result.ppn = 28'h2;
    end
    return result;
  endfunction

  // Cache geometry of a page
  function automatic int page_bank(logic [35:0] vpn);
    return int'(vpn[1:0]);
  endfunction

  function automatic int page_set_id(logic [35:0] vpn);
    return int'(vpn[9:0]);
  endfunction

  function automatic longint cache_id(logic [3:0] ctx, logic [35:0] vpn);
    return longint'({ctx, vpn});
  endfunction

  function automatic void forget_cache();
    cached_since.delete();
    page_filled.delete();
    set_pages.delete();
  endfunction

  // Queue a request on a fabric channel and return its serial number
  function automatic int send(int channel, logic [47:0] addr, logic [5:0] id, logic [3:0] ctx,
                              int gap = 0, logic [7:0] len = 8'h00, logic lock = 1'b0);
    txn_t txn;
    txn.channel = channel;
    txn.addr = addr;
    txn.id = id;
    txn.ctx = ctx;
    txn.len = len;
    txn.lock = lock;
    txn.gap = gap;
    txn.tag = next_tag[channel];
    next_tag[channel] = next_tag[channel] + 16'd1;
    txn.accepted = -1;
    txn.alt_valid = 1'b0;
    txn.uncontended = 1'b0;
    txn.issued = -1;
    txn.rid = 7'h0;
    txn.out_addr = 40'h0;
    txn.fault = 1'b0;
    txn.paged = 1'b0;
    txn.key = '0;
    txn.xlat = '0;
    txn.due = 0;
    txn.retired = -1;
    txn.dropped = 1'b0;
    txn.loaded = 1'b0;
    txns.push_back(txn);
    send_queue[channel].push_back(txns.size() - 1);
    return txns.size() - 1;
  endfunction

  function automatic logic [47:0] page_addr(logic [35:0] vpn, int offset);
    return {vpn, 12'(offset)};
  endfunction

  // Sideband of a request; the tag rides in cache, qos, prot, size and burst
  function automatic logic [24:0] sideband_of(int serial);
    logic [15:0] tag;
    tag = txns[serial].tag;
    return {txns[serial].len, tag[4:2], tag[1:0], txns[serial].lock, tag[15:12], tag[7:5], tag[11:8]};
  endfunction

  function automatic logic [15:0] tag_of_sideband(logic [24:0] sideband);
    return {sideband[10:7], sideband[3:0], sideband[6:4], sideband[16:14], sideband[13:12]};
  endfunction

  // Decide whether an accepted request is an uncontended hit so far
  function automatic bit uncontended_at_accept(int serial);
    int channel;
    int bank;
    int port;
    int rid;
    longint id;
    channel = txns[serial].channel;
    if (outstanding[channel].size() != 1) begin
      return 1'b0;
    end
    if (core_reset_at_edge || ctx_write_busy || now <= scan_busy_until) begin
      return 1'b0;
    end
    port = channel_port(channel);
    rid = orig_rid[port][txns[serial].id];
    if (rid >= 0) begin
      if (rid_reads[port][rid] > MAX_COUNT - 3 || rid_writes[port][rid] > MAX_COUNT - 3) begin
        return 1'b0;
      end
    end
    if (!txns[serial].paged) begin
      return 1'b1;
    end
    id = cache_id(txns[serial].ctx, txns[serial].addr[47:12]);
    if (!cached_since.exists(id)) begin
      return 1'b0;
    end
    if (cached_since[id] > now - CACHE_SETTLE) begin
      return 1'b0;
    end
    if (set_pages.exists(page_set_id(txns[serial].addr[47:12]))) begin
      if (set_pages[page_set_id(txns[serial].addr[47:12])] > 4) begin
        return 1'b0;
      end
    end
    bank = page_bank(txns[serial].addr[47:12]);
    for (int other = 0; other < CHANNELS; other++) begin
      if (other != channel) begin
        foreach (outstanding[other][i]) begin
          if (txns[outstanding[other][i]].paged && page_bank(txns[outstanding[other][i]].addr[47:12]) == bank) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void accept(int serial);
    int channel;
    context_t setting;
    channel = txns[serial].channel;
    setting = ctx_cfg[txns[serial].ctx];
    txns[serial].accepted = now;
    txns[serial].context_at_accept = setting;
    txns[serial].alt_valid = ctx_write_pending[txns[serial].ctx];
    txns[serial].context_alt = ctx_pending[txns[serial].ctx];
    txns[serial].paged = setting.valid && !setting.bypass;
    txns[serial].key = make_key(setting.sid, setting.ssv, setting.ssid, txns[serial].addr[47:12]);
    outstanding[channel].push_back(serial);
    accepted_count[channel]++;
  endfunction

  // Drive the fabric channels for the coming edge
  // Requests that the fabric channels hand over at this edge
  function automatic void ingress_accept();
    int accepted_now [$];
    for (int c = 0; c < CHANNELS; c++) begin
      if (pin_s_valid[c] && s_ready_s[c]) begin
        if (core_reset_edges >= 2) begin
          fail($sformatf("channel %0d accepts a request while the core is in reset", c));
        end
        accept(presented[c]);
        accepted_now.push_back(presented[c]);
        presented[c] = -1;
      end
    end

    // Judge contention once every request of this edge is known
    foreach (accepted_now[i]) begin
      txns[accepted_now[i]].uncontended = uncontended_at_accept(accepted_now[i]);
      if (txns[accepted_now[i]].uncontended) begin
        deadline_queue.push_back(accepted_now[i]);
      end
    end
  endfunction

  // Present the next request of each fabric channel; valid holds until ready
  function automatic void ingress_drive();
    for (int c = 0; c < CHANNELS; c++) begin
      if (presented[c] < 0 && send_queue[c].size() > 0) begin
        if (gap_left[c] < 0) begin
          gap_left[c] = txns[send_queue[c][0]].gap;
        end
        if (gap_left[c] > 0) begin
          gap_left[c]--;
        end else begin
          presented[c] = send_queue[c].pop_front();
          gap_left[c] = -1;
        end
      end
      if (presented[c] >= 0) begin
        s_valid[c] = 1'b1;
        s_addr[c] = txns[presented[c]].addr;
        s_id[c] = txns[presented[c]].id;
        s_user[c] = txns[presented[c]].ctx;
        {s_len[c], s_size[c], s_burst[c], s_lock[c], s_cache[c], s_prot[c], s_qos[c]} = sideband_of(presented[c]);
      end else begin
        s_valid[c] = 1'b0;
      end
    end
  endfunction

  // Expected outbound translation of a request under one context setting, checked against one of the page's live versions
  function automatic bit translation_under(int serial, context_t setting, page_key_t key, logic [39:0] addr, logic fault, output xlat_t used);
    logic [11:0] offset;
    bit writes;
    bit any_version;
    used = '0;
    offset = txns[serial].addr[11:0];
    writes = channel_writes(txns[serial].channel);
    if (!setting.valid) begin
      return fault && addr == {28'h0, offset};
    end
    if (setting.bypass) begin
      if (txns[serial].addr[47:40] != 8'h00) begin
        return fault && addr == {28'h0, offset};
      end
      return !fault && addr == txns[serial].addr[39:0];
    end
    // Match the newest version first, since a fault looks the same under every version
    any_version = 1'b0;
    for (int i = versions.size() - 1; i >= 0; i--) begin
      if (versions[i].key == key) begin
        any_version = 1'b1;
        if (versions[i].installed <= now && versions[i].retired > now) begin
          xlat_t candidate;
          bit expect_fault;
          candidate = versions[i].xlat;
          expect_fault = candidate.fault || (writes ? !candidate.write : !candidate.read);
          if (fault == expect_fault && addr == (expect_fault ? {28'h0, offset} : {candidate.ppn, offset})) begin
            used = candidate;
            return 1'b1;
          end
        end
      end
    end
    if (!any_version) begin
      xlat_t candidate;
      bit expect_fault;
      candidate = pt_default(key);
      expect_fault = candidate.fault || (writes ? !candidate.write : !candidate.read);
      used = candidate;
      return fault == expect_fault && addr == (expect_fault ? {28'h0, offset} : {candidate.ppn, offset});
    end
    return 1'b0;
  endfunction

  // A request accepted while a write to its context was in flight may see the old or the new entry
  function automatic bit translation_matches(int serial, logic [39:0] addr, logic fault, output xlat_t used);
    context_t alt;
    page_key_t alt_key;
    if (translation_under(serial, txns[serial].context_at_accept, txns[serial].key, addr, fault, used)) begin
      return 1'b1;
    end
    if (!txns[serial].alt_valid) begin
      return 1'b0;
    end
    alt = txns[serial].context_alt;
    alt_key = make_key(alt.sid, alt.ssv, alt.ssid, txns[serial].addr[47:12]);
    if (translation_under(serial, alt, alt_key, addr, fault, used)) begin
      txns[serial].context_at_accept = alt;
      txns[serial].paged = alt.valid && !alt.bypass;
      txns[serial].key = alt_key;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string expected_text(int serial);
    xlat_t current;
    if (!txns[serial].paged) begin
      return "a fault or bypass address";
    end
    current = pt_current(txns[serial].key);
    if (current.fault || (channel_writes(txns[serial].channel) ? !current.write : !current.read)) begin
      return $sformatf("a fault (page read %0d write %0d fault %0d)", current.read, current.write, current.fault);
    end
    return $sformatf("page %07h", current.ppn);
  endfunction

  // Tracker model: original ID n owns remapped IDs n and n + 64 and alternates between them
  function automatic void tracker_issue(int serial, int port, int rid);
    logic [5:0] orig;
    bit writes;
    int expected;
    orig = txns[serial].id;
    writes = channel_writes(txns[serial].channel);
    if (orig_rid[port][orig] >= 0) begin
      if (orig_rid[port][orig] != rid) begin
        fail($sformatf("port %0d original ID %0d leaves with remapped ID %0d, but it is mapped to %0d",
                       port, orig, rid, orig_rid[port][orig]));
      end
    end else begin
      // A retirement sampled at edge f frees the mapping at f + 2, so a load at or before then still sees it
      if (orig_last_rid[port][orig] >= 0 && (rid_freed[port][orig_last_rid[port][orig]] >= load_edge_now - 2 ||
          (orig_maybe_kept[port][orig] && rid == orig_last_rid[port][orig]))) begin
        expected = orig_last_rid[port][orig];
      end else if (orig_last_rid[port][orig] == int'(orig)) begin
        expected = int'(orig) + 64;
      end else begin
        expected = int'(orig);
      end
      if (rid != expected) begin
        fail($sformatf("port %0d original ID %0d takes remapped ID %0d at edge %0d, expected %0d (previous %0d, freed at edge %0d)",
                       port, orig, rid, load_edge_now, expected, orig_last_rid[port][orig],
                       orig_last_rid[port][orig] >= 0 ? rid_freed[port][orig_last_rid[port][orig]] : -1));
      end
      if (rid_live[port][rid]) begin
        fail($sformatf("port %0d original ID %0d takes remapped ID %0d, which is live for original ID %0d",
                       port, orig, rid, rid_orig[port][rid]));
      end
      rid_live[port][rid] = 1'b1;
      rid_orig[port][rid] = orig;
      orig_rid[port][orig] = rid;
      orig_last_rid[port][orig] = rid;
      orig_maybe_kept[port][orig] = 1'b0;
      rid_excl_edge[port][rid] = -NEVER;
      rid_clear_edge[port][rid] = -NEVER + 1;
    end

    // AR and AW of one ID in one cycle have no order, so an exclusive read beside a write may or may not keep the mapping
    if (!writes && txns[serial].lock) begin
      rid_excl_edge[port][rid] = load_edge_now;
    end else begin
      rid_clear_edge[port][rid] = load_edge_now;
    end
    if (writes) begin
      rid_writes[port][rid]++;
    end else begin
      rid_reads[port][rid]++;
    end
    rid_excl[port][rid] = rid_excl_edge[port][rid] > rid_clear_edge[port][rid];
    rid_excl_maybe[port][rid] = rid_excl_edge[port][rid] == rid_clear_edge[port][rid];
    if (!any_sync_sent && (rid_reads[port][rid] > MAX_COUNT || rid_writes[port][rid] > MAX_COUNT)) begin
      fail($sformatf("port %0d remapped ID %0d has more than %0d transactions of one direction in flight", port, rid, MAX_COUNT));
    end
    if (rid_reads[port][rid] > 2 * MAX_COUNT || rid_writes[port][rid] > 2 * MAX_COUNT) begin
      fail($sformatf("port %0d remapped ID %0d has more than %0d transactions of one direction in flight", port, rid, 2 * MAX_COUNT));
    end
  endfunction

  function automatic void tracker_retire(int port, int rid, bit writes);
    if (!rid_live[port][rid]) begin
      fail($sformatf("bench retires free remapped ID %0d on port %0d", rid, port));
      return;
    end
    if (writes) begin
      rid_writes[port][rid]--;
    end else begin
      rid_reads[port][rid]--;
    end
    if (verbose) begin
      $display("[%0d] retire port %0d rid %0d %s at edge %0d, counts %0d %0d", now, port, rid, writes ? "write" : "read", now + 1,
               rid_reads[port][rid], rid_writes[port][rid]);
    end
    if (rid_reads[port][rid] == 0 && rid_writes[port][rid] == 0 && !rid_excl[port][rid]) begin
      orig_maybe_kept[port][rid_orig[port][rid]] = rid_excl_maybe[port][rid];
      rid_excl_maybe[port][rid] = 1'b0;
      rid_live[port][rid] = 1'b0;
      rid_freed[port][rid] = now + 1;
      orig_rid[port][rid_orig[port][rid]] = -1;
    end
  endfunction

  function automatic void tracker_clear();
    for (int port = 0; port < PORTS; port++) begin
      for (int rid = 0; rid < POOL; rid++) begin
        rid_live[port][rid] = 1'b0;
        rid_orig[port][rid] = 6'h0;
        rid_reads[port][rid] = 0;
        rid_writes[port][rid] = 0;
        rid_excl[port][rid] = 1'b0;
        rid_freed[port][rid] = -NEVER;
        rid_excl_edge[port][rid] = -NEVER;
        rid_clear_edge[port][rid] = -NEVER + 1;
        rid_excl_maybe[port][rid] = 1'b0;
        rid_hold[port][rid] = 1'b0;
      end
      for (int orig = 0; orig < 64; orig++) begin
        orig_rid[port][orig] = -1;
        orig_last_rid[port][orig] = -1;
        orig_maybe_kept[port][orig] = 1'b0;
      end
    end
  endfunction

  // Outbound handshake on one channel at the coming edge
  function automatic void outbound(int channel);
    logic [15:0] tag;
    int index;
    int serial;
    int port;
    xlat_t used;
    tag = tag_of_sideband(m_sideband_s[channel]);
    index = -1;
    foreach (outstanding[channel][i]) begin
      if (index < 0 && txns[outstanding[channel][i]].tag == tag) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("channel %0d sends a request that matches no accepted request (tag %04h, address %010h)",
                     channel, tag, m_addr_s[channel]));
      return;
    end
    serial = outstanding[channel][index];
    port = channel_port(channel);

    // Check order: AW per port, AR per ID
    if (channel_writes(channel)) begin
      if (index != 0) begin
        fail($sformatf("channel %0d: write (ID %0d, accepted at edge %0d) overtakes the write accepted at edge %0d",
                       channel, txns[serial].id, txns[serial].accepted, txns[outstanding[channel][0]].accepted));
      end
    end else begin
      for (int i = 0; i < index; i++) begin
        if (txns[outstanding[channel][i]].id == txns[serial].id) begin
          fail($sformatf("channel %0d: read of ID %0d accepted at edge %0d overtakes one accepted at edge %0d",
                         channel, txns[serial].id, txns[serial].accepted, txns[outstanding[channel][i]].accepted));
          break;
        end
      end
    end

    // Check sideband and translation
    if (m_sideband_s[channel] != sideband_of(serial)) begin
      fail($sformatf("channel %0d: sideband %07h, expected %07h", channel, m_sideband_s[channel], sideband_of(serial)));
    end
    if (!translation_matches(serial, m_addr_s[channel], m_fault_s[channel], used)) begin
      fail($sformatf("channel %0d: request at %012h (context %0d, accepted at edge %0d) leaves as %010h fault %0d; expected %s",
                     channel, txns[serial].addr, txns[serial].ctx, txns[serial].accepted, m_addr_s[channel],
                     m_fault_s[channel], expected_text(serial)));
    end
    txns[serial].xlat = used;
    txns[serial].issued = now;
    txns[serial].rid = m_id_s[channel];
    txns[serial].out_addr = m_addr_s[channel];
    txns[serial].fault = m_fault_s[channel];
    outstanding[channel].delete(index);
    issued_count[channel]++;
    if (verbose) begin
      $display("[%0d] out ch%0d id %0d rid %0d addr %010h fault %0d lock %0d loaded %0d accepted %0d latency %0d%s", now, channel, txns[serial].id,
               m_id_s[channel], m_addr_s[channel], m_fault_s[channel], txns[serial].lock, shown_edge[channel] - 1, txns[serial].accepted, now - txns[serial].accepted,
               txns[serial].uncontended ? " uncontended" : "");
    end
    out_edges[channel].push_back(now);
    if (now - txns[serial].accepted < 16) begin
      latency_histogram[now - txns[serial].accepted]++;
    end else begin
      latency_histogram[15]++;
    end
    if (!txns[serial].loaded) begin
      load_edge_now = shown_edge[channel] - 1;
      tracker_issue(serial, port, m_id_s[channel]);
    end

    // Hand it to the slave
    txns[serial].due = now + resp_latency + rnd(resp_jitter + 1);
    if (channel_writes(channel)) begin
      write_pending[port].push_back(serial);
    end else begin
      read_pending[port].push_back(serial);
    end
  endfunction

  // The tracker counts a request from the edge that loads the outbound register
  function automatic void note_load(int channel);
    logic [15:0] tag;
    tag = tag_of_sideband(m_sideband_s[channel]);
    foreach (outstanding[channel][i]) begin
      if (txns[outstanding[channel][i]].tag == tag && !txns[outstanding[channel][i]].loaded) begin
        load_edge_now = now - 1;
        tracker_issue(outstanding[channel][i], channel_port(channel), m_id_s[channel]);
        txns[outstanding[channel][i]].loaded = 1'b1;
        return;
      end
    end
  endfunction

  function automatic void outbound_accept();
    for (int c = 0; c < CHANNELS; c++) begin
      logic [74:0] content;
      content = {m_addr_s[c], m_id_s[c], m_sideband_s[c], m_fault_s[c], 2'b00};
      if (m_valid_s[c]) begin
        if (shown_valid[c] && !shown_done[c] && content != shown_content[c] && core_reset_edges == 0) begin
          fail($sformatf("outbound channel %0d changes its request while valid is high and ready is low", c));
        end
        if (!shown_valid[c] || shown_done[c] || content != shown_content[c]) begin
          shown_edge[c] = now;
          shown_content[c] = content;
          shown_done[c] = 1'b0;
          note_load(c);
        end
      end
      shown_valid[c] = m_valid_s[c];
      if (m_valid_s[c] && pin_m_ready[c]) begin
        if (core_reset_edges >= 2) begin
          fail($sformatf("channel %0d sends a request while the core is in reset", c));
        end else begin
          load_edge_now = shown_edge[c] - 1;
          outbound(c);
        end
        shown_done[c] = 1'b1;
      end
    end
  endfunction

  // Slave model: outbound ready for the next edge
  function automatic void ready_drive();
    for (int c = 0; c < CHANNELS; c++) begin
      case (ready_mode[c])
        0: m_ready[c] = 1'b1;
        1: m_ready[c] = chance(ready_percent[c]);
        default: m_ready[c] = 1'b0;
      endcase
    end
  endfunction

  // Every uncontended hit completes its outbound handshake within 7 cycles of acceptance
  function automatic void deadline_step();
    while (deadline_queue.size() > 0 && txns[deadline_queue[0]].accepted + HIT_LATENCY <= now) begin
      int serial;
      int channel;
      bit quiet;
      serial = deadline_queue.pop_front();
      channel = txns[serial].channel;
      quiet = !txns[serial].dropped && pin_m_ready[channel] && now <= txns[serial].accepted + HIT_LATENCY;
      if (txns[serial].paged && last_fill_edge[page_bank(txns[serial].addr[47:12])] > txns[serial].accepted - FILL_QUIET) begin
        quiet = 1'b0;
      end
      if (now <= scan_busy_until) begin
        quiet = 1'b0;
      end
      if (quiet) begin
        uncontended_checked++;
        if (txns[serial].issued >= 0 && txns[serial].issued - txns[serial].accepted > uncontended_max) begin
          uncontended_max = txns[serial].issued - txns[serial].accepted;
        end
        if (txns[serial].issued < 0 || txns[serial].issued > txns[serial].accepted + HIT_LATENCY) begin
          fail($sformatf("channel %0d: uncontended hit (ID %0d, address %012h) accepted at edge %0d has not left after %0d cycles",
                         channel, txns[serial].id, txns[serial].addr, txns[serial].accepted, HIT_LATENCY));
        end
      end
    end
  endfunction

  // Response-ID ports: check the returned original IDs
  function automatic void response_check();
    int slot;
    slot = now % 8;
    for (int p = 0; p < PORTS; p++) begin
      if (expect_r[p][slot].care) begin
        if (r_ovalid_s[p] != expect_r[p][slot].valid) begin
          fail($sformatf("port %0d: r_ovalid is %0d, expected %0d two cycles after the R beat input", p, r_ovalid_s[p], expect_r[p][slot].valid));
        end else if (r_ovalid_s[p] && r_oid_s[p] != expect_r[p][slot].oid) begin
          fail($sformatf("port %0d: r_oid is %0d, expected original ID %0d", p, r_oid_s[p], expect_r[p][slot].oid));
        end
      end
      if (expect_b[p][slot].care) begin
        if (b_ovalid_s[p] != expect_b[p][slot].valid) begin
          fail($sformatf("port %0d: b_ovalid is %0d, expected %0d two cycles after the B input", p, b_ovalid_s[p], expect_b[p][slot].valid));
        end else if (b_ovalid_s[p] && b_oid_s[p] != expect_b[p][slot].oid) begin
          fail($sformatf("port %0d: b_oid is %0d, expected original ID %0d", p, b_oid_s[p], expect_b[p][slot].oid));
        end
      end
    end
  endfunction

  // Oldest due transaction at the head of its remapped ID
  function automatic int pick_response(int port, bit writes);
    int count;
    count = writes ? write_pending[port].size() : read_pending[port].size();
    if (count == 0) begin
      return -1;
    end
    pick_stamp++;
    for (int i = 0; i < count; i++) begin
      int serial;
      int rid;
      serial = writes ? write_pending[port][i] : read_pending[port][i];
      rid = txns[serial].rid;
      if (pick_seen[rid] != pick_stamp) begin
        pick_seen[rid] = pick_stamp;
        if (txns[serial].due <= now + 1 && !rid_hold[port][rid]) begin
          return serial;
        end
      end
    end
    return -1;
  endfunction

  function automatic void remove_pending(int port, bit writes, int serial);
    if (writes) begin
      foreach (write_pending[port][i]) begin
        if (write_pending[port][i] == serial) begin
          write_pending[port].delete(i);
          return;
        end
      end
    end else begin
      foreach (read_pending[port][i]) begin
        if (read_pending[port][i] == serial) begin
          read_pending[port].delete(i);
          return;
        end
      end
    end
  endfunction

  // Slave model: drive R beats and B responses for the coming edge
  function automatic void response_drive();
    int slot;
    slot = (now + 4) % 8;
    for (int p = 0; p < PORTS; p++) begin
      expect_t r_expect;
      expect_t b_expect;
      r_expect = '{1'b0, 1'b1, 6'h0};
      b_expect = '{1'b0, 1'b1, 6'h0};
      r_valid[p] = 1'b0;
      r_last[p] = 1'b0;
      b_valid[p] = 1'b0;
      if (!rst_n || core_reset_at_edge) begin
        if (junk_in_reset) begin
          r_valid[p] = 1'(rnd(2));
          r_last[p] = 1'(rnd(2));
          r_id[p] = 7'(rnd(POOL));
          b_valid[p] = 1'(rnd(2));
          b_id[p] = 7'(rnd(POOL));
        end
      end else begin
        // Drive R: injected retirement, else the next beat
        if (beat_serial[p] < 0 && inject_queue[p].size() > 0 && !inject_queue[p][0].is_b) begin
          inject_t item;
          item = inject_queue[p].pop_front();
          r_valid[p] = 1'b1;
          r_last[p] = item.last;
          r_id[p] = item.rid;
          r_expect = '{1'b1, !rid_live[p][item.rid], 6'h0};
        end else begin
          if (beat_serial[p] < 0 && !resp_hold[p] && resp_budget[p] != 0) begin
            beat_serial[p] = pick_response(p, 1'b0);
            if (beat_serial[p] >= 0) begin
              beats_left[p] = int'(txns[beat_serial[p]].len) + 1;
            end
          end
          if (beat_serial[p] >= 0 && !(resp_gap_percent > 0 && chance(resp_gap_percent))) begin
            int serial;
            serial = beat_serial[p];
            r_valid[p] = 1'b1;
            r_id[p] = txns[serial].rid;
            r_last[p] = beats_left[p] == 1;
            r_expect = '{1'b1, 1'b1, txns[serial].id};
            beats_left[p]--;
            if (beats_left[p] == 0) begin
              if (resp_budget[p] > 0) begin
                resp_budget[p]--;
              end
              txns[serial].retired = now + 1;
              remove_pending(p, 1'b0, serial);
              tracker_retire(p, txns[serial].rid, 1'b0);
              beat_serial[p] = -1;
            end
          end
        end

        // Drive B: injected retirement, else the next response
        if (inject_queue[p].size() > 0 && inject_queue[p][0].is_b) begin
          inject_t item;
          item = inject_queue[p].pop_front();
          b_valid[p] = 1'b1;
          b_id[p] = item.rid;
          b_expect = '{1'b1, !rid_live[p][item.rid], 6'h0};
        end else if (!resp_hold[p] && resp_budget[p] != 0 && !(resp_gap_percent > 0 && chance(resp_gap_percent))) begin
          int serial;
          serial = pick_response(p, 1'b1);
          if (serial >= 0) begin
            b_valid[p] = 1'b1;
            b_id[p] = txns[serial].rid;
            b_expect = '{1'b1, 1'b1, txns[serial].id};
            if (resp_budget[p] > 0) begin
              resp_budget[p]--;
            end
            txns[serial].retired = now + 1;
            remove_pending(p, 1'b1, serial);
            tracker_retire(p, txns[serial].rid, 1'b1);
          end
        end
      end
      expect_r[p][slot] = r_expect;
      expect_b[p][slot] = b_expect;
    end
  endfunction

  // Link messages
  function automatic logic [127:0] message_fill(int entry, xlat_t xlat);
    return {4'd4, 6'(entry), xlat.ppn, xlat.read, xlat.write, xlat.fault, 87'h0};
  endfunction

  function automatic logic [127:0] message_inval(int scope, logic [15:0] sid, logic [19:0] ssid, bit ssv, logic [35:0] vpn);
    return {4'd5, 2'(scope), sid, ssid, ssv, vpn, 49'h0};
  endfunction

  function automatic logic [127:0] message_sync(int tag);
    return {4'd6, 8'(tag), 116'h0};
  endfunction

  function automatic logic [127:0] message_reset_ack();
    return {4'd7, 124'h0};
  endfunction

  function automatic bit stream_configured(logic [15:0] sid, bit ssv, logic [19:0] ssid);
    return stream_seen.exists($sformatf("%04h%0d%05h", sid, ssv, ssv ? ssid : 20'h0));
  endfunction

  // SMMU model: a sync completion may leave only when every old transaction has retired
  function automatic void sync_completed(int tag);
    int sent;
    if (sync_pending.size() == 0) begin
      fail($sformatf("sync completion (tag %0d) with no sync outstanding", tag));
      return;
    end
    if (sync_pending[0] != tag) begin
      fail($sformatf("sync completion with tag %0d, expected %0d", tag, sync_pending[0]));
    end
    tag = sync_pending.pop_front();
    sync_done_edge[tag] = now;
    sent = sync_sent_edge[tag];
    foreach (versions[i]) begin
      if (versions[i].sync_tag == tag) begin
        versions[i].retired = now;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int direction = 0; direction < 2; direction++) begin
        int count;
        count = direction ? write_pending[p].size() : read_pending[p].size();
        for (int i = 0; i < count; i++) begin
          int serial;
          serial = direction ? write_pending[p][i] : read_pending[p][i];
          if (txns[serial].issued < sent) begin
            fail($sformatf("sync completion (tag %0d, sync sent at edge %0d) while a transaction issued at edge %0d on channel %0d is in flight",
                           tag, sent, txns[serial].issued, txns[serial].channel));
          end else if (txns[serial].paged && txns[serial].xlat != pt_current(txns[serial].key)) begin
            foreach (versions[v]) begin
              if (versions[v].key == txns[serial].key && versions[v].sync_tag == tag && versions[v].xlat == txns[serial].xlat) begin
                fail($sformatf("sync completion (tag %0d, sent at edge %0d) while a transaction translated under a mapping replaced at edge %0d is in flight (channel %0d, page %09h, accepted at edge %0d, issued at edge %0d)",
                               tag, sent, versions[v].replaced, txns[serial].channel, txns[serial].addr[47:12], txns[serial].accepted, txns[serial].issued));
                break;
              end
            end
          end
        end
      end
    end
  endfunction

  function automatic void smmu_message(logic [127:0] message);
    case (message[127:124])
      4'd1: begin
        int entry;
        page_key_t key;
        logic [15:0] sid;
        logic [19:0] ssid;
        bit ssv;
        entry = int'(message[123:118]);
        sid = message[117:102];
        ssid = message[101:82];
        ssv = message[81];
        key = make_key(sid, ssv, ssid, message[80:45]);
        if (entry >= miss_depth) begin
          fail($sformatf("translation request names entry %0d, beyond MISS_DEPTH %0d", entry, miss_depth));
        end
        if (walk_busy[entry]) begin
          fail($sformatf("second translation request on entry %0d before its fill", entry));
        end
        if (!stream_configured(sid, ssv, ssid)) begin
          fail($sformatf("translation request for stream %04h substream %05h (%0d), which no context holds", sid, ssid, ssv));
        end
        for (int other = 0; other < 64; other++) begin
          if (walk_busy[other] && !walk_stale[other] && walk_key[other] == key && other != entry) begin
            fail($sformatf("entries %0d and %0d both wait for page %09h", other, entry, key[35:0]));
          end
        end
        walk_busy[entry] = 1'b1;
        walks_busy++;
        walk_stale[entry] = 1'b0;
        walk_key[entry] = key;
        walk_xlat[entry] = pt_current(key);
        walk_recv[entry] = now;
        walk_due[entry] = now + smmu_rtt + rnd(smmu_jitter + 1);
        treq_count++;
        treq_edges.push_back(now);
        if (treq_per_page.exists(key_text(key))) begin
          treq_per_page[key_text(key)]++;
        end else begin
          treq_per_page[key_text(key)] = 1;
        end
      end
      4'd2: sync_completed(int'(message[123:116]));
      default: fail($sformatf("unexpected message type %0d from the unit", message[127:124]));
    endcase
  endfunction

  function automatic void smmu_receive(logic [255:0] flit);
    logic [3:0] type0;
    logic [3:0] type1;
    int class0;
    type0 = flit[127:124];
    type1 = flit[255:252];
    case (type0)
      4'd1: class0 = 0;
      4'd2, 4'd3: class0 = 1;
      default: begin
        fail($sformatf("flit with message type %0d in slot 0", type0));
        return;
      end
    endcase
    if (type1 != 4'd0 && !((type1 == 4'd1 && class0 == 0) || (type1 == 4'd2 && class0 == 1 && type0 == 4'd2))) begin
      fail($sformatf("flit mixes message types %0d and %0d", type0, type1));
    end

    // Link reset: needs no credit
    if (type0 == 4'd3) begin
      if (!expect_link_reset) begin
        fail("link reset message without a core reset");
      end
      expect_link_reset = 1'b0;
      link_resets_seen++;
      link_state = 1;
      ack_due = now + ack_delay;
      smmu_used[0] = 0;
      smmu_used[1] = 0;
      for (int entry = 0; entry < 64; entry++) begin
        if (walk_busy[entry] && walk_stale[entry] && deliver_stale_fills) begin
          xlat_t stale;
          stale = walk_xlat[entry];
          stale.ppn = stale.ppn ^ 28'h5a5_a5a5;
          smmu_tx_queue[0].push_back(message_fill(entry, stale));
          stale_fills_sent++;
        end
        walk_busy[entry] = 1'b0;
        walk_stale[entry] = 1'b0;
      end
      walks_busy = 0;
      return;
    end
    flits_since_reset[class0]++;
    if (link_state != 2) begin
      fail($sformatf("message type %0d before the link reset exchange has finished", type0));
      return;
    end
    smmu_used[class0]++;
    if (smmu_used[class0] > SMMU_QUEUE) begin
      fail($sformatf("class %0d flit sent without a credit", class0));
      smmu_used[class0] = SMMU_QUEUE;
    end
    smmu_message(flit[127:0]);
    if (type1 != 4'd0) begin
      smmu_message(flit[255:128]);
    end
  endfunction

  // Bench view of the cache after a fill
  function automatic void note_fill(page_key_t key, xlat_t xlat, int received);
    logic [35:0] vpn;
    vpn = key[35:0];
    if (!xlat.fault) begin
      last_fill_edge[page_bank(vpn)] = now;
    end
    if (xlat.fault || received <= last_inval_edge) begin
      return;
    end
    for (int n = 0; n < 16; n++) begin
      if (ctx_cfg[n].valid && !ctx_cfg[n].bypass && make_key(ctx_cfg[n].sid, ctx_cfg[n].ssv, ctx_cfg[n].ssid, vpn) == key) begin
        longint id;
        id = cache_id(4'(n), vpn);
        if (!page_filled.exists(id)) begin
          page_filled[id] = 1'b1;
          if (set_pages.exists(page_set_id(vpn))) begin
            set_pages[page_set_id(vpn)]++;
          end else begin
            set_pages[page_set_id(vpn)] = 1;
          end
          cached_since[id] = now;
        end
      end
    end
  endfunction

  function automatic void smmu_take();
    // Take credits returned by the unit
    for (int k = 0; k < 2; k++) begin
      if (lrx_credit_s[k] && !core_reset_at_edge) begin
        smmu_inflight[k]--;
        if (smmu_inflight[k] < 0) begin
          fail($sformatf("lrx_credit[%0d] returns a credit for no flit", k));
          smmu_inflight[k] = 0;
        end
      end
    end

    // Receive a flit from the unit
    if (ltx_valid_s && !core_reset_at_edge) begin
      smmu_receive(ltx_flit_s);
    end
  endfunction

  function automatic void smmu_drive();
    // Return credits to the unit, on the old count until the link reset arrives
    ltx_credit = 2'b00;
    for (int k = 0; k < 2; k++) begin
      if ((link_state == 0 || link_state == 2) && smmu_used[k] > 0 && !credit_hold[k] && chance(credit_percent)) begin
        ltx_credit[k] = 1'b1;
        smmu_used[k]--;
      end
    end
    ltx_credit = ltx_credit | stray_credit;
    stray_credit = 2'b00;

    // Send nothing but junk while the core is in reset
    lrx_valid = 1'b0;
    if (!rst_n || core_reset_at_edge) begin
      if (junk_link_in_reset && chance(50)) begin
        lrx_valid = 1'b1;
        lrx_flit = {128'h0, message_fill(rnd(32), '{28'(rnd(1 << 20)), 1'b1, 1'b1, 1'b0})};
      end
      return;
    end

    // Queue fills that are due
    if (link_state == 2 && !hold_all_fills && walks_busy > 0) begin
      for (int entry = 0; entry < 64; entry++) begin
        if (walk_busy[entry] && walk_due[entry] <= now && (page_hold.size() == 0 || !page_hold.exists(key_text(walk_key[entry])))) begin
          smmu_tx_queue[0].push_back(message_fill(entry, walk_xlat[entry]));
          note_fill(walk_key[entry], walk_xlat[entry], walk_recv[entry]);
          fills_sent++;
          walk_busy[entry] = 1'b0;
          walks_busy--;
        end
      end
    end

    // Acknowledge the link reset after any stale fills
    if (link_state == 1 && now >= ack_due && smmu_tx_queue[0].size() == 0) begin
      smmu_tx_queue[1].push_front(message_reset_ack());
      link_state = 3;
    end

    // Send one flit, class 1 first
    begin
      int k;
      k = -1;
      if (smmu_tx_queue[1].size() > 0 && smmu_inflight[1] < UNIT_QUEUE) begin
        k = 1;
      end else if (smmu_tx_queue[0].size() > 0 && smmu_inflight[0] < UNIT_QUEUE) begin
        k = 0;
      end
      if (k >= 0) begin
        logic [127:0] slot0;
        logic [127:0] slot1;
        slot0 = smmu_tx_queue[k].pop_front();
        slot1 = 128'h0;
        if (slot0[127:124] != 4'd7 && smmu_tx_queue[k].size() > 0 && chance(pack_percent)) begin
          slot1 = smmu_tx_queue[k].pop_front();
        end
        lrx_valid = 1'b1;
        lrx_flit = {slot1, slot0};
        note_flit(slot0);
        note_flit(slot1);
        if (link_state == 2 || slot0[127:124] == 4'd7) begin
          smmu_inflight[k]++;
        end
        if (slot0[127:124] == 4'd7) begin
          link_state = 2;
        end
      end
    end
  endfunction

  // Note the edge at which a sync or fill is driven on the link pins
  function automatic void note_flit(logic [127:0] slot);
    if (slot[127:124] == 4'd6) begin
      sync_flit_edge[int'(slot[123:116])] = now;
    end
    if (slot[127:124] == 4'd4) begin
      fill_flit_edge = now;
    end
  endfunction

  // SMMU requests made by the tests
  function automatic void smmu_invalidate(int scope, logic [15:0] sid, logic [19:0] ssid, bit ssv, logic [35:0] vpn);
    smmu_tx_queue[1].push_back(message_inval(scope, sid, ssid, ssv, vpn));
    last_inval_edge = now;
    forget_cache();
    scan_busy_until = (scan_busy_until > now ? scan_busy_until : now) + (scope == 2 ? 200 : 1500);
  endfunction

  function automatic int smmu_sync();
    int tag;
    tag = sync_next_tag;
    sync_next_tag = (sync_next_tag + 1) % 256;
    smmu_tx_queue[1].push_back(message_sync(tag));
    sync_pending.push_back(tag);
    sync_sent_edge[tag] = now;
    sync_done_edge[tag] = -1;
    sync_flit_edge[tag] = -1;
    any_sync_sent = 1'b1;
    foreach (versions[i]) begin
      if (versions[i].replaced <= now && versions[i].sync_tag < 0) begin
        versions[i].sync_tag = tag;
      end
    end
    return tag;
  endfunction

  function automatic void hold_page(page_key_t key);
    page_hold[key_text(key)] = 1'b1;
  endfunction

  function automatic void release_page(page_key_t key);
    if (page_hold.exists(key_text(key))) begin
      page_hold.delete(key_text(key));
    end
  endfunction

  function automatic int treqs_of(page_key_t key);
    if (treq_per_page.exists(key_text(key))) begin
      return treq_per_page[key_text(key)];
    end
    return 0;
  endfunction

  // Everything behind the core reset is lost
  function automatic void model_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (outstanding[c][i]) begin
        txns[outstanding[c][i]].dropped = 1'b1;
      end
      outstanding[c].delete();
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (read_pending[p][i]) begin
        txns[read_pending[p][i]].dropped = 1'b1;
      end
      foreach (write_pending[p][i]) begin
        txns[write_pending[p][i]].dropped = 1'b1;
      end
      read_pending[p].delete();
      write_pending[p].delete();
      inject_queue[p].delete();
      beat_serial[p] = -1;
      beats_left[p] = 0;
      for (int slot = 0; slot < 8; slot++) begin
        expect_r[p][slot] = '{1'b0, 1'b0, 6'h0};
        expect_b[p][slot] = '{1'b0, 1'b0, 6'h0};
      end
    end
    foreach (deadline_queue[i]) begin
      txns[deadline_queue[i]].dropped = 1'b1;
    end
    deadline_queue.delete();
    tracker_clear();
    for (int entry = 0; entry < 64; entry++) begin
      walk_stale[entry] = walk_busy[entry];
    end
    smmu_tx_queue[0].delete();
    smmu_tx_queue[1].delete();
    smmu_inflight[0] = 0;
    smmu_inflight[1] = 0;
    flits_since_reset[0] = 0;
    flits_since_reset[1] = 0;
    link_state = 0;
    expect_link_reset = 1'b1;
    sync_pending.delete();
    for (int n = 0; n < 16; n++) begin
      ctx_cfg[n] = '{1'b0, 1'b0, 1'b0, 16'h0, 20'h0};
    end
    forget_cache();
    scan_busy_until = NEVER;
  endfunction

  // Outputs, sampled in the middle of the cycle
  function automatic void sample_outputs();
    for (int c = 0; c < CHANNELS; c++) begin
      s_ready_s[c] = s_ready[c];
      m_valid_s[c] = m_valid[c];
      m_addr_s[c] = m_addr[c];
      m_id_s[c] = m_id[c];
      m_sideband_s[c] = {m_len[c], m_size[c], m_burst[c], m_lock[c], m_cache[c], m_prot[c], m_qos[c]};
      m_fault_s[c] = m_fault[c];
    end
    for (int p = 0; p < PORTS; p++) begin
      r_ovalid_s[p] = r_ovalid[p];
      r_oid_s[p] = r_oid[p];
      b_ovalid_s[p] = b_ovalid[p];
      b_oid_s[p] = b_oid[p];
    end
    ltx_flit_s = ltx_flit;
    ltx_valid_s = ltx_valid;
    lrx_credit_s = lrx_credit;
  endfunction



  // No port is live while the core is in reset
  function automatic void check_reset_outputs();
    for (int c = 0; c < CHANNELS; c++) begin
      if (s_ready_s[c]) begin
        fail($sformatf("channel %0d ready is high while the core is in reset", c));
      end
      if (m_valid_s[c]) begin
        fail($sformatf("outbound channel %0d valid is high while the core is in reset", c));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (r_ovalid_s[p] || b_ovalid_s[p]) begin
        fail($sformatf("response-ID port %0d is valid while the core is in reset", p));
      end
    end
    if (ltx_valid_s) begin
      fail("ltx_valid is high while the core is in reset");
    end
    if (lrx_credit_s != 2'b00) begin
      fail("lrx_credit returns credit while the core is in reset");
    end
  endfunction

  // One core cycle of every model at a rising edge: outputs are sampled before the edge updates them
  function automatic void main_step();
    now++;
    core_reset_at_edge = !rst_n;
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    sample_outputs();

    // Handshakes at this edge
    outbound_accept();
    ingress_accept();
    smmu_take();
    if (core_reset_edges == 1) begin
      model_reset();
    end
    if (!core_reset_at_edge && core_reset_previous) begin
      core_release_edge = now;
      scan_busy_until = now + 1500;
    end
    core_reset_previous = core_reset_at_edge;
    if (core_reset_edges >= 3) begin
      check_reset_outputs();
    end
    deadline_step();
    response_check();

    // Inputs for the next edge
    ready_drive();
    response_drive();
    smmu_drive();
    ingress_drive();
  endfunction

  always @(posedge clk) begin
    if (!finished) begin
      main_step();
      for (int c = 0; c < CHANNELS; c++) begin
        pin_s_valid[c] <= s_valid[c];
        pin_s_addr[c] <= s_addr[c];
        pin_s_id[c] <= s_id[c];
        pin_s_user[c] <= s_user[c];
        pin_s_len[c] <= s_len[c];
        pin_s_size[c] <= s_size[c];
        pin_s_burst[c] <= s_burst[c];
        pin_s_lock[c] <= s_lock[c];
        pin_s_cache[c] <= s_cache[c];
        pin_s_prot[c] <= s_prot[c];
        pin_s_qos[c] <= s_qos[c];
        pin_m_ready[c] <= m_ready[c];
      end
      for (int p = 0; p < PORTS; p++) begin
        pin_r_valid[p] <= r_valid[p];
        pin_r_last[p] <= r_last[p];
        pin_r_id[p] <= r_id[p];
        pin_b_valid[p] <= b_valid[p];
        pin_b_id[p] <= b_id[p];
      end
      pin_ltx_credit <= ltx_credit;
      pin_lrx_flit <= lrx_flit;
      pin_lrx_valid <= lrx_valid;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_at_edge = !cfg_rst_n;
  end

  // Register-port master on cfg_clk
  function automatic void cfg_step();
    logic ack;
    logic err;
    logic [31:0] rdata;
    ack = cfg_ack;
    err = cfg_err;
    rdata = cfg_rdata;
    cfg_edges++;
    if (!rst_n) begin
      cfg_core_reset_edges++;
    end else begin
      cfg_core_reset_edges = 0;
    end

    // No acknowledge while the front end is in reset
    if (cfg_reset_at_edge) begin
      if (ack && cfg_edges > 3) begin
        fail("cfg_ack is high while cfg_rst_n is asserted");
      end
      if (cfg_state == 1) begin
        cfg_res_aborted = 1'b1;
        cfg_res_err = 1'b0;
        cfg_res_rdata = 32'h0;
        cfg_cmd_done = 1'b1;
      end
      cfg_state = 0;
      cfg_req = 1'b0;
      cfg_ack_previous = 1'b0;
      return;
    end

    // Protocol checks
    if (ack && cfg_ack_previous) begin
      fail("cfg_ack is high for more than one cycle");
    end
    cfg_ack_previous = ack;
    if (ack && cfg_state != 1) begin
      fail("cfg_ack without a request");
    end
    if (ack && !err && cfg_core_reset_edges > 3) begin
      fail("register port completes an access while the core is in reset");
    end

    case (cfg_state)
      0: begin
        cfg_req = 1'b0;
        if (cfg_gap_left > 0) begin
          cfg_gap_left--;
        end else if (cfg_cmd_valid && !cfg_cmd_done) begin
          cfg_req = 1'b1;
          cfg_we = cfg_cmd_we;
          cfg_addr = cfg_cmd_addr;
          cfg_wdata = cfg_cmd_wdata;
          cfg_state = 1;
          cfg_wait = 0;
        end
      end
      default: begin
        if (ack) begin
          if ((cfg_we || err) && rdata != 32'h0) begin
            fail($sformatf("cfg_rdata is %08h after a write or an error", rdata));
          end
          cfg_res_err = err;
          cfg_res_rdata = rdata;
          cfg_res_aborted = 1'b0;
          cfg_transfer_cycles = cfg_wait + 1;
          cfg_cmd_done = 1'b1;
          cfg_req = 1'b0;
          cfg_state = 0;
          cfg_gap_left = cfg_gap - 1;
        end else begin
          if (rst_n && cfg_core_reset_edges == 0) begin
            cfg_wait++;
          end
          if (cfg_wait > 300) begin
            fail($sformatf("register port does not acknowledge the access to %04h", cfg_addr));
            cfg_res_aborted = 1'b1;
            cfg_cmd_done = 1'b1;
            cfg_req = 1'b0;
            cfg_state = 0;
          end
        end
      end
    endcase
  endfunction

  always @(negedge cfg_clk) begin
    if (!finished) begin
      cfg_step();
    end
  end

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit aborted);
    cfg_cmd_we = we;
    cfg_cmd_addr = addr;
    cfg_cmd_wdata = wdata;
    cfg_cmd_done = 1'b0;
    cfg_cmd_valid = 1'b1;
    while (!cfg_cmd_done) begin
      @(posedge cfg_clk);
    end
    cfg_cmd_valid = 1'b0;
    rdata = cfg_res_rdata;
    err = cfg_res_err;
    aborted = cfg_res_aborted;
  endtask

  function automatic bit is_context_field(logic [15:0] addr);
    return addr >= 16'h0100 && addr < 16'h0200 && addr[1:0] == 2'b00 && addr[3:2] != 2'b11;
  endfunction

  // Context entry after a write of one field
  function automatic context_t context_with_field(context_t setting, logic [15:0] addr, logic [31:0] data);
    case (addr[3:2])
      2'd0: setting.sid = data[15:0];
      2'd1: begin
        setting.ssid = data[19:0];
        setting.ssv = data[31];
      end
      2'd2: begin
        setting.valid = data[0];
        setting.bypass = data[1];
      end
      default: ;
    endcase
    return setting;
  endfunction

  // Bench view of a context-table write that the unit accepted
  function automatic void note_context_write(logic [15:0] addr, logic [31:0] data);
    int n;
    n = int'(addr[7:4]);
    case (addr[3:2])
      2'd0: ctx_cfg[n].sid = data[15:0];
      2'd1: begin
        ctx_cfg[n].ssid = data[19:0];
        ctx_cfg[n].ssv = data[31];
      end
      2'd2: begin
        ctx_cfg[n].valid = data[0];
        ctx_cfg[n].bypass = data[1];
      end
      default: ;
    endcase
    stream_seen[$sformatf("%04h%0d%05h", ctx_cfg[n].sid, ctx_cfg[n].ssv, ctx_cfg[n].ssv ? ctx_cfg[n].ssid : 20'h0)] = 1'b1;
  endfunction

  task automatic cfg_write(logic [15:0] addr, logic [31:0] data, bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    bit local_inval;
    local_inval = is_context_field(addr);
    if (is_context_field(addr)) begin
      ctx_pending[addr[7:4]] = context_with_field(ctx_cfg[addr[7:4]], addr, data);
      ctx_write_pending[addr[7:4]] = 1'b1;
    end
    if (local_inval) begin
      ctx_write_busy = 1'b1;
      forget_cache();
      last_inval_edge = now;
    end
    cfg_access(1'b1, addr, data, rdata, err, aborted);
    if (aborted) begin
      fail($sformatf("register write to %04h was aborted", addr));
    end else if (err != expect_err) begin
      fail($sformatf("register write to %04h ends with cfg_err %0d, expected %0d", addr, err, expect_err));
    end
    if (!aborted && !err && is_context_field(addr)) begin
      note_context_write(addr, data);
    end
    if (is_context_field(addr)) begin
      ctx_write_pending[addr[7:4]] = 1'b0;
    end
    if (local_inval) begin
      ctx_write_busy = 1'b0;
      last_inval_edge = now;
      scan_busy_until = (scan_busy_until > now ? scan_busy_until : now) + 1500;
    end
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    bit aborted;
    cfg_access(1'b0, addr, 32'h0, data, err, aborted);
    if (aborted) begin
      fail($sformatf("register read of %04h was aborted", addr));
    end else if (err != expect_err) begin
      fail($sformatf("register read of %04h ends with cfg_err %0d, expected %0d", addr, err, expect_err));
    end
  endtask

  task automatic cfg_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
    end
  endtask

  task automatic program_context(int n, logic [15:0] sid, bit ssv, logic [19:0] ssid, bit valid, bit bypass);
    cfg_write(16'h0100 + 16'(16 * n), {16'h0, sid});
    cfg_write(16'h0104 + 16'(16 * n), {ssv, 11'h0, ssid});
    cfg_write(16'h0108 + 16'(16 * n), {30'h0, bypass, valid});
  endtask

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_issued(int serial, int limit, string what);
    int waited;
    waited = 0;
    while (txns[serial].issued < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (txns[serial].issued < 0) begin
      fail($sformatf("%s: the request has not left after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_treq(page_key_t key, int count, int limit, string what);
    int waited;
    waited = 0;
    while (treqs_of(key) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (treqs_of(key) < count) begin
      fail($sformatf("%s: no translation request for page %09h after %0d cycles", what, key[35:0], limit));
    end
  endtask

  task automatic wait_sync(int tag, int limit, string what);
    int waited;
    waited = 0;
    while (sync_done_edge[tag] < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sync_done_edge[tag] < 0) begin
      fail($sformatf("%s: sync %0d has not completed after %0d cycles", what, tag, limit));
    end
  endtask

  function automatic bit all_done();
    for (int c = 0; c < CHANNELS; c++) begin
      if (send_queue[c].size() > 0 || presented[c] >= 0 || outstanding[c].size() > 0) begin
        return 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (read_pending[p].size() > 0 || write_pending[p].size() > 0 || beat_serial[p] >= 0 || inject_queue[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every accepted request leaves exactly once and every transaction retires
  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      string text;
      text = "";
      for (int c = 0; c < CHANNELS; c++) begin
        text = {text, $sformatf(" ch%0d: %0d unsent, %0d inside", c, send_queue[c].size() + (presented[c] >= 0 ? 1 : 0), outstanding[c].size())};
      end
      for (int p = 0; p < PORTS; p++) begin
        text = {text, $sformatf(" port%0d: %0d reads and %0d writes unretired", p, read_pending[p].size(), write_pending[p].size())};
      end
      fail($sformatf("traffic does not drain within %0d cycles:%s", limit, text));
    end
    wait_cycles(4);
  endtask

  function automatic void drop_unsent();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (send_queue[c][i]) begin
        txns[send_queue[c][i]].dropped = 1'b1;
      end
      send_queue[c].delete();
      gap_left[c] = -1;
    end
  endfunction

  // Core reset and cfg reset, asserted at a random point within the cycle
  task automatic pulse_resets(bit core, bit config_side, real length_ns);
    #(clk_period * 0.05 * real'(1 + rnd(17)));
    if (core) begin
      rst_n = 1'b0;
    end
    if (config_side) begin
      cfg_rst_n = 1'b0;
    end
    #(length_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (waited < limit && !(link_state == 2 && core_reset_edges == 0 && now > core_release_edge + 2 &&
           (s_ready_s[0] || presented[0] >= 0) && (s_ready_s[1] || presented[1] >= 0) &&
           (s_ready_s[2] || presented[2] >= 0) && (s_ready_s[3] || presented[3] >= 0))) begin
      @(posedge clk);
      waited++;
      if (verbose && waited % 500 == 0) begin
        $display("[%0d] waiting for the unit: link state %0d, ready %0d%0d%0d%0d", now, link_state, s_ready_s[0], s_ready_s[1], s_ready_s[2], s_ready_s[3]);
      end
    end
    if (waited >= limit) begin
      fail($sformatf("the unit is not ready %0d cycles after reset (link state %0d)", limit, link_state));
    end
  endtask

  task automatic read_info();
    logic [31:0] info;
    cfg_read(16'h0000, info);
    if (info[31:16] != 16'h5442 || info[15:8] != 8'd16 || info[7:0] < 8'd16 || info[7:0] > 8'd48) begin
      fail($sformatf("INFO reads %08h", info));
    end else begin
      miss_depth = int'(info[7:0]);
    end
  endtask

  task automatic setup_contexts();
    program_context(1, 16'h0101, 1'b0, 20'h0, 1'b1, 1'b0);
    program_context(2, 16'h0202, 1'b1, 20'h12345, 1'b1, 1'b0);
    program_context(3, 16'h0303, 1'b0, 20'h0, 1'b1, 1'b0);
    program_context(4, 16'h0404, 1'b0, 20'h0, 1'b1, 1'b1);
    cfg_write(16'h0150, 32'h0000_0505);
    program_context(6, 16'h0606, 1'b1, 20'h00777, 1'b1, 1'b0);
    wait_engine_idle("setup");
  endtask

  // Wait until every local invalidation of the context writes has ended
  // Each write queues one, so HOLD of every context and then STATUS bit 4
  // must read 0 before the cache is quiet.
  task automatic wait_engine_idle(string what);
    logic [31:0] data;
    for (int n = 0; n < 16; n++) begin
      wait_hold_clear(n, 400, what);
    end
    data = 32'h10;
    for (int poll = 0; poll < 400 && data[4]; poll++) begin
      cfg_read(16'h0004, data);
    end
    if (data[4]) begin
      fail($sformatf("%s: STATUS shows an invalidation in progress after every HOLD has cleared", what));
    end
    scan_busy_until = now;
  endtask

  task automatic start_run(bit contexts = 1'b1);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(clk_period * 3.3);
    cfg_rst_n = 1'b1;
    wait_ready();
    read_info();
    if (contexts) begin
      setup_contexts();
    end
    $display("[%0d] unit ready, MISS_DEPTH %0d", now, miss_depth);
  endtask

  function automatic page_key_t key_of(int ctx, logic [35:0] vpn);
    return make_key(ctx_cfg[ctx].sid, ctx_cfg[ctx].ssv, ctx_cfg[ctx].ssid, vpn);
  endfunction

  // Touch pages so that they are cached
  task automatic warm(int ctx, logic [35:0] vpns [$], int channel = 0);
    foreach (vpns[i]) begin
      void'(send(channel, page_addr(vpns[i], 0), 6'd60, 4'(ctx)));
    end
    drain();
  endtask

  task automatic finish_run();
    if (sync_pending.size() > 0) begin
      fail($sformatf("%0d syncs never completed", sync_pending.size()));
    end
    foreach (txns[i]) begin
      if (!txns[i].dropped && txns[i].accepted >= 0 && txns[i].issued < 0) begin
        fail($sformatf("request %0d on channel %0d (accepted at edge %0d) never left", i, txns[i].channel, txns[i].accepted));
        break;
      end
    end
    $display("FIGURE cycles %0d", now);
    $display("[%0d] %0d requests, %0d uncontended hits checked, %0d translation requests, %0d fills", now, txns.size(),
             uncontended_checked, treq_count, fills_sent);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  // Workload: burst streams with page locality on all four channels
  task automatic test_workload();
    logic [35:0] pages [CHANNELS][8];
    logic [35:0] warm_list [$];
    int stream_start;
    int stream_end;
    int window_start;
    int count;
    real rate;
    start_run();
    resp_latency = 12;

    // Pages 0 to 3 of every channel share bank 0, pages 4 to 7 spread over the banks
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 8; k++) begin
        pages[c][k] = 36'h0_0001_0000 + 36'(256 * (c + 1) + 4 * k) + 36'(k < 4 ? 0 : k % 4);
      end
    end
    $display("[%0d] workload: warming %0d pages", now, 32);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 8; k++) begin
        void'(send(c, page_addr(pages[c][k], 0), 6'd63, c < 2 ? 4'd1 : 4'd2));
      end
    end
    drain();
    wait_cycles(100);

    // Stream 16 requests per page visit, four IDs per channel
    $display("[%0d] workload: streaming", now);
    for (int c = 0; c < CHANNELS; c++) begin
      out_edges[c].delete();
      for (int visit = 0; visit < 96; visit++) begin
        int k;
        k = visit < 48 ? (visit + c) % 4 : 4 + (visit + c) % 4;
        for (int j = 0; j < 16; j++) begin
          void'(send(c, page_addr(pages[c][k], 256 * j), 6'(8 * c + j % 4), c < 2 ? 4'd1 : 4'd2));
        end
      end
    end
    stream_start = now;
    drain(20000);
    stream_end = now;
    for (int c = 0; c < CHANNELS; c++) begin
      if (out_edges[c].size() > 0 && out_edges[c][out_edges[c].size() - 1] < stream_end) begin
        stream_end = out_edges[c][out_edges[c].size() - 1];
      end
    end

    // Count handshakes over the window in which every channel still streams
    window_start = stream_start + 100;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (out_edges[c][i]) begin
        if (out_edges[c][i] >= window_start && out_edges[c][i] < stream_end - 20) begin
          count++;
        end
      end
    end
    rate = real'(count) / real'(stream_end - 20 - window_start);
    $display("FIGURE translations_per_cycle %0.3f", rate);
    $display("[%0d] workload: %0d translations over cycles %0d to %0d", now, count, window_start, stream_end - 20);
    if (stream_end - 20 - window_start < 500) begin
      fail("workload window shorter than 500 cycles");
    end else if (rate < 2.0) begin
      fail($sformatf("workload sustains %0.3f translations per cycle, below 2.0", rate));
    end
  endtask

  // Latency: uncontended hits leave within 7 cycles
  task automatic test_latency();
    logic [35:0] warm_list [$];
    start_run();
    for (int k = 0; k < 8; k++) begin
      warm_list.push_back(36'h0_0000_2000 + 36'(k));
    end
    warm(1, warm_list);
    wait_cycles(2 * FILL_QUIET);
    $display("[%0d] latency: single hits on each channel", now);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 8; k++) begin
        void'(send(c, page_addr(warm_list[k], 64 * k), 6'(2 + c), 4'd1, 16 + rnd(5)));
      end
    end
    drain();
    $display("[%0d] latency: four channels at once on four banks", now);
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(c, page_addr(warm_list[(c + round) % 4 + 4 * (round % 2)], 8 * round), 6'd3, 4'd1, 20));
      end
    end
    drain();
    $display("[%0d] latency: repeated page", now);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 6; k++) begin
        void'(send(c, page_addr(warm_list[c], 128 * k), 6'd4, 4'd1, 10));
      end
    end
    drain();
    $display("[%0d] latency: bypass and invalid contexts", now);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 48'h00_12_3456_7890 + 48'(c * 4096), 6'd5, 4'd4, 20));
      void'(send(c, 48'h00_00_0001_2340, 6'd5, 4'd5, 20));
      void'(send(c, 48'h7f_00_0000_1000, 6'd5, 4'd4, 20));
    end
    drain();
    $display("[%0d] latency: hits against a stalled outbound channel", now);
    ready_mode[0] = 2;
    for (int k = 0; k < 4; k++) begin
      void'(send(0, page_addr(warm_list[k], 0), 6'd6, 4'd1));
    end
    wait_cycles(40);
    ready_mode[0] = 0;
    drain();
    $write("[%0d] latency histogram:", now);
    for (int i = 0; i < 16; i++) begin
      $write(" %0d", latency_histogram[i]);
    end
    $display("");
    $display("FIGURE hit_latency_cycles %0d", uncontended_max);
    if (uncontended_checked < 60) begin
      fail($sformatf("only %0d uncontended hits were checked, expected at least 60", uncontended_checked));
    end
    test_back_to_back(warm_list);
    test_parked_hit_pass(warm_list);
  endtask

  // Hits of one channel accepted in consecutive cycles, with no other
  // traffic, must each leave within 7 cycles of their own acceptance, or at
  // exactly edge 7 where exact is set
  task automatic hit_burst(int channel, logic [35:0] vpns [$], logic [5:0] ids [$], string what, ref int worst,
                           input bit exact = 1'b0);
    int serials [$];
    foreach (vpns[i]) begin
      serials.push_back(send(channel, page_addr(vpns[i], 32 * i), ids[i], 4'd1, i == 0 ? 12 : 0));
    end
    drain();
    foreach (serials[i]) begin
      int latency;
      if (txns[serials[i]].accepted != txns[serials[0]].accepted + i) begin
        fail($sformatf("back to back, %s on channel %0d: hit %0d accepted at edge %0d, not in the cycle after the one before",
                       what, channel, i, txns[serials[i]].accepted));
        return;
      end
      latency = txns[serials[i]].issued - txns[serials[i]].accepted;
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > HIT_LATENCY || (exact && latency != HIT_LATENCY)) begin
        fail($sformatf("back to back on channel %0d, %s: hit %0d (ID %0d) accepted at edge %0d leaves at edge %0d, %0d cycles later",
                       channel, what, i, ids[i], txns[serials[i]].accepted, txns[serials[i]].issued, latency));
      end
    end
  endtask

  task automatic test_back_to_back(logic [35:0] warm_list [$]);
    int worst;
    logic [35:0] vpns [$];
    logic [5:0] ids [$];
    logic [35:0] page_x;
    logic [35:0] page_y;
    worst = 0;

    // Cache page X in bank 3, set 10, and page Y in bank 1, set 11
    page_x = 36'h0_0000_202b;
    page_y = 36'h0_0000_202d;
    warm(1, '{page_x, page_y});
    wait_cycles(2 * FILL_QUIET);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("[%0d] latency: back-to-back hits on channel %0d", now, c);

      // Two hits, other IDs, other banks
      vpns = '{warm_list[0], warm_list[1]};
      ids = '{6'd10, 6'd11};
      hit_burst(c, vpns, ids, "two IDs", worst);

      // Two hits, one ID
      ids = '{6'd12, 6'd12};
      hit_burst(c, vpns, ids, "one ID", worst);

      // Two hits, other IDs, one bank
      vpns = '{warm_list[2], warm_list[6]};
      ids = '{6'd13, 6'd14};
      hit_burst(c, vpns, ids, "one bank", worst);

      // Two hits to one page
      vpns = '{warm_list[3], warm_list[3]};
      ids = '{6'd15, 6'd16};
      hit_burst(c, vpns, ids, "one page", worst);

      // Eight hits, one ID, over every bank
      vpns = '{warm_list[0], warm_list[1], warm_list[2], warm_list[3], warm_list[4], warm_list[5], warm_list[6], warm_list[7]};
      ids = '{6'd17, 6'd17, 6'd17, 6'd17, 6'd17, 6'd17, 6'd17, 6'd17};
      hit_burst(c, vpns, ids, "eight, one ID", worst);

      // Eight hits, alternating IDs, on one page
      vpns = '{warm_list[5], warm_list[5], warm_list[5], warm_list[5], warm_list[5], warm_list[5], warm_list[5], warm_list[5]};
      ids = '{6'd18, 6'd19, 6'd18, 6'd19, 6'd18, 6'd19, 6'd18, 6'd19};
      hit_burst(c, vpns, ids, "eight, one page", worst);

      // Load the last translation with X, then hit X behind five hits of Y,
      // the first of which loads it with Y in the cycle before X is admitted
      vpns = '{page_x};
      ids = '{6'd8};
      hit_burst(c, vpns, ids, "X alone", worst, 1'b1);
      wait_cycles(20);
      vpns = '{page_y, page_y, page_y, page_y, page_y, page_x};
      ids = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd9};
      hit_burst(c, vpns, ids, "five of Y, then X", worst, 1'b1);
    end
    $display("FIGURE back_to_back_hit_latency_cycles %0d", worst);
  endtask

  // A miss of ID 1, then eight hits in consecutive cycles: one of ID 1 at
  // the given distance behind the miss, and seven of other IDs around it.
  // The hit of ID 1 must park behind its miss, and the hits of other IDs
  // must each leave within 7 cycles of their own acceptance.
  task automatic parked_hit_round(int channel, int distance, logic [35:0] miss_vpn, logic [35:0] warm_list [$], ref int worst);
    logic [5:0] other_ids [7];
    logic [35:0] other_pages [7];
    int serials [$];
    int same_serial;
    int next_other;
    int slowest;
    other_ids = '{6'd10, 6'd11, 6'd12, 6'd20, 6'd21, 6'd22, 6'd23};
    other_pages = '{warm_list[0], warm_list[1], warm_list[2], warm_list[4], warm_list[5], warm_list[6], warm_list[7]};
    $display("[%0d] latency: hit of a missed ID %0d cycles behind its miss on channel %0d", now, distance, channel);

    // Load the last-translation register with a page that the round does not use
    void'(send(channel, page_addr(36'h0_0000_2008, 0), 6'd30, 4'd1, 12));

    // Send the miss, then the hits with the one of ID 1 at its distance
    serials.push_back(send(channel, page_addr(miss_vpn, 0), 6'd1, 4'd1, 12));
    next_other = 0;
    same_serial = -1;
    for (int k = 1; k <= 8; k++) begin
      if (k == distance) begin
        same_serial = send(channel, page_addr(warm_list[3], 64), 6'd1, 4'd1);
        serials.push_back(same_serial);
      end else begin
        serials.push_back(send(channel, page_addr(other_pages[next_other], 32 * k), other_ids[next_other], 4'd1));
        next_other++;
      end
    end
    drain();
    wait_cycles(FILL_QUIET);

    // Check acceptance in consecutive cycles, the miss, and the order of ID 1
    foreach (serials[i]) begin
      if (txns[serials[i]].accepted != txns[serials[0]].accepted + i) begin
        fail($sformatf("parked hit, distance %0d on channel %0d: request %0d accepted at edge %0d, not in the cycle after the one before",
                       distance, channel, i, txns[serials[i]].accepted));
        return;
      end
    end
    if (txns[serials[0]].issued - txns[serials[0]].accepted < smmu_rtt) begin
      fail($sformatf("parked hit, distance %0d on channel %0d: the miss left %0d cycles after acceptance, before its fill",
                     distance, channel, txns[serials[0]].issued - txns[serials[0]].accepted));
    end
    if (txns[same_serial].issued <= txns[serials[0]].issued) begin
      fail($sformatf("parked hit, distance %0d on channel %0d: the hit of ID 1 leaves at edge %0d, not after its miss at edge %0d",
                     distance, channel, txns[same_serial].issued, txns[serials[0]].issued));
    end

    // Check the latency of every hit of another ID
    slowest = 0;
    foreach (serials[i]) begin
      int latency;
      if (i == 0 || serials[i] == same_serial) begin
        continue;
      end
      latency = txns[serials[i]].issued - txns[serials[i]].accepted;
      if (latency > slowest) begin
        slowest = latency;
      end
      if (latency > HIT_LATENCY) begin
        fail($sformatf("parked hit, distance %0d on channel %0d: hit of ID %0d accepted at edge %0d leaves at edge %0d, %0d cycles later",
                       distance, channel, txns[serials[i]].id, txns[serials[i]].accepted, txns[serials[i]].issued, latency));
      end
    end
    if (slowest > worst) begin
      worst = slowest;
    end
    $display("[%0d] latency: hits of other IDs leave within %0d cycles, the hit of ID 1 %0d cycles after the miss", now, slowest,
             txns[same_serial].issued - txns[serials[0]].issued);
  endtask

  // Hits of other IDs pass hits that park on every chain. Misses of 32 IDs,
  // two to a page, fill the 32 chains, and a hit of each of those IDs must
  // then park at once, so that hits of free IDs sent around it leave within
  // 7 cycles. The hit that parks comes first, second or third of its group,
  // so that the channel expects it at the head from each of the slots that
  // it can ask about. Across the rounds every chain holds IDs with each bit
  // at 0 and at 1 (flip), and meets each position (shift).
  task automatic parked_hit_spread(int channel, logic [35:0] warm_list [$], logic [35:0] miss_base, logic [5:0] flip, int shift,
                                   ref int worst);
    logic [5:0] ids [32];
    logic [5:0] free_ids [$];
    bit used [64];
    int misses [$];
    int parked [$];
    int passers [$];
    int slowest;
    int next_free;
    $display("[%0d] latency: hits of 32 missed IDs between hits of free IDs on channel %0d, IDs flipped by %0d, positions shifted by %0d",
             now, channel, flip, shift);
    for (int j = 0; j < 32; j++) begin
      ids[j] = 6'((37 * j + 5) % 64) ^ flip;
      used[ids[j]] = 1'b1;
    end
    for (int id = 0; id < 64; id++) begin
      if (!used[id]) begin
        free_ids.push_back(6'(id));
      end
    end

    // Fill the chains and let every miss park
    for (int j = 0; j < 32; j++) begin
      misses.push_back(send(channel, page_addr(miss_base + 36'(j / 2), 0), ids[j], 4'd1));
    end
    wait_cycles(120);

    // Send each missed ID's hit with one, two or three free IDs' hits around it
    next_free = 0;
    for (int j = 0; j < 32; j++) begin
      int position;
      position = (j + shift) % 3;
      for (int k = 0; k < position; k++) begin
        passers.push_back(send(channel, page_addr(warm_list[(j + k + 1) % 8], 256), free_ids[next_free % free_ids.size()], 4'd1,
                               k == 0 ? 6 : 0));
        next_free++;
      end
      parked.push_back(send(channel, page_addr(warm_list[j % 8], 128), ids[j], 4'd1, position == 0 ? 6 : 0));
      passers.push_back(send(channel, page_addr(warm_list[(j + 5) % 8], 512), free_ids[next_free % free_ids.size()], 4'd1));
      next_free++;
    end
    drain();
    wait_cycles(FILL_QUIET);

    // Check the misses, the order of each missed ID and the free IDs' latency
    for (int j = 0; j < 32; j++) begin
      if (txns[misses[j]].issued - txns[misses[j]].accepted < smmu_rtt) begin
        fail($sformatf("parked hits on channel %0d: the miss of ID %0d left %0d cycles after acceptance, before its fill",
                       channel, ids[j], txns[misses[j]].issued - txns[misses[j]].accepted));
      end
      if (txns[parked[j]].issued <= txns[misses[j]].issued) begin
        fail($sformatf("parked hits on channel %0d: the hit of ID %0d leaves at edge %0d, not after its miss at edge %0d",
                       channel, ids[j], txns[parked[j]].issued, txns[misses[j]].issued));
      end
    end
    slowest = 0;
    foreach (passers[i]) begin
      int latency;
      latency = txns[passers[i]].issued - txns[passers[i]].accepted;
      if (latency > slowest) begin
        slowest = latency;
      end
      if (latency > HIT_LATENCY) begin
        fail($sformatf("parked hits on channel %0d: hit of free ID %0d accepted at edge %0d leaves %0d cycles later",
                       channel, txns[passers[i]].id, txns[passers[i]].accepted, latency));
      end
    end
    if (slowest > worst) begin
      worst = slowest;
    end
    $display("[%0d] latency: %0d hits of free IDs leave within %0d cycles around 32 parked hits", now, passers.size(), slowest);
  endtask

  // Hits of other IDs pass a hit that parks behind a miss of its own ID
  task automatic test_parked_hit_pass(logic [35:0] warm_list [$]);
    int saved_rtt;
    int worst;
    warm(1, '{36'h0_0000_2008});
    wait_cycles(2 * FILL_QUIET);
    saved_rtt = smmu_rtt;
    smmu_rtt = 300;
    worst = 0;
    for (int c = 0; c < CHANNELS; c += 2) begin
      for (int distance = 1; distance <= 4; distance++) begin
        parked_hit_round(c, distance, 36'h0_0000_2100 + 36'(16 * c + 4 * distance), warm_list, worst);
      end
    end
    smmu_rtt = 500;
    for (int round = 0; round < 6; round++) begin
      parked_hit_spread(0, warm_list, 36'h0_0000_2300 + 36'(16 * round), round % 2 == 1 ? 6'h3f : 6'h00, round % 3, worst);
    end
    smmu_rtt = saved_rtt;
    $display("FIGURE parked_hit_pass_latency_cycles %0d", worst);
  endtask

  // Misses against a 200-cycle SMMU
  task automatic test_misses();
    int pages;
    int first;
    int last;
    real per_page;
    real bound;
    page_key_t merge_key;
    int merge_serials [$];
    start_run();
    smmu_rtt = 200;
    pages = 4 * miss_depth;
    $display("[%0d] misses: %0d new pages over four channels", now, pages);
    treq_edges.delete();
    for (int i = 0; i < pages / 4; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(c, page_addr(36'h0_0003_0000 + 36'(4 * i + c), 16 * i), 6'(8 * c + i % 4), c < 2 ? 4'd1 : 4'd2));
      end
    end
    drain(20000);
    if (treq_edges.size() != pages) begin
      fail($sformatf("%0d translation requests for %0d new pages", treq_edges.size(), pages));
    end else begin
      first = treq_edges[pages - 1 - 2 * miss_depth];
      last = treq_edges[pages - 1];
      per_page = real'(last - first) / real'(2 * miss_depth);
      bound = 7.0 * 32.0 / real'(miss_depth);
      $display("FIGURE miss_cycles_per_page %0.2f", per_page);
      if (per_page > bound) begin
        fail($sformatf("one new page every %0.2f cycles, slower than %0.2f at MISS_DEPTH %0d", per_page, bound, miss_depth));
      end
    end

    $display("[%0d] misses: back-to-back misses to one page", now);
    merge_key = key_of(1, 36'h0_0003_8000);
    hold_page(merge_key);
    for (int i = 0; i < 6; i++) begin
      merge_serials.push_back(send(0, page_addr(36'h0_0003_8000, 64 * i), 6'(10 + i), 4'd1));
    end
    for (int i = 0; i < 3; i++) begin
      merge_serials.push_back(send(1, page_addr(36'h0_0003_8000, 512 + 64 * i), 6'(20 + i), 4'd1));
      merge_serials.push_back(send(2, page_addr(36'h0_0003_8000, 1024 + 64 * i), 6'(20 + i), 4'd1));
    end
    wait_cycles(120);
    if (treqs_of(merge_key) != 1) begin
      fail($sformatf("%0d translation requests for one page missed back to back, expected 1", treqs_of(merge_key)));
    end
    release_page(merge_key);
    drain();
    if (treqs_of(merge_key) != 1) begin
      fail($sformatf("%0d translation requests for one page missed back to back, expected 1", treqs_of(merge_key)));
    end

    test_aliasing();
    test_park_races();
  endtask

  // Pages one address bit or one context bit apart never share a translation
  task automatic test_aliasing();
    logic [35:0] bases [8];
    int contexts [5];
    smmu_rtt = 20;
    program_context(0, 16'h0a0a, 1'b1, 20'h5a1c3, 1'b1, 1'b0);
    program_context(7, 16'h0707, 1'b1, 20'h00707, 1'b1, 1'b0);
    program_context(11, 16'h0b0b, 1'b0, 20'h0, 1'b1, 1'b0);

    // Two bases per bank, one with few bits set and one with many, in sets of their own
    for (int k = 0; k < 8; k++) begin
      bases[k] = k < 4 ? {4'h0, 22'h01_2345 ^ 22'(k), 8'(16 * k + 3), 2'(k)} : {4'h7, 22'h3e_dcba ^ 22'(k), 8'(16 * k + 200), 2'(k)};
    end
    $display("[%0d] misses: pages one VPN bit apart", now);
    for (int b = 0; b < 36; b++) begin
      page_key_t keys [8];
      int walks [8];
      for (int k = 0; k < 8; k++) begin
        void'(send(k % 4, page_addr(bases[k], 8 * b), 6'(k), 4'd3));
      end
      drain();
      for (int k = 0; k < 8; k++) begin
        logic [35:0] vpn;
        vpn = bases[k] ^ (36'h1 << b);
        keys[k] = key_of(3, vpn);
        void'(send(k % 4, page_addr(vpn, 8 * b + 1024), 6'(k), 4'd3));
      end
      drain();

      // Ask again: a page just filled must hit, unless its fill was a fault
      for (int k = 0; k < 8; k++) begin
        walks[k] = treqs_of(keys[k]);
        void'(send(k % 4, page_addr(keys[k][35:0], 8 * b + 2048), 6'(k), 4'd3));
      end
      drain();
      for (int k = 0; k < 8; k++) begin
        if (!pt_current(keys[k]).fault && treqs_of(keys[k]) != walks[k]) begin
          fail($sformatf("aliasing: page %09h misses again right after its fill", keys[k][35:0]));
        end
      end
    end

    $display("[%0d] misses: one page in contexts one index bit apart", now);
    contexts = '{3, 2, 1, 7, 11};
    for (int round = 0; round < 2; round++) begin
      foreach (contexts[i]) begin
        for (int k = 0; k < 8; k++) begin
          void'(send(k % 4, page_addr(bases[k], 64 * i + 4 * round), 6'(k), 4'(contexts[i])));
        end
        drain();
      end
    end
    foreach (contexts[i]) begin
      for (int k = 0; k < 8; k++) begin
        if (treqs_of(key_of(contexts[i], bases[k])) == 0) begin
          fail($sformatf("aliasing: page %09h in context %0d was never walked", bases[k], contexts[i]));
        end
      end
    end

    $display("[%0d] misses: context 0 with a substream", now);
    for (int k = 0; k < 16; k++) begin
      void'(send(k % 4, page_addr(bases[k % 8] ^ 36'(k << 12), 32 * k), 6'(k), 4'd0));
    end
    drain();
  endtask

  // Find the first 32-cycle window with at least 64 handshakes on two channels
  function automatic int recovery_edge(int from, int channel_a, int channel_b);
    int counts [int];
    int last;
    last = from;
    foreach (out_edges[channel_a][i]) begin
      if (out_edges[channel_a][i] >= from) begin
        counts[out_edges[channel_a][i]] = counts.exists(out_edges[channel_a][i]) ? counts[out_edges[channel_a][i]] + 1 : 1;
        last = out_edges[channel_a][i] > last ? out_edges[channel_a][i] : last;
      end
    end
    foreach (out_edges[channel_b][i]) begin
      if (out_edges[channel_b][i] >= from) begin
        counts[out_edges[channel_b][i]] = counts.exists(out_edges[channel_b][i]) ? counts[out_edges[channel_b][i]] + 1 : 1;
        last = out_edges[channel_b][i] > last ? out_edges[channel_b][i] : last;
      end
    end
    for (int start = from; start + 32 <= last + 1; start++) begin
      int total;
      total = 0;
      for (int e = start; e < start + 32; e++) begin
        if (counts.exists(e)) begin
          total += counts[e];
        end
      end
      if (total >= 64) begin
        return start;
      end
    end
    return -1;
  endfunction

  // Ordering, R1, R3 and R4
  task automatic test_ordering();
    logic [35:0] hits [$];
    int miss_serial;
    int serials [$];
    page_key_t key_a;
    page_key_t key_b;
    int release_edge;
    int recovered;
    start_run();
    for (int k = 0; k < 8; k++) begin
      hits.push_back(36'h0_0000_4000 + 36'(5 * k));
    end
    warm(1, hits);
    warm(2, hits, 2);

    $display("[%0d] ordering: one read ID through hits and misses", now);
    for (int k = 0; k < 12; k++) begin
      void'(send(0, page_addr(k % 3 == 0 ? 36'h0_0004_1000 + 36'(k) : hits[k % 8], 32 * k), 6'd3, 4'd1));
    end
    drain();

    $display("[%0d] ordering: read hits on other IDs pass a miss", now);
    miss_serial = send(0, page_addr(36'h0_0004_2000, 0), 6'd1, 4'd1);
    serials.delete();
    for (int k = 0; k < 5; k++) begin
      serials.push_back(send(0, page_addr(hits[k], 64), 6'd2, 4'd1));
    end
    drain();
    foreach (serials[i]) begin
      if (txns[serials[i]].issued > txns[miss_serial].issued) begin
        fail("a read hit on another ID did not pass a read miss");
        break;
      end
    end

    $display("[%0d] ordering: writes leave in acceptance order", now);
    miss_serial = send(1, page_addr(36'h0_0004_3000, 0), 6'd1, 4'd1);
    serials.delete();
    for (int k = 0; k < 5; k++) begin
      serials.push_back(send(1, page_addr(hits[k], 128), 6'd2 + 6'(k), 4'd1));
    end
    drain();
    foreach (serials[i]) begin
      if (txns[serials[i]].issued < txns[miss_serial].issued) begin
        fail("a write hit overtook an earlier write miss");
        break;
      end
    end

    // One ID fills every parked slot, then a hit of that ID arrives
    $display("[%0d] ordering: 128 parked requests of one ID (R1)", now);
    key_a = key_of(1, 36'h0_0004_4000);
    hold_page(key_a);
    miss_serial = send(0, page_addr(36'h0_0004_4000, 0), 6'd0, 4'd1);
    for (int k = 0; k < 128; k++) begin
      void'(send(0, page_addr(hits[k % 8], 16 * (k % 256)), 6'd0, 4'd1));
    end
    serials.delete();
    for (int k = 0; k < 16; k++) begin
      serials.push_back(send(2, page_addr(hits[k % 8], 8 * k), 6'd0, 4'd2, 4));
    end
    wait_cycles(400);
    foreach (serials[i]) begin
      if (txns[serials[i]].issued < 0) begin
        fail("AR1 hits are held while AR0 has every parked slot");
        break;
      end
    end
    if (issued_count[0] != accepted_count[0] - outstanding[0].size()) begin
      fail("scoreboard count mismatch on AR0");
    end
    foreach (outstanding[0][i]) begin
      if (txns[outstanding[0][i]].issued >= 0) begin
        fail("an AR0 ID-0 request left while its miss was unresolved");
      end
    end
    release_page(key_a);
    drain(8000);

    // Two read channels stream ID 0 behind misses, then recover
    $display("[%0d] ordering: AR0 and AR1 stream ID 0 behind misses (R3)", now);
    key_a = key_of(1, 36'h0_0004_5000);
    key_b = key_of(2, 36'h0_0004_5004);
    hold_page(key_a);
    hold_page(key_b);
    void'(send(0, page_addr(36'h0_0004_5000, 0), 6'd0, 4'd1));
    void'(send(2, page_addr(36'h0_0004_5004, 0), 6'd0, 4'd2));
    for (int k = 0; k < 900; k++) begin
      void'(send(0, page_addr(hits[(k / 16) % 8], 64 * (k % 16)), 6'd0, 4'd1));
      void'(send(2, page_addr(hits[(k / 16) % 8], 64 * (k % 16)), 6'd0, 4'd2));
    end
    wait_treq(key_a, 1, 200, "R3");
    wait_treq(key_b, 1, 200, "R3");
    wait_cycles(150);
    release_page(key_a);
    release_page(key_b);
    release_edge = now;
    drain(10000);
    recovered = recovery_edge(release_edge, 0, 2);
    if (recovered < 0) begin
      fail("AR0 and AR1 never return to two translations per cycle after the fills");
    end else begin
      $display("FIGURE r3_recovery_cycles %0d", recovered - release_edge);
      if (recovered - release_edge > 400) begin
        fail($sformatf("AR0 and AR1 take %0d cycles after the fills to return to two per cycle, over 400", recovered - release_edge));
      end
    end

    // ID 6 merges into Q on AR0 behind ID 5's miss on P
    $display("[%0d] ordering: a chain leaves when its own entry resolves (R4)", now);
    key_a = key_of(1, 36'h0_0004_6000);
    key_b = key_of(1, 36'h0_0004_6001);
    hold_page(key_a);
    hold_page(key_b);
    void'(send(2, page_addr(36'h0_0004_6001, 0), 6'd9, 4'd1));
    wait_treq(key_b, 1, 100, "R4");
    miss_serial = send(0, page_addr(36'h0_0004_6000, 0), 6'd5, 4'd1);
    serials.delete();
    serials.push_back(send(0, page_addr(36'h0_0004_6001, 64), 6'd6, 4'd1, 2));
    wait_treq(key_a, 1, 100, "R4");
    wait_cycles(20);
    release_page(key_b);
    wait_issued(serials[0], 300, "R4 ID 6 after Q resolved");
    if (txns[miss_serial].issued >= 0) begin
      fail("R4: ID 5 left before its page was filled");
    end
    release_page(key_a);
    drain();

    test_pass_resolved(hits);
    test_parked_hits();
    test_write_drops();
    test_all_chains(hits);
    test_drop_races(hits);
    test_key_limit(hits);
  endtask

  // Twelve IDs miss one page on AR0, so that their chains are released one
  // by one after the fill. Hits of another ID accepted after the fill must
  // pass some of those requests, whose fill has arrived.
  task automatic test_pass_resolved(logic [35:0] hits [$]);
    page_key_t key;
    logic [35:0] vpn;
    int misses [$];
    int passing [$];
    int fill_edge;
    int passed;
    $display("[%0d] ordering: read hits pass requests of other IDs whose fill has arrived", now);
    vpn = 36'h0_0004_6100;
    key = key_of(1, vpn);
    hold_page(key);
    for (int k = 0; k < 12; k++) begin
      misses.push_back(send(0, page_addr(vpn, 64 * k), 6'(20 + k), 4'd1));
    end
    wait_treq(key, 1, 100, "pass resolved");
    wait_cycles(40);
    fill_edge = fill_flit_edge;
    release_page(key);
    while (fill_flit_edge == fill_edge) begin
      @(posedge clk);
    end
    fill_edge = fill_flit_edge;
    for (int k = 0; k < 12; k++) begin
      passing.push_back(send(0, page_addr(hits[k % 8], 8 * k), 6'd2, 4'd1));
    end
    drain();

    // Count the misses that each hit passed
    passed = 0;
    foreach (passing[i]) begin
      if (txns[passing[i]].accepted <= fill_edge) begin
        fail("pass resolved: a hit was accepted before the fill reached the pins");
      end
      foreach (misses[j]) begin
        if (txns[misses[j]].issued > txns[passing[i]].issued) begin
          passed++;
        end
      end
    end
    $display("[%0d] pass resolved: the ID-2 hits passed %0d requests whose fill had arrived", now, passed);
    if (passed == 0) begin
      fail("pass resolved: no ID-2 hit passed a request whose fill had arrived");
    end
  endtask

  // Read hits drop on AR0 while AR0 releases another chain and AR1 parks on
  // every turn, so that drops meet the pick choice, the stage and the
  // release reads of their own channel, and joins meet last releases
  task automatic test_drop_races(logic [35:0] hits [$]);
    page_key_t key_a;
    page_key_t key_b;
    page_key_t key_c;
    int early [$];
    int late [$];
    $display("[%0d] ordering: read hits drop beside releases and picks", now);
    key_a = key_of(1, 36'h0_0004_9000);
    key_b = key_of(1, 36'h0_0004_9001);
    key_c = key_of(2, 36'h0_0004_9002);
    for (int round = 0; round < 4; round++) begin
      hold_page(key_a);
      hold_page(key_b);
      hold_page(key_c);
      early.delete();
      late.delete();
      void'(send(2, page_addr(36'h0_0004_9002, 0), 6'd1, 4'd2));
      void'(send(0, page_addr(36'h0_0004_9000, 0), 6'd3, 4'd1));
      for (int k = 0; k < 24; k++) begin
        early.push_back(send(0, page_addr(hits[k % 8], 16 * k), 6'd3, 4'd1));
      end
      void'(send(0, page_addr(36'h0_0004_9001, 0), 6'd7, 4'd1));
      for (int k = 0; k < 200; k++) begin
        late.push_back(send(0, page_addr(hits[k % 8], 8 * (k % 64)), k % 3 == 0 ? 6'd3 : 6'd7, 4'd1, (k + round) % 4 == 0 ? 1 : 0));
        void'(send(2, page_addr(hits[(k + 3) % 8], 8 * (k % 64)), 6'd1, 4'd2));
      end
      wait_treq(key_a, 1, 200, "drop races");
      wait_treq(key_b, 1, 200, "drop races");
      wait_cycles(20 + 3 * round);
      release_page(key_a);
      wait_cycles(round);
      release_page(key_b);
      wait_cycles(200);
      release_page(key_c);
      drain(8000);
      foreach (early[i]) begin
        if (txns[early[i]].issued < 0) begin
          fail("drop races: an ID-3 hit never left");
          break;
        end
      end
    end
  endtask

  // AR0 parks one ID behind a held miss until its parked slots run out,
  // which drives the key count toward its limit of 130
  task automatic test_key_limit(logic [35:0] hits [$]);
    page_key_t key_a;
    int miss_serial;
    int serials [$];
    $display("[%0d] ordering: 135 requests of one ID behind a held miss on AR0", now);
    key_a = key_of(1, 36'h0_0004_9100);
    hold_page(key_a);
    miss_serial = send(0, page_addr(36'h0_0004_9100, 0), 6'd0, 4'd1);
    for (int k = 0; k < 134; k++) begin
      serials.push_back(send(0, page_addr(hits[k % 8], 8 * (k % 512)), 6'd0, 4'd1));
    end
    wait_cycles(500);
    foreach (serials[i]) begin
      if (txns[serials[i]].issued >= 0) begin
        fail("key limit: an ID-0 hit left while the ID-0 miss ahead of it waited");
        break;
      end
    end
    release_page(key_a);
    drain(8000);
    foreach (serials[i]) begin
      if (txns[serials[i]].issued < txns[miss_serial].issued) begin
        fail("key limit: an ID-0 hit overtook the ID-0 miss ahead of it");
        break;
      end
    end
  endtask

  // Write hits behind a write miss wait in the park queue while every
  // parked-hit entry is taken, and drop into the release register once the
  // miss has left its chain
  task automatic test_write_drops();
    logic [35:0] pages [$];
    page_key_t read_key;
    page_key_t write_key;
    int writes [$];
    $display("[%0d] ordering: write hits drop from the park queue while every parked-hit entry is taken", now);
    for (int k = 0; k < 17; k++) begin
      pages.push_back(36'h0_0004_7e00 + 36'(k));
    end
    warm(1, pages);
    read_key = key_of(1, 36'h0_0004_7f80);
    write_key = key_of(1, 36'h0_0004_7f81);
    hold_page(read_key);
    hold_page(write_key);
    void'(send(0, page_addr(36'h0_0004_7f80, 0), 6'd1, 4'd1));
    for (int k = 0; k < 16; k++) begin
      void'(send(0, page_addr(pages[k], 8 * k), 6'd1, 4'd1));
    end
    wait_cycles(100);
    writes.push_back(send(1, page_addr(36'h0_0004_7f81, 0), 6'd3, 4'd1));
    for (int k = 0; k < 4; k++) begin
      writes.push_back(send(1, page_addr(pages[16], 64 * k), 6'd3 + 6'(k), 4'd1));
    end
    wait_cycles(100);
    foreach (writes[i]) begin
      if (txns[writes[i]].issued >= 0) begin
        fail("write drops: a write left before the write miss ahead of it was filled");
        break;
      end
    end
    release_page(write_key);
    wait_cycles(200);
    foreach (writes[i]) begin
      if (txns[writes[i]].issued < 0) begin
        fail("write drops: a write hit still waits for a parked-hit entry after its chain drained");
        break;
      end
    end
    release_page(read_key);
    drain();
  endtask

  // Sixteen parked-hit pages behind one miss, twice, while another ID passes
  task automatic test_parked_hits();
    for (int round = 0; round < 2; round++) begin
      logic [35:0] pages [$];
      logic [35:0] miss_vpn;
      page_key_t miss_key;
      int miss_serial;
      int parked [$];
      int passing [$];
      $display("[%0d] ordering: sixteen parked-hit pages behind a miss, round %0d", now, round);
      pages.delete();
      for (int k = 0; k < 16; k++) begin
        pages.push_back(36'h0_0004_7a00 + 36'(16 * round + k));
      end
      for (int k = 0; k < 8; k++) begin
        pages.push_back(36'h0_0004_7d40 + 36'(k));
      end
      warm(1, pages);
      miss_vpn = 36'h0_0004_7f00 + 36'(round);
      miss_key = key_of(1, miss_vpn);
      hold_page(miss_key);
      miss_serial = send(0, page_addr(miss_vpn, 0), 6'd1, 4'd1);
      for (int k = 0; k < 16; k++) begin
        parked.push_back(send(0, page_addr(pages[k], 8 * k), 6'd1, 4'd1));
      end
      for (int k = 0; k < 16; k++) begin
        parked.push_back(send(0, page_addr(pages[k], 512 + 8 * k), 6'd1, 4'd1));
      end
      for (int k = 16; k < 24; k++) begin
        passing.push_back(send(0, page_addr(pages[k], 1024 + 8 * k), 6'd2, 4'd1));
      end
      wait_cycles(300);
      foreach (passing[i]) begin
        if (txns[passing[i]].issued < 0) begin
          fail($sformatf("parked hits: an ID-2 hit waits behind ID 1, which parks on exactly 16 pages (round %0d)", round));
          break;
        end
      end
      foreach (parked[i]) begin
        if (txns[parked[i]].issued >= 0) begin
          fail("parked hits: an ID-1 hit left before the ID-1 miss ahead of it");
          break;
        end
      end
      release_page(miss_key);
      drain();
    end
  endtask

  // Every chain in use at once, then each key again
  task automatic test_all_chains(logic [35:0] hits [$]);
    page_key_t key_p;
    page_key_t key_q;
    logic [35:0] miss_vpn;
    int extra;
    $display("[%0d] ordering: all 32 chains in use", now);
    miss_vpn = 36'h0_0004_8000;
    key_p = key_of(1, miss_vpn);
    key_q = key_of(2, miss_vpn);
    hold_page(key_p);
    hold_page(key_q);
    for (int id = 0; id < 15; id++) begin
      void'(send(0, page_addr(miss_vpn, 16 * id), 6'(id), 4'd1));
      void'(send(0, page_addr(hits[id % 8], 16 * id), 6'(id), 4'd1));
      void'(send(2, page_addr(miss_vpn, 16 * id), 6'(id), 4'd2));
      void'(send(2, page_addr(hits[id % 8], 16 * id), 6'(id), 4'd2));
    end
    void'(send(1, page_addr(miss_vpn, 0), 6'd5, 4'd1));
    void'(send(1, page_addr(hits[0], 0), 6'd6, 4'd1));
    void'(send(3, page_addr(miss_vpn, 0), 6'd5, 4'd2));
    void'(send(3, page_addr(hits[0], 0), 6'd6, 4'd2));
    extra = send(0, page_addr(miss_vpn, 4000), 6'd15, 4'd1);
    wait_cycles(300);
    if (txns[extra].issued >= 0) begin
      fail("all chains: a request left before its page was filled");
    end
    release_page(key_p);
    release_page(key_q);
    drain();

    $display("[%0d] ordering: every key again after the chains drained", now);
    for (int id = 0; id < 16; id++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(c, page_addr(hits[(id + c) % 8], 32 * id), 6'(id), c < 2 ? 4'd1 : 4'd2));
      end
    end
    drain();
  endtask

  // Remapping and retirement
  task automatic test_remap();
    logic [35:0] hits [$];
    int read_serial;
    int write_serial;
    int serials [$];
    int rid;
    logic [31:0] status;
    start_run();
    for (int k = 0; k < 8; k++) begin
      hits.push_back(36'h0_0000_5000 + 36'(k));
    end
    warm(1, hits);
    warm(2, hits, 2);

    $display("[%0d] remap: a read and a write of one ID share a remapped ID", now);
    resp_hold[0] = 1'b1;
    read_serial = send(0, page_addr(hits[0], 0), 6'd7, 4'd1);
    write_serial = send(1, page_addr(hits[1], 0), 6'd7, 4'd1);
    void'(send(0, page_addr(hits[2], 0), 6'd8, 4'd1));
    void'(send(1, page_addr(hits[3], 0), 6'd9, 4'd1));
    wait_issued(read_serial, 50, "remap read");
    wait_issued(write_serial, 50, "remap write");
    if (txns[read_serial].rid != txns[write_serial].rid) begin
      fail($sformatf("read and write of original ID 7 use remapped IDs %0d and %0d", txns[read_serial].rid, txns[write_serial].rid));
    end
    wait_cycles(20);
    resp_hold[0] = 1'b0;
    drain();

    $display("[%0d] remap: exclusive read then exclusive write", now);
    read_serial = send(0, page_addr(hits[4], 0), 6'd11, 4'd1, 0, 8'h0, 1'b1);
    drain();
    wait_cycles(30);
    void'(send(0, page_addr(hits[5], 0), 6'd12, 4'd1));
    drain();
    write_serial = send(1, page_addr(hits[4], 0), 6'd11, 4'd1, 0, 8'h0, 1'b1);
    drain();
    if (txns[read_serial].rid != txns[write_serial].rid) begin
      fail($sformatf("exclusive write of ID 11 uses remapped ID %0d, the exclusive read used %0d", txns[write_serial].rid, txns[read_serial].rid));
    end
    if (rid_live[0][txns[read_serial].rid]) begin
      fail("bench tracker still holds the exclusive mapping");
    end

    $display("[%0d] remap: 63 transactions of one ID, then a stall (R11)", now);
    resp_hold[1] = 1'b1;
    serials.delete();
    for (int k = 0; k < 64; k++) begin
      serials.push_back(send(2, page_addr(hits[k % 8], 32 * (k % 128)), 6'd4, 4'd2));
    end
    for (int k = 0; k < 6; k++) begin
      void'(send(3, page_addr(hits[k], 0), 6'd5, 4'd2, 3));
    end
    wait_cycles(300);
    for (int k = 0; k < 63; k++) begin
      if (txns[serials[k]].issued < 0) begin
        fail($sformatf("R11: transaction %0d of one ID is held", k + 1));
        break;
      end
    end
    if (txns[serials[63]].issued >= 0) begin
      fail("R11: the 64th transaction of one ID leaves with 63 in flight");
    end
    if (outstanding[3].size() != 0) begin
      fail("R11: AW1 is held by the read count of another channel");
    end
    resp_budget[1] = 1;
    resp_hold[1] = 1'b0;
    wait_issued(serials[63], 60, "R11 after one retirement");
    resp_budget[1] = -1;
    drain();

    $display("[%0d] remap: retirement on a free remapped ID", now);
    cfg_expect(16'h0004, 32'h0, 32'h3);
    inject_queue[0].push_back('{1'b0, 7'd100, 1'b1});
    wait_cycles(10);
    cfg_expect(16'h0004, 32'h1, 32'h3);
    inject_queue[1].push_back('{1'b1, 7'd101, 1'b0});
    wait_cycles(10);
    cfg_expect(16'h0004, 32'h3, 32'h3);
    cfg_write(16'h0004, 32'h1);
    cfg_expect(16'h0004, 32'h2, 32'h3);
    cfg_write(16'h0004, 32'h2);
    cfg_expect(16'h0004, 32'h0, 32'h3);

    $display("[%0d] remap: many IDs with random response order", now);
    resp_jitter = 40;
    for (int k = 0; k < 200; k++) begin
      int c;
      c = rnd(4);
      void'(send(c, page_addr(hits[rnd(8)], 4 * k), 6'(rnd(64)), c < 2 ? 4'd1 : 4'd2, rnd(3), 8'(rnd(3))));
    end
    drain();
    resp_jitter = 0;

    // Two transactions in flight on every ID, writes alone and then reads alone, in each epoch
    for (int epoch = 0; epoch < 2; epoch++) begin
      for (int direction = 1; direction >= 0; direction--) begin
        int tag;
        string kind;
        kind = direction ? "write" : "read";
        $display("[%0d] remap: every %s ID in epoch %0d", now, kind, epoch);
        resp_hold[0] = 1'b1;
        resp_hold[1] = 1'b1;
        for (int id = 0; id < 64; id++) begin
          for (int port = 0; port < PORTS; port++) begin
            for (int copy = 0; copy < 2; copy++) begin
              void'(send(2 * port + direction, page_addr(hits[(id + copy) % 8], 64 * copy), 6'(id), port == 0 ? 4'd1 : 4'd2));
            end
          end
        end
        wait_cycles(400);
        resp_hold[0] = 1'b0;
        resp_hold[1] = 1'b0;
        drain();
        cfg_expect(16'h0004, 32'h0, 32'h3);
        if (direction == 0) begin
          tag = smmu_sync();
          wait_sync(tag, 2000, "remap epochs");
        end
      end
    end
  endtask

  // Faults
  task automatic test_faults();
    int serials [$];
    int expect_fault [$];
    page_key_t fault_key;
    start_run();
    $display("[%0d] faults: invalid and bypass contexts", now);
    for (int c = 0; c < CHANNELS; c++) begin
      serials.push_back(send(c, 48'h00_00_0000_7123, 6'd1, 4'd5));
      expect_fault.push_back(1);
      serials.push_back(send(c, 48'h00_ab_cdef_1234, 6'd1, 4'd4));
      expect_fault.push_back(0);
      serials.push_back(send(c, 48'h01_00_0000_1234, 6'd1, 4'd4));
      expect_fault.push_back(1);
      serials.push_back(send(c, 48'h00_00_0000_7124, 6'd1, 4'd9));
      expect_fault.push_back(1);
    end
    drain();

    $display("[%0d] faults: permissions", now);
    for (int round = 0; round < 2; round++) begin
      serials.push_back(send(0, page_addr(36'he_0000_0100, 4), 6'd2, 4'd1));
      expect_fault.push_back(0);
      serials.push_back(send(1, page_addr(36'he_0000_0100, 8), 6'd2, 4'd1));
      expect_fault.push_back(1);
      serials.push_back(send(2, page_addr(36'hd_0000_0104, 4), 6'd2, 4'd2));
      expect_fault.push_back(1);
      serials.push_back(send(3, page_addr(36'hd_0000_0104, 8), 6'd2, 4'd2));
      expect_fault.push_back(0);
      drain();
    end

    $display("[%0d] faults: fault fills", now);
    fault_key = key_of(1, 36'hf_0000_0200);
    for (int round = 0; round < 2; round++) begin
      serials.push_back(send(0, page_addr(36'hf_0000_0200, 12), 6'd3, 4'd1));
      expect_fault.push_back(1);
      serials.push_back(send(1, page_addr(36'hf_0000_0200, 16), 6'd3, 4'd1));
      expect_fault.push_back(1);
      drain();
      wait_cycles(30);
    end
    if (treqs_of(fault_key) < 2) begin
      fail($sformatf("a fault fill was cached: %0d translation requests for two rounds", treqs_of(fault_key)));
    end

    $display("[%0d] faults: faults mixed with hits on one ID", now);
    for (int k = 0; k < 20; k++) begin
      int c;
      c = rnd(4);
      serials.push_back(send(c, page_addr(k % 2 ? 36'hf_0000_0300 + 36'(k % 4) : 36'h0_0000_6000 + 36'(k % 4), 8 * k), 6'd4,
                             c < 2 ? 4'd1 : 4'd2));
      expect_fault.push_back(k % 2);
    end
    drain();
    foreach (serials[i]) begin
      if (txns[serials[i]].fault != expect_fault[i]) begin
        fail($sformatf("request %0d on channel %0d leaves with fault %0d, expected %0d", i, txns[serials[i]].channel,
                       txns[serials[i]].fault, expect_fault[i]));
      end
    end
  endtask

  // One round's start in the park races: hold the pages of an AR1 miss (ID 9,
  // context 2), of an ID-3 miss and of an ID-7 chain (context 1), then take
  // every parked-hit entry behind the held AR1 miss with hits on the first
  // sixteen warm pages, and wait settle cycles
  task automatic park_race_round(input logic [35:0] hold_base, input logic [35:0] drop_base,
                                 input logic [35:0] chain_base, input logic [35:0] pages [$], input int settle,
                                 output logic [35:0] hold_vpn, output logic [35:0] drop_vpn,
                                 output logic [35:0] chain_vpn, output page_key_t hold_key,
                                 output page_key_t drop_key, output page_key_t chain_key);
    hold_vpn = hold_base;
    drop_vpn = drop_base;
    chain_vpn = chain_base;
    hold_key = key_of(2, hold_vpn);
    drop_key = key_of(1, drop_vpn);
    chain_key = key_of(1, chain_vpn);
    hold_page(hold_key);
    hold_page(drop_key);
    hold_page(chain_key);
    void'(send(2, page_addr(hold_vpn, 0), 6'd9, 4'd2));
    for (int k = 0; k < 16; k++) begin
      void'(send(2, page_addr(pages[k], 8 * k), 6'd9, 4'd2));
    end
    wait_cycles(settle);
  endtask

  // Park races: queued read hits drop while another chain of their channel
  // releases. AR1 takes every parked-hit entry, so the ID-3 hits stay in the
  // AR0 park queue and are picked and staged again until the ID-3 miss
  // leaves its chain. The ID-7 chain releases from the same page meanwhile.
  // Each round moves the ID-3 fill by one cycle against the ID-7 fill, so
  // that the drop meets the pick, the stage and each step of a release.
  task automatic test_park_races();
    logic [35:0] pages [$];
    logic [35:0] hold_vpn;
    logic [35:0] drop_vpn;
    logic [35:0] chain_vpn;
    page_key_t hold_key;
    page_key_t drop_key;
    page_key_t chain_key;
    int drop_miss;
    int drop_hits [$];
    int chained [$];
    smmu_rtt = 20;
    for (int k = 0; k < 18; k++) begin
      pages.push_back(36'h0_0005_1000 + 36'(k));
    end
    warm(1, pages);
    warm(2, pages, 2);
    for (int round = 0; round < 8; round++) begin
      $display("[%0d] park races: queued ID-3 hits drop beside ID-7 releases, round %0d", now, round);
      park_race_round(36'h0_0005_2000 + 36'(round), 36'h0_0005_3000 + 36'(round), 36'h0_0005_4000 + 36'(round),
                      pages, 100, hold_vpn, drop_vpn, chain_vpn, hold_key, drop_key, chain_key);

      // Chain ID 7 on one page, then an ID-3 miss with two hits behind it
      chained.delete();
      drop_hits.delete();
      for (int k = 0; k < 24; k++) begin
        chained.push_back(send(0, page_addr(chain_vpn, 8 * k), 6'd7, 4'd1));
      end
      drop_miss = send(0, page_addr(drop_vpn, 0), 6'd3, 4'd1);
      for (int k = 0; k < 2; k++) begin
        drop_hits.push_back(send(0, page_addr(pages[16 + k], 8 * k), 6'd3, 4'd1));
      end
      wait_treq(chain_key, 1, 200, "park races");
      wait_treq(drop_key, 1, 200, "park races");
      wait_cycles(60);

      // Fill ID 7 first, then ID 3 a few cycles later
      release_page(chain_key);
      wait_cycles(8 + round);
      release_page(drop_key);
      wait_cycles(300);
      foreach (drop_hits[i]) begin
        if (txns[drop_hits[i]].issued < 0) begin
          fail($sformatf("park races: an ID-3 hit never left the park queue (round %0d)", round));
          break;
        end
        if (txns[drop_hits[i]].issued < txns[drop_miss].issued) begin
          fail($sformatf("park races: an ID-3 hit overtook the ID-3 miss ahead of it (round %0d)", round));
          break;
        end
      end
      foreach (chained[i]) begin
        if (txns[chained[i]].issued < 0) begin
          fail($sformatf("park races: an ID-7 request has not left after its fill (round %0d)", round));
          break;
        end
      end
      release_page(hold_key);
      drain();
    end

    // Warm the hit pages again, since the rounds above missed pages in their
    // sets. The pages missed below sit in other sets.
    warm(1, pages);
    warm(2, pages, 2);

    // A queued ID-7 hit waits for a parked-hit entry ahead of a queued ID-3
    // hit, while the ID-7 chain releases and the ID-3 chain ends. When AR1
    // frees an entry, the ID-7 hit parks and the ID-3 hit behind it finds
    // neither an entry nor a chain, so its drop is ready two cycles later.
    // Each round frees the entry one cycle later, so that in some rounds a
    // release of AR0 is chosen in the cycle between and the drop must wait.
    for (int round = 0; round < 10; round++) begin
      int queued_hit;
      int drop_hit;
      $display("[%0d] park races: a queued ID-3 hit drops behind a queued ID-7 hit, round %0d", now, round);
      park_race_round(36'h0_0005_7100 + 36'(round), 36'h0_0005_8100 + 36'(round), 36'h0_0005_9100 + 36'(round),
                      pages, 60, hold_vpn, drop_vpn, chain_vpn, hold_key, drop_key, chain_key);

      // Queue an ID-7 hit and an ID-3 hit behind their chains
      chained.delete();
      for (int k = 0; k < 24; k++) begin
        chained.push_back(send(0, page_addr(chain_vpn, 8 * k), 6'd7, 4'd1));
      end
      drop_miss = send(0, page_addr(drop_vpn, 0), 6'd3, 4'd1);
      queued_hit = send(0, page_addr(pages[16], 64), 6'd7, 4'd1);
      drop_hit = send(0, page_addr(pages[17], 64), 6'd3, 4'd1);
      wait_treq(chain_key, 1, 200, "park races");
      wait_treq(drop_key, 1, 200, "park races");
      wait_cycles(20);

      // Fill ID 7, then ID 3, then free AR1's entries during the ID-7 releases
      release_page(chain_key);
      wait_cycles(8);
      release_page(drop_key);
      wait_cycles(20 + round);
      release_page(hold_key);
      drain();
      if (txns[drop_hit].issued < txns[drop_miss].issued) begin
        fail($sformatf("park races: an ID-3 hit overtook the ID-3 miss ahead of it (round %0d)", round));
      end
      foreach (chained[i]) begin
        if (txns[queued_hit].issued < txns[chained[i]].issued) begin
          fail($sformatf("park races: a queued ID-7 hit overtook its chain (round %0d)", round));
          break;
        end
      end
    end

    // A new ID-5 miss parks into the ID-5 chain while the chain releases.
    // Each round sends it one cycle later, from before the chain's first
    // release to well after its last, so that some rounds join the chain
    // beside a release and one joins it at the edge of its last release.
    for (int round = 0; round < 48; round++) begin
      logic [35:0] first_vpn;
      logic [35:0] late_vpn;
      page_key_t first_key;
      page_key_t late_key;
      int first_miss;
      int late_miss;
      first_vpn = 36'h0_0005_5000 + 36'(round);
      late_vpn = 36'h0_0005_6000 + 36'(round);
      first_key = key_of(1, first_vpn);
      late_key = key_of(1, late_vpn);
      if (round % 8 == 0) begin
        $display("[%0d] park races: an ID-5 miss joins its chain as it releases, rounds %0d to %0d", now, round, round + 7);
      end
      hold_page(first_key);
      first_miss = send(0, page_addr(first_vpn, 0), 6'd5, 4'd1);
      for (int k = 0; k < 3; k++) begin
        void'(send(0, page_addr(pages[k], 8 * k), 6'd5, 4'd1));
      end
      wait_treq(first_key, 1, 200, "park races");
      wait_cycles(20);
      release_page(first_key);
      wait_cycles(round);
      late_miss = send(0, page_addr(late_vpn, 0), 6'd5, 4'd1);
      drain();
      if (txns[late_miss].issued < txns[first_miss].issued) begin
        fail($sformatf("park races: a late ID-5 miss overtook the ID-5 chain (round %0d)", round));
      end
    end

    // Warm the hit pages again after the ID-5 misses in their sets
    warm(1, pages);
    warm(2, pages, 2);

    // Two queued ID-3 hits behind an ID-3 miss, with no other chain on AR0.
    // AR1 takes every parked-hit entry, so the hits are picked and staged
    // every four cycles and never park. The chain ends with the release of
    // the miss, and the four rounds fill the miss one cycle apart, so that
    // in one of them the first hit is picked in the cycle in which the chain
    // ends. The second hit is then still in the stage when the release
    // register is free again, and the drop must wait for it.
    for (int round = 0; round < 4; round++) begin
      int held_hits [$];
      int holding [$];
      $display("[%0d] park races: a queued ID-3 hit is picked as its chain ends, round %0d", now, round);
      hold_vpn = 36'h0_0005_a100 + 36'(round);
      drop_vpn = 36'h0_0005_b100 + 36'(round);
      hold_key = key_of(2, hold_vpn);
      drop_key = key_of(1, drop_vpn);
      hold_page(hold_key);
      hold_page(drop_key);

      // Let AR1 take every parked-hit entry
      void'(send(2, page_addr(hold_vpn, 0), 6'd9, 4'd2));
      for (int k = 0; k < 16; k++) begin
        holding.push_back(send(2, page_addr(pages[k], 8 * k), 6'd9, 4'd2));
      end
      wait_cycles(60);

      // Queue two ID-3 hits behind the ID-3 miss, then fill the miss
      drop_miss = send(0, page_addr(drop_vpn, 0), 6'd3, 4'd1);
      for (int k = 0; k < 2; k++) begin
        held_hits.push_back(send(0, page_addr(pages[16 + k], 128 + 8 * k), 6'd3, 4'd1));
      end
      wait_treq(drop_key, 1, 200, "park races");
      wait_cycles(20 + round);
      release_page(drop_key);
      wait_cycles(100);

      // Check that both hits dropped behind the miss while AR1 still holds the entries
      foreach (held_hits[i]) begin
        if (txns[held_hits[i]].issued < 0) begin
          fail($sformatf("park races: an ID-3 hit has not dropped after its chain ended (round %0d)", round));
          break;
        end
        if (txns[held_hits[i]].issued < txns[drop_miss].issued) begin
          fail($sformatf("park races: an ID-3 hit overtook the ID-3 miss ahead of it (round %0d)", round));
          break;
        end
      end
      foreach (holding[i]) begin
        if (txns[holding[i]].issued >= 0) begin
          fail($sformatf("park races: an ID-9 hit left before the ID-9 miss ahead of it (round %0d)", round));
          break;
        end
      end
      release_page(hold_key);
      drain();
    end
  endtask

  // Run one part of a test, or all when +part is not given
  function automatic bit part_on(string name);
    string part;
    if ($value$plusargs("part=%s", part)) begin
      for (int i = 0; i + name.len() <= part.len(); i++) begin
        if (part.substr(i, i + name.len() - 1) == name) begin
          return 1'b1;
        end
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Invalidations and syncs against traffic
  task automatic test_inval();
    logic [35:0] hits [$];
    page_key_t key_a;
    page_key_t key_b;
    xlat_t fresh;
    int serial_a;
    int serials [$];
    int tag;
    int old_serial;
    int rate_start;
    real per_page;
    logic [31:0] hold;
    int hold_edge;
    int free_edge;
    int trials;
    start_run();
    for (int k = 0; k < 24; k++) begin
      hits.push_back(36'h0_0000_7000 + 36'(k));
    end
    warm(1, hits);

    if (part_on("r5")) begin
      // An old-epoch hit parked behind a miss holds the sync
      $display("[%0d] inval: stale hit parked behind a miss (R5)", now);
      key_a = key_of(1, 36'h0_0007_1000);
      hold_page(key_a);
      serial_a = send(0, page_addr(36'h0_0007_1000, 0), 6'd5, 4'd1);
      wait_treq(key_a, 1, 100, "R5");
      key_b = key_of(1, hits[0]);
      pt_remap(key_b, fresh_xlat(key_b, 1));
      serials.delete();
      for (int k = 0; k < 8; k++) begin
        serials.push_back(send(0, page_addr(hits[0], 64 * k), 6'd5, 4'd1));
      end
      smmu_invalidate(2, ctx_cfg[1].sid, 20'h0, 1'b0, hits[0]);
      tag = smmu_sync();
      wait_cycles(300);
      if (sync_done_edge[tag] >= 0) begin
        fail("R5: the sync completes while an old-epoch request is parked behind a held miss");
      end
      release_page(key_a);
      drain();
      wait_sync(tag, 2000, "R5");
      if (sync_done_edge[tag] >= 0 && sync_done_edge[tag] <= txns[serials[0]].retired) begin
        fail("R5: the sync completes before the parked old-epoch request retires");
      end
    end

    if (part_on("r6")) begin
        // Two invalidations overtake a fill, whose stale translation must be discarded
      $display("[%0d] inval: two invalidations overtake a fill (R6)", now);
      key_a = key_of(1, 36'h0_0007_2000);
      hold_page(key_a);
      serial_a = send(0, page_addr(36'h0_0007_2000, 0), 6'd2, 4'd1);
      wait_treq(key_a, 1, 100, "R6");
      fresh = fresh_xlat(key_a, 2);
      pt_remap(key_a, fresh);
      smmu_invalidate(2, ctx_cfg[1].sid, 20'h0, 1'b0, 36'h0_0007_2000);
      smmu_invalidate(2, ctx_cfg[1].sid, 20'h0, 1'b0, 36'h0_0007_2000);
      wait_cycles(300);
      release_page(key_a);
      drain();
      if (treqs_of(key_a) != 2) begin
        fail($sformatf("R6: %0d translation requests for the page, expected the first and one after the discarded fill", treqs_of(key_a)));
      end
      if (txns[serial_a].out_addr[39:12] != fresh.ppn) begin
        fail($sformatf("R6: the request leaves with page %07h, the fill after the invalidations gives %07h", txns[serial_a].out_addr[39:12], fresh.ppn));
      end
      tag = smmu_sync();
      wait_sync(tag, 2000, "R6");
    end

    if (part_on("r7")) begin
        // A fill and a scan step on one set in adjacent cycles
      $display("[%0d] inval: fill and invalidation on one set (R7)", now);
      trials = 16;
      if ($value$plusargs("r7_trials=%d", trials)) begin
      end
      for (int trial = 0; trial < trials; trial++) begin
        logic [35:0] vpn_old;
        logic [35:0] vpn_new;
        int probe;
        int requests;
        vpn_old = {6'h0, 20'(16'h0800 + trial), 8'h00, 2'd1};
        vpn_new = {6'h0, 20'(16'h0900 + trial), 8'h00, 2'd1};
        key_a = key_of(1, vpn_old);
        key_b = key_of(3, vpn_new);
        void'(send(0, page_addr(vpn_old, 0), 6'd7, 4'd1));
        drain();
        hold_page(key_b);
        void'(send(2, page_addr(vpn_new, 0), 6'd7, 4'd3));
        wait_treq(key_b, 1, 100, "R7");
        wait_cycles(2 * FILL_QUIET);
        pt_remap(key_a, fresh_xlat(key_a, 10 + trial));
        if (trial < 8) begin
          smmu_invalidate(1, ctx_cfg[1].sid, 20'h0, 1'b0, 36'h0);
        end else begin
          smmu_invalidate(2, ctx_cfg[1].sid, 20'h0, 1'b0, vpn_old);
        end
        wait_cycles(trial % 8);
        release_page(key_b);
        tag = smmu_sync();
        wait_sync(tag, 3000, "R7");
        drain();
        requests = treqs_of(key_a);
        probe = send(0, page_addr(vpn_old, 128), 6'd7, 4'd1);
        drain();
        if (treqs_of(key_a) != requests + 1) begin
          fail($sformatf("R7 trial %0d: the invalidated page hits after a fill to its set", trial));
        end
      end
    end

    if (part_on("r2")) begin
        // A gather behind a miss does not slow other channels' misses
      $display("[%0d] inval: gather behind a miss while other channels miss (R2)", now);
      warm(1, hits);
      key_a = key_of(1, 36'h0_0007_3000);
      hold_page(key_a);
      void'(send(0, page_addr(36'h0_0007_3000, 0), 6'd3, 4'd1));
      wait_treq(key_a, 1, 100, "R2");
      for (int k = 0; k < 24; k++) begin
        void'(send(0, page_addr(hits[k], 16), 6'd3, 4'd1));
      end
      wait_cycles(40);
      treq_edges.delete();
      rate_start = now;
      for (int i = 0; i < 32; i++) begin
        for (int c = 1; c < CHANNELS; c++) begin
          void'(send(c, page_addr(36'h0_0007_4000 + 36'(4 * i + c), 0), 6'(8 * c + i % 4), c < 2 ? 4'd1 : 4'd3));
        end
      end
      while (treq_edges.size() < 96 && now < rate_start + 4000) begin
        @(posedge clk);
      end
      if (treq_edges.size() < 96) begin
        fail($sformatf("R2: the other channels' misses stall behind the gather (%0d of 96 pages requested; inside per channel %0d %0d %0d %0d)",
                       treq_edges.size(), outstanding[0].size(), outstanding[1].size(), outstanding[2].size(), outstanding[3].size()));
      end else begin
        per_page = real'(treq_edges[95] - treq_edges[miss_depth]) / real'(95 - miss_depth);
        $display("FIGURE r2_miss_cycles_per_page %0.2f", per_page);
        if (per_page > 7.5 * 32.0 / real'(miss_depth)) begin
          fail($sformatf("R2: other channels get one new page every %0.2f cycles during the gather", per_page));
        end
      end
      release_page(key_a);
      drain(8000);
    end

    if (part_on("ltr")) begin
        // A lookup admitted during a scan must not leave a stale last translation
      $display("[%0d] inval: last-translation register across a scan", now);
      for (int scope = 1; scope <= 2; scope++) begin
        logic [35:0] vpn;
        int after;
        vpn = hits[4 + scope];
        key_a = key_of(1, vpn);
        serials.delete();
        for (int k = 0; k < 700; k++) begin
          serials.push_back(send(2, page_addr(vpn, 8 * (k % 512)), 6'd1, 4'd1, k % 7 == 0 ? 1 : 0));
        end
        wait_cycles(100);
        fresh = fresh_xlat(key_a, 20 + scope);
        pt_remap(key_a, fresh);
        smmu_invalidate(scope, ctx_cfg[1].sid, 20'h0, 1'b0, vpn);
        tag = smmu_sync();
        drain(8000);
        wait_sync(tag, 3000, "last translation");
        after = 0;
        foreach (serials[i]) begin
          if (txns[serials[i]].accepted > sync_done_edge[tag]) begin
            after++;
          end
        end
        if (after == 0) begin
          fail("last-translation case: no request was accepted after the sync completed");
        end
      end
    end

    if (part_on("epochs")) begin
        // Parked hits of two epochs on one page
      $display("[%0d] inval: parked hits with different epochs", now);
      key_a = key_of(1, 36'h0_0007_5000);
      hold_page(key_a);
      void'(send(0, page_addr(36'h0_0007_5000, 0), 6'd3, 4'd1));
      wait_treq(key_a, 1, 100, "epochs");
      old_serial = send(0, page_addr(hits[10], 0), 6'd3, 4'd1);
      wait_cycles(50);
      tag = smmu_sync();
      wait_cycles(40);
      void'(send(0, page_addr(hits[10], 64), 6'd3, 4'd1));
      wait_cycles(200);
      if (sync_done_edge[tag] >= 0) begin
        fail("a sync completes while an old-epoch parked hit waits");
      end
      release_page(key_a);
      drain();
      wait_sync(tag, 2000, "epochs");
      if (sync_done_edge[tag] >= 0 && sync_done_edge[tag] <= txns[old_serial].retired) begin
        fail("a sync completes before an old-epoch parked hit retires");
      end
    end

    if (part_on("rewrite")) begin
        // A context rewrite holds that context until its local invalidation ends
      $display("[%0d] inval: context rewrite holds its requests", now);
      hits.delete();
      hits.push_back(36'h0_0007_6000);
      warm(6, hits, 1);
      cfg_write(16'h0160, 32'h0000_0616);
      serials.delete();
      for (int k = 0; k < 4; k++) begin
        serials.push_back(send(1, page_addr(36'h0_0007_6000, 64 * k), 6'd1, 4'd6));
      end
      for (int k = 0; k < 10; k++) begin
        void'(send(3, page_addr(36'h0_0007_6100 + 36'(k), 0), 6'd1, 4'd1, 5));
      end
      hold_edge = -1;
      free_edge = -1;
      for (int poll = 0; poll < 200 && free_edge < 0; poll++) begin
        cfg_read(16'h016c, hold);
        if (hold[0]) begin
          hold_edge = now;
        end else begin
          free_edge = now;
        end
      end
      if (hold_edge < 0) begin
        fail("HOLD never reads 1 after a write to a valid context");
      end
      if (free_edge < 0) begin
        fail("the local invalidation never ends");
      end
      foreach (serials[i]) begin
        if (txns[serials[i]].issued >= 0 && txns[serials[i]].issued < hold_edge - 60) begin
          fail("a request of a rewritten context leaves during its local invalidation");
          break;
        end
      end
      drain();
    end

    if (part_on("unretired")) begin
        // No sync completion while old transactions are in flight
      $display("[%0d] inval: sync against unretired transactions", now);
      resp_hold[0] = 1'b1;
      resp_hold[1] = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 10; k++) begin
          void'(send(c, page_addr(36'h0_0007_6100 + 36'(k), 32 * c), 6'(k), c < 2 ? 4'd1 : 4'd1));
        end
      end
      wait_cycles(200);
      tag = smmu_sync();
      wait_cycles(300);
      if (sync_done_edge[tag] >= 0) begin
        fail("a sync completes while transactions issued before it are in flight");
      end
      resp_hold[0] = 1'b0;
      resp_hold[1] = 1'b0;
      drain();
      wait_sync(tag, 2000, "unretired");
    end

    if (part_on("scopes")) begin
      test_scopes();
    end

    if (part_on("queued")) begin
      test_queued_rewrite();
    end

    if (part_on("credits")) begin
      test_credits_withheld();
    end

    if (part_on("race")) begin
      test_fill_race();
    end

    if (part_on("straddle")) begin
      test_write_straddle();
    end

    if (part_on("handoff")) begin
      test_park_handoff();
    end

    if (part_on("disable")) begin
      test_disable_rewrite(1'b0);
      test_disable_rewrite(1'b1);
    end

    if (part_on("sid_credits")) begin
      test_rewrite_credits();
    end

    if (part_on("pending")) begin
      test_pending_hold();
    end
  endtask

  // A miss looked up just before the epoch flip moves from the head to the
  // park register and on to the park queue while the engine already waits
  // for the old epoch. The sweep places that move in each cycle around the
  // flip, so a cycle in which neither unit reports the miss lets the sync
  // complete before the miss has left.
  task automatic test_park_handoff();
    int saved_rtt;
    int judged [int];
    $display("[%0d] inval: misses handed to the park queue around an epoch flip", now);
    saved_rtt = smmu_rtt;
    smmu_rtt = 40;
    for (int delay = 0; delay < 12; delay++) begin
      logic [35:0] vpn;
      int serial;
      int tag;
      int lead;
      vpn = 36'h0_0007_8000 + 36'(delay);
      drain();
      serial = send(0, page_addr(vpn, 0), 6'd4, 4'd1);
      while (txns[serial].accepted < 0) begin
        @(posedge clk);
      end
      wait_cycles(delay);
      tag = smmu_sync();
      drain();
      wait_sync(tag, 1000, "hand-off");

      // The lookup at edge 4 comes no later than the edge at which the unit
      // registers the sync flit, so the miss carries the old epoch
      lead = sync_flit_edge[tag] - txns[serial].accepted;
      if (lead >= 3) begin
        judged[lead] = 1;
        if (sync_done_edge[tag] >= 0 && sync_done_edge[tag] <= txns[serial].retired) begin
          fail($sformatf("hand-off: the sync completes at edge %0d before a miss looked up ahead of it retires (accepted at edge %0d, sync flit at edge %0d, issued at edge %0d)",
                         sync_done_edge[tag], txns[serial].accepted, sync_flit_edge[tag], txns[serial].issued));
        end
      end
    end
    smmu_rtt = saved_rtt;
    $display("[%0d] hand-off: %0d leads of the miss ahead of its sync flit judged", now, judged.num());
    for (int lead = 3; lead <= 6; lead++) begin
      if (!judged.exists(lead)) begin
        fail($sformatf("hand-off: no miss was accepted %0d cycles ahead of its sync flit", lead));
      end
    end
  endtask

  // Pages of one context spread over the four banks, in the first sets
  function automatic logic [35:0] early_set_page(logic [35:0] base, int k);
    return {base[35:10], 8'(1 + k / 4), 2'(k)};
  endfunction

  // Judge requests that were past ingress before a chain of writes by the
  // first or the last entry, since they may leave with either
  function automatic void allow_final_entry(int serials [$], context_t setting);
    foreach (serials[i]) begin
      txns[serials[i]].alt_valid = 1'b1;
      txns[serials[i]].context_alt = setting;
    end
  endfunction

  // Check that requests accepted after the last write leave with the new stream's pages
  function automatic void check_new_stream(string what, int serials [$], logic [15:0] old_sid);
    foreach (serials[i]) begin
      page_key_t old_key;
      xlat_t old_xlat;
      old_key = make_key(old_sid, 1'b0, 20'h0, txns[serials[i]].addr[47:12]);
      old_xlat = pt_current(old_key);
      if (txns[serials[i]].issued < 0) begin
        fail($sformatf("%s: request %0d never left", what, serials[i]));
      end else if (!txns[serials[i]].fault && txns[serials[i]].out_addr[39:12] == old_xlat.ppn) begin
        fail($sformatf("%s: request %0d of VPN %09h, accepted after the last cfg_ack, leaves with page %07h of the old stream %04h",
                       what, serials[i], txns[serials[i]].addr[47:12], old_xlat.ppn, old_sid));
      end
    end
  endfunction

  // Disable a context, give it a new stream ID and enable it again, while
  // misses of the old stream are on the link. A stream of misses starts as
  // the disable's cfg_req rises, so that some are admitted just before the
  // hold and take miss entries after the cancel. Their fills can land in
  // sets that the first local invalidation has stepped, so the later writes
  // to the invalid context must scan again. With polling, software waits for
  // HOLD to clear after the disable, as a driver that reuses the context
  // would.
  task automatic test_disable_rewrite(bit polled);
    logic [15:0] old_sid;
    logic [15:0] new_sid;
    logic [35:0] base;
    int earlier [$];
    int after [$];
    int ctx;
    context_t final_entry;
    ctx = 10;
    old_sid = polled ? 16'h0a1a : 16'h0a0a;
    new_sid = polled ? 16'h0a3a : 16'h0a2a;
    base = polled ? 36'h0_000c_4000 : 36'h0_000c_0000;
    $display("[%0d] inval: disable, new stream ID and enable against misses of the old stream%s", now,
             polled ? ", polling HOLD" : "");
    program_context(ctx, old_sid, 1'b0, 20'h0, 1'b1, 1'b0);
    wait_hold_clear(ctx, 300, "disable");
    smmu_rtt = 200;

    // Send one miss a cycle on the two read channels from eight cycles after
    // the disable's cfg_req, each on an ID of its own, so that the faults of
    // requests held across the disable pass the parked misses
    fork
      begin
        cfg_write(16'h0108 + 16'(16 * ctx), 32'h0000_0000);
      end
      begin
        @(posedge cfg_req);
        wait_cycles(8);
        for (int k = 0; k < 24; k++) begin
          earlier.push_back(send(2 * (k % 2), page_addr(early_set_page(base, k), 0), 6'(40 + k / 2), 4'(ctx), k < 2 ? k : 1));
        end
      end
    join
    if (polled) begin
      wait_hold_clear(ctx, 300, "disable");
    end
    final_entry = ctx_cfg[ctx];
    final_entry.sid = new_sid;
    final_entry.valid = 1'b1;
    allow_final_entry(earlier, final_entry);
    cfg_write(16'h0100 + 16'(16 * ctx), {16'h0, new_sid});
    cfg_write(16'h0108 + 16'(16 * ctx), 32'h0000_0001);
    wait_hold_clear(ctx, 300, "disable");

    // Ask for every page again under the new stream
    for (int k = 0; k < 24; k++) begin
      after.push_back(send(k % 4, page_addr(early_set_page(base, k), 64), 6'(40 + k / 4), 4'(ctx)));
    end
    drain(8000);
    check_new_stream(polled ? "disable, polled" : "disable", after, old_sid);
  endtask

  // Rewrite a valid context's stream ID while its translation requests wait
  // for class-0 credits, some taken by the link transmitter with the old
  // stream ID and one in the miss queue's request register
  task automatic test_rewrite_credits();
    logic [15:0] old_sid;
    logic [35:0] base;
    int earlier [$];
    int after [$];
    int ctx;
    ctx = 11;
    old_sid = 16'h0b0b;
    base = 36'h0_000c_8000;
    $display("[%0d] inval: stream ID rewrite while translation requests wait for credits", now);
    program_context(ctx, old_sid, 1'b0, 20'h0, 1'b1, 1'b0);
    wait_hold_clear(ctx, 300, "credits");
    smmu_rtt = 200;
    credit_hold[0] = 1'b1;
    for (int k = 0; k < 32; k++) begin
      earlier.push_back(send(k % 4, page_addr(early_set_page(base, k), 0), 6'(48 + k / 4), 4'(ctx)));
    end
    wait_cycles(120);
    cfg_write(16'h0100 + 16'(16 * ctx), 32'h0000_0b2b);
    allow_final_entry(earlier, ctx_cfg[ctx]);
    credit_hold[0] = 1'b0;
    wait_hold_clear(ctx, 300, "credits");
    for (int k = 0; k < 32; k++) begin
      after.push_back(send(k % 4, page_addr(early_set_page(base, k), 64), 6'(48 + k / 4), 4'(ctx)));
    end
    drain(8000);
    check_new_stream("credits", after, old_sid);
  endtask

  // A rewrite while the engine is busy stays held until its own scan has
  // ended, and a local invalidation is not starved by link invalidations
  task automatic test_pending_hold();
    logic [15:0] old_sid;
    logic [35:0] vpn;
    logic [31:0] hold;
    int tag;
    int warm_serial;
    int probe;
    int written;
    int cleared;
    int ctx;
    ctx = 12;
    old_sid = 16'h0c0c;
    vpn = 36'h0_000c_c005;
    $display("[%0d] inval: context rewrite while the engine waits on a sync", now);
    program_context(ctx, old_sid, 1'b0, 20'h0, 1'b1, 1'b0);
    wait_hold_clear(ctx, 300, "pending");
    warm_serial = send(0, page_addr(vpn, 0), 6'd9, 4'(ctx));
    drain();

    // Keep the engine in a sync that waits for a retirement
    resp_hold[0] = 1'b1;
    void'(send(0, page_addr(vpn, 8), 6'd9, 4'(ctx)));
    wait_cycles(60);
    tag = smmu_sync();
    wait_cycles(30);
    cfg_write(16'h0100 + 16'(16 * ctx), 32'h0000_0c1c);
    probe = send(2, page_addr(vpn, 16), 6'd9, 4'(ctx));
    for (int poll = 0; poll < 12; poll++) begin
      cfg_read(16'h010c + 16'(16 * ctx), hold);
      if (!hold[0]) begin
        fail($sformatf("pending: HOLD of context %0d reads 0 while its local invalidation waits behind a sync", ctx));
        break;
      end
    end
    if (txns[probe].issued >= 0) begin
      fail("pending: a request accepted after the rewrite leaves while its local invalidation waits behind a sync");
    end
    resp_hold[0] = 1'b0;
    wait_sync(tag, 2000, "pending");
    wait_hold_clear(ctx, 300, "pending");
    drain();
    check_new_stream("pending", '{probe}, old_sid);

    // Three link invalidations of every context, then a rewrite during the
    // first: the engine takes the local invalidation next, so HOLD clears
    // after at most three scans
    $display("[%0d] inval: local invalidation between link invalidations", now);
    for (int k = 0; k < 3; k++) begin
      smmu_invalidate(0, 16'h0, 20'h0, 1'b0, 36'h0);
    end
    wait_cycles(60);
    cfg_write(16'h0100 + 16'(16 * ctx), 32'h0000_0c2c);
    written = now;
    hold = 32'h1;
    cleared = -1;
    for (int poll = 0; poll < 200 && hold[0]; poll++) begin
      cfg_read(16'h010c + 16'(16 * ctx), hold);
      if (!hold[0]) begin
        cleared = now;
      end
    end
    if (cleared < 0) begin
      fail("pending: HOLD never clears behind link invalidations");
    end else begin
      $display("[%0d] pending: HOLD clears %0d cycles after the rewrite", now, cleared - written);
      if (cleared - written > 2700) begin
        fail($sformatf("pending: HOLD clears %0d cycles after the rewrite, later than the scan in progress, one link invalidation and its own scan",
                       cleared - written));
      end
    end
    drain();
  endtask

  // A context write in the middle of a stream of that context's requests
  // Requests admitted before the hold keep the old translation. A request
  // that leaves with the new entry (bypass) must have waited for the local
  // invalidation, so none may leave while HOLD still reads 1.
  task automatic test_write_straddle();
    logic [35:0] vpn;
    logic [31:0] hold;
    int warm_serial;
    int serials [$];
    int hold_edge;
    int old_count;
    int new_count;
    bit early;
    $display("[%0d] inval: context write against a stream of that context", now);
    vpn = 36'h0_0007_7000;
    warm_serial = send(2, page_addr(vpn, 0), 6'd2, 4'd3);
    drain();
    if (txns[warm_serial].fault || txns[warm_serial].out_addr[39:12] == vpn[27:0]) begin
      fail("straddle: the warmed page must translate to another page without a fault");
    end
    for (int k = 0; k < 300; k++) begin
      serials.push_back(send(2, page_addr(vpn, 8 * (k % 512)), 6'd2, 4'd3));
    end
    wait_cycles(60);
    cfg_write(16'h0138, 32'h0000_0003);
    hold_edge = -1;
    hold = 32'h1;
    for (int poll = 0; poll < 200 && hold[0]; poll++) begin
      cfg_read(16'h013c, hold);
      if (hold[0]) begin
        hold_edge = now;
      end
    end
    if (hold_edge < 0 || hold[0]) begin
      fail("straddle: HOLD of the rewritten context does not read 1 and then 0");
    end
    drain();

    // Judge each request by the entry that translated it
    old_count = 0;
    new_count = 0;
    early = 1'b0;
    foreach (serials[i]) begin
      if (!txns[serials[i]].fault && txns[serials[i]].out_addr == txns[serials[i]].addr[39:0]) begin
        new_count++;
        if (!early && txns[serials[i]].issued < hold_edge - 60) begin
          fail($sformatf("straddle: request %0d leaves in bypass at %0d, during the local invalidation (HOLD read 1 at %0d)",
                         i, txns[serials[i]].issued, hold_edge));
          early = 1'b1;
        end
      end else begin
        old_count++;
      end
    end
    $display("[%0d] straddle: %0d requests left with the old entry, %0d with the new one", now, old_count, new_count);
    if (old_count == 0 || new_count == 0) begin
      fail("straddle: the stream does not straddle the write");
    end

    // Restore the context for the parts that follow
    cfg_write(16'h0138, 32'h0000_0001);
    wait_hold_clear(3, 300, "straddle");
    drain();
  endtask

  // The unit stops at eight flits of a class until the SMMU returns credits
  task automatic test_credits_withheld();
    int tags [$];
    int most;
    $display("[%0d] inval: class-1 credits withheld while syncs complete", now);
    credit_hold[1] = 1'b1;
    for (int k = 0; k < 12; k++) begin
      tags.push_back(smmu_sync());
    end
    most = 0;
    for (int wait_edge = 0; wait_edge < 400; wait_edge++) begin
      @(posedge clk);
      most = smmu_used[1] > most ? smmu_used[1] : most;
    end
    if (most != SMMU_QUEUE) begin
      fail($sformatf("credits: %0d class-1 flits in flight with credits withheld, expected %0d", most, SMMU_QUEUE));
    end
    if (sync_done_edge[tags[11]] >= 0) begin
      fail("credits: every sync completed although the unit had too few class-1 credits");
    end
    credit_hold[1] = 1'b0;
    foreach (tags[i]) begin
      wait_sync(tags[i], 2000, "credits");
    end

    $display("[%0d] inval: class-0 credits withheld while pages miss", now);
    credit_hold[0] = 1'b1;
    for (int k = 0; k < 24; k++) begin
      void'(send(k % 4, page_addr(36'h0_0007_c000 + 36'(k), 0), 6'(k % 8), 4'd1));
    end
    most = 0;
    for (int wait_edge = 0; wait_edge < 400; wait_edge++) begin
      @(posedge clk);
      most = smmu_used[0] > most ? smmu_used[0] : most;
    end
    if (most != SMMU_QUEUE) begin
      fail($sformatf("credits: %0d class-0 flits in flight with credits withheld, expected %0d", most, SMMU_QUEUE));
    end
    credit_hold[0] = 1'b0;
    drain();
  endtask

  // Miss entry that the SMMU model is walking a page for, or -1
  function automatic int walk_entry(page_key_t key);
    for (int entry = 0; entry < 64; entry++) begin
      if (walk_busy[entry] && walk_key[entry] == key) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // Race the fill of a walk against a page invalidation of its own page. The
  // offset is the edge of the fill flit less that of the invalidation flit.
  // A fill sent behind another in its flit reaches the miss queue one cycle
  // later, which no offset of a flit of its own can give, so that flit leads
  // with a fill for an index beyond MISS_DEPTH, which the unit drops.
  task automatic fill_race(logic [35:0] vpn, int offset, bit behind, int salt, ref int raced [int]);
    page_key_t key;
    xlat_t fresh;
    int first;
    int probe;
    int entry;
    int saved_pack;
    key = key_of(1, vpn);

    // Park one miss on the page and let its walk come due
    hold_page(key);
    first = send(0, page_addr(vpn, 0), 6'd11, 4'd1);
    wait_treq(key, 1, 200, "fill race");
    entry = walk_entry(key);
    wait_cycles(smmu_rtt + 1);

    // Change the page, then send its old fill and the invalidation together
    fresh = fresh_xlat(key, salt);
    pt_remap(key, fresh);
    saved_pack = pack_percent;
    if (behind) begin
      smmu_tx_queue[0].push_back(message_fill(63, fresh));
      pack_percent = 100;
    end
    if (offset < 0) begin
      release_page(key);
      wait_cycles(-offset);
      smmu_invalidate(2, ctx_cfg[1].sid, 20'h0, 1'b0, vpn);
    end else begin
      smmu_invalidate(2, ctx_cfg[1].sid, 20'h0, 1'b0, vpn);
      wait_cycles(offset);
      release_page(key);
    end

    // Hold any walk after the cancel until the probe has been looked up
    wait_cycles(2);
    pack_percent = saved_pack;
    hold_page(key);
    wait_cycles(40);
    probe = send(0, page_addr(vpn, 64), 6'd11, 4'd1);
    wait_cycles(16);
    release_page(key);
    wait_issued(probe, 400, "fill race");
    wait_issued(first, 400, "fill race");
    if (entry >= 0) begin
      raced[entry] = raced.exists(entry) ? raced[entry] | (1 << page_bank(vpn)) : 1 << page_bank(vpn);
    end

    // A request accepted after the invalidation ended must see the walk made after the cancel
    if (txns[probe].issued >= 0 && (txns[probe].fault || txns[probe].out_addr[39:12] != fresh.ppn)) begin
      fail($sformatf("fill race: page %09h (entry %0d, fill %0d cycles after the invalidation%s) leaves as %010h fault %0d after the invalidation, expected page %07h",
                     vpn, entry, offset, behind ? ", second in its flit" : "", txns[probe].out_addr, txns[probe].fault, fresh.ppn));
    end

    // Let the entry free before the next page takes one
    wait_cycles(20);
  endtask

  // Count the entry and bank pairs that one kind of race reached
  function automatic void check_race_pairs(string window, int raced [int]);
    int pairs;
    pairs = 0;
    foreach (raced[entry]) begin
      pairs += $countones(raced[entry]);
    end
    $display("[%0d] inval: %s race on %0d miss entries, %0d entry and bank pairs", now, window, raced.num(), pairs);
    if (pairs != 4 * miss_depth) begin
      fail($sformatf("fill race: the %s race reached %0d of the %0d entry and bank pairs", window, pairs, 4 * miss_depth));
    end
  endfunction

  // Fills racing an invalidation of their page, with the page on every miss entry and bank
  task automatic test_fill_race();
    int offsets [4] = '{-2, -1, 2, 3};
    int saved_rtt;
    int raced [int];
    int staged [int];
    int others [int];
    int race;
    int tag;
    page_key_t filler_keys [$];
    $display("[%0d] inval: fills racing an invalidation of their own page", now);
    saved_rtt = smmu_rtt;
    smmu_rtt = 2;
    race = 0;

    // Hold one more walk in each round, so that the next page takes the next entry
    for (int round = 0; round < miss_depth; round++) begin
      logic [35:0] filler;
      for (int bank = 0; bank < 4; bank++) begin
        // Move the bank write into the bank register as the bank takes the
        // scan step, so that only the cancel's withdraw keeps it out
        fill_race(36'h0_000a_0000 + 36'(256 * race + bank), -1, 1'b1, 100 + race, raced);
        race++;

        // Meet the cancel with the write still in the staging register
        fill_race(36'h0_000a_0000 + 36'(256 * race + bank), 1, 1'b0, 100 + race, staged);
        race++;
        if (round == 0) begin
          foreach (offsets[i]) begin
            fill_race(36'h0_000a_0000 + 36'(256 * race + bank), offsets[i], 1'b0, 100 + race, others);
            race++;
          end
        end
      end
      if (round + 1 < miss_depth) begin
        filler = 36'h0_000b_0000 + 36'(4 * round);
        filler_keys.push_back(key_of(1, filler));
        hold_page(filler_keys[round]);
        void'(send(2, page_addr(filler, 0), 6'd12, 4'd1));
        wait_treq(filler_keys[round], 1, 200, "fill race filler");
      end
    end

    // Check that both windows were raced on every entry and bank
    $display("[%0d] inval: %0d fill races", now, race);
    check_race_pairs("bank register", raced);
    check_race_pairs("staging register", staged);
    foreach (filler_keys[i]) begin
      release_page(filler_keys[i]);
    end
    drain();
    tag = smmu_sync();
    wait_sync(tag, 3000, "fill race");
    smmu_rtt = saved_rtt;
  endtask

  // Pages probed by the scope checks, with their contexts
  int probe_ctx [$];
  logic [35:0] probe_vpn [$];
  int probe_walks [$];

  function automatic void add_probe(int ctx, logic [35:0] vpn);
    probe_ctx.push_back(ctx);
    probe_vpn.push_back(vpn);
    probe_walks.push_back(0);
  endfunction

  // Touch every probe page and fail where a page walks that should hit, or hits that should walk
  task automatic probe_pages(string what, bit expect_walk [$]);
    foreach (probe_ctx[i]) begin
      probe_walks[i] = treqs_of(key_of(probe_ctx[i], probe_vpn[i]));
      void'(send(i % 4, page_addr(probe_vpn[i], 16 * i), 6'(20 + i % 8), 4'(probe_ctx[i])));
    end
    drain();
    foreach (probe_ctx[i]) begin
      int walked;
      walked = treqs_of(key_of(probe_ctx[i], probe_vpn[i])) - probe_walks[i];
      if (expect_walk.size() > 0 && walked != 0 && !expect_walk[i]) begin
        fail($sformatf("%s: page %09h of context %0d was dropped from the cache, though it is out of scope", what, probe_vpn[i], probe_ctx[i]));
      end else if (expect_walk.size() > 0 && walked == 0 && expect_walk[i]) begin
        fail($sformatf("%s: page %09h of context %0d still hits, though it is in scope", what, probe_vpn[i], probe_ctx[i]));
      end
    end
  endtask

  function automatic void remap_probes(bit in_scope [$], int salt);
    foreach (probe_ctx[i]) begin
      if (in_scope[i]) begin
        page_key_t key;
        key = key_of(probe_ctx[i], probe_vpn[i]);
        pt_remap(key, fresh_xlat(key, salt + i));
      end
    end
  endfunction

  // Wait until a context's local invalidation has ended
  task automatic wait_hold_clear(int ctx, int polls, string what);
    logic [31:0] hold;
    hold = 32'h1;
    for (int poll = 0; poll < polls && hold[0]; poll++) begin
      cfg_read(16'h010c + 16'(16 * ctx), hold);
    end
    if (hold[0]) begin
      fail($sformatf("%s: HOLD of context %0d stays set", what, ctx));
    end
  endtask

  // Each scope drops exactly its own translations
  task automatic test_scopes();
    bit expect_walk [$];
    int tag;
    logic [35:0] set_a;
    logic [35:0] set_b;
    $display("[%0d] inval: every scope drops its own pages and keeps the rest", now);
    smmu_rtt = 30;
    program_context(7, 16'h0202, 1'b1, 20'h54321, 1'b1, 1'b0);
    program_context(8, 16'h0202, 1'b0, 20'h0, 1'b1, 1'b0);

    // Fill one set in each bank with four ways, and a second set with three
    set_a = 36'h0_0007_8c40;
    set_b = 36'h0_0007_8c44;
    probe_ctx.delete();
    probe_vpn.delete();
    probe_walks.delete();
    for (int k = 0; k < 4; k++) begin
      add_probe(1, set_a + 36'(k));
      add_probe(3, set_a + 36'(k));
      add_probe(2, set_a + 36'(k));
      add_probe(1, set_a + 36'(k) + 36'h400);
      add_probe(2, set_b + 36'(k));
      add_probe(7, set_b + 36'(k));
      add_probe(8, set_b + 36'(k));
    end
    expect_walk.delete();
    probe_pages("warm", expect_walk);
    foreach (probe_ctx[i]) begin
      expect_walk.push_back(1'b0);
    end
    probe_pages("warm", expect_walk);

    // Page scope, once in each bank
    for (int k = 0; k < 4; k++) begin
      foreach (probe_ctx[i]) begin
        expect_walk[i] = probe_ctx[i] == 1 && probe_vpn[i] == set_a + 36'(k);
      end
      remap_probes(expect_walk, 40 + k);
      smmu_invalidate(2, 16'h0101, 20'h0, 1'b0, set_a + 36'(k));
      tag = smmu_sync();
      wait_sync(tag, 3000, "page scope");
      probe_pages($sformatf("page scope in bank %0d", k), expect_walk);
    end

    // Stream scope, with and without a substream
    foreach (probe_ctx[i]) begin
      expect_walk[i] = probe_ctx[i] == 3;
    end
    remap_probes(expect_walk, 50);
    smmu_invalidate(1, 16'h0303, 20'h0, 1'b0, 36'h0);
    tag = smmu_sync();
    wait_sync(tag, 3000, "stream scope");
    probe_pages("stream scope", expect_walk);
    foreach (probe_ctx[i]) begin
      expect_walk[i] = probe_ctx[i] == 2;
    end
    remap_probes(expect_walk, 60);
    smmu_invalidate(1, 16'h0202, 20'h12345, 1'b1, 36'h0);
    tag = smmu_sync();
    wait_sync(tag, 3000, "substream scope");
    probe_pages("substream scope", expect_walk);
    foreach (probe_ctx[i]) begin
      expect_walk[i] = probe_ctx[i] == 2 || probe_ctx[i] == 7 || probe_ctx[i] == 8;
    end
    remap_probes(expect_walk, 70);
    smmu_invalidate(1, 16'h0202, 20'h0, 1'b0, 36'h0);
    tag = smmu_sync();
    wait_sync(tag, 3000, "stream scope without substream");
    probe_pages("stream scope without substream", expect_walk);

    // A local invalidation right after a page invalidation still covers its whole context
    $display("[%0d] inval: local invalidation after a page invalidation", now);
    smmu_invalidate(2, 16'h0303, 20'h0, 1'b0, 36'h0_0007_9999);
    wait_cycles(10);
    cfg_write(16'h0110, 32'h0000_0101);
    wait_hold_clear(1, 200, "local after page");
    foreach (probe_ctx[i]) begin
      expect_walk[i] = probe_ctx[i] == 1;
    end
    probe_pages("local invalidation after a page invalidation", expect_walk);

    // A link invalidation right after a local one has the link's scope
    $display("[%0d] inval: stream invalidation after a local invalidation", now);
    cfg_write(16'h0130, 32'h0000_0303);
    foreach (probe_ctx[i]) begin
      expect_walk[i] = probe_ctx[i] == 1;
    end
    remap_probes(expect_walk, 80);
    smmu_invalidate(1, 16'h0101, 20'h0, 1'b0, 36'h0);
    tag = smmu_sync();
    wait_hold_clear(3, 200, "link after local");
    wait_sync(tag, 3000, "link after local");
    foreach (probe_ctx[i]) begin
      expect_walk[i] = probe_ctx[i] == 1 || probe_ctx[i] == 3;
    end
    probe_pages("stream invalidation after a local invalidation", expect_walk);
  endtask

  // Rewrites of a context while the engine waits on a sync
  task automatic test_queued_rewrite();
    int tag;
    int serials [$];
    $display("[%0d] inval: context rewrites queued behind a waiting sync", now);
    resp_hold[0] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      void'(send(0, page_addr(36'h0_0007_a000 + 36'(k), 0), 6'd3, 4'd1));
    end
    wait_cycles(100);
    tag = smmu_sync();
    wait_cycles(50);
    cfg_write(16'h0124, 32'h8001_2345);
    cfg_write(16'h0128, 32'h0000_0001);
    wait_cycles(100);
    if (sync_done_edge[tag] >= 0) begin
      fail("queued rewrite: the sync completes while its transactions are held");
    end
    resp_hold[0] = 1'b0;
    wait_sync(tag, 2000, "queued rewrite");
    wait_hold_clear(2, 300, "queued rewrite");
    for (int k = 0; k < 8; k++) begin
      serials.push_back(send(2, page_addr(36'h0_0007_a100 + 36'(k), 0), 6'd4, 4'd2));
    end
    drain();
  endtask

  // Random traffic used around resets
  task automatic random_traffic(int count, logic [35:0] base, int spread);
    for (int k = 0; k < count; k++) begin
      int c;
      c = rnd(4);
      void'(send(c, page_addr(base + 36'(rnd(spread)), 8 * rnd(512)), 6'(rnd(8)), c < 2 ? 4'd1 : 4'd2, rnd(3)));
    end
  endtask

  function automatic int walks_in_flight();
    int count;
    count = 0;
    for (int entry = 0; entry < 64; entry++) begin
      count += walk_busy[entry] ? 1 : 0;
    end
    return count;
  endfunction

  // Each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    bit err;
    bit aborted;
    int serials [$];
    logic [31:0] sid_before;
    start_run();
    random_traffic(60, 36'h0_0008_0000, 40);
    drain();

    $display("[%0d] resets: core reset with fills in flight", now);
    smmu_rtt = 150;
    random_traffic(200, 36'h0_0008_1000, 80);
    while (walks_in_flight() < 6) begin
      @(posedge clk);
    end
    wait_cycles(20);
    deliver_stale_fills = 1'b1;
    junk_in_reset = 1'b1;
    junk_link_in_reset = 1'b1;
    ack_delay = 40;
    drop_unsent();
    fork
      begin
        cfg_access(1'b0, 16'h0004, 32'h0, data, err, aborted);
      end
      begin
        #(25.0);
        pulse_resets(1'b1, 1'b0, 60.0);
      end
    join

    // Access every port in the first cycle after the reset
    serials.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      serials.push_back(send(c, 48'h00_00_0008_1234, 6'd1, 4'd1));
    end
    cfg_read(16'h0000, data);
    wait_ready();
    junk_in_reset = 1'b0;
    junk_link_in_reset = 1'b0;
    deliver_stale_fills = 1'b0;
    ack_delay = 6;
    if (stale_fills_sent == 0) begin
      fail("resets: no stale fill was delivered after the core reset");
    end
    drain();
    foreach (serials[i]) begin
      if (!txns[serials[i]].fault) begin
        fail("resets: a request after the core reset is translated by a context that the reset cleared");
      end
    end
    cfg_expect(16'h0004, 32'h0000_000c, 32'h0000_003f);
    for (int n = 0; n < 16; n++) begin
      cfg_expect(16'h0108 + 16'(16 * n), 32'h0);
    end
    setup_contexts();

    // The SMMU restarts with the core, here with new tables, so no page cached before the reset may hit
    $display("[%0d] resets: pages cached before the core reset are walked again", now);
    for (int ctx = 1; ctx <= 2; ctx++) begin
      for (int k = 0; k < 40; k++) begin
        page_key_t key;
        key = key_of(ctx, 36'h0_0008_0000 + 36'(k));
        pt_remap(key, fresh_xlat(key, 90 + k));
      end
    end
    retire_replaced();
    random_traffic(120, 36'h0_0008_0000, 40);
    drain(8000);

    smmu_rtt = 60;
    random_traffic(200, 36'h0_0008_1000, 80);
    drain(8000);

    $display("[%0d] resets: register-port reset in mid-traffic", now);
    random_traffic(300, 36'h0_0008_2000, 60);
    cfg_read(16'h0170, sid_before);
    fork
      begin
        cfg_access(1'b1, 16'h0170, 32'h0000_abcd, data, err, aborted);
      end
      begin
        @(posedge cfg_req);
        #(cfg_period * 2.5);
        pulse_resets(1'b0, 1'b1, 50.0);
      end
    join
    cfg_read(16'h0170, data);
    if (data != sid_before && data != 32'h0000_abcd) begin
      fail($sformatf("SID of context 7 reads %08h after a register-port reset during its write", data));
    end
    cfg_expect(16'h0000, 32'h5442_1000 | 32'(miss_depth));
    drain(8000);

    $display("[%0d] resets: both resets in mid-traffic", now);
    random_traffic(100, 36'h0_0008_3000, 60);
    wait_cycles(60);
    drop_unsent();
    pulse_resets(1'b1, 1'b1, 60.0);
    cfg_expect(16'h0004, 32'h0000_0000, 32'h0000_0003);
    wait_ready();
    setup_contexts();
    random_traffic(100, 36'h0_0008_3000, 60);
    drain(8000);

    test_reset_after_ack();
    test_reset_before_edge();
    test_stray_credit();
  endtask

  // Assert rst_n 300 ps before the coming edge, from a falling edge, for 40 ns
  // Every edge with rst_n low must find ready and lrx_credit low at the pins,
  // as the master and the SMMU see them before the edge updates the block.
  task automatic reset_before_edge(string what);
    int edges;
    #(clk_period / 2.0 - 0.3);
    rst_n = 1'b0;
    fork
      begin
        #(40.0);
        rst_n = 1'b1;
      end
    join_none
    edges = 0;
    while (!rst_n) begin
      @(posedge clk);
      if (!rst_n) begin
        edges++;
        for (int c = 0; c < CHANNELS; c++) begin
          if (s_ready[c] !== 1'b0) begin
            fail($sformatf("channel %0d ready is %b at edge %0d of the core reset (resets, %s)", c, s_ready[c], edges, what));
          end
        end
        if (lrx_credit !== 2'b00) begin
          fail($sformatf("lrx_credit is %b at edge %0d of the core reset (resets, %s)", lrx_credit, edges, what));
        end
      end
    end
    $display("[%0d] resets, %s: %0d edges with rst_n low checked", now, what, edges);
  endtask

  // A core reset just before an edge that would complete a transfer
  task automatic test_reset_before_edge();
    int serials [$];
    int waited;
    bit shown;
    $display("[%0d] resets: core reset 300 ps before an edge with valid and ready high on every channel", now);
    drain();
    for (int c = 0; c < CHANNELS; c++) begin
      serials.push_back(send(c, page_addr(36'h0_0008_4000 + 36'(c), 64), 6'(20 + c), 4'd1));
    end

    // Wait for the half cycle in which every channel shows valid and ready
    shown = 1'b0;
    for (waited = 0; waited < 40 && !shown; waited++) begin
      @(negedge clk);
      shown = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        shown = shown && pin_s_valid[c] && s_ready[c];
      end
    end
    if (!shown) begin
      fail("resets: the four channels never show valid and ready together");
    end
    reset_before_edge("valid and ready high");

    // Check that each held request is taken after the reset and answered
    wait_ready();
    waited = 0;
    while (waited < 4000 && (presented[0] >= 0 || presented[1] >= 0 || presented[2] >= 0 || presented[3] >= 0)) begin
      @(posedge clk);
      waited++;
    end
    drain();
    foreach (serials[c]) begin
      if (txns[serials[c]].accepted <= core_release_edge) begin
        fail($sformatf("channel %0d takes its request at edge %0d, not after the core reset ended at edge %0d (resets)",
                       c, txns[serials[c]].accepted, core_release_edge));
      end else if (txns[serials[c]].issued < 0 || txns[serials[c]].retired < 0) begin
        fail($sformatf("channel %0d: the request taken after the core reset has not left and retired (resets)", c));
      end
    end

    // Reset again where the link receive side returns a credit
    $display("[%0d] resets: core reset 300 ps before an edge with lrx_credit high", now);
    program_context(1, 16'h0101, 1'b0, 20'h0, 1'b1, 1'b0);
    wait_hold_clear(1, 400, "resets");
    smmu_rtt = 40;
    for (int k = 0; k < 8; k++) begin
      void'(send(2 * (k % 2), page_addr(36'h0_0008_5000 + 36'(4 * k), 0), 6'(k), 4'd1));
    end
    shown = 1'b0;
    for (waited = 0; waited < 2000 && !shown; waited++) begin
      @(negedge clk);
      shown = lrx_credit != 2'b00;
    end
    if (!shown) begin
      fail("resets: lrx_credit never rises after eight misses");
    end
    drop_unsent();
    reset_before_edge("lrx_credit high");
    wait_ready();
  endtask

  // The SMMU returns a credit of each class 20 cycles after the link reset
  // leaves, for flits that it took before the link reset reached it. The unit
  // must send nothing until the acknowledgement, and then hold exactly eight
  // credits of each class, so the ninth flit of a class waits for a credit.
  task automatic test_stray_credit();
    int serials [$];
    int tags [$];
    int waited;
    $display("[%0d] resets: credits returned between the link reset and its acknowledgement", now);
    ack_delay = NEVER;
    credit_hold[0] = 1'b1;
    credit_hold[1] = 1'b1;
    pulse_resets(1'b1, 1'b0, 60.0);
    while (link_state != 1) begin
      @(posedge clk);
    end

    // Load misses on AR0 while the acknowledgement is held back
    fork
      begin
        wait_cycles(20);
        stray_credit = 2'b11;
      end
      begin
        cfg_write(16'h0108, 32'h0000_0001);
        wait_hold_clear(0, 400, "resets");
        for (int k = 0; k < 24; k++) begin
          serials.push_back(send(0, page_addr(36'h0_000d_0000 + 36'(k), 0), 6'(k % 8), 4'd0));
        end
      end
    join
    waited = 0;
    while (txns[serials[0]].accepted < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (txns[serials[0]].accepted < 0) begin
      fail("resets: the AR0 miss to context 0 is not accepted before the acknowledgement");
    end

    // Acknowledge once the miss has had time to reach the link
    wait_cycles(100);
    ack_due = now;
    ack_delay = 6;
    waited = 0;
    while (link_state != 2 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (link_state != 2) begin
      fail("resets: the link reset is not acknowledged");
    end
    if (flits_since_reset[0] != 0 || flits_since_reset[1] != 0) begin
      fail($sformatf("resets: %0d class-0 and %0d class-1 flits leave after the link reset and before its acknowledgement",
                     flits_since_reset[0], flits_since_reset[1]));
    end

    // Count class-0 flits with credits withheld, then free one
    wait_cycles(300);
    $display("[%0d] resets: %0d class-0 flits since the core reset with credits withheld", now, flits_since_reset[0]);
    if (flits_since_reset[0] != SMMU_QUEUE) begin
      fail($sformatf("resets: %0d class-0 flits sent after the acknowledgement without a returned credit, expected %0d",
                     flits_since_reset[0], SMMU_QUEUE));
    end
    credit_hold[0] = 1'b0;
    waited = 0;
    while (flits_since_reset[0] == SMMU_QUEUE && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (flits_since_reset[0] <= SMMU_QUEUE) begin
      fail("resets: no class-0 flit follows a returned credit, so none was waiting");
    end
    drain();

    // Count sync completions with class-1 credits withheld
    for (int k = 0; k < 12; k++) begin
      tags.push_back(smmu_sync());
    end
    wait_cycles(400);
    $display("[%0d] resets: %0d class-1 flits since the core reset with credits withheld", now, flits_since_reset[1]);
    if (flits_since_reset[1] != SMMU_QUEUE) begin
      fail($sformatf("resets: %0d class-1 flits sent after the acknowledgement without a returned credit, expected %0d",
                     flits_since_reset[1], SMMU_QUEUE));
    end
    credit_hold[1] = 1'b0;
    foreach (tags[i]) begin
      wait_sync(tags[i], 2000, "resets");
    end
  endtask

  // A core reset in every part of a read of INFO, in steps of a quarter
  // cfg_clk period. Where the front end sees the core's acknowledge before
  // the reset, the read completes with its own data, else it ends with
  // cfg_err. A read that ends without cfg_err and with other data is wrong.
  task automatic test_reset_after_ack();
    logic [31:0] info;
    logic [31:0] data;
    bit err;
    bit aborted;
    int normal;
    int errors_seen;
    $display("[%0d] resets: core reset during a read of INFO, at each quarter cfg_clk period", now);
    info = 32'h5442_1000 | 32'(miss_depth);
    normal = 0;
    errors_seen = 0;
    for (int step = 0; step < 24; step++) begin
      fork
        begin
          cfg_access(1'b0, 16'h0000, 32'h0, data, err, aborted);
        end
        begin
          @(posedge cfg_req);
          #(cfg_period * (0.5 + 0.25 * real'(step)));
          rst_n = 1'b0;
          #(40.0);
          rst_n = 1'b1;
        end
      join
      if (aborted) begin
        fail($sformatf("resets: the read of INFO with a core reset %0d quarter periods in is aborted", step));
      end else if (err) begin
        errors_seen++;
      end else if (data != info) begin
        fail($sformatf("resets: the read of INFO with a core reset %0d quarter periods in ends without cfg_err and reads %08h",
                       step, data));
      end else begin
        normal++;
      end
      wait_ready();
      cfg_expect(16'h0000, info);
    end
    $display("[%0d] resets: %0d reads completed normally and %0d ended with cfg_err", now, normal, errors_seen);
    if (normal == 0 || errors_seen == 0) begin
      fail("resets: the core reset never falls both before and after the acknowledge");
    end
  endtask

  // Resets at their minimum lengths, in every cycle of a register-port transfer
  task automatic test_reset_lengths();
    logic [31:0] data;
    bit err;
    bit aborted;
    int span;
    logic [31:0] old_sid;
    logic [31:0] new_sid;
    real lengths [3];
    start_run(1'b0);
    program_context(1, 16'h0101, 1'b0, 20'h0, 1'b1, 1'b0);
    program_context(2, 16'h0202, 1'b1, 20'h12345, 1'b1, 1'b0);
    cfg_read(16'h0000, data);
    span = cfg_transfer_cycles + 2;
    $display("[%0d] reset lengths: a register read takes %0d cfg_clk cycles", now, cfg_transfer_cycles);
    lengths[0] = 40.0;
    lengths[1] = 30.0;
    lengths[2] = 40.0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < span; offset++) begin
        random_traffic(8 + rnd(20), 36'h0_0009_0000, 200);
        smmu_rtt = 20 + rnd(100);
        wait_cycles(rnd(40));
        old_sid = {16'h0, ctx_cfg[9].sid};
        new_sid = 32'(16'h1000 + 16'(kind * 256 + offset));
        if (kind != 1) begin
          drop_unsent();
        end
        fork
          begin
            cfg_access(1'b1, 16'h0190, new_sid, data, err, aborted);
          end
          begin
            @(posedge cfg_req);
            repeat (offset) @(posedge cfg_clk);
            #(cfg_period * 0.1 * real'(rnd(10)));
            pulse_resets(kind != 1, kind != 0, lengths[kind]);
          end
        join

        // Read back in the first cycle after the reset
        cfg_read(16'h0190, data);
        if (kind != 1) begin
          if (data != 32'h0 && !(data == new_sid && !aborted && !err)) begin
            fail($sformatf("SID of context 9 reads %08h after a core reset of %0.0f ns", data, lengths[kind]));
          end
        end else if (data != old_sid && data != new_sid) begin
          fail($sformatf("SID of context 9 reads %08h after a register-port reset, neither %08h nor %08h", data, old_sid, new_sid));
        end
        if (kind != 1) begin
          wait_ready();
          program_context(1, 16'h0101, 1'b0, 20'h0, 1'b1, 1'b0);
          program_context(2, 16'h0202, 1'b1, 20'h12345, 1'b1, 1'b0);
        end
        ctx_cfg[9].sid = data[15:0];
        random_traffic(6, 36'h0_0009_0000, 200);
        drain(8000);
      end
      $display("[%0d] reset lengths: reset kind %0d done", now, kind);
    end
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] reserved [$];
    logic [15:0] misaligned [$];
    int tag;
    start_run(1'b0);
    $display("[%0d] registers: reset values", now);
    cfg_expect(16'h0004, 32'h0000_000c);
    for (int n = 0; n < 16; n++) begin
      for (int field = 0; field < 4; field++) begin
        cfg_expect(16'h0100 + 16'(16 * n + 4 * field), 32'h0);
      end
    end

    $display("[%0d] registers: context fields", now);
    for (int n = 0; n < 16; n++) begin
      cfg_write(16'h0100 + 16'(16 * n), 32'hffff_0000 | 32'(16'h1111 * n + 16'h0f0f));
      cfg_write(16'h0104 + 16'(16 * n), 32'h7ff0_0000 | 32'(20'h0_1357 * n) | (n % 2 ? 32'h8000_0000 : 32'h0));
      cfg_write(16'h0108 + 16'(16 * n), 32'hffff_fffc);
    end
    wait_engine_idle("registers");
    for (int n = 0; n < 16; n++) begin
      cfg_expect(16'h0100 + 16'(16 * n), 32'(16'(16'h1111 * n + 16'h0f0f)));
      cfg_expect(16'h0104 + 16'(16 * n), 32'(20'h0_1357 * n) | (n % 2 ? 32'h8000_0000 : 32'h0));
      cfg_expect(16'h0108 + 16'(16 * n), 32'h0);
    end

    $display("[%0d] registers: reserved, misaligned and read-only addresses", now);
    reserved = '{16'h0008, 16'h000c, 16'h0010, 16'h0040, 16'h00fc, 16'h0200, 16'h0204, 16'h0ffc, 16'h1000, 16'h8000, 16'hfffc};
    misaligned = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0101, 16'h0102, 16'h0103, 16'h0106, 16'h010a, 16'h010d};
    foreach (reserved[i]) begin
      cfg_read(reserved[i], data, 1'b1);
      cfg_write(reserved[i], 32'hffff_ffff, 1'b1);
    end
    foreach (misaligned[i]) begin
      cfg_read(misaligned[i], data, 1'b1);
      cfg_write(misaligned[i], 32'h0000_0003, 1'b1);
    end
    cfg_write(16'h0000, 32'h0000_0000, 1'b1);
    cfg_write(16'h010c, 32'h0000_0001, 1'b1);
    cfg_write(16'h01fc, 32'h0000_0001, 1'b1);
    cfg_expect(16'h0000, 32'h5442_1000 | 32'(miss_depth));
    cfg_expect(16'h0100, 32'h0000_0f0f);
    cfg_expect(16'h0104, 32'h0000_0000);
    cfg_expect(16'h0108, 32'h0);
    cfg_expect(16'h010c, 32'h0);

    $display("[%0d] registers: STATUS sticky bits", now);
    inject_queue[0].push_back('{1'b0, 7'd33, 1'b1});
    inject_queue[1].push_back('{1'b1, 7'd44, 1'b0});
    wait_cycles(10);
    cfg_expect(16'h0004, 32'h0000_000f);
    cfg_write(16'h0004, 32'h0000_0000);
    cfg_expect(16'h0004, 32'h0000_000f);
    cfg_write(16'h0004, 32'hffff_fffc);
    cfg_expect(16'h0004, 32'h0000_000f);
    cfg_write(16'h0004, 32'h0000_0001);
    cfg_expect(16'h0004, 32'h0000_000e);
    cfg_write(16'h0004, 32'h0000_0002);
    cfg_expect(16'h0004, 32'h0000_000c);
    inject_queue[0].push_back('{1'b1, 7'd120, 1'b0});
    wait_cycles(10);
    cfg_expect(16'h0004, 32'h0000_000d);
    cfg_write(16'h0004, 32'h0000_0003);
    cfg_expect(16'h0004, 32'h0000_000c);

    $display("[%0d] registers: epoch bit follows syncs", now);
    tag = smmu_sync();
    wait_sync(tag, 500, "registers");
    cfg_expect(16'h0004, 32'h0000_002c);
    tag = smmu_sync();
    wait_sync(tag, 500, "registers");
    cfg_expect(16'h0004, 32'h0000_000c);

    $display("[%0d] registers: programmed contexts carry traffic", now);
    program_context(3, 16'h0333, 1'b1, 20'h0_0333, 1'b1, 1'b0);
    program_context(12, 16'h0c0c, 1'b0, 20'h0, 1'b1, 1'b1);
    for (int k = 0; k < 8; k++) begin
      void'(send(k % 4, page_addr(36'h0_000a_0000 + 36'(k), 0), 6'd1, 4'd3));
      void'(send(k % 4, 48'h00_00_1234_5000 + 48'(k), 6'd1, 4'd12));
      void'(send(k % 4, 48'h00_00_1234_5000 + 48'(k), 6'd1, 4'd13));
    end
    drain();

    $display("[%0d] registers: local invalidation status", now);
    cfg_write(16'h0130, 32'h0000_0334);
    cfg_expect(16'h013c, 32'h1);
    cfg_expect(16'h0004, 32'h0000_001c);
    for (int poll = 0; poll < 200; poll++) begin
      cfg_read(16'h013c, data);
      if (data == 32'h0) begin
        break;
      end
    end
    cfg_expect(16'h013c, 32'h0);
    cfg_expect(16'h0004, 32'h0000_000c);
    cfg_write(16'h01e0, 32'h0000_0e0e);
    cfg_expect(16'h01ec, 32'h1);
    wait_hold_clear(14, 200, "registers");
    for (int k = 0; k < 8; k++) begin
      void'(send(k % 4, page_addr(36'h0_000a_0000 + 36'(k), 64), 6'd2, 4'd3));
    end
    drain();

    // Drop cfg_req for the one cycle that the protocol requires, no more
    $display("[%0d] registers: transfers one cycle apart", now);
    cfg_gap = 1;
    for (int k = 0; k < 6; k++) begin
      cfg_write(16'h01d0, 32'(16'h0d00 + k));
      cfg_expect(16'h01d0, 32'(16'h0d00 + k));
    end
    cfg_gap = 2;
    wait_engine_idle("registers");

    if (part_on("refused")) begin
      test_refused_writes();
    end

    if (part_on("status_edge")) begin
      test_status_edge();
    end

    if (part_on("context_reset")) begin
      test_context_reset();
    end
  endtask

  // Writes that end with cfg_err change no entry and start no local
  // invalidation, on a valid context as well
  task automatic test_refused_writes();
    logic [15:0] refused [$];
    logic [31:0] hold;
    $display("[%0d] registers: refused writes to a valid context", now);
    program_context(13, 16'h0d0d, 1'b1, 20'h0_0d0d, 1'b1, 1'b0);
    wait_hold_clear(13, 300, "refused");
    refused = '{16'h01dc, 16'h01d9, 16'h01da, 16'h01db, 16'h01d1, 16'h01d5, 16'h02d8, 16'h03d0, 16'h11d8, 16'h81d0};
    foreach (refused[i]) begin
      cfg_write(refused[i], 32'h0000_0002, 1'b1);
      cfg_read(16'h01dc, hold);
      if (hold[0]) begin
        fail($sformatf("registers: a refused write to %04h holds context 13", refused[i]));
      end
    end
    cfg_expect(16'h01d0, 32'h0000_0d0d);
    cfg_expect(16'h01d4, 32'h8000_0d0d);
    cfg_expect(16'h01d8, 32'h0000_0001);
    cfg_expect(16'h01dc, 32'h0);
  endtask

  // Inject a retirement on a free remapped ID a few clk edges after the
  // front end registers the next access's cfg_req
  task automatic inject_during_access(int edges);
    @(posedge cfg_req);
    @(posedge cfg_clk);
    repeat (edges) @(posedge clk);
    inject_queue[0].push_back('{1'b0, 7'd34, 1'b1});
  endtask

  // A STATUS read takes its bits at edge 1 of its access, and a STATUS clear
  // acts at that edge too. An error that reaches the register after the read
  // has sampled it must not show in that read, and an error that a read at
  // the same offset would miss must survive a clear at that offset.
  task automatic test_status_edge();
    logic [31:0] data;
    logic [31:0] seen;
    int boundary;
    $display("[%0d] registers: STATUS read and clear against new errors", now);
    cfg_write(16'h0004, 32'h0000_0003);
    cfg_expect(16'h0004, 32'h0, 32'h3);

    // A new error well after the sampling edge and before the front end takes the data
    fork
      cfg_read(16'h0004, data);
      inject_during_access(15);
    join
    if (data[0]) begin
      fail("registers: a retirement error that arrives after the STATUS read was sampled shows in that read");
    end
    cfg_expect(16'h0004, 32'h1, 32'h3);
    cfg_write(16'h0004, 32'h0000_0001);

    // Read and clear with the error at each offset around the sampling edge
    boundary = -1;
    for (int edges = 2; edges < 16; edges++) begin
      fork
        cfg_read(16'h0004, seen);
        inject_during_access(edges);
      join
      wait_cycles(10);
      cfg_write(16'h0004, 32'h0000_0001);
      cfg_expect(16'h0004, 32'h0, 32'h3);
      fork
        cfg_write(16'h0004, 32'h0000_0001);
        inject_during_access(edges);
      join
      wait_cycles(10);
      cfg_read(16'h0004, data);
      if (seen[0] == data[0]) begin
        fail($sformatf("registers: with a new error %0d edges in, the STATUS read %s it and the clear %s it",
                       edges, seen[0] ? "shows" : "misses", data[0] ? "keeps" : "drops"));
      end
      if (!seen[0] && boundary < 0) begin
        boundary = edges;
      end
      cfg_write(16'h0004, 32'h0000_0001);
    end
    if (boundary <= 2) begin
      fail("registers: the STATUS offsets do not straddle the sampling edge");
    end
  endtask

  // A core reset alone clears every context field, and the first access
  // after it reads a cleared entry
  task automatic test_context_reset();
    logic [31:0] data;
    $display("[%0d] registers: core reset clears the context table", now);
    for (int n = 5; n < 16; n += 3) begin
      program_context(n, 16'(16'h5a00 + n), 1'b1, 20'(20'h5_a000 + n), 1'b1, n % 2 == 1);
    end
    fork
      begin
        pulse_resets(1'b1, 1'b0, 40.0);
      end
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        cfg_read(16'h0188, data);
      end
    join
    if (data != 32'h0) begin
      fail($sformatf("registers: CFG of context 8 reads %08h in the first access after a core reset", data));
    end
    wait_ready();
    for (int n = 0; n < 16; n++) begin
      for (int field = 0; field < 4; field++) begin
        cfg_expect(16'h0100 + 16'(16 * n + 4 * field), 32'h0);
      end
      ctx_cfg[n] = '{1'b0, 1'b0, 1'b0, 16'h0, 20'h0};
    end
  endtask

  // Random mixed traffic with invalidations, syncs, faults and stalls
  task automatic test_stress();
    logic [35:0] pool [$];
    int contexts [8];
    int tags [$];
    start_run();

    // Give four more contexts random streams, one of them context 0
    contexts = '{1, 2, 3, 6, 0, 9, 12, 15};
    for (int i = 4; i < 8; i++) begin
      program_context(contexts[i], 16'(rnd(65536)), chance(50), 20'(rnd(1 << 20)), 1'b1, 1'b0);
    end
    resp_latency = 4 + rnd(30);
    resp_jitter = rnd(30);
    resp_gap_percent = rnd(30);
    smmu_rtt = 20 + rnd(180);
    smmu_jitter = rnd(40);
    credit_percent = 40 + rnd(61);
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = rnd(2);
      ready_percent[c] = 40 + rnd(61);
    end
    for (int k = 0; k < 40; k++) begin
      logic [35:0] vpn;
      vpn = 36'h0_000b_0000 + 36'(rnd(4096));
      if (chance(40)) begin
        vpn[31:12] = 20'(rnd(1 << 20));
      end
      case (rnd(10))
        0: vpn[35:32] = 4'hf;
        1: vpn[35:32] = $test$plusargs("no_permission_pages") ? 4'h0 : 4'he;
        2: vpn[35:32] = $test$plusargs("no_permission_pages") ? 4'h0 : 4'hd;
        default: ;
      endcase
      pool.push_back(vpn);
    end
    $display("[%0d] stress: seed %0d, response latency %0d, SMMU round trip %0d", now, seed, resp_latency, smmu_rtt);
    for (int round = 0; round < 48; round++) begin
      for (int k = 0; k < 60; k++) begin
        int c;
        int ctx;
        logic [47:0] addr;
        c = rnd(4);
        ctx = contexts[rnd(8)];
        addr = page_addr(pool[rnd(pool.size())], 8 * rnd(512));
        if (chance(5)) begin
          ctx = chance(50) ? 4 : 5;
          addr = {8'(chance(80) ? 0 : 1 + rnd(200)), 40'(rnd(32'h7fff_ffff))};
        end
        void'(send(c, addr, 6'(chance(80) ? rnd(12) : rnd(64)), 4'(ctx), chance(70) ? 0 : rnd(8), 8'(rnd(4)), !channel_writes(c) && chance(3)));
      end
      wait_cycles(40 + rnd(80));
      case (rnd(8))
        0: begin
          page_key_t key;
          int ctx;
          logic [35:0] vpn;
          ctx = contexts[rnd(8)];
          vpn = pool[rnd(pool.size())];
          key = key_of(ctx, vpn);
          pt_remap(key, fresh_xlat(key, round));
          smmu_invalidate(2, ctx_cfg[ctx].sid, ctx_cfg[ctx].ssid, ctx_cfg[ctx].ssv, vpn);
          tags.push_back(smmu_sync());
        end
        1: begin
          page_key_t key;
          int ctx;
          ctx = contexts[rnd(8)];
          key = key_of(ctx, pool[rnd(pool.size())]);
          pt_remap(key, fresh_xlat(key, round));
          smmu_invalidate(chance(50) ? 0 : 1, ctx_cfg[ctx].sid, ctx_cfg[ctx].ssid, ctx_cfg[ctx].ssv, 36'h0);
          if (chance(70)) begin
            tags.push_back(smmu_sync());
          end
        end
        2: tags.push_back(smmu_sync());
        3: begin
          int p;
          p = rnd(2);
          resp_hold[p] = 1'b1;
          wait_cycles(50 + rnd(100));
          resp_hold[p] = 1'b0;
        end
        4: begin
          int c;
          c = rnd(4);
          ready_mode[c] = 2;
          wait_cycles(20 + rnd(60));
          ready_mode[c] = rnd(2);
        end
        default: ;
      endcase
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = 0;
    end
    drain(20000);
    foreach (tags[i]) begin
      wait_sync(tags[i], 4000, "stress");
    end
    $display("[%0d] stress: %0d requests, %0d syncs, %0d faults left the unit", now, txns.size(), tags.size(), count_faults());
  endtask

  function automatic int count_faults();
    int count;
    count = 0;
    foreach (txns[i]) begin
      count += (txns[i].issued >= 0 && txns[i].fault) ? 1 : 0;
    end
    return count;
  endfunction

  // Run selection and watchdog
  initial begin
    real watchdog_ns;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0001_0000_01b3);
    for (int c = 0; c < CHANNELS; c++) begin
      presented[c] = -1;
      gap_left[c] = -1;
      next_tag[c] = 16'(rnd(65536));
      ready_mode[c] = 0;
      ready_percent[c] = 100;
      accepted_count[c] = 0;
      issued_count[c] = 0;
      s_valid[c] = 1'b0;
      s_addr[c] = 48'h0;
      s_id[c] = 6'h0;
      s_user[c] = 4'h0;
      {s_len[c], s_size[c], s_burst[c], s_lock[c], s_cache[c], s_prot[c], s_qos[c]} = 25'h0;
      m_ready[c] = 1'b0;
      pin_s_valid[c] = 1'b0;
      pin_s_addr[c] = 48'h0;
      pin_s_id[c] = 6'h0;
      pin_s_user[c] = 4'h0;
      {pin_s_len[c], pin_s_size[c], pin_s_burst[c], pin_s_lock[c], pin_s_cache[c], pin_s_prot[c], pin_s_qos[c]} = 25'h0;
      pin_m_ready[c] = 1'b0;
      shown_valid[c] = 1'b0;
      shown_done[c] = 1'b1;
      shown_edge[c] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      resp_hold[p] = 1'b0;
      resp_budget[p] = -1;
      beat_serial[p] = -1;
      r_valid[p] = 1'b0;
      r_last[p] = 1'b0;
      r_id[p] = 7'h0;
      b_valid[p] = 1'b0;
      b_id[p] = 7'h0;
      pin_r_valid[p] = 1'b0;
      pin_r_last[p] = 1'b0;
      pin_r_id[p] = 7'h0;
      pin_b_valid[p] = 1'b0;
      pin_b_id[p] = 7'h0;
    end
    pin_ltx_credit = 2'b00;
    pin_lrx_valid = 1'b0;
    pin_lrx_flit = 256'h0;
    for (int b = 0; b < 4; b++) begin
      last_fill_edge[b] = -NEVER;
    end
    for (int i = 0; i < 16; i++) begin
      latency_histogram[i] = 0;
    end
    for (int entry = 0; entry < 64; entry++) begin
      walk_busy[entry] = 1'b0;
      walk_stale[entry] = 1'b0;
    end
    tracker_clear();
    ltx_credit = 2'b00;
    lrx_valid = 1'b0;
    lrx_flit = 256'h0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 16'h0;
    cfg_wdata = 32'h0;
    smmu_inflight[0] = 0;
    smmu_inflight[1] = 0;
    smmu_used[0] = 0;
    smmu_used[1] = 0;
    flits_since_reset[0] = 0;
    flits_since_reset[1] = 0;
    watchdog_ns = 200_000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run has not finished after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    $display("[%0d] test %s, seed %0d, clk period %0.3f ns", now, test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "misses": test_misses();
      "ordering": test_ordering();
      "remap": test_remap();
      "faults": test_faults();
      "park_races": begin
        start_run();
        test_park_races();
      end
      "inval": test_inval();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "registers": test_registers();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    // Check that no retirement found a free remapped ID
    $display("[%0d] checking the retirement error bits", now);
    cfg_expect(16'h0004, 32'h0, 32'h3);
    finish_run();
  end

  // Clocks; cfg_clk starts at a random phase
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    if ($value$plusargs("seed=%d", phase_seed)) begin
    end
    #(real'((phase_seed * 37) % 97) * 0.1 + 0.3);
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

endmodule
