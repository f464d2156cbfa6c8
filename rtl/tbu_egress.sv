// Result buffer and outbound channel

module tbu_egress
  import tbu_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic                      slot_free,
  output logic [RB_W-1:0]           slot_index,
  input  logic                      admit_valid,
  input  admit_t                    admit,
  input  logic                      admit_clean,
  input  logic                      result_valid,
  input  result_t                   result,
  input  logic                      direct_valid,
  input  result_t                   direct,
  input  logic                      ltr_block,
  output logic                      ltr_valid,
  output logic [VPN_W-1:0]          ltr_vpn,
  output logic [CTX_W-1:0]          ltr_ctx,
  output xlat_t                     ltr_xlat,
  output logic [2:0][ID_W-1:0]      query_candidate,
  output logic [1:0]                query_pick,
  input  logic                      chain_resolved,
  input  logic [ID_W-1:0]           resolved_id,
  output logic                      park_valid,
  output park_t                     park,
  input  logic                      park_credit,
  input  logic                      park_drop,
  input  logic                      release_valid,
  input  release_t                  release_data,
  output logic                      release_ready,
  output logic [ID_W-1:0]           look_id,
  input  logic                      look_upper,
  input  logic [1:0]                look_full,
  output logic                      track_fire,
  output logic [ID_W-1:0]           track_id,
  output logic                      track_epoch,
  output logic                      track_lock,
  output logic                      m_valid,
  input  logic                      m_ready,
  output logic [PA_W-1:0]           m_addr,
  output logic [RID_W-1:0]          m_id,
  output sideband_t                 m_sideband,
  output logic                      m_fault,
  output logic [1:0]                epoch_pending
);

  localparam bit WRITE_CHANNEL = (CHANNEL % 2) == 1;
  localparam int KEY_W = WRITE_CHANNEL ? 1 : ID_W;
  localparam int KEYS = WRITE_CHANNEL ? 1 : (1 << ID_W);

  // Result buffer slots
  admit_t slot_admit [RB_DEPTH];
  logic [RB_DEPTH-1:0] slot_clean;
  logic [RB_DEPTH-1:0] slot_done;
  logic [RB_DEPTH-1:0] slot_hit;
  logic [RB_DEPTH-1:0] slot_epoch;
  xlat_t slot_xlat [RB_DEPTH];
  logic [RB_W-1:0] head_index;
  logic [RB_W-1:0] tail_index;
  logic [RB_W:0] slot_count;
  logic head_pop;

  assign slot_free = slot_count != (RB_W+1)'(RB_DEPTH);
  assign slot_index = tail_index;

  // Take a bank or direct result, never both in one cycle
  logic write_valid;
  result_t written;

  assign write_valid = result_valid || direct_valid;
  assign written = result_valid ? result : direct;

  // Store each slot behind its own clock gates
  for (genvar s = 0; s < RB_DEPTH; s++) begin : g_slot
    logic admit_clk;
    logic result_clk;

    tbu_clock_gate u_admit_gate (
      .clk         (clk),
      .enable      (admit_valid && tail_index == RB_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (admit_clk)
    );

    tbu_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (write_valid && written.slot == RB_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    admit_t stored_admit;
    logic stored_clean;
    logic stored_hit;
    logic stored_epoch;
    xlat_t stored_xlat;

    always_ff @(posedge admit_clk) begin
      stored_admit <= admit;
      stored_clean <= admit_clean;
    end

    always_ff @(posedge result_clk) begin
      stored_hit <= written.hit;
      stored_epoch <= written.epoch;
      stored_xlat <= written.xlat;
    end

    assign slot_admit[s] = stored_admit;
    assign slot_clean[s] = stored_clean;
    assign slot_hit[s] = stored_hit;
    assign slot_epoch[s] = stored_epoch;
    assign slot_xlat[s] = stored_xlat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
      head_index <= '0;
      tail_index <= '0;
      slot_count <= '0;
    end else begin
      if (admit_valid) begin
        tail_index <= tail_index + 1'b1;
      end
      if (write_valid) begin
        slot_done[written.slot] <= 1'b1;
      end
      if (head_pop) begin
        slot_done[head_index] <= 1'b0;
        head_index <= head_index + 1'b1;
      end
      slot_count <= slot_count + (RB_W+1)'(admit_valid) - (RB_W+1)'(head_pop);
    end
  end

  // Last translation of a clean bank hit
  logic ltr_load;

  assign ltr_load = result_valid && result.hit && !result.xlat.fault && slot_clean[result.slot] && !ltr_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltr_valid <= 1'b0;
    end else if (ltr_block) begin
      ltr_valid <= 1'b0;
    end else if (ltr_load) begin
      ltr_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ltr_load) begin
      ltr_vpn <= slot_admit[result.slot].vpn;
      ltr_ctx <= slot_admit[result.slot].ctx;
      ltr_xlat <= result.xlat;
    end
  end

  // Release register
  logic release_full;
  release_t release_entry;
  logic release_fire;

  assign release_ready = !release_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_full <= 1'b0;
    end else if (release_valid || park_drop) begin
      release_full <= 1'b1;
    end else if (release_fire) begin
      release_full <= 1'b0;
    end
  end

  // Check the channel's permission on a released request, since a miss
  // takes its translation from the fill without the bank's check
  logic release_permitted;

  assign release_permitted = WRITE_CHANNEL ? release_data.xlat.perm_write : release_data.xlat.perm_read;

  // Take a dropped hit from the drop buffer as it is, since its translation
  // came from the bank with the permission already checked. A released
  // request comes late from the SRAM, so it is steered in by the last gate,
  // and the register takes it whenever it is empty and no hit drops.
  release_t drop_first;
  release_t release_kept;
  release_t release_arriving;

  always_comb begin
    release_arriving = release_data;
    release_arriving.xlat.fault = release_data.xlat.fault || !release_permitted;
    release_kept = release_entry;
    if (!release_full) begin
      release_kept = drop_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!release_full && !park_drop) begin
      release_entry <= release_arriving;
    end else begin
      release_entry <= release_kept;
    end
  end

  // Head of the result buffer, with its ID, done, hit and epoch in registers
  admit_t head_entry;
  xlat_t head_xlat;
  logic [ID_W-1:0] head_id;
  logic head_done;
  logic head_hit;
  logic head_epoch;

  assign head_entry = slot_admit[head_index];
  assign head_xlat = slot_xlat[head_index];

  // Look at the head and the slots behind it as they will be after this
  // edge, with this edge's results written. An admission at this edge is
  // left out, since that slot cannot be done within the next three cycles.
  logic [RB_W-1:0] near_index [3];
  logic [ID_W-1:0] near_id [3];
  logic [1:0] near_written;
  logic [1:0] near_done;
  logic [1:0] near_hit;
  logic [1:0] near_epoch;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      near_index[k] = head_index + RB_W'(k);
      near_id[k] = slot_admit[near_index[k]].id;
    end
    for (int k = 0; k < 2; k++) begin
      near_written[k] = write_valid && written.slot == near_index[k];
      near_done[k] = slot_done[near_index[k]] || near_written[k];
      near_hit[k] = near_written[k] ? written.hit : slot_hit[near_index[k]];
      near_epoch[k] = near_written[k] ? written.epoch : slot_epoch[near_index[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_id <= '0;
      head_done <= 1'b0;
      head_hit <= 1'b0;
      head_epoch <= 1'b0;
    end else if (head_pop) begin
      head_id <= near_id[1];
      head_done <= near_done[1];
      head_hit <= near_hit[1];
      head_epoch <= near_epoch[1];
    end else begin
      head_id <= near_id[0];
      head_done <= near_done[0];
      head_hit <= near_hit[0];
      head_epoch <= near_epoch[0];
    end
  end

  // Park register, which the channel's park queue in the miss queue takes at
  // the next edge. Each park spends one of two credits, and the miss queue
  // returns it from a register once the entry has left its queue, so that
  // nothing of the miss queue's decision reaches this unit in the same cycle.
  logic [1:0] park_credits;
  logic credit_ready;
  logic head_park;

  assign credit_ready = park_credits != '0 || park_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      park_credits <= 2'd2;
    end else begin
      park_valid <= head_park;
      park_credits <= park_credits + 2'(park_credit) - 2'(head_park);
    end
  end

  logic park_clk;

  tbu_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (head_park),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park.id <= head_id;
    park.vpn <= head_entry.vpn;
    park.ctx <= head_entry.ctx;
    park.offset <= head_entry.offset;
    park.sideband <= head_entry.sideband;
    park.epoch <= head_epoch;
    park.hit <= head_hit;
    park.xlat <= head_xlat;
  end

  // Remember the request that left the park register at the last edge,
  // since the chain answer of this cycle was computed before it reached the
  // park queue
  logic taken_valid;
  logic [ID_W-1:0] taken_id;
  logic taken_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= park_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_id <= park.id;
    taken_hit <= park.hit;
  end

  // Keep the release fields of each request that holds a credit, in park
  // order, so that a drop takes its request from here. No credit returns in
  // the cycle of a drop, so the oldest entry is then the queue's first one.
  release_t drop_stored [2];
  logic drop_read;
  logic drop_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_read <= 1'b0;
      drop_write <= 1'b0;
    end else begin
      if (park_credit) begin
        drop_read <= !drop_read;
      end
      if (head_park) begin
        drop_write <= !drop_write;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_drop
    logic drop_clk;
    release_t stored;

    tbu_clock_gate u_drop_gate (
      .clk         (clk),
      .enable      (head_park && drop_write == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (drop_clk)
    );

    always_ff @(posedge drop_clk) begin
      stored.id <= head_id;
      stored.offset <= head_entry.offset;
      stored.sideband <= head_entry.sideband;
      stored.epoch <= head_epoch;
      stored.xlat <= head_xlat;
    end

    assign drop_stored[k] = stored;
  end

  assign drop_first = drop_stored[drop_read];

  // Count the parked requests of each key until they reach the release
  // register. A count falls one edge after its request arrives there, from
  // the registered entry, while the release register still holds the head.
  logic [KEYS-1:0] key_pending;
  logic [CHAIN_COUNT_W-1:0] key_count [KEYS];
  logic arrived;
  logic [KEY_W-1:0] head_key;
  logic [KEY_W-1:0] arrived_key;
  logic [CHAIN_COUNT_W-1:0] head_count_up;
  logic [CHAIN_COUNT_W-1:0] arrived_count_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= release_valid || park_drop;
    end
  end

  assign head_key = WRITE_CHANNEL ? '0 : KEY_W'(head_id);
  assign arrived_key = WRITE_CHANNEL ? '0 : KEY_W'(release_entry.id);
  assign head_count_up = key_count[head_key] + 1'b1;
  assign arrived_count_down = key_count[arrived_key] - 1'b1;

  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic up;
    logic down;
    logic key_clk;
    logic [CHAIN_COUNT_W-1:0] count;

    assign up = head_park && head_key == KEY_W'(k);
    assign down = arrived && arrived_key == KEY_W'(k);

    tbu_clock_gate u_key_gate (
      .clk         (clk),
      .enable      ((up != down) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= up ? head_count_up : arrived_count_down;
      end
    end

    assign key_count[k] = count;
    assign key_pending[k] = count != '0;
  end

  // Freshness of the tracker answers registered at the last edge, for the
  // head and for the release register
  logic look_head_fresh;
  logic look_tag_release;

  // Add the channel's own parks that the chain answer cannot show yet.
  // Only this channel queues and chains requests of its key, so these two
  // registers cover every request younger than the answer.
  logic key_live;
  logic park_same;
  logic taken_same;
  logic answer_same;
  logic chain_waiting;

  assign key_live = key_pending[head_key];
  assign park_same = park_valid && (WRITE_CHANNEL || park.id == head_id);
  assign taken_same = taken_valid && (WRITE_CHANNEL || taken_id == head_id);
  assign answer_same = WRITE_CHANNEL || resolved_id == head_id;
  assign chain_waiting = (answer_same && !chain_resolved) || (park_same && !park.hit) || (taken_same && !taken_hit);

  // Decide at the head between park, wait and issue. A hit of a parked key
  // without an answer for that key waits, and so does a head that would park
  // without a credit.
  logic head_clear;
  logic head_permitted;
  logic head_issue;
  logic release_permitted_now;
  logic release_issue;
  logic outbound_open;

  assign head_park = head_done && (!head_hit || (key_live && chain_waiting)) && credit_ready;
  assign head_clear = head_done && head_hit && !key_live;
  assign head_permitted = look_head_fresh && !look_full[head_epoch];
  assign head_issue = !release_full && head_clear && head_permitted;
  assign release_permitted_now = look_tag_release && !look_full[release_entry.epoch];
  assign release_issue = release_full && release_permitted_now;
  assign outbound_open = !m_valid || m_ready;
  assign track_fire = (release_issue || head_issue) && outbound_open;
  assign release_fire = track_fire && release_full;
  assign head_pop = head_park || (track_fire && !release_full);

  // Ask for the slot that is likely at the head in the next cycle: the one
  // behind the head when the head is done and can leave, else the head. The
  // query is settled a cycle early and held in registers, so that the miss
  // queue and the tracker take it from flops. A wrong guess costs a cycle,
  // since an answer counts only for its slot.
  logic ask_leave;
  logic ask_valid;
  logic release_asks;

  // Settle both outcomes of the late issue, and of a release or drop into
  // the release register, and pick one in the last gates. A done miss at
  // the head is taken to leave, since it parks without answers, so the slot
  // behind it has fresh answers at the edge at which it parks.
  logic ask_leave_next [2][2];
  logic ask_valid_next [2][2];
  logic [ID_W-1:0] ask_id_next [2][2];
  logic [1:0] ask_pick_next [2][2];
  logic ask_fresh_next [2];
  logic above_zero;
  logic above_one;
  logic above_two;
  logic arriving;
  logic release_asks_next;
  logic [ID_W-1:0] release_id_next;

  assign above_zero = slot_count != '0;
  assign above_one = slot_count > (RB_W+1)'(1);
  assign above_two = slot_count > (RB_W+1)'(2);
  assign arriving = release_valid || park_drop;

  always_comb begin
    for (int fire = 0; fire < 2; fire++) begin
      logic pop;
      logic fresh;
      logic hit_leaves;

      pop = head_park || (fire == 1 && !release_full);
      fresh = ask_valid && ask_leave == pop;
      hit_leaves = !(release_full && fire == 0) && fresh && !release_asks;
      ask_fresh_next[fire] = fresh;

      for (int arrive = 0; arrive < 2; arrive++) begin
        logic leave;

        leave = near_done[pop] && (!near_hit[pop] || (arrive == 0 && hit_leaves));
        ask_leave_next[fire][arrive] = leave;
        ask_pick_next[fire][arrive] = 2'(pop) + 2'(leave);
        ask_id_next[fire][arrive] = near_id[ask_pick_next[fire][arrive]];
        if (pop) begin
          ask_valid_next[fire][arrive] = leave ? above_two : above_one;
        end else begin
          ask_valid_next[fire][arrive] = leave ? above_one : above_zero;
        end
      end
    end

    // Look up the release register until it has a fresh answer. An arriving
    // release is looked up from the SRAM data through the lookup register,
    // so that the tracker's map read starts from a register of this unit.
    release_asks_next = !release_asks && (release_valid || park_drop || (release_full && !track_fire));
    if (park_drop) begin
      release_id_next = drop_first.id;
    end else if (release_valid) begin
      release_id_next = release_data.id;
    end else begin
      release_id_next = release_entry.id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_leave <= 1'b0;
      ask_valid <= 1'b0;
      release_asks <= 1'b0;
      look_id <= '0;
      look_head_fresh <= 1'b0;
      look_tag_release <= 1'b0;
    end else begin
      ask_leave <= ask_leave_next[track_fire][arriving];
      ask_valid <= ask_valid_next[track_fire][arriving];
      release_asks <= release_asks_next;
      look_id <= release_asks_next ? release_id_next : ask_id_next[track_fire][arriving];
      look_head_fresh <= ask_fresh_next[track_fire] && !release_asks;
      look_tag_release <= release_asks;
    end
  end

  // Ask the miss queue about the slot expected at the head in the next
  // cycle, the one that the tracker is asked about, so that a hit of a
  // parked key has its chain answer in its first cycle at the head. The
  // three slots that can be at the head and the pick among them are
  // registered apart, and the miss queue picks after its compare, so that
  // the late pick reaches a register of this unit and not the compare
  // across the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_candidate <= '0;
      query_pick <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        query_candidate[k] <= near_id[k];
      end
      query_pick <= ask_pick_next[track_fire][arriving];
    end
  end

  // Take the release register first, else the head
  logic [ID_W-1:0] issue_id;
  logic [OFF_W-1:0] issue_offset;
  sideband_t issue_sideband;
  logic [PPN_W-1:0] issue_ppn;
  logic issue_fault;

  always_comb begin
    if (release_full) begin
      issue_id = release_entry.id;
      issue_offset = release_entry.offset;
      issue_sideband = release_entry.sideband;
      issue_ppn = release_entry.xlat.ppn;
      issue_fault = release_entry.xlat.fault;
      track_epoch = release_entry.epoch;
    end else begin
      issue_id = head_id;
      issue_offset = head_entry.offset;
      issue_sideband = head_entry.sideband;
      issue_ppn = head_xlat.ppn;
      issue_fault = head_xlat.fault;
      track_epoch = head_epoch;
    end
  end

  assign track_id = issue_id;
  assign track_lock = issue_sideband.lock;

  // Load the outbound register, with a zero page on a fault
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_addr <= '0;
      m_id <= '0;
      m_sideband <= '0;
      m_fault <= 1'b0;
    end else if (track_fire) begin
      m_valid <= 1'b1;
      m_addr <= {issue_fault ? PPN_W'(0) : issue_ppn, issue_offset};
      m_id <= {look_upper, issue_id};
      m_sideband <= issue_sideband;
      m_fault <= issue_fault;
    end else if (m_ready) begin
      m_valid <= 1'b0;
    end
  end

  // Report tags held in result slots, the park register and the release register
  always_comb begin
    epoch_pending = '0;
    for (int slot = 0; slot < RB_DEPTH; slot++) begin
      if (slot_done[slot]) begin
        epoch_pending[slot_epoch[slot]] = 1'b1;
      end
    end
    if (park_valid) begin
      epoch_pending[park.epoch] = 1'b1;
    end
    if (release_full) begin
      epoch_pending[release_entry.epoch] = 1'b1;
    end
  end

  // Check the handshakes with the miss queue and the tracker
  release_into_empty: assert property (@(posedge clk) disable iff (!rst_n) !((release_valid || park_drop) && release_full));
  one_release_source: assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && park_drop));
  credit_count: assert property (@(posedge clk) disable iff (!rst_n) 3'(park_credits) + 3'(park_credit) <= 3'd2);
  head_copy: assert property (@(posedge clk) disable iff (!rst_n) head_done == slot_done[head_index] && (!head_done || (head_id == head_entry.id && head_hit == slot_hit[head_index] && head_epoch == slot_epoch[head_index])));
  look_copy: assert property (@(posedge clk) disable iff (!rst_n) !ask_valid || release_asks || look_id == slot_admit[head_index + RB_W'(ask_leave)].id);
  drop_without_credit: assert property (@(posedge clk) disable iff (!rst_n) !(park_drop && park_credit));
  count_rises: assert property (@(posedge clk) disable iff (!rst_n) !(head_park && head_count_up == '0));
  count_falls: assert property (@(posedge clk) disable iff (!rst_n) !(arrived && key_count[arrived_key] == '0));

  // Check that no key counts more than every slot and both queue entries
  for (genvar k = 0; k < KEYS; k++) begin : g_key_check
    count_bound: assert property (@(posedge clk) disable iff (!rst_n) key_count[k] <= CHAIN_COUNT_W'(SLOTS + 2));
  end

endmodule
