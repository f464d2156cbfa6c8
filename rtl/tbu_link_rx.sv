// Link receiver

module tbu_link_rx
  import tbu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [FLIT_W-1:0]         lrx_flit,
  input  logic                      lrx_valid,
  output logic [1:0]                lrx_credit,
  output logic                      fill_valid,
  output fill_t                     fill,
  output logic                      inval_valid,
  output inval_msg_t                inval,
  input  logic                      inval_ready,
  output logic                      link_reset_ack,
  output logic                      link_up
);

  localparam int QUEUE_W = 2;
  localparam int QUEUE_COUNT_W = QUEUE_W + 1;

  // Bits [123:49] of a class-1 slot hold every field of an invalidation or sync
  localparam int FIELD_HI = 123;
  localparam int FIELD_LO = 49;
  localparam int FIELD_W = FIELD_HI - FIELD_LO + 1;

  typedef enum logic [1:0] {
    KIND_NONE  = 2'd0,
    KIND_INV   = 2'd1,
    KIND_SYNC  = 2'd2,
    KIND_ACK   = 2'd3
  } kind_t;

  // Register the link pins
  logic pin_valid;
  logic [FLIT_W-1:0] pin_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_flit <= '0;
    end else begin
      pin_valid <= lrx_valid;
      pin_flit <= lrx_flit;
    end
  end

  // Split the flit into its two slots
  logic [MSG_W-1:0] pin_slot [2];
  logic [3:0] pin_type [2];
  logic pin_is_fill;
  logic [1:0] pin_fill_present;
  fill_t pin_fill [2];
  kind_t pin_kind [2];
  logic [FIELD_W-1:0] pin_field [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pin_slot[s] = pin_flit[s*MSG_W +: MSG_W];
      pin_type[s] = pin_slot[s][127:124];
      pin_fill_present[s] = pin_type[s] == MSG_FILL;
      pin_fill[s].index = pin_slot[s][123:118];
      pin_fill[s].xlat.ppn = pin_slot[s][117:90];
      pin_fill[s].xlat.perm_read = pin_slot[s][89];
      pin_fill[s].xlat.perm_write = pin_slot[s][88];
      pin_fill[s].xlat.fault = pin_slot[s][87];
      pin_field[s] = pin_slot[s][FIELD_HI:FIELD_LO];
      case (pin_type[s])
        MSG_INV: pin_kind[s] = KIND_INV;
        MSG_SYNC: pin_kind[s] = KIND_SYNC;
        MSG_LINK_RESET_ACK: pin_kind[s] = KIND_ACK;
        default: pin_kind[s] = KIND_NONE;
      endcase
    end
    pin_is_fill = pin_fill_present[0];
  end

  // Fill queue
  logic [1:0] fill_present [RX_QUEUE_FLITS];
  fill_t fill_slot [RX_QUEUE_FLITS][2];
  logic [QUEUE_W-1:0] fill_read;
  logic [QUEUE_W-1:0] fill_write;
  logic [QUEUE_COUNT_W-1:0] fill_count;
  logic fill_second;
  logic fill_pop;
  logic fill_push;

  // Invalidation and sync queue
  kind_t control_kind [RX_QUEUE_FLITS][2];
  logic [FIELD_W-1:0] control_field [RX_QUEUE_FLITS][2];
  logic [QUEUE_W-1:0] control_read;
  logic [QUEUE_W-1:0] control_write;
  logic [QUEUE_COUNT_W-1:0] control_count;
  logic control_second;
  logic control_pop;
  logic control_push;

  // Present the fill at the head, one slot per cycle
  logic fill_head_valid;
  logic fill_slot_present;

  always_comb begin
    fill_head_valid = fill_count != '0;
    fill_slot_present = fill_present[fill_read][fill_second];
    fill = fill_slot[fill_read][fill_second];
    fill_valid = fill_head_valid && fill_slot_present;
    fill_pop = fill_head_valid && (fill_second || !fill_present[fill_read][1]);
  end

  // Present the invalidation or sync at the head
  kind_t control_head_kind;
  logic [FIELD_W-1:0] control_head_field;
  logic control_head_valid;
  logic control_consume;

  always_comb begin
    control_head_valid = control_count != '0;
    control_head_kind = control_kind[control_read][control_second];
    control_head_field = control_field[control_read][control_second];

    inval_valid = control_head_valid && (control_head_kind == KIND_INV || control_head_kind == KIND_SYNC);
    inval.is_sync = control_head_kind == KIND_SYNC;
    inval.scope = control_head_field[123-FIELD_LO -: 2];
    inval.sid = control_head_field[121-FIELD_LO -: 16];
    inval.ssid = control_head_field[105-FIELD_LO -: 20];
    inval.ssid_valid = control_head_field[85-FIELD_LO];
    inval.vpn = control_head_field[84-FIELD_LO -: 36];
    inval.sync_tag = control_head_field[123-FIELD_LO -: 8];

    control_consume = control_head_valid && (!inval_valid || inval_ready);
    control_pop = control_consume && (control_second || control_kind[control_read][1] == KIND_NONE);
  end

  // Drop every flit ahead of the link reset acknowledgement without a credit,
  // because the SMMU sent it on the credits it held before the link reset.
  logic ack_seen;
  logic pin_accept;

  assign pin_accept = pin_valid && (ack_seen || pin_kind[0] == KIND_ACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else if (pin_valid && pin_kind[0] == KIND_ACK) begin
      ack_seen <= 1'b1;
    end
  end

  // Enqueue by class, dropping a flit that finds its queue full
  assign fill_push = pin_accept && pin_is_fill && (fill_count != QUEUE_COUNT_W'(RX_QUEUE_FLITS) || fill_pop);
  assign control_push = pin_accept && !pin_is_fill && (control_count != QUEUE_COUNT_W'(RX_QUEUE_FLITS) || control_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read <= '0;
      fill_write <= '0;
      fill_count <= '0;
      fill_second <= 1'b0;
      for (int q = 0; q < RX_QUEUE_FLITS; q++) begin
        fill_present[q] <= 2'b00;
      end
    end else begin
      if (fill_push) begin
        fill_present[fill_write] <= pin_fill_present;
        fill_write <= fill_write + 1'b1;
      end
      if (fill_pop) begin
        fill_read <= fill_read + 1'b1;
        fill_second <= 1'b0;
      end else if (fill_head_valid) begin
        fill_second <= 1'b1;
      end
      fill_count <= fill_count + QUEUE_COUNT_W'(fill_push) - QUEUE_COUNT_W'(fill_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_push) begin
      fill_slot[fill_write][0] <= pin_fill[0];
      fill_slot[fill_write][1] <= pin_fill[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_read <= '0;
      control_write <= '0;
      control_count <= '0;
      control_second <= 1'b0;
      for (int q = 0; q < RX_QUEUE_FLITS; q++) begin
        control_kind[q][0] <= KIND_NONE;
        control_kind[q][1] <= KIND_NONE;
      end
    end else begin
      if (control_push) begin
        control_kind[control_write][0] <= pin_kind[0];
        control_kind[control_write][1] <= pin_kind[1];
        control_write <= control_write + 1'b1;
      end
      if (control_pop) begin
        control_read <= control_read + 1'b1;
        control_second <= 1'b0;
      end else if (control_consume) begin
        control_second <= 1'b1;
      end
      control_count <= control_count + QUEUE_COUNT_W'(control_push) - QUEUE_COUNT_W'(control_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (control_push) begin
      control_field[control_write][0] <= pin_field[0];
      control_field[control_write][1] <= pin_field[1];
    end
  end

  // Acknowledge the link reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset_ack <= 1'b0;
      link_up <= 1'b0;
    end else begin
      link_reset_ack <= control_consume && control_head_kind == KIND_ACK;
      if (control_consume && control_head_kind == KIND_ACK) begin
        link_up <= 1'b1;
      end
    end
  end

  // Return credits
  // The unit reset register clears the credits at once, since a credit
  // still high at the first edge of a reset would be counted by the SMMU.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrx_credit <= 2'b00;
    end else begin
      lrx_credit <= {control_pop, fill_pop};
    end
  end

endmodule
