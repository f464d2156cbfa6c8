// Pipal-TBU shared definitions

package tbu_pkg;

  // Address and ID widths
  localparam int VA_W = 48;
  localparam int PA_W = 40;
  localparam int OFF_W = 12;
  localparam int VPN_W = 36;
  localparam int PPN_W = 28;
  localparam int ID_W = 6;
  localparam int RID_W = 7;
  localparam int CTX_W = 4;
  localparam int NUM_CTX = 16;
  localparam int SID_W = 16;
  localparam int SSID_W = 20;

  // Channels: 0 AR0, 1 AW0, 2 AR1, 3 AW1
  localparam int NUM_CH = 4;
  localparam int CH_W = 2;

  // Cache geometry
  localparam int NUM_BANKS = 4;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int WAYS = 4;
  localparam int TAG_W = 26;

  // Result buffer per channel
  localparam int RB_DEPTH = 8;
  localparam int RB_W = 3;

  // Miss queue resources
  localparam int MISS_IDX_W = 6;
  localparam int PHIT_DEPTH = 16;
  localparam int PHIT_W = 4;
  localparam int CHAINS = 32;
  localparam int CHAIN_W = 5;
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int CHAIN_COUNT_W = 8;

  // Tracker
  localparam int POOL = 128;
  localparam int COUNT_W = 6;

  // Link
  localparam int FLIT_W = 256;
  localparam int MSG_W = 128;
  localparam int TX_CREDITS = 8;
  localparam int RX_QUEUE_FLITS = 4;

  // Link message types, bits [127:124] of a message slot
  localparam logic [3:0] MSG_NONE = 4'd0;
  localparam logic [3:0] MSG_TREQ = 4'd1;
  localparam logic [3:0] MSG_SYNC_ACK = 4'd2;
  localparam logic [3:0] MSG_LINK_RESET = 4'd3;
  localparam logic [3:0] MSG_FILL = 4'd4;
  localparam logic [3:0] MSG_INV = 4'd5;
  localparam logic [3:0] MSG_SYNC = 4'd6;
  localparam logic [3:0] MSG_LINK_RESET_ACK = 4'd7;

  // Invalidation scopes
  localparam logic [1:0] SCOPE_ALL = 2'd0;
  localparam logic [1:0] SCOPE_STREAM = 2'd1;
  localparam logic [1:0] SCOPE_PAGE = 2'd2;

  // AXI sideband carried unchanged: len, size, burst, lock, cache, prot, qos
  typedef struct packed {
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
  } sideband_t;

  // Translation of one page
  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic perm_read;
    logic perm_write;
    logic fault;
  } xlat_t;

  // Channel head towards the banks
  typedef struct packed {
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    logic [RB_W-1:0] slot;
  } lookup_t;

  // Bank result towards a channel, at stage 5
  typedef struct packed {
    logic [RB_W-1:0] slot;
    logic hit;
    xlat_t xlat;
    logic epoch;
  } result_t;

  // Static part of a result-buffer slot, written at admission
  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    logic [OFF_W-1:0] offset;
    sideband_t sideband;
  } admit_t;

  // Request that parks in the miss queue
  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    logic [OFF_W-1:0] offset;
    sideband_t sideband;
    logic epoch;
    logic hit;
    xlat_t xlat;
  } park_t;

  // Request released from a chain
  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [OFF_W-1:0] offset;
    sideband_t sideband;
    logic epoch;
    xlat_t xlat;
  } release_t;

  // Fill written into a bank
  typedef struct packed {
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    xlat_t xlat;
  } bank_fill_t;

  // Translation request towards the SMMU
  typedef struct packed {
    logic [MISS_IDX_W-1:0] index;
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
  } miss_req_t;

  // Fill from the SMMU
  typedef struct packed {
    logic [MISS_IDX_W-1:0] index;
    xlat_t xlat;
  } fill_t;

  // Invalidation scope as applied to banks and the miss queue
  typedef struct packed {
    logic [NUM_CTX-1:0] ctx_mask;
    logic page_only;
    logic [VPN_W-1:0] vpn;
  } scope_t;

  // Invalidation or sync message from the SMMU
  typedef struct packed {
    logic is_sync;
    logic [1:0] scope;
    logic [SID_W-1:0] sid;
    logic [SSID_W-1:0] ssid;
    logic ssid_valid;
    logic [VPN_W-1:0] vpn;
    logic [7:0] sync_tag;
  } inval_msg_t;

  // Context table entry
  typedef struct packed {
    logic valid;
    logic bypass;
    logic ssid_valid;
    logic [SID_W-1:0] sid;
    logic [SSID_W-1:0] ssid;
  } context_t;

  // Admission class of a context
  typedef struct packed {
    logic lookup;
    logic direct;
    logic pass;
  } ctx_class_t;

endpackage
