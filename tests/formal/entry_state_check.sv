// Miss entry state check

module entry_state_check #(
  parameter int MISS_DEPTH = 16
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [MISS_DEPTH-1:0] entry_send,
  input logic [MISS_DEPTH-1:0] entry_wait,
  input logic [MISS_DEPTH-1:0] entry_resolved,
  input logic [MISS_DEPTH-1:0] entry_pick,
  input logic                  treq_busy,
  input logic [MISS_DEPTH-1:0] treq_entry
);

  proof_clock u_clock (
    .clk (clk)
  );

  // Judge nothing before the first reset edge, since the flops start anywhere
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a miss entry is in at most one of its three states
  proof_assert u_resolved_not_waiting (
    .check (reset_seen),
    .holds (!(|(entry_resolved & entry_wait)))
  );

  proof_assert u_resolved_not_sending (
    .check (reset_seen),
    .holds (!(|(entry_resolved & entry_send)))
  );

  proof_assert u_waiting_not_sending (
    .check (reset_seen),
    .holds (!(|(entry_wait & entry_send)))
  );

  // Check that an allocation takes a free entry and that the request
  // register holds one entry that is still to be sent
  proof_assert u_pick_free (
    .check (reset_seen),
    .holds (!(|(entry_pick & (entry_send | entry_wait | entry_resolved))))
  );

  proof_assert u_request_sending (
    .check (reset_seen && treq_busy),
    .holds ((treq_entry & ~entry_send) == '0 && treq_entry != '0 && (treq_entry & (treq_entry - 1'b1)) == '0)
  );

endmodule

bind tbu_miss_queue entry_state_check #(.MISS_DEPTH(MISS_DEPTH)) u_entry_state_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .entry_send     (entry_send),
  .entry_wait     (entry_wait),
  .entry_resolved (entry_resolved),
  .entry_pick     (entry_pick),
  .treq_busy      (treq_busy),
  .treq_entry     (treq_entry)
);
