// Register port front end

module tbu_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        cross_req,
  output logic        cross_we,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_err,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RELEASE
  } state_t;

  // Register the port pins
  logic req_pin;
  logic we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_pin <= 1'b0;
      we_pin <= 1'b0;
      addr_pin <= '0;
      wdata_pin <= '0;
    end else begin
      req_pin <= cfg_req;
      we_pin <= cfg_we;
      addr_pin <= cfg_addr;
      wdata_pin <= cfg_wdata;
    end
  end

  // Bring the core reset and the acknowledge into cfg_clk
  logic core_up;
  logic ack_seen;

  tbu_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .in    (core_rst_n),
    .out   (core_up)
  );

  // Start high after a reset so that an acknowledge still raised by the core must fall first
  tbu_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .in    (cross_ack),
    .out   (ack_seen)
  );

  // Run the four-phase handshake. The requester may drop cfg_req for a single
  // cycle, often before the core's acknowledge has fallen, so remember the drop.
  state_t state;
  logic req_dropped;
  logic launch;

  assign launch = state == STATE_IDLE && req_pin && core_up && !ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= STATE_IDLE;
      req_dropped <= 1'b0;
      cross_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (launch) begin
            cross_req <= 1'b1;
            state <= STATE_REQUEST;
          end
        end

        STATE_REQUEST: begin
          if (!core_up || ack_seen) begin
            cross_req <= 1'b0;
            cfg_ack <= 1'b1;
            state <= STATE_RELEASE;
          end
        end

        default: begin
          if (!req_pin) begin
            req_dropped <= 1'b1;
          end
          if ((req_dropped || !req_pin) && !ack_seen) begin
            req_dropped <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the reset off the held access and the answer
  // The reset asserts at any point of the cfg_clk period and can reach some
  // flops of a group before an edge and the rest after it. Only the request
  // and the acknowledge take it, and the access and the answer load on
  // register outputs alone, so the core and the requester see no access or
  // a whole one.
  always_ff @(posedge cfg_clk) begin
    if (launch) begin
      cross_we <= we_pin;
      cross_addr <= addr_pin;
      cross_wdata <= wdata_pin;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_err <= 1'b0;
    cfg_rdata <= '0;
    if (state == STATE_REQUEST) begin
      if (!core_up) begin
        cfg_err <= 1'b1;
      end else if (ack_seen) begin
        cfg_err <= cross_err;
        cfg_rdata <= cross_rdata;
      end
    end
  end

endmodule
