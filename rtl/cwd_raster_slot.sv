// One grid slot: its descriptor, the offered block and the walk position behind it.
module cwd_raster_slot (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // LOAD
  input  logic            load,
  input  cwd_pkg::desc_t  load_desc,
  output logic            free,           // empty, or finished and not held

  // OFFER
  output logic            offer_valid,
  output cwd_pkg::block_t offer,
  output logic            more,           // a take now leaves another block offered
  output logic            more_after,     // a take now leaves a block offered that has more behind it
  input  logic            take,

  // GRID
  output logic            used,
  output logic [7:0]      grid_id,
  output logic [11:0]     dim_x_m1,
  output logic [11:0]     dim_y_m1,
  output logic [7:0]      dim_z_m1,
  output cwd_pkg::shape_t shape,
  output logic [31:0]     kernel,
  output logic [1:0]      size_class,
  input  logic            hold,

  // WALK
  output logic            walk_valid,
  output cwd_pkg::block_t walk,
  output logic [4:0]      left,           // blocks that one range may take, capped at 16

  // FORWARD
  input  logic            plan_here,
  input  logic [4:0]      plan_count,
  output logic [4:0]      fwd_count,

  // WITHDRAWAL
  output logic            stale,          // the walk has ended and the offered block stays untaken
  input  logic            withdraw        // forward the offered block alone
);

  // A block that fits a local core is taken within a turn of the five sources plus the tracker's three stages.
  localparam logic [3:0] STALE_CYCLES = 4'd8;

  logic            desc_clk;
  logic [11:0]     x_room;             // blocks after the walk position in its row
  logic [4:0]      bound;              // blocks that one range may take, 31 for more
  logic            last_row;
  logic            next_last_row;
  cwd_pkg::block_t row_next;
  cwd_pkg::block_t row_after;
  cwd_pkg::block_t fwd_after;
  logic [11:0]     fwd_after_room;
  cwd_pkg::block_t fwd_after_next;
  logic [11:0]     fwd_after_next_room;
  logic            fwd_end;
  logic            fwd_end_next;
  logic [4:0]      room;
  logic [5:0]      bound_wide;
  logic            walk_last;
  logic            serve;
  cwd_pkg::block_t walk_step;
  cwd_pkg::block_t row_end;
  cwd_pkg::block_t row_next_end;
  cwd_pkg::block_t first_step;
  cwd_pkg::shape_t load_shape;
  logic            unused_fields;
  cwd_pkg::block_t offer_taken;
  cwd_pkg::block_t walk_taken;
  cwd_pkg::block_t walk_kept;
  logic [11:0]     room_taken;
  logic [11:0]     room_kept;
  logic [3:0]      untaken_q;
  logic            withdrawn;

  // DESCRIPTOR
  assign unused_fields = ^{load_desc.queue_id, load_desc.reserved};
  assign load_shape = {load_desc.warps_m1, load_desc.regs, load_desc.smem};

  cwd_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    grid_id <= load_desc.grid_id;
    dim_x_m1 <= load_desc.dim_x_m1;
    dim_y_m1 <= load_desc.dim_y_m1;
    dim_z_m1 <= load_desc.dim_z_m1;
    shape.warps_m1 <= load_desc.warps_m1;
    shape.regs <= load_desc.regs;
    shape.smem <= load_desc.smem;
    kernel <= load_desc.kernel;
    size_class <= cwd_pkg::shape_class(load_shape);
  end

  // ROW FIGURES
  assign row_end = {dim_x_m1, walk.y, walk.z};

  cwd_raster_next u_row_next (
    .dim_x_m1 (dim_x_m1),
    .dim_y_m1 (dim_y_m1),
    .block    (row_end),
    .next     (row_next)
  );

  assign row_next_end = {dim_x_m1, row_next.y, row_next.z};

  cwd_raster_next u_row_after (
    .dim_x_m1 (dim_x_m1),
    .dim_y_m1 (dim_y_m1),
    .block    (row_next_end),
    .next     (row_after)
  );

  always_comb begin
    last_row = walk.y == dim_y_m1 && walk.z == dim_z_m1;
    next_last_row = !last_row && row_next.y == dim_y_m1 && row_next.z == dim_z_m1;
    walk_last = last_row && x_room == '0;
    room = (x_room[11:5] != '0) ? 5'd31 : x_room[4:0];

    // A range stops one block short of the end of the next row. The blocks behind it are then at most
    // one and two rows further, so no division is needed.
    if (last_row) begin
      bound_wide = {1'b0, room} + 6'd1;
    end else if (dim_x_m1[11:5] != '0) begin
      bound_wide = 6'd32;
    end else begin
      bound_wide = {1'b0, room} + {1'b0, dim_x_m1[4:0]} + 6'd1;
    end
    bound = bound_wide[5] ? 5'd31 : bound_wide[4:0];

    if (!walk_valid) begin
      left = '0;
    end else if (bound > 5'd16) begin
      left = 5'd16;
    end else begin
      left = bound;
    end

    if (x_room == '0) begin
      walk_step = row_next;
    end else begin
      walk_step = {walk.x + 12'd1, walk.y, walk.z};
    end

    if (load_desc.dim_x_m1 != '0) begin
      first_step = {12'd1, 12'd0, 8'd0};
    end else if (load_desc.dim_y_m1 != '0) begin
      first_step = {12'd0, 12'd1, 8'd0};
    end else begin
      first_step = {12'd0, 12'd0, 8'd1};
    end
  end

  // FORWARD RANGE
  cwd_raster_forward u_forward (
    .plan_count      (plan_count),
    .dim_x_m1        (dim_x_m1),
    .walk            (walk),
    .x_room          (x_room),
    .bound           (bound),
    .last_row        (last_row),
    .next_last_row   (next_last_row),
    .row_next        (row_next),
    .row_after       (row_after),
    .count           (fwd_count),
    .after           (fwd_after),
    .after_room      (fwd_after_room),
    .after_next      (fwd_after_next),
    .after_next_room (fwd_after_next_room),
    .end_after       (fwd_end),
    .end_next        (fwd_end_next)
  );

  // WALK CONTROL
  assign serve = plan_here && walk_valid;
  assign more = serve ? !fwd_end : walk_valid;
  assign more_after = serve ? !fwd_end_next : walk_valid && !walk_last;
  // A slot never holds a walk position without an offered block, so an empty offer means the walk has ended
  assign free = !used || (!offer_valid && !hold);
  assign withdrawn = withdraw && stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 1'b0;
      offer_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else if (load) begin
      used <= 1'b1;
      offer_valid <= 1'b1;
      walk_valid <= load_desc.dim_x_m1 != '0 || load_desc.dim_y_m1 != '0 || load_desc.dim_z_m1 != '0;
    end else begin
      if (free) begin
        used <= 1'b0;
      end
      if (take) begin
        offer_valid <= more;
        walk_valid <= more_after;
      end else if (serve) begin
        walk_valid <= !fwd_end;
      end else if (withdrawn) begin
        offer_valid <= 1'b0;
      end
    end
  end

  // OFFER WITHDRAWAL
  always_ff @(posedge clk) begin
    if (!rst_n || load || take || withdrawn || !offer_valid || walk_valid) begin
      untaken_q <= '0;
    end else if (untaken_q != STALE_CYCLES) begin
      untaken_q <= untaken_q + 4'd1;
    end
  end

  assign stale = untaken_q == STALE_CYCLES;

  // WALK POSITION
  // x_room is kept beside walk.x so that the forward range does not wait for a subtraction.
  // take arrives late, so both outcomes are formed first and take selects between them.
  always_comb begin
    if (serve) begin
      offer_taken = fwd_after;
      walk_taken = fwd_after_next;
      room_taken = fwd_after_next_room;
      walk_kept = fwd_after;
      room_kept = fwd_after_room;
    end else begin
      offer_taken = walk;
      walk_taken = walk_step;
      room_taken = (x_room == '0) ? dim_x_m1 : x_room - 12'd1;
      walk_kept = walk;
      room_kept = x_room;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      offer <= '0;
      walk <= first_step;
      x_room <= (load_desc.dim_x_m1 != '0) ? load_desc.dim_x_m1 - 12'd1 : '0;
    end else if (take) begin
      offer <= offer_taken;
      walk <= walk_taken;
      x_room <= room_taken;
    end else begin
      walk <= walk_kept;
      x_room <= room_kept;
    end
  end

  // ASSERTIONS
  // The balancer holds the tracker off a block from two cycles before its withdrawal.
  always_ff @(posedge clk) begin
    if (rst_n && withdrawn) begin
      withdrawn_untaken: assert (!take && !serve && offer_valid && !walk_valid);
    end
  end

endmodule
