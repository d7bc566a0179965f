package cwd_ref_pkg;

  import cwd_pkg::*;

  // TIMING RULES
  localparam int LAUNCH_LATENCY_MAX = 10;
  localparam int FEEDBACK_PERIOD_SEAM = 32;

  // GRID WALK
  function automatic longint unsigned grid_blocks(desc_t desc);
    longint unsigned size_x;
    longint unsigned size_y;
    longint unsigned size_z;
    size_x = longint'(desc.dim_x_m1) + 1;
    size_y = longint'(desc.dim_y_m1) + 1;
    size_z = longint'(desc.dim_z_m1) + 1;
    return size_x * size_y * size_z;
  endfunction

  function automatic bit block_inside(desc_t desc, block_t block);
    return block.x <= desc.dim_x_m1 && block.y <= desc.dim_y_m1 && block.z <= desc.dim_z_m1;
  endfunction

  // Walk order is x fastest, then y, then z.
  function automatic longint unsigned block_index(desc_t desc, block_t block);
    longint unsigned size_x;
    longint unsigned size_y;
    size_x = longint'(desc.dim_x_m1) + 1;
    size_y = longint'(desc.dim_y_m1) + 1;
    return (longint'(block.z) * size_y + longint'(block.y)) * size_x + longint'(block.x);
  endfunction

  function automatic block_t block_at(desc_t desc, longint unsigned index);
    block_t          block;
    longint unsigned size_x;
    longint unsigned size_y;
    size_x = longint'(desc.dim_x_m1) + 1;
    size_y = longint'(desc.dim_y_m1) + 1;
    block.x = 12'(index % size_x);
    block.y = 12'((index / size_x) % size_y);
    block.z = 8'(index / (size_x * size_y));
    return block;
  endfunction

  // BLOCK SHAPES
  function automatic shape_t desc_shape(desc_t desc);
    shape_t shape;
    shape.warps_m1 = desc.warps_m1;
    shape.regs = desc.regs;
    shape.smem = desc.smem;
    return shape;
  endfunction

  // A shape above one core's registers or shared memory is dropped at intake.
  function automatic bit shape_possible(shape_t shape);
    return int'(shape.regs) <= CORE_REGS && int'(shape.smem) <= CORE_SMEM;
  endfunction

  function automatic int unsigned shape_warps(shape_t shape);
    return int'(shape.warps_m1) + 1;
  endfunction

  function automatic desc_t make_desc(int unsigned queue_id, int unsigned grid_id, int unsigned size_x,
                                      int unsigned size_y, int unsigned size_z, int unsigned warps,
                                      int unsigned regs, int unsigned smem, int unsigned kernel);
    desc_t desc;
    desc = '0;
    desc.queue_id = 3'(queue_id);
    desc.grid_id = 8'(grid_id);
    desc.dim_x_m1 = 12'(size_x - 1);
    desc.dim_y_m1 = 12'(size_y - 1);
    desc.dim_z_m1 = 8'(size_z - 1);
    desc.warps_m1 = 6'(warps - 1);
    desc.regs = 9'(regs);
    desc.smem = 8'(smem);
    desc.kernel = kernel;
    return desc;
  endfunction

  // SIZE CLASSES
  // A block of class g in flight is charged max(1, 2^(g-c)) against class c.
  function automatic int unsigned class_charge(int unsigned block_class, int unsigned count_class);
    if (block_class > count_class) begin
      return 1 << (block_class - count_class);
    end
    return 1;
  endfunction

  function automatic int unsigned class_fit(int unsigned slots, int unsigned warps, int unsigned regs,
                                            int unsigned smem, int unsigned count_class);
    int unsigned fit;
    fit = slots;
    if (warps / (8 << count_class) < fit) begin
      fit = warps / (8 << count_class);
    end
    if (regs / (32 << count_class) < fit) begin
      fit = regs / (32 << count_class);
    end
    if (smem / (16 << count_class) < fit) begin
      fit = smem / (16 << count_class);
    end
    return fit;
  endfunction

  // BALANCER RULES
  function automatic int unsigned peer_capacity(int unsigned feedback, int unsigned inflight_charge);
    if (feedback > inflight_charge) begin
      return feedback - inflight_charge;
    end
    return 0;
  endfunction

  // A range of class g is checked against class g and against every class that still has one of
  // its own blocks in flight. Other classes are left out even when their capacity is used up.
  function automatic bit class_checked(int unsigned range_class, int unsigned count_class, bit count_class_in_flight);
    return count_class == range_class || count_class_in_flight;
  endfunction

  function automatic int unsigned range_fit(int unsigned count, int unsigned range_class,
                                            longint capacity[NUM_CLASSES], bit in_flight[NUM_CLASSES]);
    int unsigned fit;
    fit = count;
    for (int count_class = 0; count_class < NUM_CLASSES; count_class++) begin
      longint room;
      if (!class_checked(range_class, count_class, in_flight[count_class])) begin
        continue;
      end
      room = capacity[count_class] < 0 ? 0 : capacity[count_class];
      if (longint'(fit) * class_charge(range_class, count_class) > room) begin
        fit = int'(room / class_charge(range_class, count_class));
      end
    end
    return fit;
  endfunction

  function automatic int unsigned range_limit(int unsigned capacity, int unsigned local_fit, int unsigned left);
    int unsigned limit;
    if (capacity <= local_fit) begin
      return 0;
    end
    limit = MAX_RANGE;
    if (capacity < limit) begin
      limit = capacity;
    end
    if (left < limit) begin
      limit = left;
    end
    return limit;
  endfunction

  // CORE OCCUPANCY
  class cores_model;
    int unsigned num_cores;
    int unsigned free_warps[MAX_CORES];
    int unsigned free_regs[MAX_CORES];
    int unsigned free_smem[MAX_CORES];
    bit          busy[MAX_CORES][SLOTS_PER_CORE];
    shape_t      held[MAX_CORES][SLOTS_PER_CORE];

    function new(int unsigned cores);
      num_cores = cores;
      clear();
    endfunction

    function void clear();
      for (int core = 0; core < MAX_CORES; core++) begin
        free_warps[core] = CORE_WARPS;
        free_regs[core] = CORE_REGS;
        free_smem[core] = CORE_SMEM;
        for (int slot = 0; slot < SLOTS_PER_CORE; slot++) begin
          busy[core][slot] = 1'b0;
          held[core][slot] = '0;
        end
      end
    endfunction

    function int unsigned load(int unsigned core);
      int unsigned used;
      used = 0;
      for (int slot = 0; slot < SLOTS_PER_CORE; slot++) begin
        used += int'(busy[core][slot]);
      end
      return used;
    endfunction

    function int unsigned free_slots(int unsigned core);
      return SLOTS_PER_CORE - load(core);
    endfunction

    function bit fits(int unsigned core, shape_t shape);
      return core < num_cores && free_slots(core) > 0 && shape_warps(shape) <= free_warps[core]
             && int'(shape.regs) <= free_regs[core] && int'(shape.smem) <= free_smem[core];
    endfunction

    function bit fits_anywhere(shape_t shape);
      for (int core = 0; core < num_cores; core++) begin
        if (fits(core, shape)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Least-loaded core that fits, ties to the lowest core number; -1 when none fits.
    function int pick(shape_t shape);
      int best;
      best = -1;
      for (int core = 0; core < num_cores; core++) begin
        if (fits(core, shape) && (best < 0 || load(core) < load(best))) begin
          best = core;
        end
      end
      return best;
    endfunction

    function int first_free_slot(int unsigned core);
      for (int slot = 0; slot < SLOTS_PER_CORE; slot++) begin
        if (!busy[core][slot]) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // Returns an empty string, or what the reservation would break.
    function string reserve(int unsigned core, int unsigned slot, shape_t shape);
      if (core >= num_cores) begin
        return $sformatf("core %0d is not tracked", core);
      end
      if (busy[core][slot]) begin
        return $sformatf("slot %0d of core %0d is in use", slot, core);
      end
      if (shape_warps(shape) > free_warps[core]) begin
        return $sformatf("core %0d has %0d free warps, block needs %0d", core, free_warps[core], shape_warps(shape));
      end
      if (int'(shape.regs) > free_regs[core]) begin
        return $sformatf("core %0d has %0d free register blocks, block needs %0d", core, free_regs[core], shape.regs);
      end
      if (int'(shape.smem) > free_smem[core]) begin
        return $sformatf("core %0d has %0d free shared-memory blocks, block needs %0d", core, free_smem[core], shape.smem);
      end
      busy[core][slot] = 1'b1;
      held[core][slot] = shape;
      free_warps[core] -= shape_warps(shape);
      free_regs[core] -= shape.regs;
      free_smem[core] -= shape.smem;
      return "";
    endfunction

    function bit free_slot(int unsigned core, int unsigned slot);
      if (core >= num_cores || !busy[core][slot]) begin
        return 1'b0;
      end
      busy[core][slot] = 1'b0;
      free_warps[core] += shape_warps(held[core][slot]);
      free_regs[core] += held[core][slot].regs;
      free_smem[core] += held[core][slot].smem;
      return 1'b1;
    endfunction

    function int unsigned fit_count(int unsigned count_class);
      int unsigned total;
      total = 0;
      for (int core = 0; core < num_cores; core++) begin
        total += class_fit(free_slots(core), free_warps[core], free_regs[core], free_smem[core], count_class);
      end
      return total;
    endfunction

    function int unsigned blocks_running();
      int unsigned total;
      total = 0;
      for (int core = 0; core < num_cores; core++) begin
        total += load(core);
      end
      return total;
    endfunction
  endclass

  // MEMORY TEST
  // March C- on a memory with one cell stuck at a value, with every bit of a word written alike.
  // Returns the first failing address, or -1 when the memory passes.
  function automatic int march_c_minus_first_fail(int unsigned depth, int fault_address, bit stuck_value);
    bit cells[256];
    int element;

    for (int address = 0; address < int'(depth); address++) begin
      cells[address] = (address == fault_address) ? stuck_value : 1'b0;
    end

    for (element = 1; element <= 4; element++) begin
      bit expected;
      expected = (element == 1 || element == 3) ? 1'b0 : 1'b1;
      for (int step = 0; step < int'(depth); step++) begin
        int address;
        address = (element <= 2) ? step : int'(depth) - 1 - step;
        if (cells[address] != expected) begin
          return address;
        end
        cells[address] = (address == fault_address) ? stuck_value : !expected;
      end
    end

    for (int address = 0; address < int'(depth); address++) begin
      if (cells[address] != 1'b0) begin
        return address;
      end
    end
    return -1;
  endfunction

  // ISOLATION HOLD
  // Release 1.1 only. One step per rising clk_core edge, from the pins as sampled at that edge, in
  // functional mode (in test mode the clamps follow the pin).
  localparam int SEAM_RESET_QUALIFY_CYCLES = 30;

  typedef struct packed {
    logic [1:0] seam_reset_sync;    // rst_seam_n asserted, first and second stage
    logic       seam_reset_last;    // rst_seam_n asserted at the previous edge
    logic [1:0] core_reset_sync;    // 2'b11 once the core reset is released
    logic [4:0] seam_reset_cycles;
    logic       seen;               // qualifying seam reset recorded
    logic       iso;                // clamps on, STATUS.ISOLATED
    logic       iso_held;           // STATUS.ISO_HELD
  } isolation_t;

  // None of these flops has a reset, so the state is unknown until the pins define it.
  function automatic isolation_t isolation_power_up();
    isolation_t state;
    state = 'x;
    return state;
  endfunction

  // late: the first stage of the seam reset synchronizer kept its old value at this edge, as a metastable
  // sample can when rst_seam_n changed since the previous edge. It does nothing while rst_seam_n is steady.
  function automatic isolation_t isolation_step(isolation_t state, logic pwr_iso_en, logic rst_seam_n,
                                                logic rst_core_n, bit late);
    isolation_t next;
    logic       seam_asserted;
    logic       seam_in_reset;
    logic       core_in_reset;
    logic       counted_out;
    logic       released;

    seam_asserted = !rst_seam_n;
    seam_in_reset = state.seam_reset_sync[1];
    core_in_reset = !rst_core_n || !state.core_reset_sync[1];
    counted_out = state.seam_reset_cycles == 5'(SEAM_RESET_QUALIFY_CYCLES - 1);

    // Synchronizers
    next.seam_reset_sync[0] = (late && seam_asserted != state.seam_reset_last) ? state.seam_reset_last : seam_asserted;
    next.seam_reset_sync[1] = state.seam_reset_sync[0];
    next.seam_reset_last = seam_asserted;
    next.core_reset_sync = !rst_core_n ? 2'b00 : {state.core_reset_sync[0], 1'b1};

    // Count and record
    next.seam_reset_cycles = (core_in_reset || !seam_in_reset) ? 5'd0
                           : counted_out ? state.seam_reset_cycles : state.seam_reset_cycles + 5'd1;
    next.seen = (seam_in_reset && (counted_out || core_in_reset)) || (state.seen && state.iso);

    // Clamps open only after the recorded seam reset is seen released, or at once in a core reset
    released = state.seen && (!seam_in_reset || core_in_reset);
    next.iso = pwr_iso_en || (state.iso && !released);
    next.iso_held = !pwr_iso_en && state.iso && !released;
    return next;
  endfunction

endpackage
