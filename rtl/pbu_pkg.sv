// Port-binding unit shared definitions

package pbu_pkg;

  // sizes
  localparam int HOSTS = 4;
  localparam int PORTS = 16;
  localparam int BANKS = 8;
  localparam int BRIDGES = 64;
  localparam int WB_SLOTS = 6;
  localparam int INSERT_SLOTS = 8;
  localparam int COUNT_BITS = 11;
  localparam int ENTRY_INDEX_BITS = 5;

  // request egress kinds
  localparam logic [1:0] REQ_KIND_FORWARD = 2'b00;
  localparam logic [1:0] REQ_KIND_LOCAL = 2'b01;
  localparam logic [1:0] REQ_KIND_DISCARD = 2'b10;

  // completion egress kinds
  localparam logic [1:0] CPL_KIND_FORWARD = 2'b00;
  localparam logic [1:0] CPL_KIND_ABORT = 2'b01;
  localparam logic [1:0] CPL_KIND_MSI = 2'b10;
  localparam logic [1:0] CPL_KIND_DISCARD = 2'b11;

  // completion status codes
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // tracker entry kinds
  localparam logic [2:0] ENTRY_KIND_MRD = 3'd0;
  localparam logic [2:0] ENTRY_KIND_CFGRD = 3'd1;
  localparam logic [2:0] ENTRY_KIND_CFGWR = 3'd2;

  // command result codes
  localparam logic [2:0] RESULT_ACCEPTED = 3'd0;
  localparam logic [2:0] RESULT_BUSY = 3'd1;
  localparam logic [2:0] RESULT_NO_ENTRY = 3'd2;
  localparam logic [2:0] RESULT_BRIDGE_IN_USE = 3'd3;
  localparam logic [2:0] RESULT_WRONG_STATE = 3'd4;
  localparam logic [2:0] RESULT_BAD_OP = 3'd5;

  // command operations
  localparam logic [1:0] OP_BIND = 2'd0;
  localparam logic [1:0] OP_UNBIND = 2'd1;
  localparam logic [1:0] OP_END_WAIT = 2'd2;

  // route entry
  typedef struct packed {
    logic valid;
    logic [1:0] host;
    logic [3:0] port;
    logic mse;
    logic [7:0] secondary;
    logic [7:0] subordinate;
    logic [11:0] mem_base;
    logic [11:0] mem_limit;
    logic [43:0] pref_base;
    logic [43:0] pref_limit;
  } route_entry_t;

  // tracker entry
  typedef struct packed {
    logic [15:0] requester;
    logic [3:0] port;
    logic [11:0] byte_count;
    logic [6:0] lower_address;
    logic [2:0] attributes;
    logic [2:0] traffic_class;
    logic [2:0] kind;
    logic [15:0] issue_time;
  } tracker_entry_t;

endpackage
