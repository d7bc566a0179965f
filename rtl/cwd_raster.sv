// Rasterizer: four grid slots that walk their grids and the incoming walker.
module cwd_raster (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // GRID OFFER
  input  logic                                        grid_valid,
  input  cwd_pkg::desc_t                              grid_desc,
  output logic                                        grid_take,

  // SOURCES
  output logic [cwd_pkg::NUM_SOURCES-1:0]             src_valid,
  output cwd_pkg::shape_t [cwd_pkg::NUM_SOURCES-1:0]  src_shape,
  output cwd_pkg::block_t [cwd_pkg::NUM_SOURCES-1:0]  src_block,
  output logic [cwd_pkg::NUM_SOURCES-1:0][7:0]        src_grid_id,
  output logic [cwd_pkg::NUM_SOURCES-1:0][31:0]       src_kernel,
  output logic [cwd_pkg::NUM_SOURCES-1:0]             src_remote,
  output logic [cwd_pkg::NUM_SOURCES-1:0]             src_more,
  output logic [cwd_pkg::NUM_SOURCES-1:0]             src_more_after,
  output logic [cwd_pkg::NUM_SOURCES-1:0]             src_load,       // the slot loads a grid now
  output cwd_pkg::shape_t                             src_load_shape,
  input  logic [cwd_pkg::NUM_SOURCES-1:0]             src_take,
  output logic [4:0]                                  in_end_count,

  // SLOT STATUS
  output logic [cwd_pkg::NUM_GRIDS-1:0]               slot_active,
  output logic [cwd_pkg::NUM_GRIDS-1:0][1:0]          slot_class,
  output logic [cwd_pkg::NUM_GRIDS-1:0][4:0]          slot_left,
  output logic [cwd_pkg::NUM_GRIDS-1:0]               slot_stale,
  input  logic [cwd_pkg::NUM_GRIDS-1:0]               slot_hold,

  // FORWARD RANGES
  input  logic                                        fwd_plan_valid,
  input  logic [cwd_pkg::GRID_SLOT_W-1:0]             fwd_plan_slot,
  input  logic [4:0]                                  fwd_plan_count,
  input  logic                                        fwd_plan_offer,
  output logic                                        fwd_valid,
  output cwd_pkg::range_t                             fwd_range,
  output cwd_pkg::desc_t                              fwd_desc,

  // RETURNED RANGES
  input  logic                                        ret_valid,
  input  cwd_pkg::range_t                             ret_range,
  input  cwd_pkg::desc_t                              ret_desc,
  input  logic [1:0]                                  ret_class,
  output logic                                        ret_take,

  // PEER BATCHES
  input  logic                                        in_valid,
  input  cwd_pkg::desc_t                              in_desc,
  input  cwd_pkg::range_t                             in_range,
  output logic                                        in_take,

  // STATUS
  output logic [cwd_pkg::NUM_CLASSES-1:0][cwd_pkg::FIT_W-1:0] pending_charge,
  output logic                                        raster_idle
);

  localparam int GRIDS = cwd_pkg::NUM_GRIDS;

  logic [GRIDS-1:0]                 slot_free;
  logic [GRIDS-1:0]                 slot_load;
  logic [GRIDS-1:0]                 slot_used;
  logic [GRIDS-1:0]                 offer_valid;
  logic [GRIDS-1:0]                 offer_more;
  logic [GRIDS-1:0]                 offer_more_after;
  logic [GRIDS-1:0]                 walk_valid;
  logic [GRIDS-1:0]                 plan_here;
  logic [GRIDS-1:0]                 withdraw_here;
  logic [GRIDS-1:0]                 stale;
  cwd_pkg::block_t [GRIDS-1:0]      offer;
  cwd_pkg::block_t [GRIDS-1:0]      walk;
  logic [GRIDS-1:0][7:0]            grid_id;
  logic [GRIDS-1:0][11:0]           dim_x_m1;
  logic [GRIDS-1:0][11:0]           dim_y_m1;
  logic [GRIDS-1:0][7:0]            dim_z_m1;
  cwd_pkg::shape_t [GRIDS-1:0]      shape;
  logic [GRIDS-1:0][31:0]           kernel;
  logic [GRIDS-1:0][1:0]            size_class;
  logic [GRIDS-1:0][4:0]            slot_fwd_count;
  logic [GRIDS-1:0][4:0]            left;
  logic                             incoming_empty;
  logic                             unused_ret;

  // GRID LOAD
  assign grid_take = grid_valid && slot_free != '0;

  always_comb begin
    slot_load = '0;
    for (int g = GRIDS - 1; g >= 0; g--) begin
      if (slot_free[g]) begin
        slot_load = '0;
        slot_load[g] = grid_valid;
      end
    end
  end

  // GRID SLOTS
  for (genvar g = 0; g < GRIDS; g++) begin : gen_slot
    assign plan_here[g] = fwd_plan_valid && fwd_plan_slot == g && !fwd_plan_offer;
    assign withdraw_here[g] = fwd_plan_valid && fwd_plan_slot == g && fwd_plan_offer;

    cwd_raster_slot u_slot (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (slot_load[g]),
      .load_desc      (grid_desc),
      .free           (slot_free[g]),
      .offer_valid    (offer_valid[g]),
      .offer          (offer[g]),
      .more           (offer_more[g]),
      .more_after     (offer_more_after[g]),
      .take           (src_take[g]),
      .used           (slot_used[g]),
      .grid_id        (grid_id[g]),
      .dim_x_m1       (dim_x_m1[g]),
      .dim_y_m1       (dim_y_m1[g]),
      .dim_z_m1       (dim_z_m1[g]),
      .shape          (shape[g]),
      .kernel         (kernel[g]),
      .size_class     (size_class[g]),
      .hold           (slot_hold[g]),
      .walk_valid     (walk_valid[g]),
      .walk           (walk[g]),
      .left           (left[g]),
      .plan_here      (plan_here[g]),
      .plan_count     (fwd_plan_count),
      .fwd_count      (slot_fwd_count[g]),
      .stale          (stale[g]),
      .withdraw       (withdraw_here[g])
    );

    assign src_valid[g] = offer_valid[g];
    assign src_block[g] = offer[g];
    assign src_shape[g] = shape[g];
    assign src_grid_id[g] = grid_id[g];
    assign src_kernel[g] = kernel[g];
    assign src_remote[g] = 1'b0;
    assign src_more[g] = offer_more[g];
    assign src_more_after[g] = offer_more_after[g];
    assign src_load[g] = slot_load[g];
  end

  // LOOKAHEAD FOR THE TRACKER
  // The tracker copies the offers at the end of each cycle, and a loading slot offers its first block in the next.
  assign src_load[cwd_pkg::INCOMING_SOURCE] = 1'b0;
  assign src_load_shape = {grid_desc.warps_m1, grid_desc.regs, grid_desc.smem};

  // SLOT STATUS
  // Registered, so one cycle behind the walk. A plan sized from it may exceed what is left, and the
  // range is cut to fit when it is emitted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_class <= '0;
      slot_left <= '0;
      slot_stale <= '0;
    end else begin
      for (int g = 0; g < GRIDS; g++) begin
        slot_active[g] <= walk_valid[g];
        slot_stale[g] <= stale[g];
        slot_class[g] <= slot_used[g] ? size_class[g] : 2'd0;
        slot_left[g] <= left[g];
      end
    end
  end

  // FORWARD RANGE
  // A withdrawal plan forwards the offered block of a stale slot alone.
  always_comb begin
    if (fwd_plan_offer) begin
      fwd_valid = fwd_plan_valid && stale[fwd_plan_slot];
      fwd_range = {fwd_plan_slot, offer[fwd_plan_slot], 5'd1};
    end else begin
      fwd_valid = fwd_plan_valid && walk_valid[fwd_plan_slot];
      fwd_range = {fwd_plan_slot, walk[fwd_plan_slot], slot_fwd_count[fwd_plan_slot]};
    end
  end

  always_comb begin
    fwd_desc = '0;
    fwd_desc.grid_id = grid_id[fwd_plan_slot];
    fwd_desc.dim_x_m1 = dim_x_m1[fwd_plan_slot];
    fwd_desc.dim_y_m1 = dim_y_m1[fwd_plan_slot];
    fwd_desc.dim_z_m1 = dim_z_m1[fwd_plan_slot];
    fwd_desc.warps_m1 = shape[fwd_plan_slot].warps_m1;
    fwd_desc.regs = shape[fwd_plan_slot].regs;
    fwd_desc.smem = shape[fwd_plan_slot].smem;
    fwd_desc.kernel = kernel[fwd_plan_slot];
  end

  // INCOMING WALKER
  // A returned range brings its descriptor from the retention table, and its grid slot may hold another grid by now.
  assign unused_ret = ^{ret_desc.queue_id, ret_desc.dim_z_m1, ret_desc.reserved};

  cwd_raster_incoming u_incoming (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_desc        (in_desc),
    .in_range       (in_range),
    .in_take        (in_take),
    .ret_valid      (ret_valid),
    .ret_range      (ret_range),
    .ret_take       (ret_take),
    .ret_grid_id    (ret_desc.grid_id),
    .ret_dim_x_m1   (ret_desc.dim_x_m1),
    .ret_dim_y_m1   (ret_desc.dim_y_m1),
    .ret_shape      ({ret_desc.warps_m1, ret_desc.regs, ret_desc.smem}),
    .ret_kernel     (ret_desc.kernel),
    .ret_class      (ret_class),
    .src_valid      (src_valid[cwd_pkg::INCOMING_SOURCE]),
    .src_shape      (src_shape[cwd_pkg::INCOMING_SOURCE]),
    .src_block      (src_block[cwd_pkg::INCOMING_SOURCE]),
    .src_grid_id    (src_grid_id[cwd_pkg::INCOMING_SOURCE]),
    .src_kernel     (src_kernel[cwd_pkg::INCOMING_SOURCE]),
    .src_remote     (src_remote[cwd_pkg::INCOMING_SOURCE]),
    .src_more       (src_more[cwd_pkg::INCOMING_SOURCE]),
    .src_more_after (src_more_after[cwd_pkg::INCOMING_SOURCE]),
    .src_take       (src_take[cwd_pkg::INCOMING_SOURCE]),
    .src_end_count  (in_end_count),
    .pending_charge (pending_charge),
    .empty          (incoming_empty)
  );

  assign raster_idle = slot_used == '0 && incoming_empty;

endmodule
