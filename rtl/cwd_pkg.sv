// Shared types and sizes of the compute work distributor.
package cwd_pkg;

  // FIXED SIZES
  localparam int MAX_CORES = 64;
  localparam int CORE_W = 6;
  localparam int SLOT_W = 3;
  localparam int SLOTS_PER_CORE = 8;
  localparam int TABLE_W = CORE_W + SLOT_W;
  localparam int NUM_QUEUES = 4 * 2;
  localparam int QUEUE_DEPTH = 128;
  localparam int NUM_GRIDS = 4;
  localparam int GRID_SLOT_W = 2;
  localparam int NUM_SOURCES = NUM_GRIDS + 1;
  localparam int INCOMING_SOURCE = NUM_GRIDS;
  localparam int MAX_RANGE = 16;
  localparam int NUM_CLASSES = 4;
  localparam int FIT_W = 10;
  localparam int COUNT_W = 16;
  localparam int CREDITS = 8;
  localparam int EPOCH_W = 9;                   // link inits counted at the receiver, more than can wait untaken

  // PER-CORE CAPACITY
  localparam int CORE_WARPS = 64;
  localparam int CORE_REGS = 256;
  localparam int CORE_SMEM = 128;

  // PORT WIDTHS
  localparam int DESC_W = 128;
  localparam int LAUNCH_W = 96;
  localparam int FLIT_W = 128;

  // GRID DESCRIPTOR
  typedef struct packed {
    logic [2:0]  queue_id;
    logic [7:0]  grid_id;
    logic [11:0] dim_x_m1;
    logic [11:0] dim_y_m1;
    logic [7:0]  dim_z_m1;
    logic [5:0]  warps_m1;
    logic [8:0]  regs;
    logic [7:0]  smem;
    logic [31:0] kernel;
    logic [29:0] reserved;
  } desc_t;

  // BLOCK RESOURCES
  typedef struct packed {
    logic [5:0] warps_m1;
    logic [8:0] regs;
    logic [7:0] smem;
  } shape_t;

  // BLOCK POSITION
  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [7:0]  z;
  } block_t;

  // LAUNCH PAYLOAD
  typedef struct packed {
    logic [5:0]  core;
    logic [2:0]  slot;
    logic        remote;
    logic [7:0]  grid_id;
    logic [11:0] x;
    logic [11:0] y;
    logic [7:0]  z;
    logic [31:0] kernel;
    logic [5:0]  warps_m1;
    logic [7:0]  smem;
  } launch_t;

  // BLOCK RANGE
  typedef struct packed {
    logic [GRID_SLOT_W-1:0] grid_slot;
    block_t                 first;
    logic [4:0]             count;
  } range_t;

  // MEMORY TEST ACCESS
  // data is both the written value and the expected read value, repeated over the word.
  // check compares the word read by the access of the cycle before.
  typedef struct packed {
    logic       sel;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       check;
  } bist_req_t;

  // SIZE CLASS OF A BLOCK
  // Class c covers blocks of at most 8<<c warps, 32<<c register blocks and 16<<c shared-memory blocks.
  function automatic logic [1:0] shape_class(shape_t shape);
    logic [6:0] warps;
    warps = {1'b0, shape.warps_m1} + 7'd1;
    if (warps <= 7'd8 && shape.regs <= 9'd32 && shape.smem <= 8'd16) begin
      return 2'd0;
    end
    if (warps <= 7'd16 && shape.regs <= 9'd64 && shape.smem <= 8'd32) begin
      return 2'd1;
    end
    if (warps <= 7'd32 && shape.regs <= 9'd128 && shape.smem <= 8'd64) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

endpackage
