// Control and status registers

module tbu_cfg_regs
  import tbu_pkg::*;
#(
  parameter int MISS_DEPTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cross_req,
  input  logic                      cross_we,
  input  logic [15:0]               cross_addr,
  input  logic [31:0]               cross_wdata,
  output logic                      cross_ack,
  output logic                      cross_err,
  // Keep this name on the read data flops, which the crossing constraints select by it
  (* keep *) output logic [31:0]    cross_rdata,
  input  context_t [NUM_CTX-1:0]    ctx_entries,
  input  logic [NUM_CTX-1:0]        ctx_hold,
  output logic                      ctx_write_valid,
  output logic [CTX_W-1:0]          ctx_write_index,
  output logic [1:0]                ctx_write_field,
  output logic [31:0]               ctx_write_data,
  input  logic [1:0]                retire_error,
  input  logic                      link_up,
  input  logic                      init_done,
  input  logic                      inval_busy,
  input  logic                      epoch
);

  localparam logic [15:0] ADDR_INFO = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [7:0] CTX_PAGE = 8'h01;
  localparam logic [1:0] FIELD_HOLD = 2'd3;
  localparam logic [15:0] INFO_MAGIC = 16'h5442;

  // Synchronize the request; a request already high when reset ends is never taken
  logic req_seen;
  logic req_last;
  logic req_rise;

  tbu_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (cross_req),
    .out   (req_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_last <= 1'b1;
    end else begin
      req_last <= req_seen;
    end
  end

  assign req_rise = req_seen && !req_last;

  // Capture the held address and data
  logic access;
  logic access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access <= req_rise;
      if (req_rise) begin
        access_we <= cross_we;
        access_addr <= cross_addr;
        access_wdata <= cross_wdata;
      end
    end
  end

  // Decode the register map
  logic is_info;
  logic is_status;
  logic is_ctx;
  logic [CTX_W-1:0] ctx_index;
  logic [1:0] ctx_field;
  logic access_error;
  logic [31:0] read_data;
  logic [1:0] sticky_error;

  always_comb begin
    is_info = access_addr == ADDR_INFO;
    is_status = access_addr == ADDR_STATUS;
    is_ctx = access_addr[15:8] == CTX_PAGE && access_addr[1:0] == 2'b00;
    ctx_index = access_addr[7:4];
    ctx_field = access_addr[3:2];
  end

  // Sample the read sources in the access cycle, and answer one edge later
  // The context table stands far from this unit, so its entry is registered
  // here before the read data is formed. The address holds until the next
  // request, and every source is sampled at the same edge as before. The
  // decode is registered with the sources, so that the answer does not start
  // from the access register at the pins.
  context_t ctx_entry;
  logic ctx_entry_hold;
  logic [5:0] status;
  logic answer;
  logic answer_info;
  logic answer_status;
  logic answer_blank;
  logic answer_error;
  logic [1:0] answer_field;

  always_ff @(posedge clk) begin
    ctx_entry <= ctx_entries[ctx_index];
    ctx_entry_hold <= ctx_hold[ctx_index];
    status <= {epoch, inval_busy, init_done, link_up, sticky_error};
    answer_info <= is_info;
    answer_status <= is_status;
    answer_blank <= access_we || access_error;
    answer_error <= access_error;
    answer_field <= ctx_field;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= access;
    end
  end

  always_comb begin
    access_error = 1'b1;
    if (is_info) begin
      access_error = access_we;
    end else if (is_status) begin
      access_error = 1'b0;
    end else if (is_ctx) begin
      access_error = access_we && ctx_field == FIELD_HOLD;
    end
  end

  // Form the read data from the registered decode
  always_comb begin
    read_data = '0;
    if (answer_info) begin
      read_data = {INFO_MAGIC, 8'(NUM_CTX), 8'(MISS_DEPTH)};
    end else if (answer_status) begin
      read_data[5:0] = status;
    end else begin
      case (answer_field)
        2'd0: read_data[SID_W-1:0] = ctx_entry.sid;
        2'd1: read_data = {ctx_entry.ssid_valid, 11'b0, ctx_entry.ssid};
        2'd2: read_data[1:0] = {ctx_entry.bypass, ctx_entry.valid};
        default: read_data[0] = ctx_entry_hold;
      endcase
    end
    if (answer_blank) begin
      read_data = '0;
    end
  end

  // Write the context table
  always_comb begin
    ctx_write_valid = access && access_we && is_ctx && ctx_field != FIELD_HOLD;
    ctx_write_index = ctx_index;
    ctx_write_field = ctx_field;
    ctx_write_data = access_wdata;
  end

  // Keep the retirement errors until software clears them
  logic [1:0] sticky_clear;

  assign sticky_clear = (access && access_we && is_status) ? access_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_error <= 2'b00;
    end else begin
      sticky_error <= retire_error | (sticky_error & ~sticky_clear);
    end
  end

  // Acknowledge until the request falls
  // The core reset clears only the acknowledge. The front end can see the
  // acknowledge a cfg_clk edge before it sees the reset, and it then takes
  // the read data and error bit, so only the handshake clears them. They
  // load on register outputs alone, because a reset that reaches part of
  // them before the answer edge would leave a mixed word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else if (answer) begin
      cross_ack <= 1'b1;
    end else if (!req_seen) begin
      cross_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      cross_err <= answer_error;
      cross_rdata <= read_data;
    end else if (!req_seen) begin
      cross_err <= 1'b0;
      cross_rdata <= '0;
    end
  end

endmodule
