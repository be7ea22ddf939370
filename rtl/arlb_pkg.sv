// Shared sizes, field layouts and types of the path selector.
package arlb_pkg;

  // SIZES
  localparam int PATHS       = 6;
  localparam int GROUPS      = 1024;
  localparam int MESSAGES    = 1024;
  localparam int WINDOW      = 32;
  localparam int SEQ_BANKS   = 8;
  localparam int PEND_SLOTS  = 9;     // link FIFO entries plus the writer's own
  localparam int PAIR_SLOTS  = 16;    // pairs between issue and output
  localparam int COST_MAX    = 4095;
  localparam int INFLIGHT_W  = 24;

  // DESCRIPTOR KINDS
  localparam logic [1:0] KIND_ROUTE    = 2'd0;
  localparam logic [1:0] KIND_CFG_WR   = 2'd1;
  localparam logic [1:0] KIND_CFG_RD   = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // OUTPUT STATUS
  localparam logic [2:0] ST_ROUTED   = 3'd0;
  localparam logic [2:0] ST_NOPATH   = 3'd1;
  localparam logic [2:0] ST_WR_DONE  = 3'd2;
  localparam logic [2:0] ST_RD_DATA  = 3'd3;
  localparam logic [2:0] ST_BAD_KIND = 3'd4;
  localparam logic [2:0] ST_BAD_ADDR = 3'd5;

  // REGISTER ADDRESSES
  localparam logic [19:0] A_CTRL           = 20'h00000;
  localparam logic [19:0] A_SWEEP_INTERVAL = 20'h00001;
  localparam logic [19:0] A_AGING          = 20'h00002;
  localparam logic [19:0] A_INFLIGHT_SHIFT = 20'h00003;
  localparam logic [19:0] A_WEIGHT         = 20'h00004;   // + class
  localparam logic [19:0] A_BIAS           = 20'h00008;   // + class
  localparam logic [19:0] A_INFLIGHT       = 20'h00010;   // + path
  localparam logic [19:0] A_REVISION       = 20'h0000F;
  localparam logic [19:0] A_STAT           = 20'h00020;   // + counter
  localparam int          STAT_COUNT       = 8;
  localparam logic [3:0]  A_ENTRY_SPACE    = 4'h1;        // address[19:16]

  // REVISION
  localparam logic [7:0]  BASE_REVISION    = 8'h14;
  localparam logic [7:0]  METAL_REVISION   = 8'h00;       // wiring of the tie pairs

  // Path entry, 16 bits
  typedef struct packed {
    logic       valid;
    logic       minimal;
    logic [5:0] age;
    logic [7:0] cost;
  } entry_t;

  // Route descriptor view
  typedef struct packed {
    logic [87:0] opaque;
    logic [15:0] length;
    logic [9:0]  message;
    logic [9:0]  group;
    logic [1:0]  class_id;
    logic [1:0]  kind;
  } route_t;

  // Config descriptor view
  typedef struct packed {
    logic [63:0] opaque_high;
    logic [31:0] data;
    logic [7:0]  unused;
    logic [19:0] address;
    logic [1:0]  unused_class;
    logic [1:0]  kind;
  } config_t;

  // Decoration above the 128 descriptor bits
  typedef struct packed {
    logic [7:0]  zero_high;
    logic [15:0] seq;
    logic        zero_path;
    logic [2:0]  path;
    logic        zero_status;
    logic [2:0]  status;
  } decoration_t;

  // Congestion notification
  typedef struct packed {
    logic [42:0] unused;
    logic [7:0]  cost;
    logic [2:0]  path;
    logic [9:0]  group;
  } cong_t;

  // Acknowledgment
  typedef struct packed {
    logic [3:0]  unused;
    logic [23:0] bytes;
    logic [2:0]  path;
    logic        credit_valid;
    logic [4:0]  count_minus_one;
    logic [15:0] first_seq;
    logic [9:0]  message;
    logic        run_valid;
  } ack_t;

  // Pending path-bank write, as the lanes' forwarding sees it
  typedef struct packed {
    logic       valid;
    logic       sets_all;   // config write: every field; notification: cost and age
    logic [9:0] group;
    logic [2:0] path;
    entry_t     entry;
  } pend_t;

  function automatic logic [2:0] seq_bank(input logic [9:0] message);
    return message[2:0] ^ message[5:3];
  endfunction

  function automatic logic [6:0] seq_row(input logic [9:0] message);
    return message[9:3];
  endfunction

  // Entry written by the init sweep
  function automatic entry_t init_entry(input int path);
    entry_t e;
    e.valid   = 1'b1;
    e.minimal = (path < 2);
    e.age     = '0;
    e.cost    = '0;
    return e;
  endfunction

endpackage
