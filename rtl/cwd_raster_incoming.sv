// Incoming walker: blocks of peer batches and of returned ranges, one a cycle.
module cwd_raster_incoming (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PEER BATCHES
  input  logic                   in_valid,
  input  cwd_pkg::desc_t         in_desc,
  input  cwd_pkg::range_t        in_range,
  output logic                   in_take,

  // RETURNED RANGES
  input  logic                   ret_valid,
  input  cwd_pkg::range_t        ret_range,
  output logic                   ret_take,
  input  logic [7:0]             ret_grid_id,     // descriptor kept with the retained range
  input  logic [11:0]            ret_dim_x_m1,
  input  logic [11:0]            ret_dim_y_m1,
  input  cwd_pkg::shape_t        ret_shape,
  input  logic [31:0]            ret_kernel,
  input  logic [1:0]             ret_class,

  // BLOCK OFFER
  output logic                   src_valid,
  output cwd_pkg::shape_t        src_shape,
  output cwd_pkg::block_t        src_block,
  output logic [7:0]             src_grid_id,
  output logic [31:0]            src_kernel,
  output logic                   src_remote,
  output logic                   src_more,        // a take now leaves a block of the same shape offered
  output logic                   src_more_after,  // a take now leaves a block offered that has more behind it
  input  logic                   src_take,
  output logic [4:0]             src_end_count,   // blocks of the peer range that the offered block ends, or 0

  // STATUS
  output logic [cwd_pkg::NUM_CLASSES-1:0][cwd_pkg::FIT_W-1:0] pending_charge,
  output logic                   empty
);

  typedef struct packed {
    logic            remote;
    logic [1:0]      size_class;
    logic [7:0]      grid_id;
    logic [11:0]     dim_x_m1;
    logic [11:0]     dim_y_m1;
    cwd_pkg::shape_t shape;
    logic [31:0]     kernel;
    cwd_pkg::block_t first;
    logic [4:0]      count;
  } batch_t;

  batch_t [1:0]    entry;
  logic [1:0]      entry_clk;
  logic [1:0]      entry_write;
  logic [1:0]      fill;              // ranges held, the walked one included
  logic            head;
  logic            prefer_ret;
  cwd_pkg::block_t position;
  logic [4:0]      remaining;         // blocks of the walked range not yet taken
  batch_t          arrival;
  batch_t          current;
  batch_t          waiting;
  cwd_pkg::shape_t in_shape;
  cwd_pkg::block_t step;
  logic            room;
  logic            pick_ret;
  logic            push;
  logic            tail;
  logic            last;
  logic [1:0]      fill_taken;
  logic [1:0]      fill_kept;
  cwd_pkg::block_t position_taken;
  cwd_pkg::block_t position_kept;
  logic [4:0]      remaining_taken;
  logic [4:0]      remaining_kept;
  logic            unused_fields;
  logic [cwd_pkg::NUM_CLASSES-1:0][cwd_pkg::FIT_W-1:0] charge_added;
  logic [cwd_pkg::NUM_CLASSES-1:0][cwd_pkg::FIT_W-1:0] charge_kept;
  logic [cwd_pkg::NUM_CLASSES-1:0][cwd_pkg::FIT_W-1:0] charge_taken;

  // Charge of one range to class c: max(1, 2^(g-c)) for each of its blocks
  function automatic logic [cwd_pkg::FIT_W-1:0] range_charge(logic [4:0] blocks, logic [1:0] size_class, int c);
    logic [cwd_pkg::FIT_W-1:0] charge;
    charge = {{(cwd_pkg::FIT_W-5){1'b0}}, blocks};
    if (int'(size_class) > c) begin
      charge = charge << (int'(size_class) - c);
    end
    return charge;
  endfunction

  // ARRIVAL
  assign room = fill != 2'd2;
  assign pick_ret = ret_valid && (prefer_ret || !in_valid);
  assign ret_take = room && pick_ret;
  assign in_take = room && in_valid && !pick_ret;
  assign push = in_take || ret_take;
  assign tail = head ^ (fill == 2'd1);
  assign in_shape = {in_desc.warps_m1, in_desc.regs, in_desc.smem};

  always_comb begin
    if (pick_ret) begin
      arrival.remote = 1'b0;
      arrival.size_class = ret_class;
      arrival.grid_id = ret_grid_id;
      arrival.dim_x_m1 = ret_dim_x_m1;
      arrival.dim_y_m1 = ret_dim_y_m1;
      arrival.shape = ret_shape;
      arrival.kernel = ret_kernel;
      arrival.first = ret_range.first;
      arrival.count = ret_range.count;
    end else begin
      arrival.remote = 1'b1;
      arrival.size_class = cwd_pkg::shape_class(in_shape);
      arrival.grid_id = in_desc.grid_id;
      arrival.dim_x_m1 = in_desc.dim_x_m1;
      arrival.dim_y_m1 = in_desc.dim_y_m1;
      arrival.shape = in_shape;
      arrival.kernel = in_desc.kernel;
      arrival.first = in_range.first;
      arrival.count = in_range.count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_ret <= 1'b0;
    end else if (push) begin
      prefer_ret <= in_take;
    end
  end

  // RANGE STORE
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    batch_t entry_q;

    assign entry_write[i] = push && tail == 1'(i);

    cwd_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= arrival;
    end

    assign entry[i] = entry_q;
  end

  assign current = entry[head];
  assign waiting = entry[!head];

  // WALK
  assign last = remaining == 5'd1;

  cwd_raster_next u_step (
    .dim_x_m1 (current.dim_x_m1),
    .dim_y_m1 (current.dim_y_m1),
    .block    (position),
    .next     (step)
  );

  // src_take comes late in the cycle, so both next states are formed first and src_take selects between them.
  // After the last block of a range the next one starts at once, from the store or straight from the arrival.
  always_comb begin
    if (last) begin
      fill_taken = fill + 2'(push) - 2'd1;
      if (fill == 2'd2) begin
        position_taken = waiting.first;
        remaining_taken = waiting.count;
      end else begin
        position_taken = arrival.first;
        remaining_taken = arrival.count;
      end
    end else begin
      fill_taken = fill + 2'(push);
      position_taken = step;
      remaining_taken = remaining - 5'd1;
    end

    fill_kept = fill + 2'(push);
    if (fill == 2'd0) begin
      position_kept = arrival.first;
      remaining_kept = arrival.count;
    end else begin
      position_kept = position;
      remaining_kept = remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      head <= 1'b0;
    end else if (src_take) begin
      fill <= fill_taken;
      head <= head ^ last;
    end else begin
      fill <= fill_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (src_take) begin
      position <= position_taken;
      remaining <= remaining_taken;
    end else begin
      position <= position_kept;
      remaining <= remaining_kept;
    end
  end

  // OFFER
  assign src_valid = fill != 2'd0;
  assign src_block = position;
  assign src_shape = current.shape;
  assign src_grid_id = current.grid_id;
  assign src_kernel = current.kernel;
  assign src_remote = src_valid && current.remote;
  assign src_end_count = (src_valid && current.remote && last) ? current.count : 5'd0;

  // A range arriving in this cycle is left out, to keep the seam inputs off the path to the tracker
  assign src_more = !last || (fill == 2'd2 && waiting.shape == current.shape);
  assign src_more_after = last ? (fill == 2'd2 && waiting.count != 5'd1)
                                : (remaining != 5'd2 || (fill == 2'd2 && waiting.shape == current.shape));
  assign empty = fill == 2'd0;

  // Fields that the walker takes from elsewhere, or that it never needs
  assign unused_fields = ^{in_desc.queue_id, in_desc.dim_z_m1, in_desc.reserved, in_range.grid_slot, ret_range.grid_slot,
                           current.first, waiting.remote, waiting.grid_id, waiting.dim_x_m1, waiting.dim_y_m1,
                           waiting.kernel, waiting.size_class};

  // PENDING CHARGE
  // Kept as a counter per class, so that the balancer gets a register and sees each batch in the
  // same cycle as its received count.
  always_comb begin
    for (int c = 0; c < cwd_pkg::NUM_CLASSES; c++) begin
      charge_added[c] = '0;
      if (push) begin
        charge_added[c] = range_charge(arrival.count, arrival.size_class, c);
      end
      charge_kept[c] = pending_charge[c] + charge_added[c];
      charge_taken[c] = charge_kept[c] - range_charge(5'd1, current.size_class, c);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_charge <= '0;
    end else if (src_take) begin
      pending_charge <= charge_taken;
    end else begin
      pending_charge <= charge_kept;
    end
  end

endmodule
