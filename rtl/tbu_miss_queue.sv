// Miss queue, parked requests and chains

module tbu_miss_queue
  import tbu_pkg::*;
#(
  parameter int MISS_DEPTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [2:0][ID_W-1:0]      query_candidate [NUM_CH],
  input  logic [1:0]                query_pick [NUM_CH],
  output logic [NUM_CH-1:0]         chain_resolved,
  output logic [ID_W-1:0]           resolved_id [NUM_CH],
  input  logic [NUM_CH-1:0]         park_valid,
  input  park_t                     park [NUM_CH],
  output logic [NUM_CH-1:0]         park_credit,
  output logic [NUM_CH-1:0]         park_drop,
  output logic [NUM_CH-1:0]         release_valid,
  output release_t                  release_data [NUM_CH],
  input  logic [NUM_CH-1:0]         release_ready,
  input  logic [NUM_CH-1:0]         head_issue,
  input  logic [ID_W-1:0]           head_id [NUM_CH],
  output logic                      treq_valid,
  output miss_req_t                 treq,
  input  logic                      treq_ready,
  input  logic                      fill_valid,
  input  fill_t                     fill,
  output logic [NUM_BANKS-1:0]      bank_fill_valid,
  output bank_fill_t                bank_fill [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]      bank_fill_ready,
  input  logic                      cancel_valid,
  input  scope_t                    cancel_scope,
  output logic [1:0]                epoch_pending
);

  // Slot contents kept in the SRAM
  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [OFF_W-1:0] offset;
    sideband_t sideband;
    logic epoch;
  } payload_t;

  localparam int PAYLOAD_W = $bits(payload_t);

  // Entry that a parked request waits on
  typedef struct packed {
    logic hit;
    logic [MISS_IDX_W-1:0] index;
  } entry_ref_t;

  // Lowest set bit, with a logarithmic prefix OR
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] below;
    below = request << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  // Round robin: the lowest request at or above the mask, else the lowest request
  function automatic logic [CHAINS-1:0] round_robin(input logic [CHAINS-1:0] request, input logic [CHAINS-1:0] mask);
    logic [2*CHAINS-1:0] both;
    logic [2*CHAINS-1:0] below;
    both = {request, request & mask};
    below = both << 1;
    for (int step = 1; step < 2 * CHAINS; step = step * 2) begin
      below = below | (below << step);
    end
    both = both & ~below;
    return both[CHAINS-1:0] | both[2*CHAINS-1:CHAINS];
  endfunction

  // Mask above the round-robin grant, taken from the same prefix
  function automatic logic [CHAINS-1:0] round_robin_mask(input logic [CHAINS-1:0] request, input logic [CHAINS-1:0] mask);
    logic [2*CHAINS-1:0] both;
    logic [2*CHAINS-1:0] below;
    both = {request, request & mask};
    below = both << 1;
    for (int step = 1; step < 2 * CHAINS; step = step * 2) begin
      below = below | (below << step);
    end
    return below[CHAINS] ? below[CHAINS-1:0] : below[2*CHAINS-1:CHAINS];
  endfunction

  // One-hot to index
  function automatic logic [SLOT_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (onehot[i]) begin
        index = index | SLOT_W'(i);
      end
    end
    return index;
  endfunction

  // Count up, down or hold, with the late enables on the last mux
  function automatic logic [CHAIN_COUNT_W-1:0] step_count(input logic [CHAIN_COUNT_W-1:0] count, input logic up, input logic down);
    logic [CHAIN_COUNT_W-1:0] carry;
    logic [CHAIN_COUNT_W-1:0] borrow;

    // Build both steps from gates, because synthesis shares one adder behind the enables otherwise
    carry[0] = 1'b1;
    borrow[0] = 1'b1;
    for (int bit_index = 1; bit_index < CHAIN_COUNT_W; bit_index++) begin
      carry[bit_index] = carry[bit_index - 1] && count[bit_index - 1];
      borrow[bit_index] = borrow[bit_index - 1] && !count[bit_index - 1];
    end
    if (up && !down) begin
      return count ^ carry;
    end
    if (down && !up) begin
      return count ^ borrow;
    end
    return count;
  endfunction

  // Miss entries
  logic [MISS_DEPTH-1:0] entry_send;
  logic [MISS_DEPTH-1:0] entry_wait;
  logic [MISS_DEPTH-1:0] entry_resolved;
  logic [MISS_DEPTH-1:0] entry_cancelled;
  logic [MISS_DEPTH-1:0] entry_bank_pending;
  logic [CHAIN_COUNT_W-1:0] entry_count [MISS_DEPTH];
  logic [VPN_W-1:0] entry_vpn [MISS_DEPTH];
  logic [CTX_W-1:0] entry_ctx [MISS_DEPTH];
  xlat_t entry_xlat [MISS_DEPTH];
  logic [MISS_DEPTH-1:0] entry_valid;

  // Parked-hit entries
  logic [PHIT_DEPTH-1:0] phit_valid;
  logic [CHAIN_COUNT_W-1:0] phit_count [PHIT_DEPTH];
  logic [VPN_W-1:0] phit_vpn [PHIT_DEPTH];
  logic [CTX_W-1:0] phit_ctx [PHIT_DEPTH];
  xlat_t phit_xlat [PHIT_DEPTH];
  logic [PHIT_DEPTH-1:0] phit_epoch;

  // Chains
  logic [CHAINS-1:0] chain_valid;
  logic [CH_W-1:0] chain_channel [CHAINS];
  logic [ID_W-1:0] chain_id [CHAINS];
  logic [SLOT_W-1:0] chain_head [CHAINS];
  logic [SLOT_W-1:0] chain_tail [CHAINS];
  entry_ref_t chain_head_ref [CHAINS];
  logic [CHAINS-1:0] chain_head_ready;
  logic [CHAIN_COUNT_W-1:0] chain_count [CHAINS];
  logic [MISS_DEPTH-1:0] chain_waits_on [CHAINS];
  logic [CHAINS-1:0] waits_new_chain;
  logic [MISS_DEPTH-1:0] waits_new_entry;

  // Parked slots, with the link to the next slot and that slot's entry
  logic [SLOTS-1:0] slot_valid;
  logic [SLOT_W-1:0] slot_next [SLOTS];
  entry_ref_t slot_next_ref [SLOTS];
  logic link_pending;
  logic [SLOT_W-1:0] link_pending_tail;
  logic [SLOT_W-1:0] link_pending_next;
  entry_ref_t link_pending_ref;

  // Parked requests of each epoch
  logic [CHAIN_COUNT_W-1:0] epoch_count [2];

  // Free resources, picked one cycle ahead
  logic [SLOTS-1:0] slot_pick;
  logic [SLOT_W-1:0] slot_pick_index;
  logic [MISS_DEPTH-1:0] entry_pick;
  logic [MISS_IDX_W-1:0] entry_pick_index;
  logic [PHIT_DEPTH-1:0] phit_pick;
  logic [PHIT_W-1:0] phit_pick_index;
  logic [CHAINS-1:0] chain_pick;
  logic slot_available;
  logic entry_available;
  logic phit_available;
  logic chain_available;

  // Release in flight
  logic release_busy;
  logic [NUM_CH-1:0] release_channel;
  (* keep *) logic [NUM_CH-1:0] release_reading;
  logic [CHAINS-1:0] release_chain;
  logic [SLOT_W-1:0] release_slot;
  entry_ref_t release_ref;

  // Translation request and bank write registers
  logic treq_busy;
  logic [MISS_IDX_W-1:0] treq_index;
  logic [MISS_DEPTH-1:0] treq_entry;
  logic [VPN_W-1:0] treq_vpn;
  logic [CTX_W-1:0] treq_ctx;
  logic [NUM_BANKS-1:0] bank_busy;
  logic [MISS_IDX_W-1:0] bank_entry [NUM_BANKS];
  bank_fill_t bank_data [NUM_BANKS];

  // Arbitration masks
  logic [NUM_CH-1:0] park_mask;
  logic [CHAINS-1:0] release_mask [NUM_CH];
  logic [NUM_CH-1:0] release_turn;

  always_comb begin
    entry_valid = entry_send | entry_wait | entry_resolved;
  end

  // Register the cancel, which comes from the engine across the block
  logic cancel_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_active <= 1'b0;
    end else begin
      cancel_active <= cancel_valid;
    end
  end

  // Park queue of two entries per channel, filled from the channel's park
  // register. An entry that parks or drops is marked taken at that edge and
  // shifted out at the next, so that the park decision reaches only one flag
  // of each queue. The outputs skip a taken entry.
  logic [NUM_CH-1:0] park_ack;
  logic [NUM_CH-1:0] queue_valid;
  park_t queue_first [NUM_CH];
  logic [NUM_CH-1:0] queue_next_valid;
  park_t queue_next [NUM_CH];
  logic [NUM_CH-1:0] queue_pop;
  logic [NUM_CH-1:0] queue_taken;
  logic [NUM_CH-1:0] queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_taken <= '0;
    end else begin
      queue_taken <= park_ack | park_drop;
    end
  end

  for (genvar c = 0; c < NUM_CH; c++) begin : g_queue
    logic first_valid;
    logic next_valid;
    logic first_load;
    logic next_load;
    logic first_clk;
    logic next_clk;
    park_t first;
    park_t next;

    assign queue_pop[c] = queue_taken[c];
    assign first_load = queue_pop[c] ? (next_valid || park_valid[c]) : (!first_valid && park_valid[c]);
    assign next_load = park_valid[c] && (queue_pop[c] ? next_valid : first_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        next_valid <= 1'b0;
      end else if (queue_pop[c]) begin
        first_valid <= next_valid || park_valid[c];
        next_valid <= next_valid && park_valid[c];
      end else begin
        first_valid <= first_valid || park_valid[c];
        next_valid <= next_valid || (first_valid && park_valid[c]);
      end
    end

    assign queue_valid[c] = queue_taken[c] ? next_valid : first_valid;
    assign queue_next_valid[c] = !queue_taken[c] && next_valid;
    assign queue_full[c] = next_valid;

    tbu_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    tbu_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= (queue_pop[c] && next_valid) ? next : park[c];
    end

    always_ff @(posedge next_clk) begin
      next <= park[c];
    end

    assign queue_first[c] = queue_taken[c] ? next : first;
    assign queue_next[c] = next;
  end

  // Return a credit in the cycle after an entry is taken. The park that
  // spends it reaches the queue two edges later, after the shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_credit <= '0;
    end else begin
      park_credit <= park_ack | park_drop;
    end
  end

  // Copy one channel's first park queue entry into the pick register, round
  // robin, and move the pick into the park stage at the next edge. The
  // compares start from the pick register, so that the queue flops and the
  // choice among them stay off the compare paths. While the pick register
  // holds a channel's first entry, the channel offers its second one, which
  // the stage parks only if the first one parked. A channel whose first
  // entry is about to be dropped is skipped.
  logic pick_valid;
  logic [NUM_CH-1:0] pick_channel;
  logic pick_second;
  park_t pick;
  logic stage_valid;
  logic [NUM_CH-1:0] stage_channel;
  logic stage_second;
  logic stage_parked;
  park_t stage;
  logic [NUM_CH-1:0] pick_held;
  logic [NUM_CH-1:0] stage_held;
  logic [NUM_CH-1:0] pick_request;
  logic [NUM_CH-1:0] pick_grant;
  logic [NUM_CH-1:0] park_beaten_by [NUM_CH];
  logic [NUM_CH-1:0] drop_ready;
  park_t pick_next;
  logic pick_clk;
  logic stage_clk;

  always_comb begin
    // Rank the channels from the mask flops, so a grant is two gates after the requests
    for (int c = 0; c < NUM_CH; c++) begin
      for (int d = 0; d < NUM_CH; d++) begin
        park_beaten_by[c][d] = d != c && ((park_mask[d] && !park_mask[c]) || (park_mask[d] == park_mask[c] && d < c));
      end
    end
    for (int c = 0; c < NUM_CH; c++) begin
      pick_held[c] = pick_valid && pick_channel[c];
      stage_held[c] = stage_valid && stage_channel[c];
      if (pick_held[c]) begin
        pick_request[c] = !pick_second && queue_next_valid[c];
      end else begin
        pick_request[c] = !stage_held[c] && queue_valid[c] && !drop_ready[c];
      end
    end
    for (int c = 0; c < NUM_CH; c++) begin
      pick_grant[c] = pick_request[c] && !(|(pick_request & park_beaten_by[c]));
    end
    pick_next = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      pick_next = pick_next | ({$bits(park_t){pick_grant[c]}} & (pick_held[c] ? queue_next[c] : queue_first[c]));
    end
  end

  logic park_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_channel <= '0;
      pick_second <= 1'b0;
      stage_valid <= 1'b0;
      stage_channel <= '0;
      stage_second <= 1'b0;
      stage_parked <= 1'b0;
    end else begin
      pick_valid <= |pick_request;
      pick_channel <= pick_grant;
      pick_second <= |(pick_grant & pick_held);
      stage_valid <= pick_valid;
      stage_channel <= pick_channel;
      stage_second <= pick_second;
      stage_parked <= park_fire;
    end
  end

  tbu_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (|pick_request),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick <= pick_next;
  end

  tbu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= pick;
  end

  // Decode fills, releases and bank acceptances
  logic [MISS_DEPTH-1:0] fill_hit;
  logic [MISS_DEPTH-1:0] treq_sent;
  logic [MISS_DEPTH-1:0] entry_release;
  logic [PHIT_DEPTH-1:0] phit_release;
  logic [SLOTS-1:0] slot_release;
  logic [MISS_DEPTH-1:0] bank_loaded;
  logic [MISS_DEPTH-1:0] bank_accepted;

  always_comb begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      fill_hit[e] = fill_valid && fill.index == MISS_IDX_W'(e) && entry_wait[e];
      treq_sent[e] = treq_busy && treq_ready && treq_entry[e];
      entry_release[e] = release_busy && !release_ref.hit && release_ref.index == MISS_IDX_W'(e);
      bank_loaded[e] = 1'b0;
      bank_accepted[e] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_busy[b] && bank_entry[b] == MISS_IDX_W'(e)) begin
          bank_loaded[e] = 1'b1;
          bank_accepted[e] = bank_accepted[e] | bank_fill_ready[b];
        end
      end
    end
    for (int h = 0; h < PHIT_DEPTH; h++) begin
      phit_release[h] = release_busy && release_ref.hit && release_ref.index == MISS_IDX_W'(h);
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_release[s] = release_busy && release_slot == SLOT_W'(s);
    end
  end

  // Compare the picked request with the entries and chains one cycle ahead
  // of the stage, so that the stage only combines registered matches. The
  // compare lends its page comparators to the cancel, since nothing parks in
  // the cycle in which a cancel applies.
  logic [CH_W-1:0] stage_channel_index;
  logic next_write;
  logic [CH_W-1:0] next_channel_index;
  logic [VPN_W-1:0] shared_vpn;
  logic [MISS_DEPTH-1:0] shared_vpn_equal;
  logic [MISS_DEPTH-1:0] cancel_next;
  logic [MISS_DEPTH-1:0] miss_next;
  logic [PHIT_DEPTH-1:0] phit_next;
  logic [CHAINS-1:0] chain_next;
  logic same_page_next;
  logic same_hit_next;
  logic same_key_next;

  always_comb begin
    stage_channel_index = CH_W'(encode(SLOTS'(stage_channel)));
    next_write = pick_channel[1] || pick_channel[3];
    next_channel_index = CH_W'(encode(SLOTS'(pick_channel)));

    shared_vpn = cancel_valid ? cancel_scope.vpn : pick.vpn;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      shared_vpn_equal[e] = entry_vpn[e] == shared_vpn;
      cancel_next[e] = cancel_scope.ctx_mask[entry_ctx[e]] && (!cancel_scope.page_only || shared_vpn_equal[e]);
      miss_next[e] = shared_vpn_equal[e] && entry_ctx[e] == pick.ctx;
    end
    for (int h = 0; h < PHIT_DEPTH; h++) begin
      phit_next[h] = phit_vpn[h] == pick.vpn && phit_ctx[h] == pick.ctx && phit_xlat[h] == pick.xlat && phit_epoch[h] == pick.epoch;
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_next[k] = chain_channel[k] == next_channel_index && (next_write || chain_id[k] == pick.id);
    end

    // Compare with the request in the stage now, which may take an entry or a chain at this edge
    same_page_next = pick.vpn == stage.vpn && pick.ctx == stage.ctx;
    same_hit_next = same_page_next && pick.xlat == stage.xlat && pick.epoch == stage.epoch;
    same_key_next = stage_channel_index == next_channel_index && (next_write || pick.id == stage.id);
  end

  logic [MISS_DEPTH-1:0] cancel_held;
  logic [MISS_DEPTH-1:0] miss_held;
  logic [PHIT_DEPTH-1:0] phit_held;
  logic [CHAINS-1:0] chain_held;
  logic same_page_held;
  logic same_hit_held;
  logic same_key_held;

  always_ff @(posedge clk) begin
    cancel_held <= cancel_next;
    miss_held <= miss_next & entry_valid;
    phit_held <= phit_next & phit_valid;
    chain_held <= chain_next & chain_valid;
    same_page_held <= same_page_next;
    same_hit_held <= same_hit_next;
    same_key_held <= same_key_next;
  end

  // Combine the registered matches with what changed at the last edge. An
  // entry, parked-hit entry or chain freed at that edge drops out, and one
  // that the last park allocated joins when the staged request has its page or
  // key. Nothing valid in the compare cycle can have been allocated at that edge.
  logic [MISS_DEPTH-1:0] entry_allocated;
  logic [PHIT_DEPTH-1:0] phit_allocated;
  logic [CHAINS-1:0] chain_allocated;
  logic [MISS_DEPTH-1:0] cancel_hit;
  logic [MISS_DEPTH-1:0] stage_miss_match;
  logic [PHIT_DEPTH-1:0] stage_phit_match;
  logic [CHAINS-1:0] stage_chain_match;

  always_comb begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      cancel_hit[e] = cancel_active && entry_valid[e] && cancel_held[e];
    end
    stage_miss_match = (miss_held & entry_valid) | (entry_allocated & {MISS_DEPTH{same_page_held}});
    stage_phit_match = (phit_held & phit_valid) | (phit_allocated & {PHIT_DEPTH{same_hit_held}});
    stage_chain_match = (chain_held & chain_valid) | (chain_allocated & {CHAINS{same_key_held}});
  end

  // Resolve entries from fills
  logic [MISS_DEPTH-1:0] entry_fill_write;
  logic [MISS_DEPTH-1:0] entry_resolved_kept;

  always_comb begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      entry_fill_write[e] = fill_hit[e] && !entry_cancelled[e] && !cancel_hit[e];
    end

    // An entry that a chain head or its successor waits on has a waiter, so it is not freed here
    entry_resolved_kept = (entry_resolved & ~cancel_hit) | entry_fill_write;
  end

  // Park the staged request when every resource that it needs is there,
  // else leave it in its channel's park queue for a later turn
  logic stage_miss_found;
  logic stage_phit_found;
  logic stage_chain_found;
  logic chain_room;
  logic entry_room;
  logic entry_needed;
  logic phit_needed;
  logic chain_needed;
  logic link_needed;
  logic park_head_ready;
  logic [CH_W-1:0] park_channel;
  entry_ref_t park_ref;
  logic [SLOT_W-1:0] join_tail;

  always_comb begin
    stage_miss_found = |stage_miss_match;
    stage_phit_found = |stage_phit_match;
    stage_chain_found = |stage_chain_match;

    // A chain holds at most SLOTS requests, so its 8-bit count never fills and a found chain has room
    chain_room = stage_chain_found || chain_available;
    if (stage.hit) begin
      entry_room = stage_phit_found || phit_available;
    end else begin
      entry_room = stage_miss_found || entry_available;
    end
    park_fire = stage_valid && (!stage_second || stage_parked) && chain_room && entry_room && slot_available && !cancel_active;
    park_ack = stage_channel & {NUM_CH{park_fire}};

    park_channel = stage_channel_index;
    park_ref.hit = stage.hit;
    if (stage.hit) begin
      park_ref.index = stage_phit_found ? MISS_IDX_W'(encode(SLOTS'(stage_phit_match))) : MISS_IDX_W'(phit_pick_index);
    end else begin
      park_ref.index = stage_miss_found ? MISS_IDX_W'(encode(SLOTS'(stage_miss_match))) : entry_pick_index;
    end
    join_tail = '0;
    for (int k = 0; k < CHAINS; k++) begin
      join_tail = join_tail | ({SLOT_W{stage_chain_match[k]}} & chain_tail[k]);
    end
    entry_needed = park_fire && !stage.hit && !stage_miss_found;
    phit_needed = park_fire && stage.hit && !stage_phit_found;
    chain_needed = park_fire && !stage_chain_found;
    link_needed = park_fire && stage_chain_found;
    park_head_ready = stage.hit || |(stage_miss_match & entry_resolved_kept);
  end

  // Apply the park to entries and chains
  logic [MISS_DEPTH-1:0] entry_alloc;
  logic [MISS_DEPTH-1:0] entry_merge;
  logic [MISS_DEPTH-1:0] entry_free;
  logic [PHIT_DEPTH-1:0] phit_alloc;
  logic [PHIT_DEPTH-1:0] phit_merge;
  logic [PHIT_DEPTH-1:0] phit_free;
  logic [CHAINS-1:0] chain_extend;
  logic [CHAINS-1:0] chain_alloc;
  logic [CHAINS-1:0] chain_join;
  logic [CHAINS-1:0] chain_end;
  logic [CHAINS-1:0] head_advance;
  logic [CHAINS-1:0] last_release;
  logic [CHAINS-1:0] head_from_park;

  always_comb begin
    entry_merge = stage_miss_match & {MISS_DEPTH{park_fire && !stage.hit}};
    phit_merge = stage_phit_match & {PHIT_DEPTH{park_fire && stage.hit}};
    chain_extend = stage_chain_match & {CHAINS{park_fire}};
    entry_alloc = entry_pick & {MISS_DEPTH{entry_needed}};
    phit_alloc = phit_pick & {PHIT_DEPTH{phit_needed}};
    chain_alloc = chain_pick & {CHAINS{chain_needed}};
    chain_join = chain_extend | chain_alloc;

    for (int e = 0; e < MISS_DEPTH; e++) begin
      entry_free[e] = entry_resolved[e] && entry_count[e] == '0 && !entry_bank_pending[e] && !entry_merge[e];
    end
    for (int h = 0; h < PHIT_DEPTH; h++) begin
      phit_free[h] = phit_valid[h] && phit_count[h] == '0 && !phit_merge[h];
    end

    // Point the head at the joining slot when the chain would empty
    for (int k = 0; k < CHAINS; k++) begin
      head_advance[k] = release_busy && release_chain[k];
      last_release[k] = head_advance[k] && chain_count[k] == CHAIN_COUNT_W'(1);
      head_from_park[k] = chain_alloc[k] || (chain_extend[k] && last_release[k]);
      chain_end[k] = last_release[k] && !chain_extend[k];
    end
  end

  // See each release register through a flop of its own. A channel stays
  // closed while its release is read and in the cycle after, when the
  // registered ready does not show the release register loaded yet, and
  // likewise in the cycle after a drop. The three terms are folded into one
  // flop beside the release choice, since the copy of the grant stood 100 um
  // away on the placed die. The drop takes a second copy of that flop, kept
  // apart in synthesis, because the drop's loads in the egress drew a single
  // flop 150 um west of the SRAM read address that the choice drives.
  (* keep *) logic [NUM_CH-1:0] release_free;
  (* keep *) logic [NUM_CH-1:0] drop_free;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_free <= '0;
    end else begin
      release_free <= release_ready & ~release_grant & ~release_reading & ~park_drop;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_free <= '0;
    end else begin
      drop_free <= release_ready & ~release_grant & ~release_reading & ~park_drop;
    end
  end

  free_copies_agree: assert property (@(posedge clk) disable iff (!rst_n) drop_free == release_free);

  // Drop a queued hit into its release register when no chain of its key is
  // left, so that it issues as it would have from the head. The check is
  // registered, which is safe because only this channel's own parks create
  // chains of its key. A ready drop stays ready until its entry leaves,
  // since the entry and its key can only change by a park or a drop of this
  // channel. The stage stops taking the channel once a drop is ready, and
  // the drop waits for a stage that still holds the channel.
  logic [NUM_CH-1:0] drop_check;

  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      logic key_live;

      key_live = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_valid[k] && chain_channel[k] == CH_W'(c) && (c % 2 == 1 || chain_id[k] == queue_first[c].id)) begin
          key_live = 1'b1;
        end
      end
      drop_check[c] = queue_valid[c] && queue_first[c].hit && !key_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_ready <= '0;
    end else begin
      drop_ready <= (drop_check | drop_ready) & ~park_ack & ~park_drop;
    end
  end

  assign park_drop = drop_ready & drop_free & ~stage_held & ~pick_held;

  // Remember what the park of this edge allocates, for the next staged request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_allocated <= '0;
      phit_allocated <= '0;
      chain_allocated <= '0;
    end else begin
      entry_allocated <= entry_alloc;
      phit_allocated <= phit_alloc;
      chain_allocated <= chain_alloc;
    end
  end

  // Pick a release candidate for each channel from registered state, round
  // robin among the channel's chains whose head is ready. A candidate is one
  // cycle old when it is used. Its head can only have moved while its
  // channel is closed, and it can only have lost its readiness to a cancel,
  // so no release starts in the cycle after a cancel is applied.
  logic [CHAINS-1:0] candidate_request [NUM_CH];
  logic [CHAINS-1:0] candidate_pick [NUM_CH];
  logic [SLOT_W-1:0] candidate_pick_slot [NUM_CH];
  entry_ref_t candidate_pick_ref [NUM_CH];
  logic [NUM_CH-1:0] candidate_valid;
  logic [CHAINS-1:0] candidate_chain [NUM_CH];
  logic [CHAIN_W-1:0] candidate_index [NUM_CH];
  logic [SLOT_W-1:0] candidate_slot [NUM_CH];
  entry_ref_t candidate_ref [NUM_CH];
  logic cancel_applied;

  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        candidate_request[c][k] = chain_head_ready[k] && chain_channel[k] == CH_W'(c);
      end
      candidate_pick[c] = round_robin(candidate_request[c], release_mask[c]);
      candidate_pick_slot[c] = '0;
      candidate_pick_ref[c] = '0;
      for (int k = 0; k < CHAINS; k++) begin
        candidate_pick_slot[c] = candidate_pick_slot[c] | ({SLOT_W{candidate_pick[c][k]}} & chain_head[k]);
        candidate_pick_ref[c] = candidate_pick_ref[c] | ({$bits(entry_ref_t){candidate_pick[c][k]}} & chain_head_ref[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      cancel_applied <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CH; c++) begin
        candidate_valid[c] <= |candidate_request[c];
      end
      cancel_applied <= cancel_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CH; c++) begin
      candidate_chain[c] <= candidate_pick[c];
      candidate_index[c] <= CHAIN_W'(encode(SLOTS'(candidate_pick[c])));
      candidate_slot[c] <= candidate_pick_slot[c];
      candidate_ref[c] <= candidate_pick_ref[c];
    end
  end

  // Choose among the open channels' candidates, round robin
  logic [NUM_CH-1:0] release_open;
  logic [NUM_CH-1:0] release_offer;
  logic [NUM_CH-1:0] release_beaten_by [NUM_CH];
  logic [NUM_CH-1:0] release_grant;
  logic release_start;
  logic [SLOT_W-1:0] release_start_slot;
  entry_ref_t release_start_ref;
  logic [CHAINS-1:0] release_start_chain;

  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      release_open[c] = release_free[c] && !drop_ready[c];
      release_offer[c] = candidate_valid[c] && release_open[c] && !cancel_applied;
    end
    for (int c = 0; c < NUM_CH; c++) begin
      for (int d = 0; d < NUM_CH; d++) begin
        release_beaten_by[c][d] = d != c && ((release_turn[d] && !release_turn[c]) || (release_turn[d] == release_turn[c] && d < c));
      end
    end
    for (int c = 0; c < NUM_CH; c++) begin
      release_grant[c] = release_offer[c] && !(|(release_offer & release_beaten_by[c]));
    end
    release_start = |release_offer;
    release_start_slot = '0;
    release_start_ref = '0;
    release_start_chain = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      release_start_slot = release_start_slot | ({SLOT_W{release_grant[c]}} & candidate_slot[c]);
      release_start_ref = release_start_ref | ({$bits(entry_ref_t){release_grant[c]}} & candidate_ref[c]);
      release_start_chain = release_start_chain | ({CHAINS{release_grant[c]}} & candidate_chain[c]);
    end
  end

  // Read the successor of the released slot, and take a link that is still
  // pending from its register. The chain's head moves to the successor one
  // edge later. Its channel cannot see that, because a channel stays closed
  // for three cycles after its release starts.
  logic [SLOT_W-1:0] release_next;
  entry_ref_t release_next_ref;
  logic [SLOT_W-1:0] head_next;
  entry_ref_t head_next_ref;
  logic [CHAINS-1:0] head_moving;
  logic [(1 << MISS_IDX_W)-1:0] resolved_lookup;
  logic head_next_ready;

  always_comb begin
    release_next = '0;
    release_next_ref = '0;
    for (int s = 0; s < SLOTS; s++) begin
      release_next = release_next | ({SLOT_W{slot_release[s]}} & slot_next[s]);
      release_next_ref = release_next_ref | ({$bits(entry_ref_t){slot_release[s]}} & slot_next_ref[s]);
    end
    if (link_pending && link_pending_tail == release_slot) begin
      release_next = link_pending_next;
      release_next_ref = link_pending_ref;
    end
  end

  always_ff @(posedge clk) begin
    head_next <= release_next;
    head_next_ref <= release_next_ref;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_moving <= '0;
    end else begin
      head_moving <= head_advance & ~last_release;
    end
  end

  always_comb begin
    resolved_lookup = (1 << MISS_IDX_W)'(entry_resolved_kept);
    head_next_ready = head_next_ref.hit || resolved_lookup[head_next_ref.index];
  end

  // Parked request SRAM
  payload_t park_payload;
  payload_t release_payload;
  // The upper bits of each SRAM row are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63-PAYLOAD_W:0] slot_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    park_payload.id = stage.id;
    park_payload.offset = stage.offset;
    park_payload.sideband = stage.sideband;
    park_payload.epoch = stage.epoch;
  end

  tbu_sram_128x64 u_slot_ram (
    .clk    (clk),
    .read   (release_start),
    .raddr  (release_start_slot),
    .rdata  ({slot_spare, release_payload}),
    .write  (park_fire),
    .waddr  (slot_pick_index),
    .wdata  ({{(64 - PAYLOAD_W){1'b0}}, park_payload})
  );

  // Join the payload with the translation of its entry, which is read in
  // the start cycle. A resolved entry keeps its translation until a cancel
  // and a new walk, far longer than one cycle.
  xlat_t start_xlat;
  xlat_t release_xlat;

  // Read each candidate's translation from its registered reference, and let
  // the grant pick one of the four at the end, so that the entry select does
  // not wait for the choice
  xlat_t candidate_xlat [NUM_CH];

  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      candidate_xlat[c] = '0;
      for (int e = 0; e < MISS_DEPTH; e++) begin
        if (!candidate_ref[c].hit && candidate_ref[c].index == MISS_IDX_W'(e)) begin
          candidate_xlat[c] = candidate_xlat[c] | entry_xlat[e];
        end
      end
      for (int h = 0; h < PHIT_DEPTH; h++) begin
        if (candidate_ref[c].hit && candidate_ref[c].index == MISS_IDX_W'(h)) begin
          candidate_xlat[c] = candidate_xlat[c] | phit_xlat[h];
        end
      end
    end
    start_xlat = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      start_xlat = start_xlat | ({$bits(xlat_t){release_grant[c]}} & candidate_xlat[c]);
    end
  end

  always_ff @(posedge clk) begin
    release_xlat <= start_xlat;
  end

  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      release_valid[c] = release_channel[c];
      release_data[c].id = release_payload.id;
      release_data[c].offset = release_payload.offset;
      release_data[c].sideband = release_payload.sideband;
      release_data[c].epoch = release_payload.epoch;
      release_data[c].xlat = release_xlat;
    end
  end

  // Answer whether every chained and queued request of the key waits on a
  // resolved entry, counting the park that is not folded in yet. A queued
  // miss waits on an entry that cannot be resolved yet. Each of the three
  // slots that the egress may have at its head is compared as it leaves the
  // egress register, and the egress's pick chooses among the answers, since
  // a second register would bring the answer a cycle after the head that
  // needs it.
  logic waits_new_unresolved;
  logic [CHAINS-1:0] chain_clear;
  logic [2:0] candidate_resolved [NUM_CH];
  logic [NUM_CH-1:0] query_resolved;
  logic [ID_W-1:0] query_id [NUM_CH];

  always_comb begin
    waits_new_unresolved = |(waits_new_entry & (entry_send | entry_wait));
    for (int k = 0; k < CHAINS; k++) begin
      chain_clear[k] = !(|(chain_waits_on[k] & (entry_send | entry_wait))) && !(waits_new_chain[k] && waits_new_unresolved);
    end
    for (int c = 0; c < NUM_CH; c++) begin
      for (int q = 0; q < 3; q++) begin
        logic first_same;
        logic next_same;

        first_same = queue_valid[c] && (c % 2 == 1 || queue_first[c].id == query_candidate[c][q]);
        next_same = queue_next_valid[c] && (c % 2 == 1 || queue_next[c].id == query_candidate[c][q]);
        candidate_resolved[c][q] = !(first_same && !queue_first[c].hit) && !(next_same && !queue_next[c].hit);
        for (int k = 0; k < CHAINS; k++) begin
          if (chain_valid[k] && chain_channel[k] == CH_W'(c) && (c % 2 == 1 || chain_id[k] == query_candidate[c][q]) && !chain_clear[k]) begin
            candidate_resolved[c][q] = 1'b0;
          end
        end
      end
      case (query_pick[c])
        2'd0: begin
          query_resolved[c] = candidate_resolved[c][0];
          query_id[c] = query_candidate[c][0];
        end
        2'd1: begin
          query_resolved[c] = candidate_resolved[c][1];
          query_id[c] = query_candidate[c][1];
        end
        default: begin
          query_resolved[c] = candidate_resolved[c][2];
          query_id[c] = query_candidate[c][2];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_resolved <= '0;
    end else begin
      chain_resolved <= query_resolved;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CH; c++) begin
      resolved_id[c] <= query_id[c];
    end
  end

  // Count parked requests by epoch, leaving at the edge that ends their release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count[0] <= '0;
      epoch_count[1] <= '0;
    end else begin
      for (int epoch = 0; epoch < 2; epoch++) begin
        epoch_count[epoch] <= step_count(epoch_count[epoch], park_fire && stage.epoch == 1'(epoch), release_busy && release_payload.epoch == 1'(epoch));
      end
    end
  end

  // Report the parked requests and those in the park queues
  always_comb begin
    epoch_pending[0] = |epoch_count[0];
    epoch_pending[1] = |epoch_count[1];
    for (int c = 0; c < NUM_CH; c++) begin
      if (queue_valid[c]) begin
        epoch_pending[queue_first[c].epoch] = 1'b1;
      end
      if (queue_next_valid[c]) begin
        epoch_pending[queue_next[c].epoch] = 1'b1;
      end
    end
  end

  // Update miss entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_send <= '0;
      entry_wait <= '0;
      entry_resolved <= '0;
      entry_cancelled <= '0;
      entry_bank_pending <= '0;
      for (int e = 0; e < MISS_DEPTH; e++) begin
        entry_count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < MISS_DEPTH; e++) begin
        entry_count[e] <= step_count(entry_count[e], entry_merge[e] || entry_alloc[e], entry_release[e]);

        if (entry_alloc[e]) begin
          entry_send[e] <= 1'b1;
          entry_cancelled[e] <= 1'b0;
          entry_bank_pending[e] <= 1'b0;
        end else if (entry_free[e]) begin
          entry_resolved[e] <= 1'b0;
        end else if (fill_hit[e] && (entry_cancelled[e] || cancel_hit[e])) begin
          // A fill that meets a cancel on the same edge is discarded as well
          entry_wait[e] <= 1'b0;
          entry_send[e] <= 1'b1;
          entry_cancelled[e] <= 1'b0;
        end else if (fill_hit[e]) begin
          entry_wait[e] <= 1'b0;
          entry_resolved[e] <= 1'b1;
          entry_bank_pending[e] <= !fill.xlat.fault;
        end else if (cancel_hit[e] && entry_wait[e]) begin
          entry_cancelled[e] <= 1'b1;
        end else if (cancel_hit[e] && entry_resolved[e]) begin
          entry_resolved[e] <= 1'b0;
          entry_send[e] <= 1'b1;
          entry_bank_pending[e] <= 1'b0;
        end else if (treq_sent[e]) begin
          entry_send[e] <= 1'b0;
          entry_wait[e] <= 1'b1;
        end else if (bank_accepted[e]) begin
          entry_bank_pending[e] <= 1'b0;
        end
      end
    end
  end

  // Store miss entry pages and translations
  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry
    logic page_clk;
    logic xlat_clk;
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    xlat_t xlat;

    tbu_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (entry_alloc[e]),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    tbu_clock_gate u_xlat_gate (
      .clk         (clk),
      .enable      (entry_fill_write[e]),
      .test_enable (scan_en),
      .gated_clk   (xlat_clk)
    );

    always_ff @(posedge page_clk) begin
      vpn <= stage.vpn;
      ctx <= stage.ctx;
    end

    // Store a fault with a zero page
    always_ff @(posedge xlat_clk) begin
      xlat.ppn <= fill.xlat.fault ? '0 : fill.xlat.ppn;
      xlat.perm_read <= fill.xlat.perm_read;
      xlat.perm_write <= fill.xlat.perm_write;
      xlat.fault <= fill.xlat.fault;
    end

    assign entry_vpn[e] = vpn;
    assign entry_ctx[e] = ctx;
    assign entry_xlat[e] = xlat;
  end

  // Update parked-hit entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phit_valid <= '0;
      for (int h = 0; h < PHIT_DEPTH; h++) begin
        phit_count[h] <= '0;
      end
    end else begin
      phit_valid <= (phit_valid | phit_alloc) & ~phit_free;
      for (int h = 0; h < PHIT_DEPTH; h++) begin
        phit_count[h] <= step_count(phit_count[h], phit_merge[h] || phit_alloc[h], phit_release[h]);
      end
    end
  end

  for (genvar h = 0; h < PHIT_DEPTH; h++) begin : g_phit
    logic phit_clk;
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    xlat_t xlat;
    logic epoch;

    tbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (phit_alloc[h]),
      .test_enable (scan_en),
      .gated_clk   (phit_clk)
    );

    always_ff @(posedge phit_clk) begin
      vpn <= stage.vpn;
      ctx <= stage.ctx;
      xlat <= stage.xlat;
      epoch <= stage.epoch;
    end

    assign phit_vpn[h] = vpn;
    assign phit_ctx[h] = ctx;
    assign phit_xlat[h] = xlat;
    assign phit_epoch[h] = epoch;
  end

  // Update chain control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= '0;
      chain_head_ready <= '0;
      for (int k = 0; k < CHAINS; k++) begin
        chain_count[k] <= '0;
      end
    end else begin
      chain_valid <= (chain_valid | chain_alloc) & ~chain_end;
      for (int k = 0; k < CHAINS; k++) begin
        chain_count[k] <= step_count(chain_count[k], chain_join[k], head_advance[k]);

        // Keep the head's readiness in a flop, so the release choice starts from registers
        if (head_from_park[k]) begin
          chain_head_ready[k] <= park_head_ready;
        end else if (head_advance[k]) begin
          chain_head_ready[k] <= 1'b0;
        end else if (head_moving[k]) begin
          chain_head_ready[k] <= head_next_ready;
        end else begin
          chain_head_ready[k] <= chain_valid[k] && (chain_head_ref[k].hit || resolved_lookup[chain_head_ref[k].index]);
        end
      end
    end
  end

  // Store chain keys, tails and heads
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    logic key_clk;
    logic tail_clk;
    logic head_clk;
    logic [CH_W-1:0] channel;
    logic [ID_W-1:0] id;
    logic [SLOT_W-1:0] tail;
    logic [SLOT_W-1:0] head;
    entry_ref_t head_ref;

    tbu_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (chain_alloc[k]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    tbu_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (chain_join[k]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    tbu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_from_park[k] || head_moving[k]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge key_clk) begin
      channel <= park_channel;
      id <= stage.id;
    end

    always_ff @(posedge tail_clk) begin
      tail <= slot_pick_index;
    end

    always_ff @(posedge head_clk) begin
      head <= head_from_park[k] ? slot_pick_index : head_next;
      head_ref <= head_from_park[k] ? park_ref : head_next_ref;
    end

    assign chain_channel[k] = channel;
    assign chain_id[k] = id;
    assign chain_tail[k] = tail;
    assign chain_head[k] = head;
    assign chain_head_ref[k] = head_ref;
  end

  // Track which miss entries each chain waits on
  // Fold each miss park into the table one cycle late, to keep the grant off its 1,024 flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waits_new_chain <= '0;
      waits_new_entry <= '0;
      for (int k = 0; k < CHAINS; k++) begin
        chain_waits_on[k] <= '0;
      end
    end else begin
      waits_new_chain <= chain_join;
      waits_new_entry <= entry_merge | entry_alloc;
      for (int k = 0; k < CHAINS; k++) begin
        if (!chain_valid[k]) begin
          chain_waits_on[k] <= '0;
        end else if (waits_new_chain[k]) begin
          chain_waits_on[k] <= (chain_waits_on[k] | waits_new_entry) & ~entry_free;
        end else begin
          chain_waits_on[k] <= chain_waits_on[k] & ~entry_free;
        end
      end
    end
  end

  // Mark a parked slot valid one edge after its park, to keep the park off
  // the 128 slot flops. The picks leave it out in the cycle in between.
  logic slot_taken;
  logic [SLOTS-1:0] slot_pick_last;
  logic [SLOTS-1:0] slot_taken_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_taken <= 1'b0;
      slot_pick_last <= '0;
    end else begin
      slot_taken <= park_fire;
      slot_pick_last <= slot_pick;
    end
  end

  assign slot_taken_mask = slot_pick_last & {SLOTS{slot_taken}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | slot_taken_mask) & ~slot_release;
    end
  end

  // Link a joining slot behind its chain's tail one cycle late, to keep the grant off the 128 link gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= link_needed;
    end
  end

  always_ff @(posedge clk) begin
    link_pending_tail <= join_tail;
    link_pending_next <= slot_pick_index;
    link_pending_ref <= park_ref;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic link_clk;
    logic [SLOT_W-1:0] next;
    entry_ref_t next_ref;

    tbu_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_pending && link_pending_tail == SLOT_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      next <= link_pending_next;
      next_ref <= link_pending_ref;
    end

    assign slot_next[s] = next;
    assign slot_next_ref[s] = next_ref;
  end

  // Pick free resources for the next cycle, with and without the current pick
  logic [SLOTS-1:0] slot_pick_now;
  logic [SLOTS-1:0] slot_pick_later;
  logic [MISS_DEPTH-1:0] entry_pick_now;
  logic [MISS_DEPTH-1:0] entry_pick_later;
  logic [PHIT_DEPTH-1:0] phit_pick_now;
  logic [PHIT_DEPTH-1:0] phit_pick_later;
  logic [CHAINS-1:0] chain_pick_now;
  logic [CHAINS-1:0] chain_pick_later;

  logic [MISS_DEPTH-1:0] entry_free_now;
  logic [MISS_DEPTH-1:0] entry_free_later;
  logic [PHIT_DEPTH-1:0] phit_free_now;
  logic [PHIT_DEPTH-1:0] phit_free_later;
  logic [CHAINS-1:0] chain_free_now;
  logic [CHAINS-1:0] chain_free_later;

  always_comb begin
    entry_free_now = ~entry_valid;
    entry_free_later = ~entry_valid & ~entry_pick;
    phit_free_now = ~phit_valid;
    phit_free_later = ~phit_valid & ~phit_pick;
    chain_free_now = ~chain_valid;
    chain_free_later = ~chain_valid & ~chain_pick;

    slot_pick_now = lowest_one(~slot_valid & ~slot_taken_mask);
    slot_pick_later = lowest_one(~slot_valid & ~slot_taken_mask & ~slot_pick);
    entry_pick_now = MISS_DEPTH'(lowest_one(SLOTS'(entry_free_now)));
    entry_pick_later = MISS_DEPTH'(lowest_one(SLOTS'(entry_free_later)));
    phit_pick_now = PHIT_DEPTH'(lowest_one(SLOTS'(phit_free_now)));
    phit_pick_later = PHIT_DEPTH'(lowest_one(SLOTS'(phit_free_later)));
    chain_pick_now = CHAINS'(lowest_one(SLOTS'(chain_free_now)));
    chain_pick_later = CHAINS'(lowest_one(SLOTS'(chain_free_later)));
  end

  // Skip the current picks whenever the stage could take them, so that the
  // choice comes from flops and not from the park decision. A pick that the
  // stage did not take is free again one cycle later.
  logic miss_staged;
  logic hit_staged;

  assign miss_staged = stage_valid && !stage.hit;
  assign hit_staged = stage_valid && stage.hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pick <= '0;
      slot_pick_index <= '0;
      slot_available <= 1'b0;
      entry_pick <= '0;
      entry_pick_index <= '0;
      entry_available <= 1'b0;
      phit_pick <= '0;
      phit_pick_index <= '0;
      phit_available <= 1'b0;
      chain_pick <= '0;
      chain_available <= 1'b0;
    end else begin
      slot_pick <= stage_valid ? slot_pick_later : slot_pick_now;
      slot_pick_index <= stage_valid ? encode(slot_pick_later) : encode(slot_pick_now);
      slot_available <= stage_valid ? |slot_pick_later : |slot_pick_now;
      entry_pick <= miss_staged ? entry_pick_later : entry_pick_now;
      entry_pick_index <= miss_staged ? MISS_IDX_W'(encode(SLOTS'(entry_pick_later))) : MISS_IDX_W'(encode(SLOTS'(entry_pick_now)));
      entry_available <= miss_staged ? |entry_pick_later : |entry_pick_now;
      phit_pick <= hit_staged ? phit_pick_later : phit_pick_now;
      phit_pick_index <= hit_staged ? PHIT_W'(encode(SLOTS'(phit_pick_later))) : PHIT_W'(encode(SLOTS'(phit_pick_now)));
      phit_available <= hit_staged ? |phit_pick_later : |phit_pick_now;
      chain_pick <= stage_valid ? chain_pick_later : chain_pick_now;
      chain_available <= stage_valid ? |chain_pick_later : |chain_pick_now;
    end
  end

  // Move the arbitration masks
  logic [NUM_CH-1:0] park_mask_next;
  logic [NUM_CH-1:0] release_turn_next;
  logic [CHAINS-1:0] release_mask_next [NUM_CH];

  always_comb begin
    park_mask_next = NUM_CH'(round_robin_mask(CHAINS'(pick_request), CHAINS'(park_mask)));
    release_turn_next = NUM_CH'(round_robin_mask(CHAINS'(release_offer), CHAINS'(release_turn)));
    for (int c = 0; c < NUM_CH; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        release_mask_next[c][k] = CHAIN_W'(k) > candidate_index[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_mask <= '0;
      release_turn <= '0;
      for (int c = 0; c < NUM_CH; c++) begin
        release_mask[c] <= '0;
      end
    end else begin
      if (|pick_request) begin
        park_mask <= park_mask_next;
      end

      if (release_start) begin
        release_turn <= release_turn_next;
      end

      for (int c = 0; c < NUM_CH; c++) begin
        if (release_grant[c]) begin
          release_mask[c] <= release_mask_next[c];
        end
      end
    end
  end

  // Start a release. The closing of the channel has its own copy of the
  // grant, so that the output flops can sit near the egress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_busy <= 1'b0;
      release_channel <= '0;
    end else begin
      release_busy <= release_start;
      release_channel <= release_grant;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_reading <= '0;
    end else begin
      release_reading <= release_grant;
    end
  end

  // Load these in every cycle, since they are read only while release_busy is set
  always_ff @(posedge clk) begin
    release_chain <= release_start_chain;
    release_slot <= release_start_slot;
    release_ref <= release_start_ref;
  end

  // Issue translation requests, lowest waiting entry first. The entry in the
  // request register is left out whether or not it leaves now, so the link's
  // ready only enables the load.
  logic [MISS_DEPTH-1:0] treq_held;
  logic [MISS_DEPTH-1:0] treq_candidate;
  logic [MISS_DEPTH-1:0] treq_pick;
  logic [VPN_W-1:0] treq_pick_vpn;
  logic [CTX_W-1:0] treq_pick_ctx;
  logic treq_load;

  always_comb begin
    treq_held = treq_entry & {MISS_DEPTH{treq_busy}};
    treq_candidate = entry_send & ~treq_held;
    treq_pick = MISS_DEPTH'(lowest_one(SLOTS'(treq_candidate)));
    treq_load = !treq_busy || treq_ready;
    treq_pick_vpn = '0;
    treq_pick_ctx = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      treq_pick_vpn = treq_pick_vpn | ({VPN_W{treq_pick[e]}} & entry_vpn[e]);
      treq_pick_ctx = treq_pick_ctx | ({CTX_W{treq_pick[e]}} & entry_ctx[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      treq_busy <= 1'b0;
    end else if (treq_load) begin
      treq_busy <= |treq_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (treq_load && |treq_pick) begin
      treq_index <= MISS_IDX_W'(encode(SLOTS'(treq_pick)));
      treq_entry <= treq_pick;
      treq_vpn <= treq_pick_vpn;
      treq_ctx <= treq_pick_ctx;
    end
  end

  always_comb begin
    treq_valid = treq_busy;
    treq.index = treq_index;
    treq.vpn = treq_vpn;
    treq.ctx = treq_ctx;
  end

  // Stage one bank write per cycle from the pending entries
  logic [MISS_DEPTH-1:0] bank_candidate;
  logic [MISS_DEPTH-1:0] bank_pick;
  logic [NUM_BANKS-1:0] bank_pick_bank;
  logic [NUM_BANKS-1:0] bank_withdraw;
  logic bank_stage_valid;
  logic [MISS_DEPTH-1:0] bank_stage_entry;
  logic [NUM_BANKS-1:0] bank_stage_bank;
  logic [NUM_BANKS-1:0] bank_move;
  logic bank_stage_load;
  logic bank_stage_cancel;
  bank_fill_t bank_move_data;

  always_comb begin
    // Load nothing in a cancel cycle, which keeps the scope compare off this path
    for (int e = 0; e < MISS_DEPTH; e++) begin
      bank_candidate[e] = entry_bank_pending[e] && !bank_loaded[e] && !(bank_stage_valid && bank_stage_entry[e]) && !bank_busy[entry_vpn[e][1:0]] && !cancel_active;
    end
    bank_pick = MISS_DEPTH'(lowest_one(SLOTS'(bank_candidate)));
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_pick_bank[b] = 1'b0;
      for (int e = 0; e < MISS_DEPTH; e++) begin
        if (bank_pick[e] && entry_vpn[e][1:0] == 2'(b)) begin
          bank_pick_bank[b] = 1'b1;
        end
      end
    end

    // Move the staged write into its bank register once the bank is free
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_move[b] = bank_stage_valid && bank_stage_bank[b] && !bank_busy[b] && !cancel_active;
    end
    bank_stage_load = !bank_stage_valid || |bank_move;
    bank_stage_cancel = |(bank_stage_entry & cancel_hit);
    bank_move_data = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      bank_move_data.vpn = bank_move_data.vpn | ({VPN_W{bank_stage_entry[e]}} & entry_vpn[e]);
      bank_move_data.ctx = bank_move_data.ctx | ({CTX_W{bank_stage_entry[e]}} & entry_ctx[e]);
      bank_move_data.xlat = bank_move_data.xlat | ({$bits(xlat_t){bank_stage_entry[e]}} & entry_xlat[e]);
    end

    // Withdraw a write that the bank has not taken when its entry is cancelled
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_withdraw[b] = 1'b0;
      for (int e = 0; e < MISS_DEPTH; e++) begin
        if (bank_entry[b] == MISS_IDX_W'(e) && cancel_hit[e]) begin
          bank_withdraw[b] = 1'b1;
        end
      end
    end
  end

  // Drop a staged write whose entry is cancelled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_stage_valid <= 1'b0;
    end else if (bank_stage_load) begin
      bank_stage_valid <= |bank_pick;
    end else if (bank_stage_cancel) begin
      bank_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_stage_load) begin
      bank_stage_entry <= bank_pick;
      bank_stage_bank <= bank_pick_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_busy[b]) begin
          bank_busy[b] <= !(bank_fill_ready[b] || bank_withdraw[b]);
        end else begin
          bank_busy[b] <= bank_move[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_move[b]) begin
        bank_entry[b] <= MISS_IDX_W'(encode(SLOTS'(bank_stage_entry)));
        bank_data[b] <= bank_move_data;
      end
    end
  end

  always_comb begin
    bank_fill_valid = bank_busy;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_fill[b] = bank_data[b];
    end
  end

  // Check that nothing is freed at the edge at which a park joins it, and
  // that no count wraps
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain_check
    chain_kept_on_join: assert property (@(posedge clk) disable iff (!rst_n)
      !(chain_end[k] && chain_join[k]));
    chain_count_live: assert property (@(posedge clk) disable iff (!rst_n)
      chain_valid[k] == (chain_count[k] != '0));
    chain_count_bound: assert property (@(posedge clk) disable iff (!rst_n)
      chain_count[k] <= CHAIN_COUNT_W'(SLOTS));
    chain_count_falls: assert property (@(posedge clk) disable iff (!rst_n)
      !(head_advance[k] && !chain_join[k] && chain_count[k] == '0));
  end

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry_check
    entry_kept_on_join: assert property (@(posedge clk) disable iff (!rst_n)
      !(entry_free[e] && (entry_merge[e] || entry_alloc[e] || entry_release[e])));
    entry_count_rises: assert property (@(posedge clk) disable iff (!rst_n)
      !((entry_merge[e] || entry_alloc[e]) && !entry_release[e] && entry_count[e] == '1));
    entry_count_falls: assert property (@(posedge clk) disable iff (!rst_n)
      !(entry_release[e] && !entry_merge[e] && entry_count[e] == '0));
  end

  for (genvar h = 0; h < PHIT_DEPTH; h++) begin : g_phit_check
    phit_kept_on_join: assert property (@(posedge clk) disable iff (!rst_n)
      !(phit_free[h] && (phit_merge[h] || phit_alloc[h] || phit_release[h])));
    phit_count_live: assert property (@(posedge clk) disable iff (!rst_n)
      !(phit_count[h] != '0 && !phit_valid[h]));
    phit_count_rises: assert property (@(posedge clk) disable iff (!rst_n)
      !((phit_merge[h] || phit_alloc[h]) && !phit_release[h] && phit_count[h] == '1));
    phit_count_falls: assert property (@(posedge clk) disable iff (!rst_n)
      !(phit_release[h] && !phit_merge[h] && phit_count[h] == '0));
  end

`ifndef SYNTHESIS
  // Check that the chain counts, the entry and parked-hit counts and the
  // epoch counts each add up to the parked requests
  // A request counts from the edge of its park, one edge before its slot is
  // marked, so the park of the last edge is added to the marked slots.
  function automatic int chain_total();
    int total;
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      total += int'(chain_count[k]);
    end
    return total;
  endfunction

  function automatic int entry_total();
    int total;
    total = 0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      total += int'(entry_count[e]);
    end
    for (int h = 0; h < PHIT_DEPTH; h++) begin
      total += int'(phit_count[h]);
    end
    return total;
  endfunction

  function automatic int parked_total();
    return $countones(slot_valid) + int'(slot_taken);
  endfunction

  chain_counts_add_up: assert property (@(posedge clk) disable iff (!rst_n) chain_total() == parked_total());
  entry_counts_add_up: assert property (@(posedge clk) disable iff (!rst_n) entry_total() == parked_total());
  epoch_counts_add_up: assert property (@(posedge clk) disable iff (!rst_n)
    int'(epoch_count[0]) + int'(epoch_count[1]) == parked_total());
`endif

  // Check that a chain head never moves and takes a park on one edge
  head_move_alone: assert property (@(posedge clk) disable iff (!rst_n) !(|(head_moving & head_from_park)));

  // Check that a head issues only while no older request of its chain key
  // is parked, queued or in its park register, and that the credits keep
  // the queue from overflowing
  for (genvar c = 0; c < NUM_CH; c++) begin : g_order_check
    park_order: assert property (@(posedge clk) disable iff (!rst_n)
      !(head_issue[c] && park_valid[c] && (c % 2 == 1 || park[c].id == head_id[c])));
    first_order: assert property (@(posedge clk) disable iff (!rst_n)
      !(head_issue[c] && queue_valid[c] && (c % 2 == 1 || queue_first[c].id == head_id[c])));
    next_order: assert property (@(posedge clk) disable iff (!rst_n)
      !(head_issue[c] && queue_next_valid[c] && (c % 2 == 1 || queue_next[c].id == head_id[c])));
    queue_room: assert property (@(posedge clk) disable iff (!rst_n)
      !(park_valid[c] && queue_full[c] && !queue_pop[c]));
    take_only_from_queue: assert property (@(posedge clk) disable iff (!rst_n)
      !((park_ack[c] || park_drop[c]) && !queue_valid[c]));
    take_or_drop: assert property (@(posedge clk) disable iff (!rst_n)
      !(park_ack[c] && park_drop[c]));
    drop_only_hits: assert property (@(posedge clk) disable iff (!rst_n)
      !(park_drop[c] && !queue_first[c].hit));

    // Check that a drop never takes an entry that the choice, the pick
    // register or the stage holds, and that the stage parks only the
    // channel's first untaken entry
    drop_apart_from_pick: assert property (@(posedge clk) disable iff (!rst_n)
      !(park_drop[c] && (pick_grant[c] || pick_held[c] || stage_held[c])));
    stage_parks_first: assert property (@(posedge clk) disable iff (!rst_n)
      !(park_ack[c] && !(queue_valid[c] && queue_first[c] == stage)));

    // Check that a drop waits while the channel is closed around a release
    drop_closed: assert property (@(posedge clk) disable iff (!rst_n)
      !(park_drop[c] && (release_grant[c] || release_reading[c] || release_channel[c] || !release_ready[c])));

    for (genvar k = 0; k < CHAINS; k++) begin : g_chain
      chain_order: assert property (@(posedge clk) disable iff (!rst_n)
        !(head_issue[c] && chain_valid[k] && chain_channel[k] == CH_W'(c) && (c % 2 == 1 || chain_id[k] == head_id[c])));
    end
  end

endmodule
