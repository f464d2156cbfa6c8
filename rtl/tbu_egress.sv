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
  output logic [ID_W-1:0]           query_id,
  input  logic                      chain_live,
  input  logic                      chain_resolved,
  input  logic                      park_room,
  output logic                      park_valid,
  output park_t                     park,
  input  logic                      park_ack,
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
    end else if (release_valid) begin
      release_full <= 1'b1;
    end else if (release_fire) begin
      release_full <= 1'b0;
    end
  end

  // Check the channel's permission on a released request, since a miss
  // takes its translation from the fill without the bank's check
  logic release_permitted;

  assign release_permitted = WRITE_CHANNEL ? release_data.xlat.perm_write : release_data.xlat.perm_read;

  always_ff @(posedge clk) begin
    if (release_valid) begin
      release_entry <= release_data;
      release_entry.xlat.fault <= release_data.xlat.fault || !release_permitted;
    end
  end

  // Head of the result buffer
  admit_t head_entry;
  logic head_done;
  logic head_hit;
  logic head_epoch;
  xlat_t head_xlat;

  assign head_entry = slot_admit[head_index];
  assign head_done = slot_done[head_index];
  assign head_hit = slot_hit[head_index];
  assign head_epoch = slot_epoch[head_index];
  assign head_xlat = slot_xlat[head_index];

  // Park register, which the miss queue takes one or more cycles later
  logic park_full;
  park_t park_entry;
  logic head_park;
  logic park_clk;

  assign park_valid = park_full;
  assign park = park_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_full <= 1'b0;
    end else begin
      park_full <= head_park || (park_full && !park_ack);
    end
  end

  tbu_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (head_park),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_entry.id <= head_entry.id;
    park_entry.vpn <= head_entry.vpn;
    park_entry.ctx <= head_entry.ctx;
    park_entry.offset <= head_entry.offset;
    park_entry.sideband <= head_entry.sideband;
    park_entry.epoch <= head_epoch;
    park_entry.hit <= head_hit;
    park_entry.xlat <= head_xlat;
  end

  // Remember the request that the miss queue took at the last edge, since
  // the chain answer of this cycle was computed before it joined its chain
  logic taken_valid;
  logic [ID_W-1:0] taken_id;
  logic taken_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= park_full && park_ack;
    end
  end

  always_ff @(posedge clk) begin
    taken_id <= park_entry.id;
    taken_hit <= park_entry.hit;
  end

  // Tags of the answers registered at the last edge
  logic chain_tag_valid;
  logic [RB_W-1:0] chain_tag;
  logic look_tag_head;
  logic look_tag_release;
  logic [RB_W-1:0] look_tag;
  logic chain_fresh;
  logic look_head_fresh;

  assign chain_fresh = chain_tag_valid && chain_tag == head_index;
  assign look_head_fresh = look_tag_head && look_tag == head_index;

  // Add the channel's own parks that the chain answer cannot show yet.
  // Only this channel creates chains of its key, so these two registers
  // cover every chain younger than the answer.
  logic park_same;
  logic taken_same;
  logic chain_found;
  logic chain_waiting;

  assign park_same = park_full && (WRITE_CHANNEL || park_entry.id == head_entry.id);
  assign taken_same = taken_valid && (WRITE_CHANNEL || taken_id == head_entry.id);
  assign chain_found = (chain_fresh && chain_live) || park_same || taken_same;
  assign chain_waiting = (chain_fresh && chain_live && !chain_resolved) || (park_same && !park_entry.hit) || (taken_same && !taken_hit);

  // Decide at the head between park, wait and issue. A hit without a fresh
  // chain answer waits, and so does a head that would park while the miss
  // queue has no free slot.
  logic head_clear;
  logic head_permitted;
  logic head_issue;
  logic release_permitted_now;
  logic release_issue;
  logic outbound_open;

  assign head_park = head_done && (!head_hit || chain_waiting) && !park_full && park_room;
  assign head_clear = head_done && head_hit && chain_fresh && !chain_found;
  assign head_permitted = look_head_fresh && !look_full[head_epoch];
  assign head_issue = !release_full && head_clear && head_permitted;
  assign release_permitted_now = look_tag_release && !look_full[release_entry.epoch];
  assign release_issue = release_full && release_permitted_now;
  assign outbound_open = !m_valid || m_ready;
  assign track_fire = (release_issue || head_issue) && outbound_open;
  assign release_fire = track_fire && release_full;
  assign head_pop = head_park || (track_fire && !release_full);

  // Query for the slot that is likely at the head in the next cycle. The
  // guess looks only at local flops, never at the answers themselves, so no
  // path crosses to the miss queue or the tracker and back. A wrong guess
  // costs a cycle, since an answer counts only for its slot, and a head that
  // waits gets a fresh answer every other cycle.
  logic likely_pop;
  logic [RB_W-1:0] next_index;
  logic [RB_W-1:0] query_slot;
  logic query_valid;
  logic release_stays;

  assign likely_pop = head_done && (head_hit ? !release_full && chain_fresh && look_head_fresh : !park_full);
  assign next_index = head_index + 1'b1;
  assign query_slot = likely_pop ? next_index : head_index;
  assign query_valid = likely_pop ? slot_count > (RB_W+1)'(1) : slot_count != '0;
  assign query_id = likely_pop ? slot_admit[next_index].id : head_entry.id;

  // Look up the release register until it has a fresh answer, else the head.
  // The tracker takes the ID of an arriving release itself.
  assign release_stays = release_full && !look_tag_release;
  assign look_id = release_stays ? release_entry.id : query_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_tag_valid <= 1'b0;
      chain_tag <= '0;
      look_tag_head <= 1'b0;
      look_tag_release <= 1'b0;
      look_tag <= '0;
    end else begin
      chain_tag_valid <= query_valid;
      chain_tag <= query_slot;
      look_tag_head <= query_valid && !release_valid && !release_stays;
      look_tag_release <= release_valid || release_stays;
      look_tag <= query_slot;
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
      issue_id = head_entry.id;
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
    if (park_full) begin
      epoch_pending[park_entry.epoch] = 1'b1;
    end
    if (release_full) begin
      epoch_pending[release_entry.epoch] = 1'b1;
    end
  end

  // Check the handshakes with the miss queue and the tracker
  release_into_empty: assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && release_full));
  ack_only_when_full: assert property (@(posedge clk) disable iff (!rst_n) !(park_ack && !park_full));

endmodule
