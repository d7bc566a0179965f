// Residency tracker: per-core free resources, exact least-loaded launch, launch table and completion retire.
module cwd_tracker
  import cwd_pkg::*;
#(
  parameter int NUM_CORES = 48,
  parameter int STARVE_CYCLES = 64
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // SOURCES
  input  logic [NUM_SOURCES-1:0]              src_valid,
  input  shape_t [NUM_SOURCES-1:0]            src_shape,
  input  block_t [NUM_SOURCES-1:0]            src_block,
  input  logic [NUM_SOURCES-1:0][7:0]         src_grid_id,
  input  logic [NUM_SOURCES-1:0][31:0]        src_kernel,
  input  logic [NUM_SOURCES-1:0]              src_remote,
  input  logic [NUM_SOURCES-1:0]              src_more,       // another block of the same shape if taken now
  input  logic [NUM_SOURCES-1:0]              src_more_after, // a take now leaves a block offered with more behind it
  input  logic [NUM_SOURCES-1:0]              src_load,       // a grid loads now, and its first block is offered next
  input  shape_t                              src_load_shape,
  input  logic [NUM_SOURCES-1:0]              src_hold,       // registered: the offer is being withdrawn
  output logic [NUM_SOURCES-1:0]              src_take,
  input  logic [4:0]                          in_end_count,   // blocks of the peer range that the incoming block ends

  // BALANCER
  output logic [NUM_CLASSES-1:0][FIT_W-1:0]   fit_count,
  output logic [4:0]                          peer_launched,  // blocks of a peer range whose last block left the pins

  // STATUS
  output logic                                tracker_idle,
  output logic [31:0]                         launch_count,
  output logic [15:0]                         cpl_error_count,

  // LAUNCH PINS
  output logic                                launch_valid,
  input  logic                                launch_ready,
  output logic [LAUNCH_W-1:0]                 launch_data,

  // COMPLETION PINS
  input  logic                                cpl0_valid,
  output logic                                cpl0_ready,
  input  logic [TABLE_W-1:0]                  cpl0_slot,
  input  logic                                cpl1_valid,
  output logic                                cpl1_ready,
  input  logic [TABLE_W-1:0]                  cpl1_slot,

  // MEMORY TEST
  input  bist_req_t [3:0]                     bist_req,
  output logic [3:0]                          bist_fail
);

  localparam int SOURCE_W = 3;
  localparam int CANDIDATES = 6;
  localparam int TIMER_W = $clog2(STARVE_CYCLES + 1);

  typedef struct packed {
    logic [6:0] warps;
    logic [8:0] regs;
    logic [7:0] smem;
    logic [7:0] busy;
    logic [3:0] load;
  } counters_t;

  localparam counters_t EMPTY_CORE = '{
    warps: 7'(CORE_WARPS),
    regs:  9'(CORE_REGS),
    smem:  8'(CORE_SMEM),
    busy:  8'h00,
    load:  4'd0
  };

  // HELPERS

  // A block fits when every free count covers it and a slot is free (load below 8).
  function automatic logic fits(logic [6:0] warps, logic [8:0] regs, logic [7:0] smem, logic [3:0] load, shape_t shape);
    return (warps > {1'b0, shape.warps_m1}) && (regs >= shape.regs) && (smem >= shape.smem) && (load < 4'd8);
  endfunction

  function automatic logic [7:0] lowest_free(logic [7:0] busy);
    return ~busy & (busy + 8'd1);
  endfunction

  function automatic logic [2:0] slot_number(logic [7:0] slot_onehot);
    logic [2:0] number;
    number = '0;
    for (int slot = 0; slot < SLOTS_PER_CORE; slot++) begin
      if (slot_onehot[slot]) begin
        number = number | 3'(slot);
      end
    end
    return number;
  endfunction

  // Warps are stored less one in the shape, so adding the inverse takes away warps_m1 + 1.
  function automatic counters_t reserve(counters_t value, shape_t shape, logic [7:0] slot_onehot);
    counters_t result;
    result.warps = value.warps + ~{1'b0, shape.warps_m1};
    result.regs = value.regs - shape.regs;
    result.smem = value.smem - shape.smem;
    result.busy = value.busy | slot_onehot;
    result.load = value.load + 4'd1;
    return result;
  endfunction

  function automatic counters_t give_back(counters_t value, shape_t shape, logic [7:0] slot_onehot);
    counters_t result;
    result.warps = value.warps + {1'b0, shape.warps_m1} + 7'd1;
    result.regs = value.regs + shape.regs;
    result.smem = value.smem + shape.smem;
    result.busy = value.busy & ~slot_onehot;
    result.load = value.load - 4'd1;
    return result;
  endfunction

  // Blocks of each class's largest shape that fit one core. Class c divides by 8, 32 and 16 blocks
  // shifted left by c, so every quotient is a slice.
  function automatic logic [NUM_CLASSES-1:0][3:0] class_fits(logic [6:0] warps, logic [8:0] regs, logic [7:0] smem,
                                                             logic [3:0] load);
    logic [NUM_CLASSES-1:0][3:0] result;
    logic [3:0] free_slots;
    logic [3:0] limit;
    free_slots = 4'd8 - load;
    for (int count_class = 0; count_class < NUM_CLASSES; count_class++) begin
      limit = free_slots;
      if (4'(warps >> (3 + count_class)) < limit) begin
        limit = 4'(warps >> (3 + count_class));
      end
      if (4'(regs >> (5 + count_class)) < limit) begin
        limit = 4'(regs >> (5 + count_class));
      end
      if (4'(smem >> (4 + count_class)) < limit) begin
        limit = 4'(smem >> (4 + count_class));
      end
      result[count_class] = limit;
    end
    return result;
  endfunction

  function automatic logic [NUM_CORES-1:0] core_onehot(logic [CORE_W-1:0] core);
    logic [NUM_CORES-1:0] onehot;
    onehot = '0;
    for (int index = 0; index < NUM_CORES; index++) begin
      onehot[index] = core == CORE_W'(index);
    end
    return onehot;
  endfunction

  // Sources with no ticket in flight come first, then those whose ticket is at the commit, then the rest.
  // Within a tier the rotation starts after the source served last.
  function automatic logic [NUM_SOURCES-1:0] rotate(logic [NUM_SOURCES-1:0] pool, logic [NUM_SOURCES-1:0] in_fit,
                                                    logic [NUM_SOURCES-1:0] in_pick, logic [NUM_SOURCES-1:0] after);
    logic [NUM_SOURCES-1:0] tier;
    logic [NUM_SOURCES-1:0] request;
    logic [NUM_SOURCES-1:0] grant;
    if ((pool & ~in_fit & ~in_pick) != '0) begin
      tier = pool & ~in_fit & ~in_pick;
    end else if ((pool & ~in_fit) != '0) begin
      tier = pool & ~in_fit;
    end else begin
      tier = pool;
    end
    request = ((tier & after) != '0) ? (tier & after) : tier;
    grant = '0;
    for (int source = NUM_SOURCES - 1; source >= 0; source--) begin
      if (request[source]) begin
        grant = '0;
        grant[source] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [SOURCE_W-1:0] source_number(logic [NUM_SOURCES-1:0] onehot);
    logic [SOURCE_W-1:0] number;
    number = '0;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (onehot[source]) begin
        number = number | SOURCE_W'(source);
      end
    end
    return number;
  endfunction

  function automatic logic [CORE_W-1:0] core_number(logic [NUM_CORES-1:0] onehot);
    logic [CORE_W-1:0] number;
    number = '0;
    for (int index = 0; index < NUM_CORES; index++) begin
      if (onehot[index]) begin
        number = number | CORE_W'(index);
      end
    end
    return number;
  endfunction

  // PER-CORE COUNTERS
  counters_t [NUM_CORES-1:0]           core_q;
  logic [NUM_CORES-1:0]                core_res_write;
  logic [NUM_CORES-1:0]                core_cpl_write;
  counters_t                           res_value;
  counters_t                           cpl_value;
  logic [NUM_CORES-1:0][3:0]           core_load;

  // FIT STAGE
  logic [NUM_SOURCES-1:0]              offer_valid_q;  // offers as they stood last cycle
  shape_t [NUM_SOURCES-1:0]            offer_shape_q;
  logic [NUM_SOURCES-1:0]              waiting_q;
  logic [NUM_SOURCES-1:0]              retry_q;
  logic [NUM_SOURCES-1:0][NUM_SOURCES-1:0] older_q;   // [j][k]: j has waited longer than k
  logic [TIMER_W-1:0]                  starve_timer_q;
  logic                                aside_valid_q;
  logic [CORE_W-1:0]                   aside_core_q;
  logic [SOURCE_W-1:0]                 aside_owner_q;
  logic                                aside_fits_q;
  logic                                priority_busy_q;
  logic [NUM_SOURCES-1:0]              rotate_after_q;  // sources after the one served last
  logic [NUM_SOURCES-1:0]              waiting_head;
  logic [NUM_SOURCES-1:0]              aside_owner_onehot;
  logic                                aside_request;
  logic                                owner_request;
  logic [NUM_SOURCES-1:0]              eligible;
  logic [NUM_SOURCES-1:0]              taken_q;         // sources taken last cycle
  logic [NUM_SOURCES-1:0]              more_q;          // src_more as it stood last cycle
  logic [NUM_SOURCES-1:0]              more_after_q;    // src_more_after as it stood last cycle
  logic [NUM_SOURCES-1:0]              more_now;
  logic [NUM_SOURCES-1:0]              closing;
  logic [NUM_SOURCES-1:0]              left_out;
  logic [NUM_SOURCES-1:0]              in_fit_q;        // sources with a ticket in the fit stage
  logic [NUM_SOURCES-1:0]              in_pick_q;       // sources with a ticket in the pick stage
  logic [NUM_SOURCES-1:0]              ended;
  logic [NUM_SOURCES-1:0]              rotate_grant;
  logic                                ticket_valid;
  logic                                ticket_aside;
  logic                                ticket_priority;
  logic [NUM_SOURCES-1:0]              ticket_onehot;
  logic [SOURCE_W-1:0]                 ticket_source;
  shape_t                              ticket_shape;
  logic                                ticket_owns_aside;
  logic [NUM_CORES-1:0]                aside_onehot;
  logic [NUM_CORES-1:0]                fit_mask;

  logic                                fit_valid_q;
  logic                                fit_aside_q;
  logic                                fit_priority_q;
  logic [SOURCE_W-1:0]                 fit_source_q;
  shape_t                              fit_shape_q;
  logic [NUM_CORES-1:0]                fit_mask_q;

  // PICK STAGE
  logic [NUM_CORES-1:0]                written_q;    // cores written last cycle
  logic [NUM_CORES-1:0]                touched;
  logic [NUM_CORES-1:0]                pick_candidate;
  logic                                first_valid;
  logic [NUM_CORES-1:0]                first_onehot;
  logic [3:0]                          first_load;
  logic                                second_valid;
  logic [NUM_CORES-1:0]                second_onehot;
  logic [3:0]                          second_load;

  logic                                pick_valid_q;
  logic                                pick_aside_q;
  logic                                pick_priority_q;
  logic [SOURCE_W-1:0]                 pick_source_q;
  shape_t                              pick_shape_q;
  logic                                first_valid_q;
  logic [NUM_CORES-1:0]                first_onehot_q;
  logic [CORE_W-1:0]                   first_core;
  logic [3:0]                          first_load_q;
  logic                                second_valid_q;
  logic [NUM_CORES-1:0]                second_onehot_q;
  logic [CORE_W-1:0]                   second_core;
  logic [3:0]                          second_load_q;

  // WRITE HISTORY
  // Live means that no newer write has the same core.
  logic                                res1_live_q;
  logic [CORE_W-1:0]                   res1_core_q;
  counters_t                           res1_value_q;
  logic                                cpl1_live_q;
  logic [CORE_W-1:0]                   cpl1_core_q;
  counters_t                           cpl1_value_q;
  logic                                res2_live_q;
  logic [CORE_W-1:0]                   res2_core_q;
  counters_t                           res2_value_q;
  logic                                cpl2_live_q;
  logic [CORE_W-1:0]                   cpl2_core_q;
  counters_t                           cpl2_value_q;

  // COMMIT STAGE
  logic [CANDIDATES-1:0]               cand_valid;
  logic [CANDIDATES-1:0][CORE_W-1:0]   cand_core;
  logic [CANDIDATES-1:0][NUM_CORES-1:0] cand_onehot;
  counters_t [CANDIDATES-1:0]          cand_value;
  logic [CANDIDATES-1:0][3:0]          cand_load;
  logic [CANDIDATES-1:0]               cand_eligible;
  logic [CANDIDATES-1:0]               cand_is_cpl;
  logic [CANDIDATES-1:0][7:0]          cand_slot;
  counters_t [CANDIDATES-1:0]          cand_reserved;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] cand_beats;
  logic [CANDIDATES-1:0]               winner;
  logic                                found;
  logic                                pick_owns_aside;
  logic [NUM_SOURCES-1:0]              offer_live;
  logic                                live_next;
  logic                                live_q;          // the commit's source still offers the ticket's shape
  logic                                take;
  logic                                fail;
  logic                                aside_set;
  logic                                release_aside;
  logic                                aside_withdrawn;
  logic                                aside_changed;
  logic                                out_space;
  counters_t                           winner_value;
  counters_t                           winner_reserved;
  logic [CORE_W-1:0]                   winner_core;
  logic [NUM_CORES-1:0]                winner_onehot;
  logic [7:0]                          winner_slot;
  logic                                winner_is_cpl;
  logic                                winner_room;
  launch_t                             payload;
  logic [4:0]                          payload_end;
  logic [4:0]                          pins_end;
  logic [4:0]                          shown_end_q;

  // COMPLETION PATH
  logic                                cpl0_head_valid;
  logic [TABLE_W-1:0]                  cpl0_head_slot;
  logic                                cpl0_pop;
  logic                                cpl0_empty;
  logic                                cpl1_head_valid;
  logic [TABLE_W-1:0]                  cpl1_head_slot;
  logic                                cpl1_pop;
  logic                                cpl1_empty;
  logic                                cpl_prefer_q;  // channel served first when both wait
  logic                                rd_valid_q;
  logic [TABLE_W-1:0]                  rd_index_q;
  logic                                rd_in_range_q;
  logic                                ap_valid_q;
  logic [TABLE_W-1:0]                  ap_index_q;
  logic                                ap_in_range_q;
  logic [NUM_CORES-1:0]                ap_onehot_q;
  shape_t                              table_shape;
  shape_t                              cpl_shape;
  counters_t                           cpl_current;
  counters_t                           cpl_plain;
  counters_t                           cpl_combined;
  logic [7:0]                          cpl_slot_onehot;
  logic                                cpl_apply;
  logic                                cpl_in_use;
  logic                                cpl_drop;
  logic                                cpl_on_aside;
  logic [NUM_SOURCES-1:0]              cpl_fits_source;

  // LAUNCH TABLE WRITE
  logic                                lt1_valid_q;
  logic [TABLE_W-1:0]                  lt1_index_q;
  shape_t                              lt1_shape_q;
  logic                                lt2_valid_q;
  logic [TABLE_W-1:0]                  lt2_index_q;
  shape_t                              lt2_shape_q;

  // WAITING BLOCKS
  logic [NUM_SOURCES-1:0]              fail_source;
  logic [NUM_SOURCES-1:0]              take_source;
  logic [NUM_SOURCES-1:0]              wake;
  logic [NUM_SOURCES-1:0]              waiting_next;
  logic [NUM_SOURCES-1:0][NUM_SOURCES-1:0] older_next;

  // FIT COUNTS
  logic [NUM_CLASSES-1:0][3:0]         res_fits_before_q;
  logic [NUM_CLASSES-1:0][3:0]         cpl_fits_before_q;

  // STATUS
  logic                                launch_sent;
  logic                                launch_empty;
  logic                                any_load;

  // PER-CORE COUNTERS

  for (genvar core = 0; core < NUM_CORES; core++) begin : gen_core
    cwd_tracker_core #(
      .WIDTH ($bits(counters_t))
    ) u_core (
      .clk       (clk),
      .scan_en   (scan_en),
      .res_write (core_res_write[core]),
      .cpl_write (core_cpl_write[core]),
      .res_value (res_value),
      .cpl_value (cpl_value),
      .value     (core_q[core])
    );
    assign core_load[core] = core_q[core].load;
  end

  // FIT STAGE
  // One source a cycle gets a ticket, and every core is checked against its block. Tickets are chosen
  // from a registered copy of the offers, so that the long wires from the rasterizer end in flops; a
  // ticket made from a stale copy is dropped at the commit stage, which checks the live offer. A grid
  // that loads into a slot enters the copy with its first offer, not a cycle after it.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= '0;
      taken_q <= '0;
      more_q <= '0;
      more_after_q <= '0;
      in_fit_q <= '0;
      in_pick_q <= '0;
    end else begin
      offer_valid_q <= src_valid | src_load;
      taken_q <= take_source;
      more_q <= src_more;
      more_after_q <= src_more_after;
      in_fit_q <= (ticket_valid && !ticket_aside && !aside_changed) ? ticket_onehot : '0;
      in_pick_q <= aside_changed ? '0 : in_fit_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < NUM_SOURCES; source++) begin
      offer_shape_q[source] <= src_load[source] ? src_load_shape : src_shape[source];
    end
  end

  for (genvar source = 0; source < NUM_SOURCES; source++) begin : gen_head
    logic [NUM_SOURCES-1:0] waited_longer;
    for (genvar other = 0; other < NUM_SOURCES; other++) begin : gen_other
      assign waited_longer[other] = waiting_q[other] && older_q[other][source];
    end
    assign waiting_head[source] = waiting_q[source] && !(|waited_longer);
  end

  assign aside_request = (|waiting_q) && !aside_valid_q && !priority_busy_q
                         && (starve_timer_q == TIMER_W'(STARVE_CYCLES));
  assign owner_request = aside_valid_q && aside_fits_q && !priority_busy_q;
  assign eligible = offer_valid_q & (~waiting_q | retry_q);

  // A ticket is sure to find its block only if its source has no other ticket in flight, because the
  // registered offers miss the takes of the next three commits. A source whose last block was taken last
  // cycle, or is being taken by this cycle's commit, gets no ticket, since that ticket would die at its
  // commit. The last block is known from flops: an offer kept from last cycle keeps its src_more, and the
  // block behind a take has the src_more_after of that take. A forward plan in this cycle that ends the
  // walk is not seen.
  assign ended = taken_q & ~more_q;
  assign more_now = (taken_q & more_after_q) | (~taken_q & more_q);
  assign closing = (pick_valid_q && live_q) ? in_pick_q & ~more_now : '0;
  assign left_out = ended | closing;
  assign rotate_grant = rotate(eligible & ~left_out, in_fit_q, in_pick_q, rotate_after_q);

  for (genvar source = 0; source < NUM_SOURCES; source++) begin : gen_owner
    assign aside_owner_onehot[source] = aside_owner_q == SOURCE_W'(source);
  end

  always_comb begin
    ticket_valid = 1'b0;
    ticket_aside = 1'b0;
    ticket_priority = 1'b0;
    ticket_onehot = rotate_grant;
    if (aside_request) begin
      ticket_valid = 1'b1;
      ticket_aside = 1'b1;
      ticket_priority = 1'b1;
      ticket_onehot = waiting_head;
    end else if (owner_request) begin
      ticket_valid = 1'b1;
      ticket_priority = 1'b1;
      ticket_onehot = aside_owner_onehot;
    end else if (rotate_grant != '0) begin
      ticket_valid = 1'b1;
    end
  end

  assign ticket_source = source_number(ticket_onehot);

  always_comb begin
    ticket_shape = '0;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (ticket_onehot[source]) begin
        ticket_shape = ticket_shape | offer_shape_q[source];
      end
    end
  end

  assign ticket_owns_aside = |(ticket_onehot & aside_owner_onehot);
  assign aside_onehot = core_onehot(aside_core_q);

  for (genvar core = 0; core < NUM_CORES; core++) begin : gen_fit
    logic held;
    logic room;
    assign held = aside_valid_q && aside_onehot[core] && !ticket_owns_aside;
    assign room = fits(core_q[core].warps, core_q[core].regs, core_q[core].smem, core_q[core].load, ticket_shape);
    assign fit_mask[core] = !held && (ticket_aside || room);
  end

  // A change of the set-aside core kills the two tickets behind the commit, because their masks were made without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_valid_q <= 1'b0;
    end else begin
      fit_valid_q <= ticket_valid && !aside_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (ticket_valid) begin
      fit_aside_q <= ticket_aside;
      fit_priority_q <= ticket_priority;
      fit_source_q <= ticket_source;
      fit_shape_q <= ticket_shape;
      fit_mask_q <= fit_mask;
    end
  end

  // OFFER CHECK
  // Whether the ticket's source will still offer a block of its shape at the commit is decided here, a
  // cycle early, so that take depends on flops only. An offer that is not taken stays as it is, and a
  // taken one is followed by a block of the same shape when src_more is high. An offer that appears
  // in the commit cycle itself is not seen, and its ticket is dropped. A held offer may be withdrawn
  // from the next cycle on, so it is never live.
  for (genvar source = 0; source < NUM_SOURCES; source++) begin : gen_live
    assign offer_live[source] = fit_source_q == SOURCE_W'(source) && !src_hold[source]
                                && (src_take[source] ? src_more[source]
                                                     : src_valid[source] && (src_shape[source] == fit_shape_q));
  end

  assign live_next = |offer_live;

  always_ff @(posedge clk) begin
    if (fit_valid_q) begin
      live_q <= live_next;
    end
  end

  // PICK STAGE
  // Cores written last cycle or by this cycle's completion come back as history candidates, so they are left out here.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= core_res_write | core_cpl_write;
    end
  end

  assign touched = written_q | (cpl_apply ? ap_onehot_q : '0);
  assign pick_candidate = fit_mask_q & ~touched;

  cwd_tracker_pick #(
    .NUM_CORES (NUM_CORES)
  ) u_pick (
    .candidate     (pick_candidate),
    .load          (core_load),
    .first_valid   (first_valid),
    .first_onehot  (first_onehot),
    .first_load    (first_load),
    .second_valid  (second_valid),
    .second_onehot (second_onehot),
    .second_load   (second_load)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= fit_valid_q && !aside_changed;
      if (fit_valid_q) begin
        first_valid_q <= first_valid;
        second_valid_q <= second_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_valid_q) begin
      pick_aside_q <= fit_aside_q;
      pick_priority_q <= fit_priority_q;
      pick_source_q <= fit_source_q;
      pick_shape_q <= fit_shape_q;
      first_onehot_q <= first_onehot;
      first_load_q <= first_load;
      second_onehot_q <= second_onehot;
      second_load_q <= second_load;
    end
  end

  // COMMIT STAGE
  // Candidates: the two picked cores, read from the counters now, and the live history entries.
  // A picked core was untouched since the fit stage, so it still fits and keeps its load.

  assign first_core = core_number(first_onehot_q);
  assign second_core = core_number(second_onehot_q);

  always_comb begin
    cand_valid[0] = first_valid_q && !(res1_live_q && (res1_core_q == first_core));
    cand_core[0] = first_core;
    cand_onehot[0] = first_onehot_q;
    cand_load[0] = first_load_q;
    cand_value[0] = '0;
    cand_valid[1] = second_valid_q && !(res1_live_q && (res1_core_q == second_core));
    cand_core[1] = second_core;
    cand_onehot[1] = second_onehot_q;
    cand_load[1] = second_load_q;
    cand_value[1] = '0;
    for (int core = 0; core < NUM_CORES; core++) begin
      if (first_onehot_q[core]) begin
        cand_value[0] = cand_value[0] | core_q[core];
      end
      if (second_onehot_q[core]) begin
        cand_value[1] = cand_value[1] | core_q[core];
      end
    end

    cand_valid[2] = res1_live_q;
    cand_core[2] = res1_core_q;
    cand_value[2] = res1_value_q;
    cand_valid[3] = cpl1_live_q;
    cand_core[3] = cpl1_core_q;
    cand_value[3] = cpl1_value_q;
    cand_valid[4] = res2_live_q;
    cand_core[4] = res2_core_q;
    cand_value[4] = res2_value_q;
    cand_valid[5] = cpl2_live_q;
    cand_core[5] = cpl2_core_q;
    cand_value[5] = cpl2_value_q;
    for (int cand = 2; cand < CANDIDATES; cand++) begin
      cand_onehot[cand] = core_onehot(cand_core[cand]);
      cand_load[cand] = cand_value[cand].load;
    end
  end

  assign pick_owns_aside = aside_owner_q == pick_source_q;

  for (genvar cand = 0; cand < CANDIDATES; cand++) begin : gen_cand
    logic usable;
    if (cand < 2) begin : gen_picked
      assign usable = 1'b1;
    end else begin : gen_history
      logic held;
      logic room;
      assign held = aside_valid_q && (cand_core[cand] == aside_core_q) && !pick_owns_aside;
      assign room = fits(cand_value[cand].warps, cand_value[cand].regs, cand_value[cand].smem, cand_value[cand].load,
                         pick_shape_q);
      assign usable = !held && (pick_aside_q || room);
    end
    assign cand_eligible[cand] = cand_valid[cand] && usable;
    assign cand_is_cpl[cand] = ap_valid_q && ap_in_range_q && (cand_core[cand] == ap_index_q[TABLE_W-1:SLOT_W]);
    assign cand_slot[cand] = lowest_free(cand_value[cand].busy);
    assign cand_reserved[cand] = reserve(cand_value[cand], pick_shape_q, cand_slot[cand]);

    for (genvar other = 0; other < CANDIDATES; other++) begin : gen_beats
      assign cand_beats[cand][other] = (cand_load[cand] < cand_load[other])
                                       || ((cand_load[cand] == cand_load[other])
                                           && (cand_core[cand] < cand_core[other]));
    end

    logic [CANDIDATES-1:0] not_beaten;
    for (genvar other = 0; other < CANDIDATES; other++) begin : gen_rank
      if (other == cand) begin : gen_self
        assign not_beaten[other] = 1'b1;
      end else begin : gen_pair
        assign not_beaten[other] = !cand_eligible[other] || cand_beats[cand][other];
      end
    end
    assign winner[cand] = cand_eligible[cand] && (&not_beaten);
  end

  assign found = |cand_eligible;

  always_comb begin
    winner_value = '0;
    winner_reserved = '0;
    winner_core = '0;
    winner_onehot = '0;
    winner_slot = '0;
    winner_is_cpl = 1'b0;
    for (int cand = 0; cand < CANDIDATES; cand++) begin
      if (winner[cand]) begin
        winner_value = winner_value | cand_value[cand];
        winner_reserved = winner_reserved | cand_reserved[cand];
        winner_core = winner_core | cand_core[cand];
        winner_onehot = winner_onehot | cand_onehot[cand];
        winner_slot = winner_slot | cand_slot[cand];
        winner_is_cpl = winner_is_cpl | cand_is_cpl[cand];
      end
    end
  end

  assign winner_room = fits(winner_value.warps, winner_value.regs, winner_value.smem, winner_value.load, pick_shape_q);

  assign take = pick_valid_q && !pick_aside_q && live_q && found && out_space;
  assign fail = pick_valid_q && !pick_aside_q && live_q && !found;
  assign aside_set = pick_valid_q && pick_aside_q && waiting_q[pick_source_q] && !aside_valid_q && found;
  // A withdrawn block leaves for the peer, so its set-aside core is released as at its launch.
  assign aside_withdrawn = aside_valid_q && (|(src_hold & aside_owner_onehot));
  assign release_aside = (take && aside_valid_q && pick_owns_aside) || aside_withdrawn;
  assign aside_changed = aside_set || release_aside;

  for (genvar source = 0; source < NUM_SOURCES; source++) begin : gen_take
    assign src_take[source] = take && (pick_source_q == SOURCE_W'(source));
    assign take_source[source] = src_take[source];
    assign fail_source[source] = fail && (pick_source_q == SOURCE_W'(source));
  end

  // LAUNCH PAYLOAD
  always_comb begin
    payload.core = winner_core;
    payload.slot = slot_number(winner_slot);
    payload.remote = src_remote[pick_source_q];
    payload.grid_id = src_grid_id[pick_source_q];
    payload.x = src_block[pick_source_q].x;
    payload.y = src_block[pick_source_q].y;
    payload.z = src_block[pick_source_q].z;
    payload.kernel = src_kernel[pick_source_q];
    payload.warps_m1 = pick_shape_q.warps_m1;
    payload.smem = pick_shape_q.smem;
  end

  // The end of a peer range rides with its last block to the pins, so that the balancer counts the range only
  // once every block of it has been launched.
  assign payload_end = (pick_source_q == SOURCE_W'(INCOMING_SOURCE)) ? in_end_count : 5'd0;

  cwd_tracker_launch_out #(
    .WIDTH (LAUNCH_W + 5)
  ) u_launch_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (take),
    .push_data    ({payload_end, payload}),
    .space        (out_space),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_data  ({pins_end, launch_data}),
    .sent         (launch_sent),
    .empty        (launch_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_end_q <= '0;
    end else begin
      shown_end_q <= launch_valid ? pins_end : 5'd0;
    end
  end

  assign peer_launched = launch_sent ? shown_end_q : 5'd0;

  // COMPLETION CHANNELS AND ARBITER

  cwd_tracker_cpl_port u_cpl0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .pin_valid  (cpl0_valid),
    .pin_slot   (cpl0_slot),
    .pin_ready  (cpl0_ready),
    .head_valid (cpl0_head_valid),
    .head_slot  (cpl0_head_slot),
    .pop        (cpl0_pop),
    .empty      (cpl0_empty)
  );

  cwd_tracker_cpl_port u_cpl1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .pin_valid  (cpl1_valid),
    .pin_slot   (cpl1_slot),
    .pin_ready  (cpl1_ready),
    .head_valid (cpl1_head_valid),
    .head_slot  (cpl1_head_slot),
    .pop        (cpl1_pop),
    .empty      (cpl1_empty)
  );

  assign cpl0_pop = cpl0_head_valid && (!cpl1_head_valid || !cpl_prefer_q);
  assign cpl1_pop = cpl1_head_valid && !cpl0_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_prefer_q <= 1'b0;
      rd_valid_q <= 1'b0;
      ap_valid_q <= 1'b0;
    end else begin
      if (cpl0_pop || cpl1_pop) begin
        cpl_prefer_q <= cpl0_pop;
      end
      rd_valid_q <= cpl0_pop || cpl1_pop;
      ap_valid_q <= rd_valid_q;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (cpl0_pop || cpl1_pop) begin
      rd_index_q <= cpl0_pop ? cpl0_head_slot : cpl1_head_slot;
      rd_in_range_q <= {1'b0, cpl0_pop ? cpl0_head_slot[TABLE_W-1:SLOT_W] : cpl1_head_slot[TABLE_W-1:SLOT_W]}
                       < (CORE_W+1)'(NUM_CORES);
    end
  end

  cwd_tracker_table u_table (
    .clk         (clk),
    .write       (lt1_valid_q),
    .write_index (lt1_index_q),
    .write_shape (lt1_shape_q),
    .read        (rd_valid_q && rd_in_range_q),
    .read_index  (rd_index_q),
    .read_shape  (table_shape),
    .bist_req    (bist_req),
    .bist_fail   (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (rd_valid_q) begin
      ap_index_q <= rd_index_q;
      ap_in_range_q <= rd_in_range_q;
      ap_onehot_q <= rd_in_range_q ? core_onehot(rd_index_q[TABLE_W-1:SLOT_W]) : '0;
    end
  end

  // APPLY STAGE
  // The table read of the last cycle missed the launches of the last two commits (read-first), so those are forwarded.
  always_comb begin
    if (lt1_valid_q && (lt1_index_q == ap_index_q)) begin
      cpl_shape = lt1_shape_q;
    end else if (lt2_valid_q && (lt2_index_q == ap_index_q)) begin
      cpl_shape = lt2_shape_q;
    end else begin
      cpl_shape = table_shape;
    end
  end

  always_comb begin
    cpl_current = '0;
    for (int core = 0; core < NUM_CORES; core++) begin
      if (ap_onehot_q[core]) begin
        cpl_current = cpl_current | core_q[core];
      end
    end
  end

  // The launch of this cycle is fit-checked before this completion, and its slot comes from the busy bits before it.
  assign cpl_apply = ap_valid_q && ap_in_range_q;
  assign cpl_slot_onehot = 8'b1 << ap_index_q[SLOT_W-1:0];
  assign cpl_in_use = |(cpl_current.busy & cpl_slot_onehot);
  assign cpl_plain = cpl_in_use ? give_back(cpl_current, cpl_shape, cpl_slot_onehot) : cpl_current;
  assign cpl_combined = reserve(cpl_plain, pick_shape_q, lowest_free(cpl_current.busy));
  assign cpl_drop = ap_valid_q && !(ap_in_range_q && cpl_in_use);
  assign cpl_on_aside = ap_index_q[TABLE_W-1:SLOT_W] == aside_core_q;

  // COUNTER WRITES
  // An in-range completion always writes its core, so that the core can be left out of the pick stage.
  // Reset writes the empty core to every core through the reservation bus.
  assign cpl_value = (take && winner_is_cpl) ? cpl_combined : cpl_plain;
  assign res_value = rst_n ? winner_reserved : EMPTY_CORE;
  assign core_res_write = !rst_n ? '1 : (take ? winner_onehot : '0);
  assign core_cpl_write = (rst_n && cpl_apply) ? ap_onehot_q : '0;

  // WRITE HISTORY AND LAUNCH TABLE WRITE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res1_live_q <= 1'b0;
      cpl1_live_q <= 1'b0;
      res2_live_q <= 1'b0;
      cpl2_live_q <= 1'b0;
      lt1_valid_q <= 1'b0;
      lt2_valid_q <= 1'b0;
    end else begin
      res1_live_q <= take && !winner_is_cpl;
      cpl1_live_q <= cpl_apply;
      res2_live_q <= res1_live_q && !(take && winner[2]) && !(cpl_apply && cand_is_cpl[2]);
      cpl2_live_q <= cpl1_live_q && !(take && winner[3]) && !(cpl_apply && cand_is_cpl[3]);
      lt1_valid_q <= take;
      lt2_valid_q <= lt1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      res1_core_q <= winner_core;
      res1_value_q <= winner_reserved;
      lt1_index_q <= {winner_core, slot_number(winner_slot)};
      lt1_shape_q <= pick_shape_q;
    end
    if (cpl_apply) begin
      cpl1_core_q <= ap_index_q[TABLE_W-1:SLOT_W];
      cpl1_value_q <= cpl_value;
    end
    res2_core_q <= res1_core_q;
    res2_value_q <= res1_value_q;
    cpl2_core_q <= cpl1_core_q;
    cpl2_value_q <= cpl1_value_q;
    lt2_index_q <= lt1_index_q;
    lt2_shape_q <= lt1_shape_q;
  end

  // WAITING BLOCKS AND SET-ASIDE CORE
  // A completion wakes every waiting block that fits the core it freed. The value before this cycle's
  // reservation is used, which can only wake too often.

  for (genvar source = 0; source < NUM_SOURCES; source++) begin : gen_wake
    logic usable;
    assign cpl_fits_source[source] = fits(cpl_plain.warps, cpl_plain.regs, cpl_plain.smem, cpl_plain.load,
                                          src_shape[source]);
    assign usable = !aside_valid_q || !cpl_on_aside || (aside_owner_q == SOURCE_W'(source));
    assign wake[source] = (waiting_q[source] || fail_source[source]) && cpl_apply && cpl_in_use
                          && cpl_fits_source[source] && usable;
  end

  always_comb begin
    waiting_next = waiting_q;
    older_next = older_q;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (fail_source[source] && !waiting_q[source]) begin
        waiting_next[source] = 1'b1;
        for (int other = 0; other < NUM_SOURCES; other++) begin
          older_next[other][source] = waiting_q[other];
          older_next[source][other] = 1'b0;
        end
      end
      if (take_source[source] || src_hold[source]) begin
        waiting_next[source] = 1'b0;
        for (int other = 0; other < NUM_SOURCES; other++) begin
          older_next[other][source] = 1'b0;
          older_next[source][other] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      retry_q <= '0;
      older_q <= '0;
      starve_timer_q <= '0;
      aside_valid_q <= 1'b0;
      aside_fits_q <= 1'b0;
      priority_busy_q <= 1'b0;
      rotate_after_q <= '0;
    end else begin
      waiting_q <= waiting_next;
      older_q <= older_next;
      for (int source = 0; source < NUM_SOURCES; source++) begin
        retry_q[source] <= waiting_next[source]
                           && (wake[source] || release_aside || (retry_q[source] && !fail_source[source]));
      end

      if (!(|waiting_q)) begin
        starve_timer_q <= '0;
      end else if (!aside_valid_q && (starve_timer_q != TIMER_W'(STARVE_CYCLES))) begin
        starve_timer_q <= starve_timer_q + 1'b1;
      end

      if (aside_set) begin
        aside_valid_q <= 1'b1;
      end else if (release_aside) begin
        aside_valid_q <= 1'b0;
      end

      if (aside_set) begin
        aside_fits_q <= (cpl_apply && cpl_in_use && winner_is_cpl) ? cpl_fits_source[pick_source_q] : winner_room;
      end else if (release_aside) begin
        aside_fits_q <= 1'b0;
      end else if (aside_valid_q && cpl_apply && cpl_in_use && cpl_on_aside) begin
        aside_fits_q <= cpl_fits_source[aside_owner_q];
      end

      if (aside_changed) begin
        priority_busy_q <= 1'b0;
      end else if (ticket_valid && ticket_priority) begin
        priority_busy_q <= 1'b1;
      end else if (pick_valid_q && pick_priority_q) begin
        priority_busy_q <= 1'b0;
      end

      if (ticket_valid && !ticket_priority) begin
        rotate_after_q <= ~(ticket_onehot | (ticket_onehot - 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aside_set) begin
      aside_core_q <= winner_core;
      aside_owner_q <= pick_source_q;
    end
  end

  // FIT COUNTS

  // The fits before each write are taken in the cycle of the write, and the fits after it from the
  // history registers in the next cycle.
  always_ff @(posedge clk) begin
    if (take) begin
      res_fits_before_q <= class_fits(winner_value.warps, winner_value.regs, winner_value.smem, winner_value.load);
    end
    if (cpl_apply) begin
      cpl_fits_before_q <= class_fits(cpl_current.warps, cpl_current.regs, cpl_current.smem, cpl_current.load);
    end
  end

  cwd_tracker_fit_count #(
    .NUM_CORES (NUM_CORES)
  ) u_fit_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res1_live_q),
    .res_before (res_fits_before_q),
    .res_after  (class_fits(res1_value_q.warps, res1_value_q.regs, res1_value_q.smem, res1_value_q.load)),
    .cpl_valid  (cpl1_live_q),
    .cpl_before (cpl_fits_before_q),
    .cpl_after  (class_fits(cpl1_value_q.warps, cpl1_value_q.regs, cpl1_value_q.smem, cpl1_value_q.load)),
    .fit_count  (fit_count)
  );

  // STATUS

  assign any_load = |core_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_count <= '0;
      cpl_error_count <= '0;
      tracker_idle <= 1'b0;
    end else begin
      if (launch_sent) begin
        launch_count <= launch_count + 1'b1;
      end
      if (cpl_drop && !(&cpl_error_count)) begin
        cpl_error_count <= cpl_error_count + 1'b1;
      end
      tracker_idle <= !any_load && launch_empty && cpl0_empty && cpl1_empty && !rd_valid_q && !ap_valid_q;
    end
  end

  // ASSERTIONS
  // A picked core was untouched since the fit stage, so at the commit it still fits and keeps its load.
  always_ff @(posedge clk) begin
    if (rst_n && pick_valid_q && !pick_aside_q && cand_valid[0]) begin
      picked_still_fits: assert (fits(cand_value[0].warps, cand_value[0].regs, cand_value[0].smem, cand_value[0].load,
                                      pick_shape_q) && (cand_value[0].load == first_load_q));
    end
    if (rst_n) begin
      one_winner: assert ((winner & (winner - 1'b1)) == '0);
    end
    if (rst_n && take) begin
      take_offered: assert (src_valid[pick_source_q] && (src_shape[pick_source_q] == pick_shape_q));
    end
  end

endmodule
