module cwd_tb_gpc #(
  parameter int NUM_CORES = 32
) (
  input  logic                clk_core,
  input  logic                launch_valid,
  output logic                launch_ready,
  input  logic [95:0]         launch_data,
  output logic                cpl0_valid,
  input  logic                cpl0_ready,
  output logic [8:0]          cpl0_slot,
  output logic                cpl1_valid,
  input  logic                cpl1_ready,
  output logic [8:0]          cpl1_slot
);

  import cwd_pkg::*;
  import cwd_ref_pkg::*;
  import cwd_tb_pkg::*;

  // KNOBS
  // A completion counts as applied to the fit check between CPL_APPLIED_MIN and CPL_APPLIED_MAX
  // core cycles after its transfer, measured to the launch transfer that it may serve.
  localparam int CPL_APPLIED_MIN = 4;
  localparam int CPL_APPLIED_MAX = 40;
  localparam int STALL_SETTLE = 48;

  int unsigned run_min;                 // core cycles a block runs
  int unsigned run_max;
  int          channel_mode;            // 0 random, 1 core parity, 2 channel 0 only, 3 channel 1 only, 4 in turn
  int unsigned stall_permille;          // chance per cycle that a launch stall episode starts
  int unsigned stall_length;
  int unsigned cpl_gap_permille;        // chance per cycle that a channel holds back
  bit          hold_completions;        // finished blocks wait until this falls
  bit          check_pick;
  bit          check_order;             // local blocks of a grid leave in walk order
  bit          gpc_reset;               // the GPCs are reset with rst_core_n
  bit          trace;
  bit          log_cycles;              // keep one entry per core cycle for a run's own checks

  // STATE
  typedef struct {
    longint unsigned due;
    int unsigned     index;
    bit              bad;
  } job_t;

  typedef struct {
    longint unsigned cycle;
    int unsigned     core;
    shape_t          shape;
  } release_t;

  cores_model      cores;
  job_t            running[$];
  job_t            channel_queue[2][$];
  release_t        recent_releases[$];
  longint unsigned cycle;
  int unsigned     stall_left;
  longint unsigned last_stall_cycle;
  int              aside_core;
  longint unsigned aside_launches;
  longint unsigned picks_checked;
  longint unsigned picks_skipped;
  longint unsigned window_launches;
  bit              window_open;
  longint unsigned window_start;
  longint unsigned window_end;
  int unsigned     seen_on_core[MAX_CORES];
  realtime         last_launch_time;
  longint unsigned jobs_dropped;
  longint unsigned good_completions;
  longint unsigned max_completion_wait;   // core cycles from a block's end to its completion transfer
  int              last_launch_core;
  logic            cpl_valid[2];
  bit              cpl_taken[2];
  logic [8:0]      cpl_slot[2];
  logic            held_launch_valid;
  logic [95:0]     held_launch_data;
  int              channel_turn;
  cycle_entry_t    cycle_log[$];

  initial begin
    cores = new(NUM_CORES);
    run_min = 40;
    run_max = 80;
    channel_mode = 0;
    stall_permille = 0;
    stall_length = 0;
    cpl_gap_permille = 0;
    hold_completions = 1'b0;
    check_pick = 1'b1;
    check_order = 1'b0;
    gpc_reset = 1'b0;
    trace = $test$plusargs("trace");
    log_cycles = 1'b0;
    cycle = 0;
    stall_left = 0;
    last_stall_cycle = 0;
    aside_core = -1;
    aside_launches = 0;
    picks_checked = 0;
    picks_skipped = 0;
    window_launches = 0;
    window_open = 1'b0;
    window_start = 0;
    window_end = 0;
    for (int core = 0; core < MAX_CORES; core++) begin
      seen_on_core[core] = 0;
    end
    last_launch_time = 0;
    jobs_dropped = 0;
    good_completions = 0;
    max_completion_wait = 0;
    last_launch_core = -1;
    cpl_valid[0] = 1'b0;
    cpl_valid[1] = 1'b0;
    cpl_taken[0] = 1'b0;
    cpl_taken[1] = 1'b0;
    cpl_slot[0] = '0;
    cpl_slot[1] = '0;
    held_launch_valid = 1'b0;
    held_launch_data = '0;
    channel_turn = 1;
    launch_ready = 1'b0;
    cpl0_valid = 1'b0;
    cpl0_slot = '0;
    cpl1_valid = 1'b0;
    cpl1_slot = '0;
  end

  function automatic int unsigned floor_sub(int unsigned value, int unsigned amount);
    return (value > amount) ? value - amount : 0;
  endfunction

  // PICK CHECK
  // The tracker picks from its own view, which holds every earlier launch and the completions
  // retired before the commit. Completions inside the allowance may or may not be in it.
  function automatic void check_least_loaded(int unsigned core, shape_t shape);
    int unsigned load_low[MAX_CORES];
    int unsigned load_high[MAX_CORES];
    int unsigned warps_low[MAX_CORES];
    int unsigned regs_low[MAX_CORES];
    int unsigned smem_low[MAX_CORES];
    bit          unsure[MAX_CORES];
    int          better[$];

    for (int index = 0; index < NUM_CORES; index++) begin
      load_low[index] = cores.load(index);
      load_high[index] = load_low[index];
      warps_low[index] = cores.free_warps[index];
      regs_low[index] = cores.free_regs[index];
      smem_low[index] = cores.free_smem[index];
      unsure[index] = 1'b0;
    end

    foreach (recent_releases[entry]) begin
      int unsigned age;
      int unsigned other;
      age = int'(cycle - recent_releases[entry].cycle);
      other = recent_releases[entry].core;
      if (age < CPL_APPLIED_MAX) begin
        load_high[other]++;
        // A release whose room was taken again already is in neither view, so the bounds stop at zero.
        warps_low[other] = floor_sub(warps_low[other], shape_warps(recent_releases[entry].shape));
        regs_low[other] = floor_sub(regs_low[other], recent_releases[entry].shape.regs);
        smem_low[other] = floor_sub(smem_low[other], recent_releases[entry].shape.smem);
        unsure[other] = 1'b1;
      end
      if (age < CPL_APPLIED_MIN) begin
        load_low[other]++;
      end
    end

    // load_low is the chosen core's lowest possible load, load_high any other core's highest.
    for (int other = 0; other < NUM_CORES; other++) begin
      bit surely_fits;
      if (other == int'(core)) begin
        continue;
      end
      surely_fits = load_high[other] < SLOTS_PER_CORE && shape_warps(shape) <= warps_low[other]
                    && int'(shape.regs) <= regs_low[other] && int'(shape.smem) <= smem_low[other];
      if (!surely_fits) begin
        continue;
      end
      if (load_high[other] < load_low[core]) begin
        better.push_back(other);
      end else if (load_high[other] == load_low[core] && other < int'(core) && !unsure[other] && !unsure[core]) begin
        better.push_back(other);
      end
    end

    picks_checked++;
    if (better.size() == 0) begin
      return;
    end

    // One core may be set aside for a waiting block, which keeps every other launch off it.
    if (better.size() == 1 && (aside_core < 0 || aside_core == better[0])) begin
      if (trace && aside_core < 0) begin
        $display("TRACE %0d core %0d taken as set aside", cycle, better[0]);
      end
      aside_core = better[0];
      aside_launches++;
      return;
    end
    fail($sformatf("launch on core %0d (load %0d) but core %0d fits with load %0d, and %0d cores in all are less loaded",
                   core, load_low[core], better[0], load_high[better[0]], better.size()));
  endfunction

  // LAUNCH CHECK
  function automatic void take_launch(launch_t launch);
    grid_record grid;
    int         key;
    shape_t     shape;
    string      problem;
    longint unsigned index;
    block_t     block;

    key = grid_key(launch.remote, launch.grid_id);
    if (trace) begin
      $display("TRACE %0d launch grid %0d remote %0d block (%0d, %0d, %0d) on core %0d slot %0d", cycle, launch.grid_id,
               launch.remote, launch.x, launch.y, launch.z, launch.core, launch.slot);
    end
    if (launch.remote) begin
      grid = peer_grids.exists(key) ? peer_grids[key] : null;
    end else begin
      grid = own_grids.exists(key) ? own_grids[key] : null;
    end
    if (grid == null) begin
      fail($sformatf("launch of unknown grid %0d (remote %0d) on core %0d", launch.grid_id, launch.remote, launch.core));
      return;
    end

    if (launch.kernel != grid.desc.kernel || launch.warps_m1 != grid.desc.warps_m1 || launch.smem != grid.desc.smem) begin
      fail($sformatf("launch of grid %0d carries kernel %h, warps_m1 %0d, smem %0d; the descriptor has %h, %0d, %0d",
                     launch.grid_id, launch.kernel, launch.warps_m1, launch.smem, grid.desc.kernel,
                     grid.desc.warps_m1, grid.desc.smem));
    end

    block.x = launch.x;
    block.y = launch.y;
    block.z = launch.z;
    if (!block_inside(grid.desc, block)) begin
      fail($sformatf("grid %0d block (%0d, %0d, %0d) lies outside the grid", launch.grid_id, block.x, block.y, block.z));
      return;
    end
    index = block_index(grid.desc, block);

    if (launch.remote) begin
      if (grid.state[index] != BLOCK_SENT) begin
        fail($sformatf("peer grid %0d block %0d launched here in state %0d", launch.grid_id, index, grid.state[index]));
      end
      remote_launches++;
    end else if (grid.state[index] != BLOCK_WAITING) begin
      fail($sformatf("grid %0d block (%0d, %0d, %0d) launched twice (state %0d)", launch.grid_id, block.x, block.y,
                     block.z, grid.state[index]));
    end
    if (!launch.remote && check_order && longint'(index) < grid.last_local_index) begin
      fail($sformatf("grid %0d block %0d launched after block %0d", launch.grid_id, index, grid.last_local_index));
    end
    if (!launch.remote && longint'(index) > grid.last_local_index) begin
      grid.last_local_index = index;
    end
    if (grid.first_launch_time == 0) begin
      grid.first_launch_time = $realtime;
    end
    grid.last_launch_time = $realtime;
    grid.state[index] = BLOCK_LOCAL;
    grid.cores.push_back(launch.core);
    grid.local_count++;
    local_launches++;

    if (launch.core >= NUM_CORES) begin
      fail($sformatf("launch on core %0d, above the %0d cores tracked", launch.core, NUM_CORES));
      return;
    end

    shape = desc_shape(grid.desc);
    if (check_pick && cycle - last_stall_cycle > STALL_SETTLE) begin
      check_least_loaded(launch.core, shape);
    end else begin
      picks_skipped++;
    end
    if (aside_core == int'(launch.core)) begin
      aside_core = -1;
    end

    problem = cores.reserve(launch.core, launch.slot, shape);
    if (problem != "") begin
      fail($sformatf("grid %0d launch oversubscribes: %s", launch.grid_id, problem));
      return;
    end
    seen_on_core[launch.core]++;
    last_launch_time = $realtime;
    last_launch_core = launch.core;

    running.push_back('{due: cycle + run_min + (run_max > run_min ? $urandom_range(run_max - run_min) : 0),
                        index: {launch.core, launch.slot}, bad: 1'b0});
  endfunction

  function automatic int pick_channel(int unsigned index);
    case (channel_mode)
      1: return index[SLOT_W];
      2: return 0;
      3: return 1;
      4: begin
        channel_turn = 1 - channel_turn;
        return channel_turn;
      end
      default: return $urandom_range(1);
    endcase
  endfunction

  // TEST HOOKS
  function automatic void inject_completion(int unsigned index, int channel);
    channel_queue[channel].push_back('{due: cycle, index: index, bad: 1'b1});
  endfunction

  // The oldest running block ends now, whatever its run length, and its completion is offered.
  function automatic void finish_oldest();
    job_t job;
    if (running.size() == 0) begin
      return;
    end
    job = running.pop_front();
    job.due = cycle;
    channel_queue[pick_channel(job.index)].push_back(job);
  endfunction

  function automatic void open_window();
    window_open = 1'b1;
    window_start = cycle;
    window_launches = 0;
  endfunction

  function automatic void close_window();
    window_open = 1'b0;
    window_end = cycle;
  endfunction

  // Blocks on the cores vanish with a GPC reset, and so do completions not yet sent.
  function automatic void reset_cores();
    jobs_dropped += running.size();
    for (int channel = 0; channel < 2; channel++) begin
      foreach (channel_queue[channel][entry]) begin
        if (!channel_queue[channel][entry].bad && !(entry == 0 && cpl_taken[channel])) begin
          jobs_dropped++;
        end
      end
    end
    cores.clear();
    running.delete();
    channel_queue[0].delete();
    channel_queue[1].delete();
    cpl_taken[0] = 1'b0;
    cpl_taken[1] = 1'b0;
    cpl_valid[0] = 1'b0;
    cpl_valid[1] = 1'b0;
    recent_releases.delete();
    aside_core = -1;
  endfunction

  function automatic bit drained();
    return running.size() == 0 && channel_queue[0].size() == 0 && channel_queue[1].size() == 0;
  endfunction

  // CORE CYCLE
  // Inputs change at the falling edge, and the transfers of the next rising edge are judged here.
  always @(negedge clk_core) begin
    cycle++;

    // port rules on the launch held from the last edge
    if (checking && !in_core_reset && held_launch_valid) begin
      if (!launch_valid) begin
        fail("launch_valid fell before its transfer");
      end else if (launch_data != held_launch_data) begin
        fail("launch_data changed before its transfer");
      end
    end

    // launch stalls
    if (stall_left > 0) begin
      stall_left--;
    end else if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
      stall_left = stall_length;
    end
    launch_ready = !gpc_reset && stall_left == 0;
    if (!launch_ready) begin
      last_stall_cycle = cycle;
    end

    // finished blocks
    if (!hold_completions && !gpc_reset) begin
      for (int entry = running.size() - 1; entry >= 0; entry--) begin
        if (running[entry].due <= cycle) begin
          channel_queue[pick_channel(running[entry].index)].push_back(running[entry]);
          running.delete(entry);
        end
      end
    end

    // completion channels, each held until its transfer
    for (int channel = 0; channel < 2; channel++) begin
      if (cpl_taken[channel]) begin
        void'(channel_queue[channel].pop_front());
        cpl_valid[channel] = 1'b0;
        cpl_taken[channel] = 1'b0;
      end
      if (gpc_reset || channel_queue[channel].size() == 0) begin
        cpl_valid[channel] = 1'b0;
      end else if (!cpl_valid[channel]) begin
        cpl_valid[channel] = cpl_gap_permille == 0 || $urandom_range(999) >= cpl_gap_permille;
      end
      cpl_slot[channel] = channel_queue[channel].size() > 0 ? 9'(channel_queue[channel][0].index) : '0;
    end
    cpl0_valid = cpl_valid[0];
    cpl0_slot = cpl_slot[0];
    cpl1_valid = cpl_valid[1];
    cpl1_slot = cpl_slot[1];

    while (recent_releases.size() > 0 && cycle - recent_releases[0].cycle >= CPL_APPLIED_MAX) begin
      void'(recent_releases.pop_front());
    end

    // judged transfers, which take place at the next rising edge
    if (cpl_valid[0] && cpl0_ready) begin
      cpl_taken[0] = 1'b1;
      retire(channel_queue[0][0]);
    end
    if (cpl_valid[1] && cpl1_ready) begin
      cpl_taken[1] = 1'b1;
      retire(channel_queue[1][0]);
    end
    if (checking && launch_valid && launch_ready) begin
      take_launch(launch_t'(launch_data));
      if (window_open) begin
        window_launches++;
      end
    end

    if (log_cycles) begin
      cycle_log.push_back('{cycle: cycle, ready: launch_ready, transfer: checking && launch_valid && launch_ready,
                            launch: launch_t'(launch_data)});
    end

    held_launch_valid = checking && launch_valid && !launch_ready;
    held_launch_data = launch_data;
  end

  function automatic void retire(job_t job);
    int unsigned core;
    int unsigned slot;
    shape_t      shape;
    core = job.index >> SLOT_W;
    slot = job.index % SLOTS_PER_CORE;
    if (trace) begin
      $display("TRACE %0d completion core %0d slot %0d%s", cycle, core, slot, job.bad ? " (stale)" : "");
    end
    if (job.bad) begin
      return;
    end
    good_completions++;
    if (cycle - job.due > max_completion_wait) begin
      max_completion_wait = cycle - job.due;
    end
    shape = cores.held[core][slot];
    if (!cores.free_slot(core, slot)) begin
      fail($sformatf("completion of core %0d slot %0d has no launch behind it", core, slot));
      return;
    end
    recent_releases.push_back('{cycle: cycle, core: core, shape: shape});
  endfunction

endmodule
