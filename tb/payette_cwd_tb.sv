module payette_cwd_tb #(
  parameter int NUM_CORES = 32
);

  import cwd_pkg::*;
  import cwd_ref_pkg::*;
  import cwd_tb_pkg::*;

  // CLOCKS
  // The seam and register clocks start off the core clock's edges, as asynchronous clocks would.
  real  core_period;
  logic clk_core;
  logic clk_link;
  logic clk_seam;
  logic clk_cfg;
  bit   seam_clock_on;

  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #(0.17);
    forever #(0.5) clk_link = !clk_link;
  end

  initial begin
    clk_cfg = 1'b0;
    #(0.41);
    forever #(2.5) clk_cfg = !clk_cfg;
  end

  // The seam clock stops only while it is low, so the gate never clips a pulse.
  logic seam_clock_gate;

  always @(negedge clk_link) begin
    seam_clock_gate <= seam_clock_on;
  end

  assign clk_seam = clk_link && seam_clock_gate;

  // DESIGN UNDER TEST
  logic         rst_core_n;
  logic         rst_seam_n;
  logic         rst_cfg_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         launch_valid;
  logic         launch_ready;
  logic [95:0]  launch_data;
  logic         cpl0_valid;
  logic         cpl0_ready;
  logic [8:0]   cpl0_slot;
  logic         cpl1_valid;
  logic         cpl1_ready;
  logic [8:0]   cpl1_slot;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         pwr_seam_park;
  logic         pwr_seam_idle;
  logic         pwr_iso_en;
  logic         d2d_tx_valid;
  logic [127:0] d2d_tx_flit;
  logic         d2d_tx_credit;
  logic         d2d_rx_valid;
  logic [127:0] d2d_rx_flit;
  logic         d2d_rx_credit;
  logic         d2d_link_up;
  logic         d2d_link_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  payette_cwd dut (
    .clk_core       (clk_core),
    .clk_seam       (clk_seam),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_seam_n     (rst_seam_n),
    .rst_cfg_n      (rst_cfg_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_data    (launch_data),
    .cpl0_valid     (cpl0_valid),
    .cpl0_ready     (cpl0_ready),
    .cpl0_slot      (cpl0_slot),
    .cpl1_valid     (cpl1_valid),
    .cpl1_ready     (cpl1_ready),
    .cpl1_slot      (cpl1_slot),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .pwr_seam_park  (pwr_seam_park),
    .pwr_seam_idle  (pwr_seam_idle),
    .pwr_iso_en     (pwr_iso_en),
    .d2d_tx_valid   (d2d_tx_valid),
    .d2d_tx_flit    (d2d_tx_flit),
    .d2d_tx_credit  (d2d_tx_credit),
    .d2d_rx_valid   (d2d_rx_valid),
    .d2d_rx_flit    (d2d_rx_flit),
    .d2d_rx_credit  (d2d_rx_credit),
    .d2d_link_up    (d2d_link_up),
    .d2d_link_ready (d2d_link_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // GPC AND PEER MODELS
  cwd_tb_gpc #(
    .NUM_CORES (NUM_CORES)
  ) u_gpc (
    .clk_core     (clk_core),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_data  (launch_data),
    .cpl0_valid   (cpl0_valid),
    .cpl0_ready   (cpl0_ready),
    .cpl0_slot    (cpl0_slot),
    .cpl1_valid   (cpl1_valid),
    .cpl1_ready   (cpl1_ready),
    .cpl1_slot    (cpl1_slot)
  );

  cwd_tb_peer #(
    .NUM_CORES (NUM_CORES)
  ) u_peer (
    .clk_link       (clk_link),
    .clk_core       (clk_core),
    .dut_tx_valid   (d2d_tx_valid),
    .dut_tx_flit    (d2d_tx_flit),
    .dut_tx_credit  (d2d_tx_credit),
    .dut_rx_valid   (d2d_rx_valid),
    .dut_rx_flit    (d2d_rx_flit),
    .dut_rx_credit  (d2d_rx_credit),
    .dut_link_up    (d2d_link_up),
    .dut_link_ready (d2d_link_ready)
  );

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DESC_ERRORS = 8'h04;
  localparam logic [7:0] REG_CPL_ERRORS = 8'h05;
  localparam logic [7:0] REG_LAUNCH_COUNT = 8'h06;
  localparam logic [7:0] REG_FWD_COUNT = 8'h07;
  localparam logic [7:0] REG_RECV_COUNT = 8'h08;
  localparam logic [7:0] REG_BIST_CTRL = 8'h10;
  localparam logic [7:0] REG_BIST_STATUS = 8'h11;
  localparam logic [7:0] REG_BIST_FAIL0 = 8'h20;

  // STATUS BITS
  localparam int STATUS_CORE_IDLE = 0;
  localparam int STATUS_INTAKE_EMPTY = 1;
  localparam int STATUS_RASTER_IDLE = 2;
  localparam int STATUS_TRACKER_IDLE = 3;
  localparam int STATUS_LINK_UP = 8;
  localparam int STATUS_SEAM_IDLE = 9;
  localparam int STATUS_SEAM_EMPTY = 10;
  localparam int STATUS_PARK_REQ = 11;
  localparam int STATUS_ISOLATED = 12;
  localparam int STATUS_SEAM_RESET = 13;
  localparam int STATUS_RETAIN_EMPTY = 14;
  localparam int STATUS_PEER_PARKED = 15;
  localparam int STATUS_CORE_RESET = 16;
  localparam int STATUS_LINK_ERROR = 17;
  localparam int STATUS_ISO_HELD = 18;

  // IDENTITY
  localparam logic [15:0] ID_CODE = 16'h4357;
  localparam logic [7:0]  ID_REVISION = 8'h03;

  // The specification's minimum length of every reset.
  localparam real RESET_MIN_NS = 40.0;

  // A block that fits the core freed by a completion reaches the pins once the completion is in
  // view (40 cycles, assumed), the commit (3 cycles) and the pin stages (4 cycles) have passed.
  localparam int WAKE_LIMIT = 47;

  // RUN SETTINGS
  string           test_name;
  int unsigned     seed;
  real             watchdog_ns;
  int unsigned     next_grid_id;
  longint unsigned desc_errors_expected;
  longint unsigned cpl_errors_expected;
  longint unsigned launches_at_core_reset;
  longint unsigned figure_permille;

  // FRONT END
  desc_t front_queue[$];
  bit    front_pause;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    front_pause = 1'b0;
  end

  // A transfer judged at one falling edge takes place at the next rising edge, so the
  // descriptor is dropped or replaced only at the falling edge after that.
  bit desc_taken;

  initial begin
    desc_taken = 1'b0;
  end

  always @(negedge clk_core) begin
    if (desc_taken) begin
      void'(front_queue.pop_front());
      desc_valid = 1'b0;
      desc_taken = 1'b0;
    end
    if (!desc_valid && front_queue.size() > 0 && !front_pause) begin
      desc_valid = 1'b1;
      desc_data = front_queue[0];
    end
    if (desc_valid && desc_ready && checking) begin
      desc_t taken;
      taken = desc_t'(desc_data);
      desc_taken = 1'b1;
      if (own_grids.exists(grid_key(1'b0, taken.grid_id))) begin
        own_grids[grid_key(1'b0, taken.grid_id)].taken_time = $realtime + core_period / 2.0;
      end
    end
  end

  function automatic int send_grid(int unsigned queue_id, int unsigned size_x, int unsigned size_y,
                                   int unsigned size_z, int unsigned warps, int unsigned regs, int unsigned smem);
    desc_t      desc;
    grid_record grid;
    int unsigned grid_id;
    grid_id = next_grid_id;
    next_grid_id++;
    if (next_grid_id > 255) begin
      fail("test ran out of grid tags");
    end
    desc = make_desc(queue_id, grid_id, size_x, size_y, size_z, warps, regs, smem, kernel_of(1'b0, grid_id));
    desc.reserved = 30'($urandom);
    grid = new(desc, 1'b0);
    own_grids[grid_key(1'b0, grid_id)] = grid;
    front_queue.push_back(desc);
    if (!shape_possible(desc_shape(desc))) begin
      desc_errors_expected++;
    end
    return grid_id;
  endfunction

  // REGISTER PORT
  bit   cfg_latency_strict;
  logic cfg_req_at_edge;
  logic cfg_write_at_edge;
  logic cfg_ack_before;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_latency_strict = 1'b1;
    cfg_req_at_edge = 1'b0;
    cfg_write_at_edge = 1'b0;
    cfg_ack_before = 1'b0;
  end

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'h0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < 200);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for address %h", address));
    end else if (waited != 1 && cfg_latency_strict) begin
      fail($sformatf("cfg_ack came %0d cycles after the request to %h", waited, address));
    end
    result = cfg_rdata;
    if (cfg_ack && !write && address == REG_STATUS) begin
      check_isolation_bits(result);
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] result);
    cfg_access(1'b0, address, 32'h0, result);
  endtask

  task automatic cfg_write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] result;
    cfg_read(address, result);
    if ((result & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, result, value, mask));
    end
  endtask

  // The acknowledge follows one sampled request, lasts one cycle, and read data is 0 without it.
  always @(posedge clk_cfg) begin
    cfg_req_at_edge <= cfg_req && !cfg_ack;
    cfg_write_at_edge <= cfg_write;
  end

  always @(negedge clk_cfg) begin
    if (checking && cfg_domain_live) begin
      if (cfg_ack && cfg_ack_before) begin
        fail("cfg_ack high for two cycles");
      end
      if (cfg_ack && !cfg_req_at_edge) begin
        fail("cfg_ack without a sampled request");
      end
      if (!cfg_ack && cfg_rdata != 0) begin
        fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      end
      if (cfg_ack && cfg_write_at_edge && cfg_rdata != 0) begin
        fail($sformatf("cfg_rdata %h with the acknowledge of a write", cfg_rdata));
      end
    end
    cfg_ack_before = cfg_ack;
  end

  // RESETS
  // A port behind a reset must be idle from the first edge of its clock after assertion.
  logic cfg_domain_live;

  initial begin
    rst_core_n = 1'b0;
    rst_seam_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_reset_age = 2'b11;
    seam_reset_age = 2'b11;
    cfg_release_age = 3'b000;
  end

  logic [1:0] core_reset_age;
  logic [1:0] seam_reset_age;
  logic [2:0] cfg_release_age;

  always @(negedge rst_core_n) begin
    in_core_reset = 1'b1;
  end

  always @(posedge clk_core) begin
    core_reset_age <= {core_reset_age[0], !rst_core_n};
  end

  always @(posedge clk_link) begin
    seam_reset_age <= {seam_reset_age[0], !rst_seam_n};
  end

  always @(posedge clk_cfg) begin
    cfg_release_age <= {cfg_release_age[1:0], rst_cfg_n};
  end

  assign cfg_domain_live = rst_cfg_n && (&cfg_release_age);

  always @(negedge clk_core) begin
    if (checking && !rst_core_n && (&core_reset_age)) begin
      if (desc_ready || cpl0_ready || cpl1_ready || launch_valid) begin
        fail($sformatf("core ports active in core reset: desc_ready %b cpl0_ready %b cpl1_ready %b launch_valid %b",
                       desc_ready, cpl0_ready, cpl1_ready, launch_valid));
      end
    end
  end

  always @(negedge clk_link) begin
    if (checking && ((!rst_seam_n && (&seam_reset_age)) || hold_clamped) && (d2d_tx_valid || d2d_rx_credit || d2d_link_ready)) begin
      fail($sformatf("seam outputs active in seam reset or isolation: tx_valid %b rx_credit %b link_ready %b%s",
                     d2d_tx_valid, d2d_rx_credit, d2d_link_ready, hold_held ? " (isolation hold)" : ""));
    end
    if (checking && hold_clamped && (d2d_tx_flit != 0 || scan_out[7])) begin
      fail($sformatf("seam data outputs not clamped under isolation%s", hold_held ? " (isolation hold)" : ""));
    end
  end

  // desc_ready is first high after the fourth rising clk_core edge that follows the release of
  // rst_core_n, whatever the core domain was doing when the reset came.
  int unsigned core_release_edges;

  initial begin
    core_release_edges = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 15) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(negedge clk_core) begin
    if (checking && rst_core_n && core_release_edges >= 1 && core_release_edges <= 3 && desc_ready) begin
      fail($sformatf("desc_ready high after %0d rising edges since the release of rst_core_n", core_release_edges));
    end
    if (checking && rst_core_n && core_release_edges == 4 && !desc_ready) begin
      fail("desc_ready low after the fourth rising edge since the release of rst_core_n");
    end
  end

  always @(negedge clk_cfg) begin
    if (checking && !rst_cfg_n && !cfg_release_age[0] && cfg_ack) begin
      fail("cfg_ack in register port reset");
    end
  end

  task automatic pulse_reset(bit core, bit seam, bit cfg, real length_ns);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_taken();
      u_peer.feedback_grace_until = $realtime + length_ns + 1000.0;
    end
    if (seam) begin
      rst_seam_n = 1'b0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_core_n = 1'b1;
      u_gpc.gpc_reset = 1'b0;
    end
    if (seam) begin
      rst_seam_n = 1'b1;
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
    end
  endtask

  // A core reset takes the GPCs with it, so the blocks on the cores and the grids in the queues are gone.
  function automatic void core_reset_taken();
    abandon_own_grids();
    keep_queued_grids();
    u_gpc.gpc_reset = 1'b1;
    u_gpc.reset_cores();
    u_peer.dut_core_reset();
    launches_at_core_reset = local_launches;
    remote_at_core_reset = remote_launches;
    desc_errors_expected = 0;
    cpl_errors_expected = 0;
  endfunction

  // Descriptors that the front end still holds were never taken, so they stay live.
  function automatic void keep_queued_grids();
    foreach (front_queue[entry]) begin
      if (entry > 0 || !desc_taken) begin
        own_grids[grid_key(1'b0, front_queue[entry].grid_id)].abandoned = 1'b0;
      end
    end
  endfunction

  always @(posedge rst_core_n) begin
    repeat (2) @(posedge clk_core);
    in_core_reset = 1'b0;
  end

  // POWER CONTROL

  initial begin
    pwr_seam_park = 1'b0;
    pwr_iso_en = 1'b0;
    seam_clock_gate = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    seam_clock_on = 1'b1;
  end

  always @(negedge clk_core) begin
    u_peer.dut_park_pin = pwr_seam_park;
  end

  // CLAMP STATE
  // The clamps close in the cycle after pwr_iso_en rises and open only once a qualifying seam reset
  // has been recorded while they were on. The reference model steps at every rising clk_core edge,
  // from the pins as sampled there; a simulation has no metastable sample.
  isolation_t  hold_state;
  bit          hold_clamped;
  bit          hold_held;
  bit          hold_clamped_history[512];
  bit          hold_held_history[512];

  initial begin
    hold_state = isolation_power_up();
    for (int entry = 0; entry < 512; entry++) begin
      hold_clamped_history[entry] = 1'b0;
      hold_held_history[entry] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    hold_state <= isolation_step(hold_state, pwr_iso_en, rst_seam_n, rst_core_n, 1'b0);
  end

  assign hold_clamped = hold_state.iso === 1'b1;
  assign hold_held = hold_state.iso_held === 1'b1;

  always @(negedge clk_core) begin
    hold_clamped_history[core_cycle_now() % 512] = hold_clamped;
    hold_held_history[core_cycle_now() % 512] = hold_held;
  end

  // STATUS.ISOLATED and ISO_HELD come from one snapshot taken at most 50 ns before the transfer edge,
  // so some core cycle in that window must show both values. Both read 0 in a core reset and until
  // the first snapshot after a register port reset.
  realtime cfg_release_time;

  initial begin
    cfg_release_time = 0;
  end

  always @(posedge rst_cfg_n) begin
    cfg_release_time = $realtime;
  end

  function automatic void check_isolation_bits(logic [31:0] value);
    longint unsigned newest;
    longint unsigned oldest;
    bit              found;
    string           clamps;
    if (!rst_cfg_n || $realtime < cfg_release_time + 110.0 || $realtime < 100.0) begin
      return;
    end
    if (value[STATUS_CORE_RESET]) begin
      if (value[STATUS_ISOLATED] || value[STATUS_ISO_HELD]) begin
        fail($sformatf("STATUS %h: ISOLATED or ISO_HELD set while CORE_RESET reads 1", value));
      end
      return;
    end
    newest = core_cycle_now();
    oldest = longint'(($realtime - 50.0) / core_period) - 2;
    found = 1'b0;
    for (longint unsigned cycle = oldest; cycle <= newest; cycle++) begin
      found |= hold_clamped_history[cycle % 512] == value[STATUS_ISOLATED]
               && hold_held_history[cycle % 512] == value[STATUS_ISO_HELD];
    end
    if (!found) begin
      clamps = "off";
      if (hold_held) begin
        clamps = "held";
      end else if (hold_clamped) begin
        clamps = "on by pwr_iso_en";
      end
      fail($sformatf("STATUS %h: ISOLATED %b and ISO_HELD %b, but in the last 50 ns the clamps were %s", value,
                     value[STATUS_ISOLATED], value[STATUS_ISO_HELD], clamps));
    end
  endfunction

  task automatic core_wait(int unsigned cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Park: request, wait for idle, isolate, hold the seam reset and stop its clock.
  task automatic park_seam(input int unsigned limit_cycles);
    int unsigned waited;
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    waited = 0;
    while (!pwr_seam_idle && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (!pwr_seam_idle) begin
      fail($sformatf("pwr_seam_idle did not rise within %0d core cycles of the park request", limit_cycles));
      return;
    end
    park_idle_checks();
    core_wait(4);
    pwr_iso_en = 1'b1;
    core_wait(4);
    rst_seam_n = 1'b0;
    core_wait(4);
    seam_clock_on = 1'b0;
  endtask

  // Wake: clock, reset release after its minimum length, isolation off, link bring-up, park low.
  task automatic wake_seam(input bit expect_link);
    seam_clock_on = 1'b1;
    #(RESET_MIN_NS);
    rst_seam_n = 1'b1;
    core_wait(8);
    @(negedge clk_core);
    pwr_iso_en = 1'b0;
    if (expect_link) begin
      wait_link_settled(4000);
    end else begin
      check_no_idle_after_wake(200);
    end
    @(negedge clk_core);
    pwr_seam_park = 1'b0;
  endtask

  // After a wake the block may not report idle again without a link while the park request stays high.
  // The opening of the clamps reaches pwr_seam_idle within four core cycles.
  task automatic check_no_idle_after_wake(input int unsigned cycles);
    int unsigned high_cycles;
    core_wait(4);
    high_cycles = 0;
    repeat (cycles) begin
      @(negedge clk_core);
      if (pwr_seam_idle && !d2d_link_up) begin
        high_cycles++;
      end
    end
    if (high_cycles != 0) begin
      fail($sformatf("pwr_seam_idle high for %0d core cycles after a wake, with the park request held and no link",
                     high_cycles));
    end
  endtask

  task automatic wait_link_settled(input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while ((u_peer.waiting || !u_peer.link_up_seen || !u_peer.dut_fit_valid) && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_peer.waiting || !u_peer.link_up_seen || !u_peer.dut_fit_valid) begin
      fail($sformatf("link init exchange not finished within %0d core cycles (peer waiting %0d, link up %0d, feedback %0d)",
                     limit_cycles, u_peer.waiting, u_peer.link_up_seen, u_peer.dut_fit_valid));
    end
  endtask

  // What the peer model saw when idle rose: the acknowledge and every credit are back at our pins.
  function automatic void park_idle_checks();
    real arrival;
    arrival = u_peer.link_delay * 1.0;
    if (u_peer.link_up_seen) begin
      if (!u_peer.dut_park_acked || u_peer.park_ack_sent_time == 0 || $realtime < u_peer.park_ack_sent_time + arrival) begin
        fail("pwr_seam_idle rose before the park acknowledge could arrive");
      end
      if (u_peer.rx_buffer.size() != 0 || u_peer.outstanding != 0 || u_peer.credit_pulses_due != 0
          || $realtime < u_peer.last_credit_pulse_time + arrival) begin
        fail("pwr_seam_idle rose before every credit had returned");
      end
      if (u_peer.received_count() != u_peer.last_feedback_count || $realtime < u_peer.final_count_time + arrival) begin
        fail("pwr_seam_idle rose before the peer model's final received count could arrive");
      end

      // The final feedback of the block must have reached the peer, because its credit is back.
      if (u_peer.retained.size() != 0) begin
        fail($sformatf("pwr_seam_idle rose while the peer still retains %0d ranges that the block's count does not cover",
                       u_peer.retained.size()));
      end
    end
  endfunction

  // STARTUP
  task automatic start_up(input bit peer_present, input real seam_delay_ns = 0.0);
    checking = 1'b0;
    in_core_reset = 1'b1;
    u_peer.adapter_on = peer_present;
    u_peer.peer_seam_on = peer_present;
    #(30.0);
    checking = 1'b1;
    #(70.0);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #(seam_delay_ns);
    rst_seam_n = 1'b1;
    core_wait(16);
    expect_reg(REG_ID, 32'h0000_00FF, NUM_CORES, "NUM_CORES of the design against the testbench's");
  endtask

  // Own grids done, the peer model's blocks for this die sent and launched, cores idle, and the block idle as its
  // status register says. An own block that fits no local core can leave for the peer, so own grids may finish
  // before the share that the peer model sends back.
  task automatic wait_quiet(input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (waited < limit_cycles && (own_blocks_left() != 0 || peer_blocks_due() != 0 || !u_gpc.drained())) begin
      core_wait(16);
      waited += 16;
    end
    if (own_blocks_left() != 0 || !u_gpc.drained()) begin
      fail($sformatf("traffic not finished within %0d core cycles: %0d own blocks left, %0d blocks running",
                     limit_cycles, own_blocks_left(), u_gpc.running.size()));
    end
    if (u_gpc.good_completions + u_gpc.jobs_dropped != local_launches) begin
      fail($sformatf("%0d launches but %0d completions taken and %0d lost to GPC resets", local_launches,
                     u_gpc.good_completions, u_gpc.jobs_dropped));
    end
    core_wait(200);
    expect_reg(REG_STATUS, 32'h0000_000F, 32'h0000_000F, "STATUS idle bits once every block has completed");
  endtask

  // Blocks that the peer model still owes this die, or has sent here and not yet seen launched
  function automatic longint unsigned peer_blocks_due();
    longint unsigned left;
    left = u_peer.owed;
    foreach (peer_grids[key]) begin
      if (!peer_grids[key].abandoned) begin
        for (longint unsigned index = 0; index < peer_grids[key].size; index++) begin
          left += longint'(peer_grids[key].state[index] == BLOCK_SENT);
        end
      end
    end
    return left;
  endfunction

  // With no credit returned the block sends until its credits run out, so it must have sent
  // exactly eight; with nothing sent by the peer, every credit of the peer comes back.
  task automatic check_credit_audit();
    u_peer.receive_hold = 1000000;
    u_peer.receive_hold_left = 1000000;
    u_peer.hold_sending = 1'b1;
    core_wait(400);
    if (u_peer.link_up_seen && u_peer.outstanding != CREDITS) begin
      fail($sformatf("credit audit: with none returned the block sent %0d flits, it should hold %0d credits",
                     u_peer.outstanding, CREDITS));
    end
    if (u_peer.link_up_seen && u_peer.credits != CREDITS) begin
      fail($sformatf("credit audit: the peer holds %0d credits after a quiet spell, the block's buffer has %0d",
                     u_peer.credits, CREDITS));
    end
    u_peer.feedback_grace_until = $realtime + 500.0;
    u_peer.receive_hold = 0;
    u_peer.receive_hold_left = 0;
    u_peer.hold_sending = 1'b0;
    core_wait(100);
  endtask

  // Every completion has come back, so one core-filling block must fit on every core at once.
  task automatic check_full_capacity();
    int grid_id;
    set_forwarding(1'b0);
    u_gpc.hold_completions = 1'b1;
    grid_id = send_grid(0, NUM_CORES, 1, 1, 64, 256, 128);
    core_wait(300);
    if (!own_grids[grid_key(1'b0, grid_id)].complete()) begin
      fail($sformatf("only %0d of %0d core-filling blocks found an empty core after all traffic completed",
                     own_grids[grid_key(1'b0, grid_id)].local_count + own_grids[grid_key(1'b0, grid_id)].peer_count,
                     NUM_CORES));
    end
    u_gpc.hold_completions = 1'b0;
    wait_quiet(2000);
    set_forwarding(1'b1);
  endtask

  // Every completion has come back, so the feedback must report all cores free.
  task automatic check_idle_feedback();
    check_full_capacity();
    if (!u_peer.link_up_seen || !u_peer.dut_fit_valid) begin
      return;
    end
    check_credit_audit();
    core_wait(120);
    if (u_peer.retained.size() != 0) begin
      fail($sformatf("the peer still retains %0d ranges once every block has completed", u_peer.retained.size()));
    end
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      int unsigned expected;
      expected = NUM_CORES * class_fit(SLOTS_PER_CORE, CORE_WARPS, CORE_REGS, CORE_SMEM, class_index);
      if (u_peer.dut_fit[class_index] != expected) begin
        fail($sformatf("idle feedback reports fit%0d = %0d, expected %0d for %0d idle cores", class_index,
                       u_peer.dut_fit[class_index], expected, NUM_CORES));
      end
    end
  endtask

  // With completions held, forwarding off and no block of the peer model due here, every fit field of the feedback
  // must be the sum over the cores of the class fit of each core's free slots, warps, register blocks and
  // shared-memory blocks, as the bench's core model holds them (interface note, feedback). The second feedback
  // counted from the start of the wait left the block after the state had settled.
  task automatic check_fit_feedback(input string what);
    longint unsigned received_before;
    int unsigned     waited;
    core_wait(100);
    if (!u_peer.link_up_seen || !u_peer.dut_fit_valid || u_peer.waiting) begin
      fail($sformatf("%s: no feedback to judge (link up %0d, feedback %0d, peer waiting %0d)", what,
                     u_peer.link_up_seen, u_peer.dut_fit_valid, u_peer.waiting));
      return;
    end
    if (peer_blocks_due() != 0) begin
      fail($sformatf("%s: %0d blocks of the peer model are due here, so the fits carry a charge", what,
                     peer_blocks_due()));
      return;
    end
    received_before = u_peer.feedback_received;
    waited = 0;
    while (u_peer.feedback_received < received_before + 2 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_peer.feedback_received < received_before + 2) begin
      fail($sformatf("%s: %0d feedbacks reached the peer model within 200 core cycles, 2 needed", what,
                     u_peer.feedback_received - received_before));
      return;
    end
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      int unsigned expected;
      expected = 0;
      for (int core = 0; core < NUM_CORES; core++) begin
        expected += class_fit(u_gpc.cores.free_slots(core), u_gpc.cores.free_warps[core], u_gpc.cores.free_regs[core],
                              u_gpc.cores.free_smem[core], class_index);
      end
      if (expected > 1023) begin
        expected = 1023;
      end
      if (u_peer.dut_fit[class_index] != expected) begin
        fail($sformatf("%s: feedback reports fit%0d = %0d, expected %0d from the cores' free resources", what,
                       class_index, u_peer.dut_fit[class_index], expected));
      end
    end
  endtask

  // Each case of a run names itself in the log, and its failures carry the same name.
  function automatic void begin_case(string name);
    note($sformatf("case: %s", name));
  endfunction

  // A snapshot may be 50 ns old, so the read waits that long first.
  task automatic read_status(output logic [31:0] value);
    #(60.0);
    cfg_read(REG_STATUS, value);
  endtask

  task automatic check_link_error(input string phase);
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    if (value[STATUS_LINK_ERROR]) begin
      fail($sformatf("%s: STATUS %h shows LINK_ERROR, although the peer model sent no bad flit", phase, value));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    if (value[STATUS_LINK_ERROR]) begin
      fail($sformatf("STATUS %h shows LINK_ERROR, although the peer model sent no bad flit", value));
    end
    cfg_read(REG_LAUNCH_COUNT, value);
    if (value != 32'(local_launches - launches_at_core_reset)) begin
      fail($sformatf("LAUNCH_COUNT reads %0d, %0d blocks were launched", value, local_launches - launches_at_core_reset));
    end
    cfg_read(REG_DESC_ERRORS, value);
    if (value != 32'(desc_errors_expected)) begin
      fail($sformatf("DESC_ERRORS reads %0d, %0d bad descriptors were sent", value, desc_errors_expected));
    end
    cfg_read(REG_CPL_ERRORS, value);
    if (value != 32'(cpl_errors_expected)) begin
      fail($sformatf("CPL_ERRORS reads %0d, %0d bad completions were sent", value, cpl_errors_expected));
    end
  endtask

  // WATCHDOG
  initial begin
    watchdog_ns = 40000.0;
    #(1.0);
    while ($realtime < watchdog_ns) begin
      #(100.0);
    end
    $display("ERROR at %0.3f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // RUN STATE
  // Counters shared with other processes are cleared here and not in the run's own process,
  // because Verilator otherwise carries the cleared value past the run's delays.
  initial begin
    error_count = 0;
    checking = 1'b0;
    in_core_reset = 1'b1;
    next_grid_id = 1;
    desc_errors_expected = 0;
    cpl_errors_expected = 0;
    launches_at_core_reset = 0;
    figure_permille = 0;
    clear_statistics();
  end

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("NOTE  test %s, seed %0d, core period %0.3f ns, %0d cores", test_name, seed, core_period, NUM_CORES);

    cwd_fault_pkg::clear_faults();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "queues": run_queues();
      "fit": run_fit();
      "resets": run_resets();
      "park": run_park();
      "absent": run_absent();
      "credits": run_credits();
      "registers": run_registers();
      "bist": run_bist();
      "mixed": run_mixed();
      "hold": run_hold();
      "grid_ends": run_grid_ends();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    check_grids_complete();
    $display("NOTE  %0d local launches (%0d remote), %0d blocks forwarded, %0d received from the peer model, %0d of them lost to core resets",
             local_launches, remote_launches, forwarded_blocks, peer_sent_blocks, u_peer.blocks_cut);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // WORKLOAD
  // The peak workload forwards half of each die's own blocks; the window must come within a fifth of that.
  localparam int FORWARD_SHARE_MIN = 400;

  task automatic run_workload();
    realtime         window_start_time;
    longint unsigned window_cycles;
    longint unsigned forwarded_at_start;
    longint unsigned own_local_at_start;
    longint unsigned forwarded_in_window;
    longint unsigned own_local_in_window;
    longint unsigned share_permille;

    watchdog_ns = 16000.0;
    u_gpc.run_min = 140;
    u_gpc.run_max = 180;
    u_gpc.channel_mode = 0;
    u_peer.own_work = 1'b1;
    u_peer.own_run = 80;
    u_peer.incoming_run = 80;
    start_up(1'b1);

    for (int grid = 0; grid < 3; grid++) begin
      void'(send_grid(grid % 8, 32, 16, 2, 2, 16, 8));
    end
    wait_link_settled(2000);
    core_wait(800);

    u_gpc.open_window();
    window_start_time = $realtime;
    forwarded_at_start = forwarded_blocks;
    own_local_at_start = local_launches - remote_launches;
    while ($realtime - window_start_time < 3200 * core_period) begin
      if (own_blocks_left() < 2000) begin
        void'(send_grid(next_grid_id % 8, 32, 16, 2, 2, 16, 8));
      end
      core_wait(32);
    end
    u_gpc.close_window();
    window_cycles = u_gpc.window_end - u_gpc.window_start;
    forwarded_in_window = forwarded_blocks - forwarded_at_start;
    own_local_in_window = local_launches - remote_launches - own_local_at_start;

    wait_quiet(12000);
    check_idle_feedback();
    check_counters();

    figure_permille = u_gpc.window_launches * 1000 / window_cycles;
    share_permille = forwarded_in_window * 1000 / (forwarded_in_window + own_local_in_window + 1);
    $display("FIGURE local_launch_permille %0d", figure_permille);
    $display("FIGURE remote_overcommit_blocks %0d", overcommit_blocks);
    $display("FIGURE forwarded_permille %0d", share_permille);
    if (share_permille < FORWARD_SHARE_MIN) begin
      fail($sformatf("%0d of every 1000 own blocks forwarded in the window; the peak workload forwards half",
                     share_permille));
    end
    $display("NOTE  window of %0d core cycles held %0d launches; %0d picks checked, %0d set aside",
             window_cycles, u_gpc.window_launches, u_gpc.picks_checked, u_gpc.aside_launches);
    if (figure_permille < 1000) begin
      fail($sformatf("local launch rate %0d per 1000 core cycles, below 1000", figure_permille));
    end
  endtask

  // BACKGROUND TRAFFIC
  bit          traffic_on;
  int unsigned traffic_backlog;
  bit          traffic_mixed;
  logic [63:0] launch_history[512];

  initial begin
    traffic_on = 1'b0;
    traffic_backlog = 600;
    traffic_mixed = 1'b0;
    for (int entry = 0; entry < 512; entry++) begin
      launch_history[entry] = '0;
    end
  end

  always @(negedge clk_core) begin
    if (traffic_on && checking && !in_core_reset && u_gpc.cycle % 16 == 0 && front_queue.size() < 2
        && own_blocks_left() < traffic_backlog) begin
      send_traffic_grid();
    end
  end

  always @(posedge clk_core) begin
    launch_history[core_cycle_now() % 512] = local_launches - launches_at_core_reset;
  end

  function automatic longint unsigned core_cycle_now();
    return longint'($realtime / core_period);
  endfunction

  function automatic void send_traffic_grid();
    if (traffic_mixed) begin
      int unsigned warps;
      warps = 1 + $urandom_range(15);
      void'(send_grid($urandom_range(7), 1 + $urandom_range(15), 1 + $urandom_range(7), 1 + $urandom_range(1), warps,
                      $urandom_range(warps * 8), $urandom_range(warps * 4)));
    end else begin
      void'(send_grid($urandom_range(7), 16, 8, 2, 2, 16, 8));
    end
  endfunction

  function automatic int latency_cycles(int grid_id);
    grid_record grid;
    grid = own_grids[grid_key(1'b0, grid_id)];
    if (grid.first_launch_time == 0) begin
      return -1;
    end
    return int'((grid.first_launch_time - grid.taken_time) / core_period - 0.5);
  endfunction

  task automatic wait_first_launch(input int grid_id, input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (own_grids[grid_key(1'b0, grid_id)].first_launch_time == 0 && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (own_grids[grid_key(1'b0, grid_id)].first_launch_time == 0) begin
      fail($sformatf("grid %0d had no launch within %0d core cycles", grid_id, limit_cycles));
    end
  endtask

  task automatic wait_grid_launched(input int grid_id, input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (!own_grids[grid_key(1'b0, grid_id)].complete() && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (!own_grids[grid_key(1'b0, grid_id)].complete()) begin
      fail($sformatf("grid %0d not fully launched within %0d core cycles", grid_id, limit_cycles));
    end
  endtask

  task automatic set_forwarding(input bit enable);
    cfg_write_reg(REG_CTRL, {31'b0, enable});
    core_wait(8);
  endtask

  // With completions held, a started grid that still has blocks must fit nowhere.
  function automatic void check_settled(string phase);
    foreach (own_grids[key]) begin
      grid_record grid;
      grid = own_grids[key];
      if (grid.abandoned || !shape_possible(desc_shape(grid.desc)) || grid.complete() || grid.first_launch_time == 0) begin
        continue;
      end
      if (u_gpc.cores.fits_anywhere(desc_shape(grid.desc))) begin
        fail($sformatf("%s: grid %0d waits with %0d blocks left although a core fits its block", phase,
                       grid.desc.grid_id, grid.size - grid.local_count - grid.peer_count));
      end
    end
  endfunction

  task automatic release_and_quiet(input int unsigned limit_cycles);
    u_gpc.hold_completions = 1'b0;
    wait_quiet(limit_cycles);
  endtask

  // LATENCY
  // The intake writes a descriptor into its queue and reads it back as the head before the arbiter sees it.
  localparam int HEAD_ALLOWANCE = 3;

  task automatic run_latency();
    int worst;
    int grid_id;
    int latency;

    watchdog_ns = 26000.0;
    u_gpc.run_min = 20;
    u_gpc.run_max = 40;
    u_peer.return_share = 1'b0;
    start_up(1'b1);
    wait_link_settled(2000);
    worst = 0;

    // one descriptor into each queue of an idle block
    for (int queue_id = 0; queue_id < NUM_QUEUES; queue_id++) begin
      wait_quiet(2000);
      grid_id = send_grid(queue_id, 2 + queue_id, 1 + queue_id % 2, 1, 1 + 7 * queue_id, 4 * queue_id, 2 * queue_id);
      wait_first_launch(grid_id, 200);
      latency = latency_cycles(grid_id);
      note($sformatf("queue %0d: first launch %0d core cycles after the descriptor transfer", queue_id, latency));
      if (latency > worst) begin
        worst = latency;
      end
    end

    // behind a dropped descriptor, and into a block with another grid running
    wait_quiet(2000);
    void'(send_grid(2, 4, 4, 1, 1, 300, 0));
    grid_id = send_grid(3, 3, 3, 3, 8, 32, 16);
    wait_first_launch(grid_id, 200);
    worst = latency_cycles(grid_id) > worst ? latency_cycles(grid_id) : worst;
    void'(send_grid(5, 64, 1, 1, 1, 0, 0));
    core_wait(10);
    grid_id = send_grid(1, 2, 2, 1, 4, 8, 8);
    wait_first_launch(grid_id, 200);
    note($sformatf("second grid beside a running one: %0d core cycles", latency_cycles(grid_id)));

    check_rate_at_round_trip();
    check_grid_ends_in_traffic();
    wait_quiet(3000);
    check_idle_feedback();
    check_counters();
    $display("FIGURE desc_to_launch_cycles %0d", worst);
    if (worst > LAUNCH_LATENCY_MAX + HEAD_ALLOWANCE) begin
      fail($sformatf("first launch %0d core cycles after the descriptor, above %0d", worst,
                     LAUNCH_LATENCY_MAX + HEAD_ALLOWANCE));
    end
  endtask

  // Sixteen grids of 128 small blocks wait in queue 0, every block completes 100 core cycles after
  // its launch, the peer has 64 empty cores, and the adapter takes 20 seam cycles each way, which
  // gives the specification's 40-cycle round trip. Every block fits, so a launch is due in every
  // cycle while a grid waits to load; the limit leaves room for the load of a grid slot.
  localparam int RATE_GAP_LIMIT = 16;

  task automatic check_rate_at_round_trip();
    int              grids[$];
    int unsigned     waiting_grids;
    int unsigned     stretch;
    int unsigned     longest;
    int unsigned     waiting_at_longest;
    int unsigned     waited;
    longint unsigned launches_seen;

    begin_case("launch rate with a 40-cycle round trip");
    wait_quiet(2000);
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.set_link_delay(20);
    u_peer.cores.num_cores = MAX_CORES;
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    u_gpc.run_min = 100;
    u_gpc.run_max = 100;
    for (int index = 0; index < 16; index++) begin
      grids.push_back(send_grid(0, 128, 1, 1, 2, 16, 8));
    end

    stretch = 0;
    longest = 0;
    waiting_at_longest = 0;
    waited = 0;
    launches_seen = local_launches;
    do begin
      @(negedge clk_core);
      waited++;
      waiting_grids = 0;
      foreach (grids[index]) begin
        grid_record grid;
        grid = own_grids[grid_key(1'b0, grids[index])];
        waiting_grids += int'(grid.local_count + grid.peer_count == 0);
      end
      if (local_launches == launches_seen) begin
        stretch++;
      end else begin
        stretch = 0;
        launches_seen = local_launches;
      end
      if (waiting_grids > 0 && stretch > longest) begin
        longest = stretch;
        waiting_at_longest = waiting_grids;
      end
    end while (waiting_grids > 0 && waited < 8000);
    note($sformatf("longest stretch without a launch while grids waited: %0d core cycles, %0d blocks forwarded",
                   longest, forwarded_blocks));
    if (longest > RATE_GAP_LIMIT) begin
      fail($sformatf("launch rate with a 40-cycle round trip: no launch for %0d core cycles while %0d grids waited to load",
                     longest, waiting_at_longest));
    end

    wait_quiet(6000);
    waited = 0;
    while ((u_peer.pending.size() != 0 || u_peer.jobs.size() != 0) && waited < 4000) begin
      core_wait(16);
      waited += 16;
    end
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.set_link_delay(25);
    u_peer.cores.num_cores = NUM_CORES;
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    u_gpc.run_min = 20;
    u_gpc.run_max = 40;
  endtask

  // QUEUES
  // Grid slots are blocked while descriptors pile up, so the arbiter then chooses among all of them.
  task automatic run_queues();
    int              filler;
    int              ranked[$];
    int              queue5_last;
    int              after_full;
    int              queued_in_5;
    realtime         release_time;

    watchdog_ns = 16000.0;
    u_gpc.run_min = 30;
    u_gpc.run_max = 60;
    u_gpc.check_order = 1'b1;
    start_up(1'b1);
    set_forwarding(1'b0);

    // fill every core and block the four grid slots
    u_gpc.hold_completions = 1'b1;
    filler = send_grid(0, NUM_CORES, 1, 1, 64, 0, 0);
    wait_grid_launched(filler, 400);
    for (int gate = 0; gate < NUM_GRIDS; gate++) begin
      ranked.push_back(send_grid(0, 1, 1, 1, 64, 0, 0));
    end
    core_wait(60);

    // descriptors in a scrambled queue order, then one queue filled past its depth
    queued_in_5 = 0;
    for (int index = 0; index < 40; index++) begin
      ranked.push_back(send_grid((index * 5 + 3) % NUM_QUEUES, 1, 1, 1, 64, 0, 0));
      queued_in_5 += int'((index * 5 + 3) % NUM_QUEUES == 5);
    end
    for (int index = queued_in_5; index <= QUEUE_DEPTH; index++) begin
      queue5_last = send_grid(5, 1, 1, 1, 1 + index % 64, 0, 0);
      ranked.push_back(queue5_last);
    end
    after_full = send_grid(0, 1, 1, 1, 64, 0, 0);
    core_wait(400 + 2 * QUEUE_DEPTH);

    if (own_grids[grid_key(1'b0, queue5_last)].taken_time == 0) begin
      fail("the descriptor beyond a full queue was not taken into the intake register");
    end
    if (own_grids[grid_key(1'b0, after_full)].taken_time != 0) begin
      fail("a descriptor was taken while the intake register held one for a full queue");
    end
    if (desc_ready) begin
      fail("desc_ready high while the intake register holds a descriptor for a full queue");
    end

    release_time = $realtime;
    release_and_quiet(20000);

    // rank order: when a grid starts, at most the three other slots hold grids ranked above it
    foreach (ranked[position]) begin
      grid_record grid;
      int         ahead;
      grid = own_grids[grid_key(1'b0, ranked[position])];
      ahead = 0;
      foreach (ranked[other]) begin
        grid_record rival;
        rival = own_grids[grid_key(1'b0, ranked[other])];
        if (rival.desc.queue_id < grid.desc.queue_id || (rival.desc.queue_id == grid.desc.queue_id && other < position)) begin
          if (rival.first_launch_time > grid.first_launch_time) begin
            ahead++;
          end
        end
      end
      if (ahead > NUM_GRIDS - 1) begin
        fail($sformatf("grid %0d of queue %0d started ahead of %0d grids of higher priority", grid.desc.grid_id,
                       grid.desc.queue_id, ahead));
      end
    end

    if (own_grids[grid_key(1'b0, after_full)].taken_time < release_time) begin
      fail("the descriptor behind the full queue entered before the queue had room");
    end
    check_idle_feedback();
    check_counters();
  endtask

  // FIT LIMITS AND SHAPES
  task automatic run_fit();
    int      grid_id;
    int      stream_grids[$];
    int      big_grid;
    int      waited;
    realtime first_time;
    realtime last_time;
    longint unsigned forwarded_before;
    int unsigned     seen_before[MAX_CORES];
    int              worst_wake;

    watchdog_ns = 45000.0;
    u_gpc.check_order = 1'b1;
    start_up(1'b1);
    set_forwarding(1'b0);

    // stale completions for core 2 beside launches on idle cores change no load
    u_gpc.hold_completions = 1'b1;
    for (int core = 0; core < MAX_CORES; core++) begin
      seen_before[core] = u_gpc.seen_on_core[core];
    end
    grid_id = send_grid(0, 2, 1, 1, 1, 0, 0);
    @(negedge clk_core);
    u_gpc.inject_completion({6'd2, 3'd0}, 0);
    u_gpc.inject_completion({6'd2, 3'd1}, 1);
    cpl_errors_expected += 2;
    wait_grid_launched(grid_id, 300);
    if (u_gpc.seen_on_core[0] - seen_before[0] != 1 || u_gpc.seen_on_core[1] - seen_before[1] != 1) begin
      fail("two one-warp blocks on idle cores beside stale completions for core 2 did not land on cores 0 and 1");
    end
    grid_id = send_grid(0, 1, 1, 1, 1, 0, 0);
    u_gpc.inject_completion({6'd2, 3'd5}, 0);
    cpl_errors_expected += 1;
    wait_grid_launched(grid_id, 300);
    if (u_gpc.last_launch_core != 2) begin
      fail($sformatf("a one-warp block went to core %0d after a stale completion for idle core 2", u_gpc.last_launch_core));
    end
    release_and_quiet(3000);
    check_counters();

    // one-warp blocks on idle cores land one per core
    u_gpc.hold_completions = 1'b1;
    for (int core = 0; core < MAX_CORES; core++) begin
      seen_before[core] = u_gpc.seen_on_core[core];
    end
    grid_id = send_grid(0, NUM_CORES, 1, 1, 1, 0, 0);
    wait_grid_launched(grid_id, 300);
    for (int core = 0; core < NUM_CORES; core++) begin
      if (u_gpc.seen_on_core[core] - seen_before[core] != 1) begin
        fail($sformatf("core %0d took %0d of %0d one-warp blocks on idle cores", core,
                       u_gpc.seen_on_core[core] - seen_before[core], NUM_CORES));
      end
    end
    release_and_quiet(3000);

    check_partial_fit_feedback();

    // core-filling blocks on idle cores, one per cycle
    u_gpc.hold_completions = 1'b1;
    grid_id = send_grid(1, NUM_CORES, 1, 1, 64, 256, 128);
    wait_grid_launched(grid_id, 300);
    first_time = own_grids[grid_key(1'b0, grid_id)].first_launch_time;
    last_time = u_gpc.last_launch_time;
    if (int'((last_time - first_time) / core_period) != NUM_CORES - 1) begin
      fail($sformatf("%0d core-filling blocks took %0d core cycles from first to last launch", NUM_CORES,
                     int'((last_time - first_time) / core_period)));
    end
    release_and_quiet(3000);

    // core-filling blocks sustained with short runs
    u_gpc.run_min = 12;
    u_gpc.run_max = 16;
    grid_id = send_grid(2, 20, 20, 1, 64, 0, 0);
    wait_first_launch(grid_id, 200);
    core_wait(60);
    u_gpc.open_window();
    core_wait(240);
    u_gpc.close_window();
    $display("FIGURE core_filling_permille %0d", u_gpc.window_launches * 1000 / (u_gpc.window_end - u_gpc.window_start));
    if (u_gpc.window_launches < u_gpc.window_end - u_gpc.window_start) begin
      fail($sformatf("core-filling blocks launched %0d times in %0d core cycles", u_gpc.window_launches,
                     u_gpc.window_end - u_gpc.window_start));
    end
    wait_quiet(3000);

    // blocks that end one to three cycles after launch, so completions meet launches on their slots
    u_gpc.run_min = 1;
    u_gpc.run_max = 3;
    void'(send_grid(3, 32, 8, 1, 1, 0, 0));
    void'(send_grid(4, 8, 4, 1, 64, 256, 128));
    void'(send_grid(5, 16, 4, 1, 24, 100, 50));
    wait_quiet(4000);
    u_gpc.run_min = 40;
    u_gpc.run_max = 80;

    // the least-loaded cores lack the warps, so a stream goes to more loaded cores at one per cycle
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES / 2, 1, 1, 56, 0, 0), 300);
    wait_grid_launched(send_grid(0, NUM_CORES / 2, 1, 1, 1, 0, 0), 300);
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 1, 0, 0), 300);
    wait_grid_launched(send_grid(0, NUM_CORES / 2, 1, 1, 9, 0, 0), 300);
    grid_id = send_grid(0, 5 * NUM_CORES / 2, 1, 1, 8, 0, 0);
    wait_grid_launched(grid_id, 600);
    first_time = own_grids[grid_key(1'b0, grid_id)].first_launch_time;
    last_time = own_grids[grid_key(1'b0, grid_id)].last_launch_time;
    $display("FIGURE ranked_fit_permille %0d", 1000 * (5 * NUM_CORES / 2) / (int'((last_time - first_time) / core_period) + 1));
    if (int'((last_time - first_time) / core_period) != 5 * NUM_CORES / 2 - 1) begin
      fail($sformatf("%0d 8-warp blocks that fit only the more loaded cores took %0d core cycles from first to last launch",
                     5 * NUM_CORES / 2, int'((last_time - first_time) / core_period)));
    end
    release_and_quiet(3000);

    // a block that fits only a core that is not least loaded
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES + 1, 1, 1, 1, 0, 0), 300);
    wait_grid_launched(send_grid(0, NUM_CORES - 1, 1, 1, 60, 0, 0), 300);
    wait_grid_launched(send_grid(0, NUM_CORES - 1, 1, 1, 1, 0, 0), 300);
    grid_id = send_grid(0, 1, 1, 1, 20, 0, 0);
    wait_grid_launched(grid_id, 300);
    if (u_gpc.last_launch_core != 0) begin
      fail($sformatf("the 20-warp block went to core %0d; only core 0 fits it", u_gpc.last_launch_core));
    end
    release_and_quiet(3000);

    // two idle cores take a stream of 32-warp blocks in turn, one per cycle, ties to the lower number
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES - 2, 1, 1, 64, 0, 0), 300);
    core_wait(50);
    grid_id = send_grid(0, 4, 1, 1, 32, 0, 0);
    wait_grid_launched(grid_id, 300);
    first_time = own_grids[grid_key(1'b0, grid_id)].first_launch_time;
    last_time = own_grids[grid_key(1'b0, grid_id)].last_launch_time;
    if (int'((last_time - first_time) / core_period) != 3) begin
      fail($sformatf("four 32-warp blocks on two idle cores took %0d core cycles from first to last launch",
                     int'((last_time - first_time) / core_period)));
    end
    foreach (own_grids[grid_key(1'b0, grid_id)].cores[index]) begin
      if (own_grids[grid_key(1'b0, grid_id)].cores[index] != NUM_CORES - 2 + index % 2) begin
        fail($sformatf("32-warp block %0d on two idle cores went to core %0d, expected core %0d", index,
                       own_grids[grid_key(1'b0, grid_id)].cores[index], NUM_CORES - 2 + index % 2));
      end
    end
    release_and_quiet(3000);

    // the one core with room is freed by a completion in each cycle around the arrival of a grid
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 64, 0, 0), 300);
    core_wait(50);
    worst_wake = 0;
    for (int offset = -6; offset <= 10; offset++) begin
      realtime freed_time;
      realtime limit_time;
      grid_record grid;
      if (offset < 0) begin
        grid_id = send_grid(0, 1, 1, 1, 64, 0, 0);
        core_wait(-offset);
        u_gpc.finish_oldest();
        freed_time = $realtime;
      end else begin
        u_gpc.finish_oldest();
        freed_time = $realtime;
        core_wait(offset);
        grid_id = send_grid(0, 1, 1, 1, 64, 0, 0);
      end
      wait_grid_launched(grid_id, 300);
      grid = own_grids[grid_key(1'b0, grid_id)];
      limit_time = freed_time + WAKE_LIMIT * core_period;
      if (grid.taken_time + (LAUNCH_LATENCY_MAX + HEAD_ALLOWANCE) * core_period > limit_time) begin
        limit_time = grid.taken_time + (LAUNCH_LATENCY_MAX + HEAD_ALLOWANCE) * core_period;
      end
      if (grid.first_launch_time > limit_time + 0.1) begin
        fail($sformatf("a 64-warp block launched %0d core cycles after its only core was freed (offset %0d)",
                       int'((grid.first_launch_time - freed_time) / core_period), offset));
      end
      if (int'((grid.first_launch_time - freed_time) / core_period) > worst_wake) begin
        worst_wake = int'((grid.first_launch_time - freed_time) / core_period);
      end
    end
    note($sformatf("a 64-warp block launched at most %0d core cycles after its only core was freed", worst_wake));
    release_and_quiet(3000);

    // a class 3 grid in grid slot 1, behind a waiting grid in slot 0, forwarded from a full die to an empty peer
    u_gpc.check_order = 1'b0;
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 64, 0, 0), 300);
    void'(send_grid(1, 4, 1, 1, 1, 0, 0));
    core_wait(40);
    grid_id = send_grid(1, 16, 4, 1, 40, 0, 0);
    core_wait(40);
    forwarded_before = forwarded_blocks;
    set_forwarding(1'b1);
    core_wait(1500);
    if (forwarded_blocks == forwarded_before) begin
      fail("nothing of a 40-warp grid forwarded to an empty peer while every local core was full");
    end
    release_and_quiet(6000);
    set_forwarding(1'b0);
    u_gpc.check_order = 1'b1;

    // two own grids and peer ranges of alternating shapes, so the incoming walker ends a range with
    // another shape behind it; three sources offering keep one launch per cycle
    u_gpc.run_min = 20;
    u_gpc.run_max = 40;
    u_peer.peer_grid_descs = '{make_desc(0, 0, 4, 4, 1, 2, 16, 8, 0), make_desc(0, 0, 4, 4, 1, 3, 16, 8, 0)};
    u_peer.extra_blocks = 800;
    void'(send_grid(0, 40, 40, 1, 1, 0, 0));
    void'(send_grid(0, 40, 40, 1, 4, 8, 4));
    core_wait(400);
    u_gpc.open_window();
    core_wait(800);
    u_gpc.close_window();
    $display("FIGURE three_source_permille %0d", u_gpc.window_launches * 1000 / (u_gpc.window_end - u_gpc.window_start));
    if (u_gpc.window_launches < u_gpc.window_end - u_gpc.window_start) begin
      fail($sformatf("two own grids and the incoming walker launched %0d times in %0d core cycles", u_gpc.window_launches,
                     u_gpc.window_end - u_gpc.window_start));
    end
    u_peer.extra_blocks = 0;
    wait_quiet(6000);
    u_peer.peer_grid_descs.delete();
    u_gpc.run_min = 40;
    u_gpc.run_max = 80;

    // one grid whose block fits nowhere while three others go on
    u_gpc.hold_completions = 1'b1;
    void'(send_grid(1, 60, 1, 1, 1, 0, 100));
    void'(send_grid(1, 60, 1, 1, 1, 0, 40));
    void'(send_grid(1, 60, 1, 1, 1, 0, 40));
    void'(send_grid(1, 60, 1, 1, 1, 0, 40));
    core_wait(600);
    check_settled("mixed shared-memory grids");
    release_and_quiet(4000);

    // a large block behind a stream of small ones gets a core set aside
    u_gpc.run_min = 90;
    u_gpc.run_max = 130;
    for (int index = 0; index < 3; index++) begin
      stream_grids.push_back(send_grid(2, 20, 20, 1, 8, 0, 0));
    end
    core_wait(300);
    u_gpc.max_completion_wait = 0;
    big_grid = send_grid(3, 2, 1, 1, 64, 0, 0);
    wait_grid_launched(big_grid, 3000);
    waited = int'((own_grids[grid_key(1'b0, big_grid)].last_launch_time - own_grids[grid_key(1'b0, big_grid)].taken_time)
                  / core_period - 0.5);
    $display("FIGURE starved_block_wait_cycles %0d", waited);
    check_starved_bound(big_grid);
    note($sformatf("%0d launches placed around a core set aside", u_gpc.aside_launches));
    wait_quiet(6000);
    foreach (stream_grids[index]) begin
      if (own_grids[grid_key(1'b0, stream_grids[index])].last_launch_time < own_grids[grid_key(1'b0, big_grid)].last_launch_time) begin
        fail($sformatf("the 64-warp grid waited until the stream of grid %0d had ended", stream_grids[index]));
      end
    end

    // a full local die still forwards to an empty peer, with ranges that leave while the local block waits
    u_gpc.check_order = 1'b0;
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 64, 0, 0), 300);
    set_forwarding(1'b1);
    forwarded_before = forwarded_blocks;
    grid_id = send_grid(1, 16, 16, 1, 4, 16, 8);
    core_wait(800);
    if (forwarded_blocks == forwarded_before) begin
      fail("nothing forwarded to an empty peer while every local core was full");
    end
    if (own_grids[grid_key(1'b0, grid_id)].local_count != 0) begin
      fail("a block launched on a full die");
    end
    release_and_quiet(6000);

    // a peer full of 64-warp blocks has free slots but no warps, so nothing may go to it
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 64, 0, 0), 300);
    u_peer.own_warps = 64;
    u_peer.own_run = 1000000;
    u_peer.own_work = 1'b1;
    core_wait(200);
    forwarded_before = forwarded_blocks;
    grid_id = send_grid(1, 16, 16, 1, 4, 16, 8);
    core_wait(800);
    if (forwarded_blocks != forwarded_before) begin
      fail($sformatf("%0d blocks forwarded to a peer whose cores hold 64-warp blocks", forwarded_blocks - forwarded_before));
    end
    u_peer.own_work = 1'b0;
    u_peer.finish_running_jobs();
    core_wait(800);
    if (forwarded_blocks == forwarded_before) begin
      fail("forwarding did not resume once the peer's 64-warp blocks had finished");
    end
    u_peer.own_warps = 2;
    u_peer.own_run = 80;
    release_and_quiet(6000);
    set_forwarding(1'b0);
    u_gpc.check_order = 1'b1;

    check_queued_grids_forwarded();
    check_slots_with_peer_in_reset();

    // resource limits: exact fits, impossible shapes, and grids of several dimensions
    u_gpc.run_min = 20;
    u_gpc.run_max = 200;
    void'(send_grid(4, 4, 1, 1, 64, 256, 128));
    void'(send_grid(4, 2, 2, 1, 1, 257, 0));
    void'(send_grid(4, 2, 2, 1, 1, 0, 129));
    void'(send_grid(4, 1, 1, 1, 64, 511, 255));
    void'(send_grid(6, 3, 3, 3, 32, 128, 64));
    void'(send_grid(6, 5, 1, 2, 8, 32, 16));
    void'(send_grid(7, 1, 6, 1, 9, 33, 17));
    for (int index = 0; index < 12; index++) begin
      int unsigned warps;
      warps = 1 + $urandom_range(63);
      void'(send_grid($urandom_range(7), 1 + $urandom_range(5), 1 + $urandom_range(5), 1 + $urandom_range(2), warps,
                      $urandom_range(256), $urandom_range(128)));
    end
    wait_quiet(12000);
    check_idle_feedback();
    check_counters();
  endtask

  // Cores filled step by step, so that warps, register blocks, shared-memory blocks and free slots in turn bound
  // the fit of some class, on every core or on half of them, and the feedback is judged after each step.
  task automatic check_partial_fit_feedback();
    begin_case("feedback fits of partly filled cores");
    wait_link_settled(2000);
    u_gpc.hold_completions = 1'b1;
    // 47 free warps on every core: fits 5, 2, 1 and 0, bound by the warps
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 17, 0, 0), 300);
    check_fit_feedback("one 17-warp block on every core");
    // 156 free register blocks on half of the cores: class 0 bound by the registers there
    wait_grid_launched(send_grid(1, NUM_CORES / 2, 1, 1, 1, 100, 0), 300);
    check_fit_feedback("100 register blocks more on half of the cores");
    // 38 free shared-memory blocks on every core: classes 0 to 2 bound by the shared memory
    wait_grid_launched(send_grid(2, NUM_CORES, 1, 1, 1, 0, 90), 300);
    check_fit_feedback("90 shared-memory blocks more on every core");
    // one or two free slots on every core: class 0 bound by the slots
    wait_grid_launched(send_grid(3, NUM_CORES, 4, 1, 1, 0, 0), 600);
    check_fit_feedback("four one-warp blocks more on every core");
    release_and_quiet(3000);
  endtask

  // Every local core is full and completes nothing, and eight grids of one-warp blocks arrive while
  // the peer has room for all of them. At most one waiting block per grid slot may stay behind.
  task automatic check_queued_grids_forwarded();
    int          grids[$];
    int unsigned waited;
    int unsigned untouched;

    begin_case("queued grids from a full die");
    u_gpc.check_order = 1'b0;
    u_gpc.hold_completions = 1'b1;
    u_peer.return_share = 1'b0;
    u_peer.incoming_run = 20;
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 64, 0, 0), 300);
    set_forwarding(1'b1);
    for (int index = 0; index < 2 * NUM_GRIDS; index++) begin
      grids.push_back(send_grid(0, 40, 1, 1, 1, 0, 0));
    end
    waited = 0;
    while (own_blocks_left() > NUM_GRIDS && waited < 3000) begin
      core_wait(16);
      waited += 16;
    end
    if (own_blocks_left() > NUM_GRIDS) begin
      untouched = 0;
      foreach (grids[index]) begin
        grid_record grid;
        grid = own_grids[grid_key(1'b0, grids[index])];
        untouched += int'(grid.local_count + grid.peer_count == 0);
      end
      fail($sformatf("queued grids from a full die: %0d blocks wait after %0d core cycles, and %0d of %0d grids have no block launched or forwarded",
                     own_blocks_left(), waited, untouched, grids.size()));
    end
    u_peer.return_share = 1'b1;
    u_peer.incoming_run = 80;
    release_and_quiet(6000);
    set_forwarding(1'b0);
    u_gpc.check_order = 1'b1;
  endtask

  // The peer's core domain is held in reset before four grids forward to it, so no range is ever
  // covered. Once their walks have ended, new grids must still load and launch locally.
  task automatic check_slots_with_peer_in_reset();
    int          late_grids[$];
    int unsigned waited;
    int unsigned waiting_grids;
    logic [31:0] value;

    begin_case("grid slots with the peer core in reset");
    u_gpc.check_order = 1'b0;
    u_gpc.hold_completions = 1'b1;
    u_peer.return_share = 1'b0;
    set_forwarding(1'b1);
    u_peer.core_reset_begin();
    for (int index = 0; index < NUM_GRIDS; index++) begin
      void'(send_grid(0, 120, 1, 1, 1, 0, 0));
    end
    core_wait(1200);
    u_gpc.run_min = 20;
    u_gpc.run_max = 40;
    u_gpc.hold_completions = 1'b0;
    core_wait(400);

    for (int index = 0; index < 2 * NUM_GRIDS; index++) begin
      late_grids.push_back(send_grid(1, 4, 1, 1, 1, 0, 0));
    end
    waited = 0;
    do begin
      core_wait(8);
      waited += 8;
      waiting_grids = 0;
      foreach (late_grids[index]) begin
        waiting_grids += int'(own_grids[grid_key(1'b0, late_grids[index])].first_launch_time == 0);
      end
    end while (waiting_grids != 0 && waited < 800);
    if (waiting_grids != 0) begin
      read_status(value);
      fail($sformatf("grid slots with the peer core in reset: %0d of %0d new grids had no launch within %0d core cycles (STATUS %h)",
                     waiting_grids, late_grids.size(), waited, value));
    end

    u_peer.core_reset_end();
    wait_link_settled(4000);
    u_peer.return_share = 1'b1;
    u_gpc.run_min = 40;
    u_gpc.run_max = 80;
    wait_quiet(6000);
    set_forwarding(1'b0);
    u_gpc.check_order = 1'b1;
  endtask

  // A block that fits nowhere gets a core set aside within 69 cycles of a 64-cycle wait, and
  // launches within 3 cycles once that core fits. The set-aside core's blocks end within the
  // longest run, their completions wait in the channels and take up to 40 cycles to apply, and
  // a block reaches the commit stage within 13 cycles of its transfer or of the block before it.
  localparam int STARVE_SET_ASIDE = 69;
  localparam int STARVE_COMMIT = 3;
  localparam int STARVE_REACH = 13;
  localparam int STARVE_PINS = 4;

  task automatic check_starved_bound(input int grid_id);
    grid_record grid;
    int         bound;
    int         first_wait;
    int         second_wait;
    grid = own_grids[grid_key(1'b0, grid_id)];
    bound = STARVE_REACH + STARVE_SET_ASIDE + u_gpc.run_max + int'(u_gpc.max_completion_wait) + u_gpc.CPL_APPLIED_MAX
            + STARVE_COMMIT + STARVE_PINS;
    first_wait = int'((grid.first_launch_time - grid.taken_time) / core_period - 0.5);
    second_wait = int'((grid.last_launch_time - grid.first_launch_time) / core_period + 0.5);
    note($sformatf("64-warp blocks launched %0d and %0d cycles after the one before, bound %0d", first_wait, second_wait,
                   bound));
    if (first_wait > bound || second_wait > bound) begin
      fail($sformatf("a 64-warp block behind a stream waited %0d cycles, beyond the bounded wait of %0d",
                     first_wait > second_wait ? first_wait : second_wait, bound));
    end
  endtask

  // RESETS
  // Stale completions for slot 7, which a fresh tracker fills last, so none meets a new launch.
  task automatic inject_stale_completions();
    int injected;
    injected = 0;
    for (int core = 0; core < NUM_CORES && injected < 3; core += 7) begin
      u_gpc.inject_completion({core[CORE_W-1:0], 3'd7}, injected % 2);
      injected++;
    end
    if (NUM_CORES < MAX_CORES) begin
      u_gpc.inject_completion({6'(MAX_CORES - 1), 3'd0}, 1);
      injected++;
    end
    cpl_errors_expected += injected;
  endtask

  // The request waits during the reset and must be acknowledged at the third edge after release.
  task automatic cfg_reset_with_access(input real length_ns);
    int   edges;
    logic [31:0] value;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_CTRL;
    #(length_ns);
    rst_cfg_n = 1'b1;
    edges = 0;
    while (!cfg_ack && edges < 20) begin
      @(posedge clk_cfg);
      edges++;
      #(0.01);
    end
    value = cfg_rdata;
    repeat (2) @(negedge clk_cfg);
    cfg_req = 1'b0;
    if (edges > 3) begin
      fail($sformatf("first register access after rst_cfg_n acknowledged at edge %0d after release", edges));
    end
    if (value[0] !== 1'b1) begin
      fail($sformatf("CTRL reads %h after rst_cfg_n, reset value has FWD_EN set", value));
    end
  endtask

  task automatic core_reset_in_traffic(input bit seam, input bit cfg);
    realtime release_time;
    pulse_reset(1'b1, seam, cfg, RESET_MIN_NS);
    release_time = $realtime;
    inject_stale_completions();
    wait_link_settled(4000);
    core_wait(200);
    note($sformatf("recovered from a core reset %0.1f ns after release", $realtime - release_time));
  endtask

  task automatic run_resets();
    longint unsigned received_before;
    longint unsigned launches_before;

    watchdog_ns = 60000.0;
    u_gpc.run_min = 40;
    u_gpc.run_max = 90;
    u_peer.own_work = 1'b0;

    // the seam leaves reset after the core domain, and the peer comes up later still
    start_up(1'b0, 230.0);
    core_wait(150);
    u_peer.adapter_on = 1'b1;
    u_peer.peer_seam_on = 1'b1;
    wait_link_settled(3000);
    traffic_on = 1'b1;
    traffic_backlog = 400;
    core_wait(600);

    // register port alone, with CTRL moved off its reset value first
    set_forwarding(1'b0);
    launches_before = local_launches;
    cfg_reset_with_access(RESET_MIN_NS);
    if (local_launches == launches_before) begin
      fail("launches stopped during a register port reset");
    end
    received_before = u_peer.blocks_received;
    core_wait(500);
    if (u_peer.blocks_received == received_before) begin
      fail("forwarding did not resume after rst_cfg_n restored FWD_EN");
    end

    // seam alone
    received_before = u_peer.blocks_received;
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    wait_link_settled(4000);
    core_wait(500);
    if (u_peer.blocks_received == received_before) begin
      fail("forwarding did not resume after a seam reset");
    end

    // core alone, with stale completions and a waiting descriptor
    core_reset_in_traffic(1'b0, 1'b0);
    core_wait(400);

    // all three at once
    core_reset_in_traffic(1'b1, 1'b1);
    cfg_latency_strict = 1'b1;
    core_wait(400);

    // a core reset in each cycle of a FWD_EN transfer into the core domain
    cfg_latency_strict = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        cfg_write_reg(REG_CTRL, 32'h1);
        begin
          @(posedge cfg_ack);
          @(posedge clk_cfg);
          #(offset * core_period + 0.1);
          core_reset_in_traffic(1'b0, 1'b0);
        end
      join
      core_wait(100);
    end

    // a register port reset in each cycle of a status snapshot into clk_cfg
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      fork
        cfg_read(REG_STATUS, value);
        begin
          @(posedge cfg_req);
          #(offset * core_period + 0.1);
          rst_cfg_n = 1'b0;
          #(RESET_MIN_NS);
          rst_cfg_n = 1'b1;
        end
      join
      #(120.0);
      expect_reg(REG_STATUS, 32'h0001_3800, 32'h0000_0000, "status after a register port reset");
    end

    // a seam reset in each seam cycle around a batch leaving the east edge
    for (int offset = 0; offset < 4; offset++) begin
      int unsigned waited;
      waited = 0;
      while (!(d2d_tx_valid && d2d_tx_flit[127:125] == 3'd1) && waited < 4000) begin
        @(negedge clk_link);
        waited++;
      end
      #(offset * 1.0);
      pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
      wait_link_settled(4000);
      core_wait(200);
    end
    cfg_latency_strict = 1'b1;

    // a core reset in each seam cycle after a batch leaves, with the batch still on its way to the peer
    for (int offset = 0; offset < 4; offset++) begin
      longint unsigned forwarded_at_reset;
      longint unsigned peer_sent_at_reset;
      wait_batch_leaving(4000);
      #(offset * 1.0);
      forwarded_at_reset = forwarded_blocks;
      peer_sent_at_reset = peer_sent_blocks;
      core_reset_in_traffic(1'b0, 1'b0);
      core_wait(800);
      if (forwarded_blocks == forwarded_at_reset || peer_sent_blocks == peer_sent_at_reset) begin
        fail($sformatf("forwarding after a core reset behind a batch: %0d blocks to the peer, %0d from it",
                       forwarded_blocks - forwarded_at_reset, peer_sent_blocks - peer_sent_at_reset));
      end
    end

    check_link_error("core resets behind a batch");

    // a seam reset of the peer alone, just after it took one of our batches and while its own
    // batches were on their way here, before feedback could cover either
    for (int offset = 0; offset < 4; offset++) begin
      realtime taken;
      int unsigned waited;
      taken = u_peer.last_batch_taken_time;
      waited = 0;
      while (u_peer.last_batch_taken_time == taken && waited < 4000) begin
        @(negedge clk_link);
        waited++;
      end
      if (offset >= 2) begin
        while (u_peer.last_batch_sent_time < u_peer.last_batch_taken_time - 30.0 && waited < 8000) begin
          @(negedge clk_link);
          waited++;
        end
        #(20.0 + 10.0 * (offset - 2));
      end else begin
        #(offset * 3.0);
      end
      peer_seam_reset(RESET_MIN_NS);
      wait_link_settled(4000);
      check_link_error($sformatf("seam reset %0d of the peer", offset));
      received_before = u_peer.blocks_received;
      core_wait(600);
      if (u_peer.blocks_received == received_before) begin
        fail("forwarding did not resume after a seam reset of the peer");
      end
    end

    check_link_error("seam resets of the peer");

    // the adapter drops the link for 20 to 200 seam cycles in traffic both ways, once while
    // incoming blocks wait here for room
    for (int drop = 0; drop < 3; drop++) begin
      if (drop == 2) begin
        u_gpc.hold_completions = 1'b1;
        core_wait(150);
      end
      u_peer.adapter_on = 1'b0;
      #(drop == 0 ? 20.0 : drop == 1 ? 200.0 : 90.0);
      u_peer.adapter_on = 1'b1;
      if (drop == 2) begin
        core_wait(100);
        u_gpc.hold_completions = 1'b0;
      end
      wait_link_settled(4000);
      received_before = u_peer.blocks_received;
      core_wait(600);
      if (u_peer.blocks_received == received_before) begin
        fail($sformatf("forwarding did not resume after a link drop of the adapter (drop %0d)", drop));
      end
    end
    check_link_error("link drops");

    check_short_feedback_count();
    check_core_reset_clears_error();
    traffic_on = 1'b0;
    wait_quiet(12000);
    check_counted_block_at_reset();
    set_forwarding(1'b1);

    traffic_on = 1'b0;
    wait_quiet(12000);
    check_idle_feedback();
    check_counters();
  endtask

  // The peer reports one block less than the range that it has just taken, and then stays silent.
  task automatic check_short_feedback_count();
    int unsigned waited;
    logic [31:0] value;

    begin_case("feedback count inside a range");
    u_peer.return_share = 1'b0;
    u_peer.owed = 0;
    u_peer.short_feedback = 1'b1;
    waited = 0;
    while (!u_peer.hold_sending && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_peer.hold_sending) begin
      fail("feedback count inside a range: no range of two or more blocks reached the peer model within 4000 core cycles");
    end else begin
      core_wait(600);
      read_status(value);
      if (!value[STATUS_LINK_ERROR]) begin
        fail($sformatf("feedback count inside a range: STATUS %h, a count ending inside a retained range left LINK_ERROR at 0",
                       value));
      end
    end
    u_peer.short_feedback = 1'b0;
    u_peer.hold_sending = 1'b0;
    u_peer.return_share = 1'b1;
    u_peer.feedback_grace_until = $realtime + 500.0;
    core_reset_in_traffic(1'b0, 1'b0);
  endtask

  // LINK_ERROR holds until the next core reset, and no error follows the two bad headers.
  task automatic check_core_reset_clears_error();
    logic [31:0] value;

    begin_case("core reset clears LINK_ERROR");
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        u_peer.queue_bad_header(3'd6, 0);
      end else begin
        u_peer.queue_bad_header(3'd1, 20);
      end
      core_wait(150);
      read_status(value);
      if (!value[STATUS_LINK_ERROR]) begin
        fail($sformatf("core reset clears LINK_ERROR: STATUS %h, bad header %0d from the peer did not set LINK_ERROR",
                       value, round));
      end
      pulse_reset(1'b1, 1'b0, 1'b0, 60.0);
      wait_link_settled(4000);
      core_wait(100);
      read_status(value);
      if (value[STATUS_LINK_ERROR]) begin
        fail($sformatf("core reset clears LINK_ERROR: STATUS %h after a core reset and link init", value));
      end
    end
  endtask

  // Every core but one is full, so the die reports room for one 64-warp block, which the peer
  // forwards while a local 64-warp block takes that core first. The peer's block then waits here
  // until a core reset, and must still be launched once, here or on the peer.
  task automatic check_counted_block_at_reset();
    longint unsigned sent_before;
    int unsigned     waited;
    int              grid_id;
    int              peer_key;
    byte             state;

    begin_case("counted peer block at a core reset");
    set_forwarding(1'b0);
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES - 1, 1, 1, 64, 0, 0), 300);
    core_wait(100);
    u_peer.return_share = 1'b0;
    u_peer.owed = 0;
    u_peer.close_peer_grids();
    u_peer.peer_grid_descs = '{make_desc(0, 0, 1, 1, 1, 64, 0, 0, 0)};
    sent_before = peer_sent_blocks;
    u_peer.extra_blocks = 1;
    waited = 0;
    while (peer_sent_blocks == sent_before && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (peer_sent_blocks == sent_before) begin
      fail("counted peer block at a core reset: the peer model forwarded no 64-warp block within 1000 core cycles");
    end
    grid_id = send_grid(0, 1, 1, 1, 64, 0, 0);
    wait_grid_launched(grid_id, 100);
    core_wait(300);
    peer_key = grid_key(1'b1, u_peer.peer_grid_count);
    note($sformatf("peer block in state %0d, %0d ranges retained by the peer model before the core reset",
                   peer_grids[peer_key].state[0], u_peer.retained.size()));

    pulse_reset(1'b1, 1'b0, 1'b0, 60.0);
    wait_link_settled(4000);
    core_wait(1000);
    state = peer_grids[peer_key].state[0];
    if (state != BLOCK_LOCAL && state != BLOCK_BACK) begin
      fail($sformatf("counted peer block at a core reset: block 0 of peer grid %0d was taken here and launched on neither die (state %0d)",
                     peer_key & 8'hFF, state));
    end
    u_peer.peer_grid_descs.delete();
    u_peer.extra_blocks = 0;
    u_peer.return_share = 1'b1;
    u_gpc.hold_completions = 1'b0;
  endtask

  task automatic wait_batch_leaving(input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (!(d2d_tx_valid && d2d_tx_flit[127:125] == 3'd1) && waited < limit_cycles) begin
      @(negedge clk_link);
      waited++;
    end
    if (waited >= limit_cycles) begin
      fail($sformatf("no batch left the block within %0d seam cycles", limit_cycles));
    end
  endtask

  // The peer's seam domain alone: its queues, buffer and link go, its counts and retention stay.
  task automatic peer_seam_reset(input real length_ns);
    u_peer.peer_seam_on = 1'b0;
    #(length_ns);
    u_peer.peer_seam_on = 1'b1;
  endtask

  // PARK MESSAGE ORDER
  // The park message goes behind the last batch, and a die whose park went out starts a new
  // sequence before it forwards again, so no batch header leaves between a park message and the
  // next link init at the pins. The flit after a batch header is its descriptor, whatever its bits.
  bit      tx_descriptor_next;
  bit      tx_park_out;
  realtime tx_park_time;
  realtime tx_feedback_time;
  realtime tx_room_time;
  longint unsigned tx_batches;

  initial begin
    tx_room_time = 0;
    tx_batches = 0;
    tx_descriptor_next = 1'b0;
    tx_park_out = 1'b0;
    tx_park_time = 0;
    tx_feedback_time = 0;
  end

  always @(negedge clk_link) begin
    if (!checking || !d2d_tx_valid) begin
      tx_descriptor_next = 1'b0;
    end else if (tx_descriptor_next) begin
      tx_descriptor_next = 1'b0;
    end else begin
      // room reported behind the park message while the request is still high
      if (tx_park_out && pwr_seam_park && d2d_tx_flit[124] && d2d_tx_flit[119:80] != '0
          && (d2d_tx_flit[127:125] == 3'd1 || d2d_tx_flit[127:125] == 3'd2)) begin
        tx_room_time = $realtime;
      end
      case (d2d_tx_flit[127:125])
        3'd1: begin
          tx_descriptor_next = 1'b1;
          tx_batches++;
          if (tx_park_out) begin
            fail($sformatf("park lowered behind the park message: a batch header left %0.1f ns after the park message, before a new link init",
                           $realtime - tx_park_time));
          end
        end
        3'd2: tx_feedback_time = $realtime;
        3'd3: tx_park_out = 1'b0;
        3'd4: begin
          tx_park_out = 1'b1;
          tx_park_time = $realtime;
        end
        default: ;
      endcase
    end
  end

  // On a quiet link the park request is raised just after a feedback header has left, so that the
  // block's next feedback can carry the zero fit fields of the park.
  task automatic raise_park_after_feedback();
    realtime last;
    int unsigned waited;
    last = tx_feedback_time;
    waited = 0;
    while (tx_feedback_time == last && waited < 200) begin
      @(negedge clk_link);
      waited++;
    end
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
  endtask

  task automatic wait_park_message(input realtime after, input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (tx_park_time <= after && waited < limit_cycles) begin
      @(negedge clk_link);
      waited++;
    end
    if (tx_park_time <= after) begin
      fail($sformatf("no park message left the block within %0d seam cycles of the park request", limit_cycles));
    end
  endtask

  // PARK AND WAKE
  task automatic run_park();
    logic [31:0] value;

    watchdog_ns = 100000.0;
    u_gpc.run_min = 60;
    u_gpc.run_max = 110;
    u_peer.own_work = 1'b0;
    start_up(1'b1);
    wait_link_settled(2000);
    traffic_on = 1'b1;
    traffic_backlog = 500;
    core_wait(800);

    // park with batches in flight both ways
    if (u_peer.retained.size() == 0 && u_peer.rx_buffer.size() == 0) begin
      note("no batch was in flight when the park began");
    end
    park_seam(4000);
    core_wait(20);
    cfg_read(REG_STATUS, value);
    if (!value[STATUS_PARK_REQ] || !value[STATUS_SEAM_IDLE] || !value[STATUS_ISOLATED] || value[STATUS_LINK_UP]) begin
      fail($sformatf("STATUS %h while parked and isolated", value));
    end
    expect_reg(REG_FWD_COUNT, '1, 0, "FWD_COUNT while isolated");
    core_wait(600);

    // wake, then forwarding resumes after the link init
    wake_seam(1'b1);
    wait_resumed(3000);

    // park while the peer's last batches wait here for room, so the block takes them, and sends
    // its final count, only after the acknowledge and every credit are back
    core_wait(400);
    u_gpc.hold_completions = 1'b1;
    core_wait(150);
    fork
      park_seam(4000);
      begin
        core_wait(300);
        u_gpc.hold_completions = 1'b0;
      end
    join
    core_wait(200);
    wake_seam(1'b1);
    wait_resumed(3000);

    // both dies park at once and both power down
    core_wait(400);
    fork
      u_peer.peer_park = 1'b1;
      park_seam(4000);
    join
    wait_peer_idle(4000);
    u_peer.peer_seam_on = 1'b0;
    core_wait(300);
    u_peer.peer_seam_on = 1'b1;
    wake_seam(1'b1);
    u_peer.peer_park = 1'b0;
    wait_resumed(3000);

    // the peer alone parks, powers down and wakes
    core_wait(400);
    u_peer.peer_park = 1'b1;
    wait_peer_idle(4000);
    core_wait(100);
    expect_reg(REG_STATUS, 32'h0000_8000, 32'h0000_8000, "PEER_PARKED while the peer is parked");
    u_peer.peer_seam_on = 1'b0;
    core_wait(400);

    // with the peer parked and off, this die parks without a link and the seam engine runs
    traffic_on = 1'b0;
    wait_quiet(12000);
    park_without_link_and_bist(4000);
    u_peer.peer_seam_on = 1'b1;
    wait_link_settled(4000);
    u_peer.peer_park = 1'b0;
    traffic_on = 1'b1;
    wait_resumed(3000);

    check_peer_park_while_waiting();

    // LINK_ERROR holds until a core reset, so a core and seam reset follows each case that may set
    // it, and the next case starts from a clean status.
    check_park_lowered_behind_message();
    core_wait(600);
    traffic_on = 1'b0;
    wait_quiet(12000);
    check_peer_resets_at_idle();
    core_reset_in_traffic(1'b1, 1'b0);
    check_link_error("after the peer's core resets and a core and seam reset");
    check_peer_park_after_idle();
    core_reset_in_traffic(1'b1, 1'b0);
    check_link_error("after the peer parks at an idle die and a core and seam reset");
    check_peer_park_after_link_return();
    check_ack_as_park_falls();
    check_park_feedback_phases();

    traffic_on = 1'b0;
    wait_quiet(12000);
    check_idle_feedback();
    check_counters();
  endtask

  task automatic wait_dut_link_init(input longint unsigned seen, input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (u_peer.link_inits_received == seen && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // The peer raises its park just after the link returns and lowers it while it still waits for the
  // answer to its link init, so no park of the peer went out and its fall starts no sequence.
  task automatic check_peer_park_while_waiting();
    string           name;
    longint unsigned inits_before;
    int unsigned     waited;

    name = "peer park raised and lowered while the peer waits";
    begin_case(name);
    @(negedge clk_core);
    u_peer.adapter_on = 1'b0;
    core_wait(100);
    inits_before = u_peer.link_inits_sent;
    u_peer.adapter_on = 1'b1;
    waited = 0;
    while (u_peer.link_inits_sent == inits_before && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    u_peer.peer_park = 1'b1;
    core_wait(10);
    if (u_peer.link_inits_sent != inits_before + 1 || !u_peer.waiting || u_peer.park_sent) begin
      fail($sformatf("%s: the peer was not waiting without a park when its park fell (link inits %0d, waiting %0d, park sent %0d)",
                     name, u_peer.link_inits_sent - inits_before, u_peer.waiting, u_peer.park_sent));
    end
    u_peer.peer_park = 1'b0;
    wait_link_settled(2000);
    waited = 0;
    while (u_peer.first_batch_after_init == 0 && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_peer.first_batch_after_init == 0) begin
      fail($sformatf("%s: no batch reached the peer within 3000 core cycles of the link init exchange", name));
    end
    if (u_peer.link_inits_sent != inits_before + 1) begin
      fail($sformatf("%s: the peer started %0d sequences after the link returned, expected 1", name,
                     u_peer.link_inits_sent - inits_before));
    end
  endtask

  // Every local core is full and the block forwards steadily, and pwr_seam_park falls 0 to 30 seam
  // cycles after the park message. The order of the flits is checked at the pins.
  task automatic check_park_lowered_behind_message();
    begin_case("park lowered behind the park message");
    u_gpc.run_min = 500;
    u_gpc.run_max = 900;
    traffic_backlog = 800;
    core_wait(1200);
    for (int delay = 0; delay <= 30; delay++) begin
      realtime         asked;
      longint unsigned inits;
      wait_batch_leaving(4000);
      @(negedge clk_core);
      asked = $realtime;
      pwr_seam_park = 1'b1;
      wait_park_message(asked, 2000);
      repeat (delay) @(negedge clk_link);
      inits = u_peer.link_inits_received;
      @(negedge clk_core);
      pwr_seam_park = 1'b0;
      wait_dut_link_init(inits, 1000);
      wait_link_settled(3000);
      core_wait(40);
    end
    u_gpc.run_min = 60;
    u_gpc.run_max = 110;
    traffic_backlog = 500;
  endtask

  // On a quiet link the peer acknowledges the park at once, and pwr_seam_park falls one seam cycle
  // at a time around the arrival of that acknowledge.
  task automatic check_ack_as_park_falls();
    logic [31:0] value;

    begin_case("park acknowledge as park falls");
    read_status(value);
    if (value[STATUS_LINK_ERROR]) begin
      fail($sformatf("park acknowledge as park falls: STATUS %h shows LINK_ERROR before the case", value));
    end
    for (int delay = 2 * u_peer.link_delay - 2; delay <= 2 * u_peer.link_delay + 10; delay++) begin
      realtime         asked;
      longint unsigned inits;
      asked = $realtime;
      raise_park_after_feedback();
      wait_park_message(asked, 2000);
      repeat (delay) @(negedge clk_link);
      inits = u_peer.link_inits_received;
      @(negedge clk_core);
      pwr_seam_park = 1'b0;
      wait_dut_link_init(inits, 1000);
      wait_link_settled(3000);
      read_status(value);
      if (value[STATUS_LINK_ERROR]) begin
        fail($sformatf("park acknowledge as park falls: STATUS %h with pwr_seam_park lowered %0d seam cycles after the park message",
                       value, delay));
        break;
      end
    end
  endtask

  // On a quiet link pwr_seam_park rises 0 to 40 seam cycles after a feedback message has left, so the
  // park message meets the 32-cycle feedback timer and the local snapshot at every phase. No header
  // behind the park message may report room while the request is still high.
  task automatic check_park_feedback_phases();
    begin_case("park at each phase of the feedback timer");
    for (int phase = 0; phase <= 40; phase++) begin
      realtime         last;
      realtime         asked;
      longint unsigned inits;
      int unsigned     waited;

      last = tx_feedback_time;
      waited = 0;
      while (tx_feedback_time == last && waited < 200) begin
        @(negedge clk_link);
        waited++;
      end
      repeat (phase) @(negedge clk_link);
      @(negedge clk_core);
      asked = $realtime;
      pwr_seam_park = 1'b1;
      wait_park_message(asked, 2000);
      repeat (80) @(negedge clk_link);
      if (tx_room_time > tx_park_time) begin
        fail($sformatf("park at each phase of the feedback timer: a header reported room %0.1f ns after the park message, with pwr_seam_park raised %0d seam cycles after a feedback message",
                       tx_room_time - tx_park_time, phase));
      end

      inits = u_peer.link_inits_received;
      @(negedge clk_core);
      pwr_seam_park = 1'b0;
      wait_dut_link_init(inits, 1000);
      wait_link_settled(3000);
      core_wait(40);
    end
  endtask

  // The peer parks once this die is idle, so its park arrives after pwr_seam_idle has risen.
  task automatic check_peer_park_after_idle();
    int unsigned waited;
    logic [31:0] value;

    begin_case("peer park after idle");
    for (int gap = 0; gap < 2; gap++) begin
      raise_park_after_feedback();
      wait_idle(3000);
      core_wait(gap * 40);
      u_peer.peer_park = 1'b1;
      waited = 0;
      while (!(u_peer.peer_idle && pwr_seam_idle) && waited < 1500) begin
        @(negedge clk_core);
        waited++;
      end
      if (!(u_peer.peer_idle && pwr_seam_idle)) begin
        read_status(value);
        fail($sformatf("peer park after idle: the two dies were not idle together within %0d core cycles of the peer's park (peer idle %0d, its park acknowledged %0d, pwr_seam_idle %0d, STATUS %h)",
                       waited, u_peer.peer_idle, u_peer.park_ack_seen, pwr_seam_idle, value));
      end
      u_peer.peer_park = 1'b0;
      core_wait(4);
      pwr_seam_park = 1'b0;
      wait_link_settled(4000);
      core_wait(100);
    end
  endtask

  // The die is idle with the park request held, and the peer's core domain resets four times, each
  // time sending a link init with core_reset set and its count at 0, then feedback.
  task automatic check_peer_resets_at_idle();
    logic [31:0] value;

    begin_case("peer core resets at an idle die");
    note($sformatf("%0d blocks forwarded since the last link init of the block",
                   16'(u_peer.dut_recv_count - u_peer.dut_init_count)));
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    wait_idle(4000);
    core_wait(40);
    for (int round = 0; round < 4; round++) begin
      u_peer.core_reset_begin();
      core_wait(40);
      u_peer.core_reset_end();
      core_wait(200 + 60 * round);
      read_status(value);
      if (value[STATUS_LINK_ERROR]) begin
        fail($sformatf("peer core resets at an idle die: STATUS %h after link init %0d of the peer", value, round + 1));
        break;
      end
    end
    @(negedge clk_core);
    pwr_seam_park = 1'b0;
    wait_link_settled(4000);
    core_wait(100);
    read_status(value);
    if (value[STATUS_LINK_ERROR]) begin
      fail($sformatf("peer core resets at an idle die: STATUS %h once pwr_seam_park fell", value));
    end
  endtask

  // The adapter drops the link between two quiet dies, this die parks without it and is idle when the
  // link returns, and the peer then starts a sequence and parks. The peer's link init must be answered
  // and its park acknowledged while pwr_seam_park stays high here, and both dies must be idle with the
  // link up. Each row gives the core cycles from the drop to the park request, from the park request
  // to the link's return and from the return to the peer's park, and the adapter latency in seam cycles.
  typedef struct packed {
    logic [15:0] park_after_drop;
    logic [15:0] link_after_park;
    logic [15:0] peer_after_link;
    logic [15:0] latency;
  } link_return_round_t;

  localparam link_return_round_t [0:3] LINK_RETURN_ROUNDS = '{
    '{park_after_drop: 50, link_after_park: 50, peer_after_link: 200, latency: 2},
    '{park_after_drop: 400, link_after_park: 400, peer_after_link: 1500, latency: 30},
    '{park_after_drop: 260, link_after_park: 120, peer_after_link: 1100, latency: 11},
    '{park_after_drop: 130, link_after_park: 270, peer_after_link: 700, latency: 25}
  };

  // From the peer's park, a link init exchange and a park exchange for each die take four round trips,
  // at most 48 core cycles each at a latency of 30 seam cycles plus about 40 inside the block, and
  // two feedback periods add 52 more, about 400 core cycles in all. The limit allows five times that.
  localparam int LINK_RETURN_LIMIT = 2000;

  function automatic bit link_return_settled();
    return u_peer.peer_idle && u_peer.park_ack_seen && !u_peer.waiting && u_peer.link_up_seen && pwr_seam_idle && d2d_link_up;
  endfunction

  task automatic check_peer_park_after_link_return();
    string           name;
    int unsigned     waited;
    int unsigned     errors_before;
    longint unsigned flits_before;
    logic [31:0]     value;

    name = "peer park after the link returns to a die parked without it";
    errors_before = error_count;
    begin_case(name);
    for (int round = 0; round < 4; round++) begin
      link_return_round_t timing;
      timing = LINK_RETURN_ROUNDS[round];

      // drop, then park without the link
      @(negedge clk_core);
      u_peer.adapter_on = 1'b0;
      core_wait(timing.park_after_drop);
      pwr_seam_park = 1'b1;
      waited = 0;
      while (!pwr_seam_idle && waited < timing.link_after_park) begin
        @(negedge clk_core);
        waited++;
      end
      if (!pwr_seam_idle) begin
        fail($sformatf("%s: pwr_seam_idle did not rise within %0d core cycles of a park without the link (round %0d)",
                       name, timing.link_after_park, round));
      end
      core_wait(timing.link_after_park - waited);

      // link back, the peer's new sequence, then its park
      u_peer.set_link_delay(timing.latency);
      flits_before = u_peer.flits_received;
      u_peer.adapter_on = 1'b1;
      core_wait(timing.peer_after_link);
      u_peer.peer_park = 1'b1;
      waited = 0;
      while (!link_return_settled() && waited < LINK_RETURN_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      read_status(value);
      if (!link_return_settled()) begin
        fail($sformatf("%s: the two dies were not idle together with the link up within %0d core cycles of the peer's park (round %0d: park %0d, link back %0d and peer park %0d core cycles after the previous step, latency %0d; %0d flits from the block since the link came back, peer waiting %0d, its park acknowledged %0d, pwr_seam_idle %0d, STATUS %h)",
                       name, LINK_RETURN_LIMIT, round, timing.park_after_drop, timing.link_after_park,
                       timing.peer_after_link, timing.latency, u_peer.flits_received - flits_before, u_peer.waiting,
                       u_peer.park_ack_seen, pwr_seam_idle, value));
      end else if (!value[STATUS_SEAM_IDLE] || !value[STATUS_PARK_REQ] || !value[STATUS_LINK_UP] || !value[STATUS_PEER_PARKED]
                   || value[STATUS_LINK_ERROR]) begin
        fail($sformatf("%s: STATUS %h with both dies idle (round %0d)", name, value, round));
      end else begin
        note($sformatf("round %0d: both dies idle %0d core cycles after the peer's park", round, waited));
      end

      // both parks withdrawn, and the next round starts from a settled link
      u_peer.peer_park = 1'b0;
      core_wait(4);
      pwr_seam_park = 1'b0;
      wait_link_settled(4000);
      core_wait(100);
      if (error_count != errors_before) begin
        break;
      end
    end
    check_link_error(name);
  endtask

  // Park request held, idle without the link, a seam memory test, then the request withdrawn.
  task automatic park_without_link_and_bist(input int unsigned limit_cycles);
    logic [31:0] status;
    int unsigned waited;
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    waited = 0;
    while (!pwr_seam_idle && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (!pwr_seam_idle) begin
      fail($sformatf("pwr_seam_idle did not rise within %0d core cycles of a park without the link", limit_cycles));
    end else begin
      core_wait(80);
      bist_run(1, 8000, status);
      check_bist_results(8, 11, status);
    end
    @(negedge clk_core);
    pwr_seam_park = 1'b0;
    core_wait(100);
  endtask

  task automatic wait_idle(input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (!pwr_seam_idle && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (!pwr_seam_idle) begin
      fail($sformatf("pwr_seam_idle did not rise within %0d core cycles of the park request", limit_cycles));
    end
  endtask

  task automatic wait_peer_idle(input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (!u_peer.peer_idle && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_peer.peer_idle) begin
      fail($sformatf("the peer model's park did not complete within %0d core cycles (ack %0d, buffer %0d, queue %0d, credits %0d, retained %0d, count sent %0d of %0d)",
                     limit_cycles, u_peer.park_ack_seen, u_peer.rx_buffer.size(), u_peer.send_queue.size(), u_peer.credits,
                     u_peer.retained.size(), u_peer.last_feedback_count, u_peer.received_count()));
    end
  endtask

  // Forwarding must restart within two seam round trips and one feedback period of the last link init.
  localparam real RESUME_LIMIT_NS = 160.0;

  task automatic wait_resumed(input int unsigned limit_cycles);
    int unsigned waited;
    real         resume_ns;
    waited = 0;
    while (u_peer.first_batch_after_init == 0 && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_peer.first_batch_after_init == 0) begin
      fail($sformatf("no batch reached the peer within %0d core cycles of the wake", limit_cycles));
      return;
    end
    resume_ns = u_peer.first_batch_after_init - u_peer.last_init_time;
    $display("FIGURE resume_after_link_init_ns %0d", int'(resume_ns));
    if (resume_ns > RESUME_LIMIT_NS) begin
      fail($sformatf("forwarding resumed %0.1f ns after the last link init", resume_ns));
    end
  endtask

  // ABSENT PEER
  int unsigned flits_without_link;
  int unsigned link_down_cycles;

  initial begin
    flits_without_link = 0;
    link_down_cycles = 0;
  end

  // A flit already on its way when d2d_link_up falls is allowed for four seam cycles.
  always @(negedge clk_link) begin
    link_down_cycles = d2d_link_up ? 0 : link_down_cycles + 1;
    if (checking && d2d_tx_valid && link_down_cycles > 4) begin
      flits_without_link++;
      if (flits_without_link == 1) begin
        fail("flit sent while d2d_link_up is low");
      end
    end
  end

  task automatic run_absent();
    watchdog_ns = 40000.0;
    u_gpc.run_min = 60;
    u_gpc.run_max = 100;
    start_up(1'b0);
    traffic_on = 1'b1;
    traffic_backlog = 500;
    core_wait(1200);
    if (forwarded_blocks != 0 || u_peer.flits_received != 0) begin
      fail("blocks forwarded without a peer");
    end

    // park without a peer from power-up, where the seam engine can then run
    traffic_on = 1'b0;
    wait_quiet(12000);
    park_without_link_and_bist(3000);

    // An isolation pulse of one core cycle, with the seam powered and no peer, has no seam reset
    // behind it, so the clamps stay on and idle keeps its level. A seam reset then ends the hold,
    // and the balancer takes the opening of the clamps as a wake.
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    wait_idle(3000);
    core_wait(20);
    pwr_iso_en = 1'b1;
    @(negedge clk_core);
    pwr_iso_en = 1'b0;
    check_idle_held(200);
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    wait_clamps_open(8);
    check_no_idle_after_wake(300);
    pwr_seam_park = 1'b0;
    core_wait(100);

    // A seam reset that began with the clamps open and is still seen asserted when they close counts, so an
    // isolation pulse of one core cycle just after its release is a wake of one cycle.
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    wait_idle(3000);
    core_wait(20);
    rst_seam_n = 1'b0;
    core_wait(int'(RESET_MIN_NS / core_period));
    rst_seam_n = 1'b1;
    core_wait(1);
    pwr_iso_en = 1'b1;
    core_wait(1);
    pwr_iso_en = 1'b0;
    wait_clamps_open(4);
    check_no_idle_after_wake(300);
    pwr_seam_park = 1'b0;
    core_wait(100);

    // Isolation raised with the park request, before idle, and lowered after a seam reset is no wake,
    // so the die still reaches idle without a link.
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    pwr_iso_en = 1'b1;
    core_wait(4);
    if (pwr_seam_idle) begin
      fail("pwr_seam_idle rose before the isolation raised with the park request");
    end
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    core_wait(8);
    @(negedge clk_core);
    pwr_iso_en = 1'b0;
    wait_clamps_open(4);
    wait_idle(3000);
    #(60.0);
    expect_reg(REG_STATUS, 32'h0000_1b00, 32'h0000_0a00, "STATUS after isolation that began before idle");
    @(negedge clk_core);
    pwr_seam_park = 1'b0;
    core_wait(100);

    // park and wake without a peer
    traffic_on = 1'b1;
    core_wait(300);
    park_seam(3000);
    core_wait(300);
    wake_seam(1'b0);
    core_wait(300);

    // the peer comes up late
    u_peer.own_work = 1'b0;
    u_peer.adapter_on = 1'b1;
    u_peer.peer_seam_on = 1'b1;
    wait_link_settled(4000);
    core_wait(800);
    if (forwarded_blocks == 0) begin
      fail("nothing forwarded after the peer came up");
    end

    // the link drops with batches queued behind exhausted credits, then the seam parks alone
    u_peer.receive_hold = 1000000;
    u_peer.receive_hold_left = 1000000;
    core_wait(300);
    u_peer.adapter_on = 1'b0;
    core_wait(60);
    park_seam(4000);
    core_wait(200);
    wake_seam(1'b0);
    core_wait(300);

    // the peer returns and the next link init settles what was in flight
    u_peer.receive_hold = 0;
    u_peer.receive_hold_left = 0;
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    core_wait(800);

    traffic_on = 1'b0;
    wait_quiet(12000);
    check_idle_feedback();
    check_counters();
  endtask

  // CREDITS
  task automatic run_credits();
    int grid_id;
    watchdog_ns = 100000.0;
    u_gpc.run_min = 300;
    u_gpc.run_max = 400;
    u_peer.own_work = 1'b0;
    u_peer.return_share = 1'b0;
    u_peer.extra_blocks = 160;

    // The peer drains its buffer only after 80 seam cycles without a flit, longer than the
    // round trip, so every returned credit is spent before the next drain and the buffer fills.
    // Its blocks run short enough that its cores never fill, so only credits hold the block back.
    u_peer.receive_hold = 80;
    u_peer.incoming_run = 120;

    // the adapter and the peer come up well after this die
    start_up(1'b0);
    core_wait(300);
    u_peer.adapter_on = 1'b1;
    u_peer.peer_seam_on = 1'b1;
    wait_link_settled(4000);

    // one long grid, most of which an idle peer takes
    grid_id = send_grid(0, 48, 32, 1, 2, 16, 8);
    wait_grid_launched(grid_id, 12000);
    note($sformatf("%0d of %0d blocks forwarded, at most %0d flits outstanding, %0d seam cycles without a credit",
                   forwarded_blocks, own_grids[grid_key(1'b0, grid_id)].size, u_peer.max_dut_outstanding,
                   u_peer.dut_credit_empty_cycles));
    if (forwarded_blocks <= NUM_CORES * SLOTS_PER_CORE) begin
      fail($sformatf("forwarding stopped after %0d blocks although the peer was idle", forwarded_blocks));
    end
    if (u_peer.max_dut_outstanding != CREDITS) begin
      fail($sformatf("credits never ran out: at most %0d flits outstanding", u_peer.max_dut_outstanding));
    end
    if (u_peer.dut_credit_empty_cycles == 0) begin
      fail("the block never held zero credits at its pins while the grid was forwarded");
    end

    // every credit is still there: with none returned, exactly eight flits go out
    u_peer.receive_hold = 1000000;
    u_peer.receive_hold_left = 1000000;
    core_wait(600);
    if (u_peer.outstanding != CREDITS) begin
      fail($sformatf("with no credit returned the DUT sent %0d flits, it holds %0d credits", u_peer.outstanding, CREDITS));
    end
    u_peer.feedback_grace_until = $realtime + 500.0;
    u_peer.receive_hold = 0;
    u_peer.receive_hold_left = 0;
    wait_quiet(12000);

    // Isolation in traffic: every local core is full, the block is out of credits with batches queued,
    // and the peer has just returned credits, so the seam sends while its outputs are clamped. A seam
    // reset follows under isolation. The completions resume with the isolation, because the re-base
    // returns the ranges that the peer did not take to local launch.
    u_gpc.hold_completions = 1'b1;
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 64, 0, 0), 300);
    u_peer.receive_hold = 300;
    grid_id = send_grid(0, 32, 1, 24, 2, 16, 8);
    isolate_after_credit_return(6000);
    u_peer.receive_hold = 0;
    u_peer.receive_hold_left = 0;
    u_peer.feedback_grace_until = $realtime + 2000.0;
    u_gpc.hold_completions = 1'b0;
    core_wait(80);
    rst_seam_n = 1'b0;
    #(RESET_MIN_NS);
    rst_seam_n = 1'b1;
    core_wait(8);
    @(negedge clk_core);
    pwr_iso_en = 1'b0;
    wait_link_settled(4000);
    wait_grid_launched(grid_id, 12000);
    wait_quiet(12000);

    check_link_drops_during_init();
    check_feedback_past_half_count();
    wait_quiet(12000);
    check_idle_feedback();
    check_counters();
  endtask

  // Every local core is full while the block forwards, so the re-base after a link drop of 26 seam
  // cycles returns ranges into an incoming walker that cannot launch them, and the peer's answer to
  // the new sequence waits behind it. The link then drops again for 13 seam cycles. The peer model
  // checks that no batch leaves before a link init acknowledging the block's newest seq arrives.
  // Every local core is full and holds its blocks when forwarding is enabled, so the block sends a
  // burst of ranges of 32-warp blocks to an idle peer. The adapter drops the link for 26 seam
  // cycles while three of them are on the wire, so the re-base returns them to an incoming walker
  // that cannot launch them all, and the peer's answer to the new sequence waits behind that. The
  // link then drops for 13 seam cycles, and the cores complete again. The peer model checks that
  // no batch leaves before a link init acknowledging the block's newest seq can have reached it.
  task automatic check_link_drops_during_init();
    int unsigned     waited;
    longint unsigned inits;
    longint unsigned batches;

    begin_case("link drops during link init");
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.set_link_delay(40);
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    u_gpc.run_min = 40;
    u_gpc.run_max = 80;
    u_peer.return_share = 1'b0;
    u_peer.owed = 0;
    for (int round = 0; round < 2; round++) begin
      set_forwarding(1'b0);
      u_gpc.hold_completions = 1'b1;
      void'(send_grid(0, 32, 16, 1, 32, 0, 0));
      core_wait(300);
      batches = tx_batches;
      fork
        cfg_write_reg(REG_CTRL, 32'h1);
      join_none
      waited = 0;
      while (tx_batches < batches + 3 && waited < 2000) begin
        @(negedge clk_link);
        waited++;
      end
      @(negedge clk_link);
      inits = u_peer.link_inits_received;
      u_peer.adapter_on = 1'b0;
      #(26.0);
      u_peer.adapter_on = 1'b1;
      wait_dut_link_init(inits, 2000);
      waited = 0;
      while (u_peer.start_ack_arrival() == 0 && waited < 2000) begin
        @(negedge clk_link);
        waited++;
      end
      repeat (u_peer.link_delay + 4 + 8 * round) @(negedge clk_link);
      u_peer.adapter_on = 1'b0;
      #(13.0);
      u_peer.adapter_on = 1'b1;
      core_wait(60);
      u_gpc.hold_completions = 1'b0;
      wait_link_settled(4000);
      wait_quiet(6000);
    end
    note($sformatf("%0d batches left the block before its sequence was acknowledged", u_peer.early_batches));
    check_second_drop_at_answer();
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.set_link_delay(25);
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
  endtask

  // Completions are released as the peer's answer to the block's sequence arrives, and the second
  // drop is swept over a few seam cycles after it. At one of them the block starts its next
  // sequence in the cycle in which it takes that answer, which acknowledges only the replaced
  // sequence. No batch may leave before the next sequence is acknowledged.
  localparam int SECOND_DROP_FIRST = 25;
  localparam int SECOND_DROP_LAST = 33;

  task automatic check_second_drop_at_answer();
    int unsigned     waited;
    longint unsigned inits;
    longint unsigned batches;

    begin_case("second link drop as the answer arrives");
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.set_link_delay(19);
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    for (int after = SECOND_DROP_FIRST; after <= SECOND_DROP_LAST; after++) begin
      set_forwarding(1'b0);
      u_gpc.hold_completions = 1'b1;
      void'(send_grid(0, 32, 16, 1, 32, 0, 0));
      core_wait(300);
      batches = tx_batches;
      fork
        cfg_write_reg(REG_CTRL, 32'h1);
      join_none
      waited = 0;
      while (tx_batches < batches + 3 && waited < 2000) begin
        @(negedge clk_link);
        waited++;
      end
      @(negedge clk_link);
      inits = u_peer.link_inits_received;
      u_peer.adapter_on = 1'b0;
      #(26.0);
      u_peer.adapter_on = 1'b1;
      wait_dut_link_init(inits, 2000);

      // answer arrival, then the second drop
      waited = 0;
      while ((u_peer.start_ack_arrival() == 0 || u_peer.seam_cycle < u_peer.start_ack_arrival()) && waited < 2000) begin
        @(negedge clk_link);
        waited++;
      end
      u_gpc.hold_completions = 1'b0;
      repeat (after) @(negedge clk_link);
      u_peer.adapter_on = 1'b0;
      #(13.0);
      u_peer.adapter_on = 1'b1;
      core_wait(400);
      wait_link_settled(4000);
      wait_quiet(6000);
    end
  endtask

  // The peer forwards one-warp blocks as fast as the feedback allows and the block forwards
  // nothing, so its received count passes 0x8000 within one link sequence. Feedback must keep
  // coming at least every 32 seam cycles, with the credit loop and the peer's buffer as slack.
  localparam int FEEDBACK_GAP_LIMIT = 32 + 16;

  task automatic check_feedback_past_half_count();
    logic [15:0]     received;
    longint unsigned gap;
    longint unsigned worst_gap;
    int unsigned     waited;

    begin_case("feedback after 0x8000 blocks");
    set_forwarding(1'b0);
    u_gpc.run_min = 20;
    u_gpc.run_max = 40;
    u_peer.return_share = 1'b0;
    u_peer.owed = 0;
    u_peer.close_peer_grids();
    u_peer.peer_grid_descs = '{make_desc(0, 0, 256, 16, 1, 1, 0, 0, 0)};
    u_peer.extra_blocks = 34000;
    worst_gap = 0;
    waited = 0;
    received = 0;
    while (waited < 48000) begin
      core_wait(8);
      waited += 8;
      received = u_peer.dut_recv_count - u_peer.dut_init_count;
      gap = u_peer.seam_cycle - u_peer.last_dut_feedback_cycle;
      if (gap > worst_gap) begin
        worst_gap = gap;
      end
      if (gap > FEEDBACK_GAP_LIMIT + 2 * u_peer.link_delay || received >= 16'h8400) begin
        break;
      end
    end
    note($sformatf("received count %h after %0d core cycles, longest feedback gap %0d seam cycles", received, waited,
                   worst_gap));
    if (worst_gap > FEEDBACK_GAP_LIMIT + 2 * u_peer.link_delay) begin
      fail($sformatf("feedback after 0x8000 blocks: no feedback for %0d seam cycles once the block had reported %h blocks received since its link init",
                     worst_gap, received));
    end else if (received < 16'h8400) begin
      fail($sformatf("feedback after 0x8000 blocks: only %h blocks received in %0d core cycles", received, waited));
    end

    // A new link sequence covers whatever the lost feedback left open.
    u_peer.extra_blocks = 0;
    u_peer.peer_grid_descs.delete();
    u_peer.return_share = 1'b1;
    core_wait(200);
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    set_forwarding(1'b1);
  endtask

  task automatic isolate_after_credit_return(input int unsigned limit_cycles);
    realtime     pulse_time;
    int unsigned waited;
    waited = 0;
    while (u_peer.outstanding != CREDITS && waited < limit_cycles) begin
      @(negedge clk_link);
      waited++;
    end
    pulse_time = u_peer.last_credit_pulse_time;
    while (u_peer.last_credit_pulse_time == pulse_time && waited < limit_cycles) begin
      @(negedge clk_link);
      waited++;
    end
    if (waited >= limit_cycles) begin
      fail($sformatf("the block did not run out of credits and get one back within %0d seam cycles", limit_cycles));
    end
    @(negedge clk_core);
    pwr_iso_en = 1'b1;
  endtask

  // ISOLATION HOLD
  // d2d_link_ready rises 64 seam cycles after the seam leaves reset, so after this long it stands
  // behind its clamp and shows at the pin in the cycle that the clamps open. The adapter must keep
  // d2d_link_up low meanwhile, because the seam grants its first credits as soon as its link is live
  // and the clamps would swallow them.
  localparam real LINK_READY_NS = 100.0;

  task automatic expect_hold_status(input bit clamped, input bit held, input string what);
    #(60.0);
    expect_reg(REG_STATUS, (32'h1 << STATUS_ISOLATED) | (32'h1 << STATUS_ISO_HELD),
               (32'(clamped) << STATUS_ISOLATED) | (32'(held) << STATUS_ISO_HELD), what);
  endtask

  task automatic wait_clamps_open(input int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (hold_clamped && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (hold_clamped) begin
      fail($sformatf("the isolation hold did not end within %0d core cycles of the seam reset", limit_cycles));
    end
  endtask

  // Idle keeps its level through the hold, whose STATUS bits read 1.
  task automatic check_idle_held(input int unsigned cycles);
    int unsigned low_cycles;
    low_cycles = 0;
    repeat (cycles) begin
      @(negedge clk_core);
      low_cycles += int'(!pwr_seam_idle);
    end
    if (low_cycles != 0) begin
      fail($sformatf("pwr_seam_idle low for %0d core cycles of the isolation hold", low_cycles));
    end
    expect_reg(REG_STATUS, 32'h0004_1200, 32'h0004_1200, "STATUS with idle held in the isolation hold");
  endtask

  // The clamps open in the cycle after pwr_iso_en falls when a qualifying seam reset was recorded.
  task automatic lower_isolation_after_reset();
    @(negedge clk_core);
    if (d2d_link_ready) begin
      fail("d2d_link_ready high at the pin before pwr_iso_en fell");
    end
    pwr_iso_en = 1'b0;
    @(negedge clk_core);
    if (!d2d_link_ready) begin
      fail("d2d_link_ready low in the cycle after pwr_iso_en fell, so the clamps stayed on after a seam reset");
    end
  endtask

  // A wake with the adapter down, whose pwr_iso_en falls only once d2d_link_ready stands behind its clamp.
  task automatic wake_seam_late();
    u_peer.adapter_on = 1'b0;
    seam_clock_on = 1'b1;
    #(RESET_MIN_NS);
    rst_seam_n = 1'b1;
    #(LINK_READY_NS);
    expect_hold_status(1'b1, 1'b0, "out of seam reset and still isolated");
    lower_isolation_after_reset();
    core_wait(40);
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    @(negedge clk_core);
    pwr_seam_park = 1'b0;
  endtask

  task automatic start_hold(input int unsigned isolated_cycles);
    @(negedge clk_core);
    pwr_iso_en = 1'b1;
    core_wait(isolated_cycles);
    pwr_iso_en = 1'b0;
  endtask

  // While held nothing crosses either way, SEAM_RESET reads 1 from the clamped seam level, FWD_COUNT
  // reads 0, and local launches go on.
  task automatic check_hold_traffic(input int unsigned cycles, input string what);
    longint unsigned flits_before;
    longint unsigned forwarded_before;
    longint unsigned remote_before;
    longint unsigned local_before;
    flits_before = u_peer.flits_received;
    forwarded_before = forwarded_blocks;
    remote_before = remote_launches;
    local_before = local_launches;
    core_wait(cycles);
    if (!hold_held) begin
      fail($sformatf("%s: the reference model shows no isolation hold", what));
    end
    if (u_peer.flits_received != flits_before || forwarded_blocks != forwarded_before) begin
      fail($sformatf("%s: %0d flits and %0d blocks reached the peer", what, u_peer.flits_received - flits_before,
                     forwarded_blocks - forwarded_before));
    end
    if (remote_launches != remote_before) begin
      fail($sformatf("%s: %0d blocks of the peer launched", what, remote_launches - remote_before));
    end
    if (local_launches == local_before) begin
      fail($sformatf("%s: local launches stopped", what));
    end
    expect_reg(REG_STATUS, 32'h0004_3100, 32'h0004_3000, $sformatf("%s: STATUS", what));
    expect_reg(REG_FWD_COUNT, '1, 32'h0, $sformatf("%s: FWD_COUNT", what));
  endtask

  // The figure of the resume time belongs to the park run, so this run only notes its own. After a
  // hold in traffic the re-base returns the peer's uncovered ranges to its own cores, so the capacity
  // rule may hold forwarding back for longer than after a park, and only its return is checked.
  task automatic wait_forwarding(input int unsigned limit_cycles, input real limit_ns, input string what);
    int unsigned waited;
    real         resume_ns;
    waited = 0;
    while (u_peer.first_batch_after_init == 0 && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_peer.first_batch_after_init == 0) begin
      fail($sformatf("%s: no batch reached the peer within %0d core cycles", what, limit_cycles));
      return;
    end
    resume_ns = u_peer.first_batch_after_init - u_peer.last_init_time;
    note($sformatf("%s: forwarding resumed %0.1f ns after the last link init", what, resume_ns));
    if (limit_ns > 0.0 && resume_ns > limit_ns) begin
      fail($sformatf("%s: forwarding resumed %0.1f ns after the last link init", what, resume_ns));
    end
  endtask

  task automatic wait_remote_launches(input int unsigned limit_cycles, input string what);
    longint unsigned remote_before;
    int unsigned     waited;
    remote_before = remote_launches;
    waited = 0;
    while (remote_launches == remote_before && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (remote_launches == remote_before) begin
      fail($sformatf("%s: no block of the peer launched within %0d core cycles", what, limit_cycles));
    end
  endtask

  task automatic run_hold();
    longint unsigned forwarded_before;
    longint unsigned remote_before;

    watchdog_ns = 60000.0;
    u_gpc.run_min = 60;
    u_gpc.run_max = 110;
    u_peer.own_work = 1'b0;
    start_up(1'b1);
    wait_link_settled(2000);
    expect_reg(REG_ID, '1, {ID_CODE, ID_REVISION, 8'(NUM_CORES)}, "ID");
    traffic_on = 1'b1;
    traffic_backlog = 500;
    core_wait(800);

    // ordinary park and wake in traffic, with the 1.0 timing
    park_seam(4000);
    expect_hold_status(1'b1, 1'b0, "parked and isolated");
    core_wait(200);
    wake_seam_late();
    expect_hold_status(1'b0, 1'b0, "after a wake");
    wait_forwarding(3000, RESUME_LIMIT_NS, "wake");

    // pwr_iso_en lowered with the seam clock stopped and its reset still held, so the clamps wait for
    // the release
    core_wait(400);
    park_seam(4000);
    core_wait(100);
    pwr_iso_en = 1'b0;
    core_wait(200);
    expect_hold_status(1'b1, 1'b1, "isolation lowered under a held seam reset");
    seam_clock_on = 1'b1;
    #(RESET_MIN_NS);
    rst_seam_n = 1'b1;
    wait_clamps_open(4);
    expect_hold_status(1'b0, 1'b0, "after the release of a held seam reset");
    wait_link_settled(4000);
    @(negedge clk_core);
    pwr_seam_park = 1'b0;
    wait_forwarding(3000, RESUME_LIMIT_NS, "wake with isolation lowered under a held seam reset");

    // isolation lowered in traffic without a seam reset, after blocks have crossed both ways
    forwarded_before = forwarded_blocks;
    remote_before = remote_launches;
    core_wait(600);
    if (forwarded_blocks == forwarded_before || remote_launches == remote_before) begin
      fail("no block crossed both ways before the isolation hold");
    end
    start_hold(200);
    check_hold_traffic(800, "hold in traffic");

    // a core reset alone neither ends the hold nor hides it once snapshots resume
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 200.0);
      begin
        #(20.0);
        expect_reg(REG_STATUS, '1, 32'h0001_0000, "STATUS in a core reset during the hold");
      end
    join
    #(110.0);
    check_hold_traffic(400, "hold after a core reset");

    // isolation raised again during the hold and lowered without a new seam reset
    @(negedge clk_core);
    pwr_iso_en = 1'b1;
    expect_hold_status(1'b1, 1'b0, "isolation raised during the hold");
    @(negedge clk_core);
    pwr_iso_en = 1'b0;
    check_hold_traffic(300, "hold after isolation raised and lowered");

    // seam resets of 20 and 36 ns do not qualify, and one of 38.75 ns ends the hold at its release
    pulse_reset(1'b0, 1'b1, 1'b0, 20.0);
    check_hold_traffic(300, "hold after a 20 ns seam reset");
    pulse_reset(1'b0, 1'b1, 1'b0, 36.0);
    check_hold_traffic(300, "hold after a 36 ns seam reset");
    pulse_reset(1'b0, 1'b1, 1'b0, 38.75);
    wait_clamps_open(4);
    expect_hold_status(1'b0, 1'b0, "after a 38.75 ns seam reset during the hold");
    wait_link_settled(4000);
    wait_forwarding(3000, 0.0, "after the hold");
    wait_remote_launches(3000, "after the isolation hold");

    // a long seam reset qualifies early, but the hold lasts until its release
    start_hold(40);
    expect_hold_status(1'b1, 1'b1, "hold before a long seam reset");
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, 300.0);
      begin
        #(150.0);
        expect_reg(REG_STATUS, 32'h0004_3000, 32'h0004_3000, "hold during a long seam reset");
      end
    join
    wait_clamps_open(4);
    expect_hold_status(1'b0, 1'b0, "after the release of a long seam reset");
    wait_link_settled(4000);
    wait_forwarding(3000, 0.0, "after a hold ended by a long seam reset");

    // a 35 ns seam reset inside a core reset qualifies, since the two overlap, and ends the hold at once
    start_hold(40);
    expect_hold_status(1'b1, 1'b1, "hold before a core reset with a seam reset");
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 200.0);
      begin
        #(60.0);
        rst_seam_n = 1'b0;
        #(35.0);
        rst_seam_n = 1'b1;
      end
    join
    #(110.0);
    expect_hold_status(1'b0, 1'b0, "after a seam reset inside a core reset");
    wait_link_settled(4000);
    wait_forwarding(3000, 0.0, "after a hold ended inside a core reset");

    // the clamps open in the overlap, before a seam reset that outlasts the core reset is released
    start_hold(40);
    expect_hold_status(1'b1, 1'b1, "hold before a seam reset that outlasts a core reset");
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 200.0);
      begin
        #(60.0);
        rst_seam_n = 1'b0;
        #(300.0);
        rst_seam_n = 1'b1;
      end
      begin
        #(315.0);
        expect_reg(REG_STATUS, 32'h0005_3000, 32'h0000_2000, "seam reset held past the core reset that ended the hold");
      end
    join
    wait_link_settled(4000);
    wait_forwarding(3000, 0.0, "after a seam reset that outlasts a core reset");

    // a seam reset that began before isolation rose still counts when isolation falls
    @(negedge clk_core);
    rst_seam_n = 1'b0;
    core_wait(40);
    pwr_iso_en = 1'b1;
    core_wait(40);
    rst_seam_n = 1'b1;
    core_wait(8);
    pwr_iso_en = 1'b0;
    expect_hold_status(1'b0, 1'b0, "after a seam reset that began before isolation");
    wait_link_settled(4000);
    wait_forwarding(3000, 0.0, "after a seam reset that began before isolation");
    wait_remote_launches(3000, "after a seam reset that began before isolation");

    traffic_on = 1'b0;
    wait_quiet(12000);
    check_wake_after_core_reset(1'b0);
    check_wake_after_core_reset(1'b1);

    traffic_on = 1'b0;
    wait_quiet(12000);
    check_idle_feedback();
    check_counters();
  endtask

  // The die is parked and idle, and its core domain alone resets under isolation with the seam reset
  // held, or in the isolation hold. The wake that follows must run link init with pwr_seam_park high.
  task automatic check_wake_after_core_reset(input bit in_hold);
    string           name;
    longint unsigned inits;
    int unsigned     waited;
    logic [31:0]     value;

    name = in_hold ? "core reset in the isolation hold" : "core reset under isolation";
    begin_case(name);
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    wait_idle(4000);
    core_wait(20);
    inits = u_peer.link_inits_received;
    if (!in_hold) begin
      pwr_iso_en = 1'b1;
      core_wait(4);
      rst_seam_n = 1'b0;
      core_wait(20);
      pulse_reset(1'b1, 1'b0, 1'b0, 60.0);
      core_wait(20);
      rst_seam_n = 1'b1;
      repeat (20) @(negedge clk_link);
      @(negedge clk_core);
      pwr_iso_en = 1'b0;
    end else begin
      start_hold(20);
      core_wait(40);
      pulse_reset(1'b1, 1'b0, 1'b0, 60.0);
      core_wait(40);
      pulse_reset(1'b0, 1'b1, 1'b0, 60.0);
    end

    waited = 0;
    while (u_peer.link_inits_received == inits && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    core_wait(300);
    read_status(value);
    if (u_peer.link_inits_received == inits || !value[STATUS_LINK_UP]) begin
      fail($sformatf("%s: %0d link inits from the block within %0d core cycles of the wake with pwr_seam_park high, STATUS %h",
                     name, u_peer.link_inits_received - inits, waited, value));
    end
    @(negedge clk_core);
    pwr_seam_park = 1'b0;
    wait_link_settled(4000);
    core_wait(100);
  endtask

  // REGISTER PORT
  task automatic check_status_idle(input string what);
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    if (value[3:0] != 4'hF || !value[STATUS_LINK_UP] || value[STATUS_SEAM_IDLE] || !value[STATUS_SEAM_EMPTY]
        || value[STATUS_PARK_REQ] || value[STATUS_ISOLATED] || value[STATUS_SEAM_RESET] || !value[STATUS_RETAIN_EMPTY]
        || value[STATUS_PEER_PARKED] || value[STATUS_CORE_RESET] || value[7:4] != 0 || value[31:17] != 0) begin
      fail($sformatf("%s: STATUS reads %h", what, value));
    end
  endtask

  // A snapshot is at most 50 ns old, and the count may lead the pins by the launches already registered.
  task automatic check_launch_snapshot();
    logic [31:0]     value;
    longint unsigned transfer_cycle;
    longint unsigned oldest;
    longint unsigned newest;
    cfg_read(REG_LAUNCH_COUNT, value);
    transfer_cycle = core_cycle_now();
    oldest = launch_history[(transfer_cycle - longint'(55.0 / core_period)) % 512];
    newest = launch_history[transfer_cycle % 512] + 4;
    if (value < oldest || value > newest) begin
      fail($sformatf("LAUNCH_COUNT snapshot %0d outside %0d to %0d", value, oldest, newest));
    end
  endtask

  // Back-to-back requests complete one transfer every second cycle.
  task automatic cfg_burst();
    logic [7:0]  addresses[4];
    logic [31:0] expected[4];
    int          cycles;
    addresses = '{REG_ID, REG_CTRL, REG_ID, 8'h03};
    expected = '{{ID_CODE, ID_REVISION, 8'(NUM_CORES)}, 32'h1, {ID_CODE, ID_REVISION, 8'(NUM_CORES)}, 32'h0};
    @(negedge clk_cfg);
    cycles = 0;
    foreach (addresses[index]) begin
      cfg_req = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = addresses[index];
      do begin
        @(negedge clk_cfg);
        cycles++;
      end while (!cfg_ack && cycles < 40);
      if (cfg_rdata != expected[index]) begin
        fail($sformatf("back-to-back read of %h gave %h", addresses[index], cfg_rdata));
      end
      @(negedge clk_cfg);
      cycles++;
    end
    cfg_req = 1'b0;
    if (cycles != 8) begin
      fail($sformatf("four back-to-back reads took %0d cycles", cycles));
    end
  endtask

  task automatic run_registers();
    logic [31:0]     value;
    logic [31:0]     first;
    longint unsigned received_before;
    logic [7:0]      unmapped[8];
    logic [7:0]      read_only[7];

    watchdog_ns = 30000.0;
    u_gpc.run_min = 40;
    u_gpc.run_max = 80;
    u_peer.own_work = 1'b0;
    start_up(1'b1);
    wait_link_settled(2000);

    // identity and control
    expect_reg(REG_ID, '1, {ID_CODE, ID_REVISION, 8'(NUM_CORES)}, "ID");
    expect_reg(REG_CTRL, '1, 32'h1, "CTRL after reset");
    cfg_write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, '1, 32'h0, "CTRL written 0");
    cfg_write_reg(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, '1, 32'h1, "CTRL written all ones");
    cfg_burst();

    // unmapped addresses and read-only registers
    unmapped = '{8'h03, 8'h09, 8'h0F, 8'h12, 8'h1F, 8'h2C, 8'h40, 8'hFF};
    foreach (unmapped[index]) begin
      cfg_write_reg(unmapped[index], 32'hFFFF_FFFF);
      expect_reg(unmapped[index], '1, 32'h0, "unmapped address");
    end
    read_only = '{REG_ID, REG_STATUS, REG_DESC_ERRORS, REG_CPL_ERRORS, REG_LAUNCH_COUNT, REG_BIST_STATUS, REG_BIST_FAIL0};
    foreach (read_only[index]) begin
      cfg_read(read_only[index], first);
      cfg_write_reg(read_only[index], ~first);
      expect_reg(read_only[index], '1, first, "read-only register after a write");
    end
    check_status_idle("idle");

    // bad completions on idle cores, and bad descriptors
    for (int core = 0; core < 3; core++) begin
      u_gpc.inject_completion({6'(core * 5), 3'(core)}, core % 2);
      cpl_errors_expected++;
    end
    if (NUM_CORES < MAX_CORES) begin
      u_gpc.inject_completion({6'(NUM_CORES), 3'd0}, 0);
      cpl_errors_expected++;
    end
    void'(send_grid(3, 2, 1, 1, 1, 300, 0));
    void'(send_grid(3, 2, 1, 1, 1, 0, 200));
    core_wait(100);
    #(60.0);
    check_counters();

    // snapshots during traffic
    traffic_on = 1'b1;
    traffic_backlog = 500;
    core_wait(400);
    expect_reg(REG_STATUS, 32'h1, 32'h0, "CORE_IDLE during traffic");
    for (int index = 0; index < 10; index++) begin
      check_launch_snapshot();
    end

    // forwarding stops within the stated cycles of FWD_EN falling and resumes when it rises
    cfg_write_reg(REG_CTRL, 32'h0);
    core_wait(200);
    cfg_read(REG_FWD_COUNT, first);
    core_wait(200);
    expect_reg(REG_FWD_COUNT, '1, first, "FWD_COUNT with forwarding off");
    received_before = u_peer.blocks_received;
    cfg_write_reg(REG_CTRL, 32'h1);
    core_wait(400);
    if (u_peer.blocks_received == received_before) begin
      fail("forwarding did not resume when FWD_EN rose");
    end

    // reset views in STATUS
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 200.0);
      begin
        #(20.0);
        expect_reg(REG_STATUS, '1, 32'h0001_0000, "STATUS in core reset");
        expect_reg(REG_LAUNCH_COUNT, '1, 32'h0, "LAUNCH_COUNT in core reset");
      end
    join
    #(110.0);
    expect_reg(REG_STATUS, 32'h0001_0000, 32'h0, "CORE_RESET 100 ns after release");
    wait_link_settled(4000);
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, 200.0);
      begin
        #(80.0);
        expect_reg(REG_STATUS, 32'h0000_2000, 32'h0000_2000, "SEAM_RESET in seam reset");
      end
    join
    wait_link_settled(4000);

    // the first access after a register port reset
    cfg_write_reg(REG_CTRL, 32'h0);
    cfg_reset_with_access(RESET_MIN_NS);
    #(110.0);

    // park and isolation as the power controller sees them
    park_seam(4000);
    core_wait(40);
    expect_reg(REG_STATUS, 32'h0000_1A00, 32'h0000_1A00, "STATUS parked and isolated");
    expect_reg(REG_FWD_COUNT, '1, 32'h0, "FWD_COUNT while isolated");
    wake_seam(1'b1);

    traffic_on = 1'b0;
    wait_quiet(12000);
    #(60.0);
    check_idle_feedback();
    check_counters();
    cfg_read(REG_RECV_COUNT, value);
    if (value[15:0] != 16'(remote_launches_since_reset())) begin
      fail($sformatf("RECV_COUNT reads %0d, %0d blocks of the peer were taken", value, remote_launches_since_reset()));
    end
    cfg_read(REG_FWD_COUNT, value);
    if (value[15:0] != 16'(u_peer.blocks_received)) begin
      fail($sformatf("FWD_COUNT reads %0d, the peer received %0d blocks", value, u_peer.blocks_received));
    end
  endtask

  longint unsigned remote_at_core_reset;

  function automatic longint unsigned remote_launches_since_reset();
    return remote_launches - remote_at_core_reset;
  endfunction

  // MEMORY TEST
  localparam int BIST_CORE_BUSY = 0;
  localparam int BIST_CORE_DONE = 1;
  localparam int BIST_CORE_REFUSED = 2;
  localparam int BIST_SEAM_BUSY = 4;
  localparam int BIST_SEAM_DONE = 5;
  localparam int BIST_SEAM_REFUSED = 6;
  localparam int BIST_SEAM_NOT_RUN = 7;

  bit bist_core_running;

  initial begin
    bist_core_running = 1'b0;
    remote_at_core_reset = 0;
    busy_last_seen = 0;
  end

  // The end of a run reaches BIST_STATUS through a crossing, so desc_ready may rise a little
  // before BUSY reads 0; a rise well before the last read that still showed BUSY is an error.
  realtime ready_during_bist;
  realtime busy_last_seen;

  always @(negedge clk_core) begin
    if (!bist_core_running) begin
      ready_during_bist = 0;
    end else if (checking && desc_ready && ready_during_bist == 0) begin
      ready_during_bist = $realtime;
    end
  end

  // Returns the status word once the engine's BUSY has fallen.
  task automatic bist_run(input int engine, input int unsigned limit_ns, output logic [31:0] status);
    realtime start;
    int      busy_bit;
    int      done_bit;
    busy_bit = engine == 0 ? BIST_CORE_BUSY : BIST_SEAM_BUSY;
    done_bit = engine == 0 ? BIST_CORE_DONE : BIST_SEAM_DONE;
    cfg_write_reg(REG_BIST_CTRL, engine == 0 ? 32'h1 : 32'h2);
    start = $realtime;
    cfg_read(REG_BIST_STATUS, status);
    if (!status[busy_bit]) begin
      fail($sformatf("memory test of engine %0d not accepted: BIST_STATUS %h", engine, status));
      return;
    end
    #(20.0);
    if (engine == 0) begin
      bist_core_running = 1'b1;
    end
    while (status[busy_bit] && $realtime - start < limit_ns) begin
      busy_last_seen = $realtime;
      #(200.0);
      cfg_read(REG_BIST_STATUS, status);
    end
    bist_core_running = 1'b0;
    if (engine == 0 && ready_during_bist != 0 && ready_during_bist < busy_last_seen - 100.0) begin
      fail($sformatf("desc_ready rose at %0.1f ns, during a core memory test still busy at %0.1f ns",
                     ready_during_bist, busy_last_seen));
    end
    if (status[busy_bit] || !status[done_bit]) begin
      fail($sformatf("memory test of engine %0d did not end within %0d ns: BIST_STATUS %h", engine, limit_ns, status));
    end
    note($sformatf("memory test of engine %0d took about %0.0f ns", engine, $realtime - start));
  endtask

  // Every macro of a kind with a planted fault must fail at the address that March C- reaches first.
  task automatic check_bist_results(input int first_macro, input int last_macro, input logic [31:0] status);
    for (int macro = first_macro; macro <= last_macro; macro++) begin
      logic [31:0] fail_word;
      logic [31:0] again;
      int          kind;
      int          depth;
      int          expected;
      kind = macro < 4 ? cwd_fault_pkg::KIND_RAM_256X128 : macro < 8 ? cwd_fault_pkg::KIND_REGFILE_128X64
             : cwd_fault_pkg::KIND_RAM_256X64;
      depth = macro >= 4 && macro < 8 ? 128 : 256;
      expected = -1;
      if (cwd_fault_pkg::fault_on[kind]) begin
        expected = march_c_minus_first_fail(depth, cwd_fault_pkg::fault_address[kind], 1'b1);
      end
      cfg_read(REG_BIST_FAIL0 + 8'(macro), fail_word);

      // A second read three cycles later must agree, since a result holds until the next start.
      cfg_read(REG_BIST_FAIL0 + 8'(macro), again);
      if (again != fail_word) begin
        fail($sformatf("macro %0d: BIST_FAIL read %h and then %h with no test in between", macro, fail_word, again));
      end
      if (expected < 0 && (status[8 + macro] !== 1'b1 || fail_word != 0)) begin
        fail($sformatf("macro %0d should pass: PASS bit %b, BIST_FAIL %h", macro, status[8 + macro], fail_word));
      end
      if (expected >= 0 && (status[8 + macro] !== 1'b0 || fail_word != {1'b1, 23'b0, 8'(expected)})) begin
        fail($sformatf("macro %0d should fail first at %h: PASS bit %b, BIST_FAIL %h", macro, expected,
                       status[8 + macro], fail_word));
      end
    end
  endtask

  task automatic plant_fault(input int kind, input int unsigned address, input int unsigned bit_index);
    cwd_fault_pkg::fault_on[kind] = 1'b1;
    cwd_fault_pkg::fault_address[kind] = address;
    cwd_fault_pkg::fault_bit[kind] = bit_index;
  endtask

  // The peer's core is held in reset, so a range forwarded to it is never covered and stays in the
  // retention table after every other part of the block has gone idle. A re-base could return it to
  // the launch table under test, so a core start must be refused until the peer's link init does.
  task automatic check_start_with_retained_range();
    logic [31:0]     value;
    logic [31:0]     status;
    int unsigned     waited;
    longint unsigned batches_before;
    longint unsigned launches_before;
    bit              ready_fell;

    begin_case("core start with a retained range");
    u_gpc.check_order = 1'b0;
    u_gpc.hold_completions = 1'b1;
    u_peer.return_share = 1'b0;
    u_peer.core_reset_begin();
    set_forwarding(1'b0);
    wait_grid_launched(send_grid(0, NUM_CORES, 1, 1, 64, 0, 0), 300);
    set_forwarding(1'b1);
    batches_before = tx_batches;
    void'(send_grid(1, 12, 1, 1, 1, 0, 0));
    core_wait(300);
    if (tx_batches == batches_before) begin
      fail("core start with a retained range: no batch left a full die");
    end
    u_gpc.hold_completions = 1'b0;

    // every idle bit up but RETAIN_EMPTY
    waited = 0;
    do begin
      core_wait(50);
      waited += 50;
      read_status(value);
    end while (value[3:0] != 4'hF && waited < 3000);
    if (value[3:0] != 4'hF || !value[STATUS_SEAM_EMPTY] || value[STATUS_RETAIN_EMPTY]) begin
      fail($sformatf("core start with a retained range: STATUS %h, expected the core idle and the seam queues empty with a range retained",
                     value));
    end

    // refused at once, with nothing launched and the intake left open
    launches_before = local_launches;
    ready_fell = 1'b0;
    cfg_write_reg(REG_BIST_CTRL, 32'h1);
    expect_reg(REG_BIST_STATUS, 32'h5, 32'h4, "core start with a retained range");
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_core);
      ready_fell |= !desc_ready;
    end
    expect_reg(REG_BIST_STATUS, 32'h7, 32'h6, "200 core cycles after a refused core start");
    if (local_launches != launches_before || ready_fell) begin
      fail($sformatf("a refused core start: %0d blocks launched and desc_ready low %b in the next 200 core cycles",
                     local_launches - launches_before, ready_fell));
    end
    read_status(value);
    if (value[STATUS_RETAIN_EMPTY]) begin
      fail($sformatf("STATUS %h after a refused core start: the retained range should still be held", value));
    end

    // the peer's link init returns the range, and a start is accepted
    u_peer.core_reset_end();
    wait_link_settled(4000);
    wait_quiet(4000);
    read_status(value);
    if (!value[STATUS_RETAIN_EMPTY]) begin
      fail($sformatf("STATUS %h once the peer's core left reset: the retention table should be empty", value));
    end
    bist_run(0, 8000, status);
    check_bist_results(0, 7, status);
    u_peer.return_share = 1'b1;
    u_gpc.check_order = 1'b1;
  endtask

  task automatic run_bist();
    logic [31:0] status;
    int          grid_id;
    int unsigned waited;

    watchdog_ns = 40000.0;
    u_gpc.run_min = 40;
    u_gpc.run_max = 80;
    start_up(1'b1);
    wait_link_settled(2000);

    // starts refused during traffic and with the seam not parked
    traffic_on = 1'b1;
    traffic_backlog = 300;
    core_wait(300);
    cfg_write_reg(REG_BIST_CTRL, 32'h3);
    expect_reg(REG_BIST_STATUS, 32'h77, 32'h44, "starts during traffic");
    traffic_on = 1'b0;
    wait_quiet(8000);

    // core engine on idle hardware, with a descriptor waiting through the run
    bist_run(0, 8000, status);
    check_bist_results(0, 7, status);
    grid_id = send_grid(2, 8, 8, 1, 4, 16, 8);
    wait_grid_launched(grid_id, 2000);
    wait_quiet(4000);
    check_start_with_retained_range();

    // a core reset ends a core run at once, without DONE, and the intake opens as after any core reset
    cfg_write_reg(REG_BIST_CTRL, 32'h1);
    expect_reg(REG_BIST_STATUS, 32'h7, 32'h1, "core start on idle hardware");
    #(800.0);
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
    #(200.0);
    expect_reg(REG_BIST_STATUS, 32'h7, 32'h0, "BIST_STATUS after a core reset during a core run");
    wait_link_settled(4000);
    grid_id = send_grid(3, 4, 4, 1, 2, 16, 8);
    wait_grid_launched(grid_id, 2000);
    wait_quiet(4000);

    // seam engine while parked and powered, then with a stuck bit in the seam queues
    @(negedge clk_core);
    pwr_seam_park = 1'b1;
    waited = 0;
    while (!pwr_seam_idle && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!pwr_seam_idle) begin
      fail("pwr_seam_idle did not rise within 4000 core cycles, so the seam engine cannot start");
      return;
    end
    core_wait(80);
    bist_run(1, 8000, status);
    check_bist_results(8, 11, status);
    plant_fault(cwd_fault_pkg::KIND_RAM_256X64, 90, 17);
    bist_run(1, 8000, status);
    check_bist_results(8, 11, status);
    cwd_fault_pkg::clear_faults();

    // isolation voids the seam results and refuses a seam start
    core_wait(4);
    pwr_iso_en = 1'b1;
    core_wait(40);
    expect_reg(REG_BIST_STATUS, 32'h000F_00F0, 32'h0000_0080, "seam results under isolation");
    for (int macro = 8; macro < 12; macro++) begin
      expect_reg(REG_BIST_FAIL0 + 8'(macro), '1, 32'h0, "seam BIST_FAIL under isolation");
    end
    cfg_write_reg(REG_BIST_CTRL, 32'h2);
    expect_reg(REG_BIST_STATUS, 32'h0000_0040, 32'h0000_0040, "seam start under isolation");
    rst_seam_n = 1'b0;
    core_wait(8);
    wake_seam(1'b1);

    // core engine with stuck bits in the descriptor queues and the launch table
    wait_quiet(2000);
    plant_fault(cwd_fault_pkg::KIND_RAM_256X128, 51, 100);
    plant_fault(cwd_fault_pkg::KIND_REGFILE_128X64, 71, 5);
    bist_run(0, 8000, status);
    check_bist_results(0, 7, status);
    cwd_fault_pkg::clear_faults();

    // traffic runs as before the tests
    traffic_on = 1'b1;
    core_wait(800);
    traffic_on = 1'b0;
    wait_quiet(8000);
    check_idle_feedback();
    check_counters();
  endtask

  // GRID ENDS
  // Every block fits and completes 60 core cycles after its launch, on the two channels in turn, and
  // the peer reports no room, so a launch is due in every cycle while grids wait to start.
  localparam int ENDS_GRIDS = 24;

  typedef struct {
    int unsigned judged;
    int unsigned empty;
    int unsigned stalled;
    int unsigned three_ends;         // exactly three grids ending in consecutive cycles, the next cycle judged
    int unsigned four_ends;
  } ends_result_t;

  task automatic run_grid_ends();
    watchdog_ns = 150000.0;
    u_gpc.run_min = 60;
    u_gpc.run_max = 60;
    u_gpc.channel_mode = 4;
    u_peer.cores.num_cores = 0;
    start_up(1'b1);
    wait_link_settled(2000);
    check_grid_ends();
    check_grid_sizes();
    wait_quiet(4000);
    check_idle_feedback();
    check_counters();
  endtask

  // The sign-off bench holds twelve runs, so the latency run takes these cases too. The peer's cores
  // are taken away while its link is down, so that its feedback reports no room.
  task automatic check_grid_ends_in_traffic();
    int unsigned waited;

    wait_quiet(2000);
    waited = 0;
    while ((u_peer.pending.size() != 0 || u_peer.jobs.size() != 0) && waited < 4000) begin
      core_wait(16);
      waited += 16;
    end
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.cores.num_cores = 0;
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    u_gpc.run_min = 60;
    u_gpc.run_max = 60;
    u_gpc.channel_mode = 4;

    check_grid_ends();

    wait_quiet(4000);
    u_peer.adapter_on = 1'b0;
    core_wait(40);
    u_peer.cores.num_cores = NUM_CORES;
    u_peer.adapter_on = 1'b1;
    wait_link_settled(4000);
    u_gpc.run_min = 20;
    u_gpc.run_max = 40;
    u_gpc.channel_mode = 0;
  endtask

  task automatic check_grid_ends();
    ends_result_t    result;
    longint unsigned forwarded_before;

    forwarded_before = forwarded_blocks;
    begin_case("grids of 16 blocks");
    grid_burst("grids of 16 blocks", 16, 0, 1'b0, result);

    begin_case("grids of 80 blocks");
    grid_burst("grids of 80 blocks", 80, 0, 1'b0, result);
    if (result.four_ends == 0) begin
      fail("grids of 80 blocks: the four grid slots never ended in four consecutive cycles while grids waited");
    end

    // A short grid ahead of the others staggers the slots, so that three of them end in consecutive
    // cycles while the fourth still has blocks.
    begin_case("grids of 16 blocks behind a grid of 3");
    grid_burst("grids of 16 blocks behind a grid of 3", 16, 3, 1'b0, result);
    if (result.three_ends == 0 || result.four_ends != 0) begin
      fail($sformatf("grids of 16 blocks behind a grid of 3: three grid slots ended in consecutive cycles %0d times and four %0d times, expected three alone",
                     result.three_ends, result.four_ends));
    end

    // One-cycle stalls, whose cycles are not judged
    begin_case("grids of 16 blocks with launch stalls");
    u_gpc.stall_permille = 80;
    u_gpc.stall_length = 1;
    grid_burst("grids of 16 blocks with launch stalls", 16, 0, 1'b0, result);
    u_gpc.stall_permille = 0;
    if (result.stalled == 0) begin
      fail("grids of 16 blocks with launch stalls: launch_ready never fell");
    end

    if (forwarded_blocks != forwarded_before) begin
      fail($sformatf("%0d blocks forwarded although the peer reports no room", forwarded_blocks - forwarded_before));
    end
  endtask

  // Grids of one size from 8 to 96 blocks, in queue 0 and spread over the queues
  task automatic check_grid_sizes();
    ends_result_t result;
    string        place;
    string        name;

    for (int size = 8; size <= 96; size += 8) begin
      for (int spread = 0; spread < 2; spread++) begin
        place = "in queue 0";
        if (spread == 1) begin
          place = "over the queues";
        end
        name = $sformatf("grids of %0d blocks %s", size, place);
        begin_case(name);
        wait_quiet(4000);
        retire_grid_tags();
        grid_burst(name, size, 0, spread == 1, result);
      end
    end
  endtask

  // Tags run out after ten bursts, so complete grids give theirs back once the block is quiet.
  function automatic void retire_grid_tags();
    check_grids_complete();
    own_grids.delete();
    next_grid_id = 1;
  endfunction

  // The grids go back to back to an idle block, with a lead grid of another size first if one is
  // given. Every core cycle from the first launch until the last grid launches its first block is judged.
  task automatic grid_burst(input string name, input int unsigned size, input int unsigned lead, input bit spread,
                            output ends_result_t result);
    int grids[$];

    wait_quiet(4000);
    u_gpc.cycle_log.delete();
    u_gpc.log_cycles = 1'b1;
    if (lead > 0) begin
      grids.push_back(send_grid(0, lead, 1, 1, 2, 16, 8));
    end
    for (int index = 0; index < ENDS_GRIDS; index++) begin
      grids.push_back(send_grid(spread ? index % NUM_QUEUES : 0, size, 1, 1, 2, 16, 8));
    end
    foreach (grids[index]) begin
      wait_grid_launched(grids[index], 4 * ENDS_GRIDS * size);
    end
    u_gpc.log_cycles = 1'b0;
    judge_grid_ends(name, grids, size, result);
  endtask

  function automatic string launches_near(int entry, int step);
    string items[$];
    string text;
    for (int other = entry + step; other >= 0 && other < u_gpc.cycle_log.size() && items.size() < 2; other += step) begin
      if (u_gpc.cycle_log[other].transfer) begin
        text = $sformatf("grid %0d x %0d in %0d", u_gpc.cycle_log[other].launch.grid_id, u_gpc.cycle_log[other].launch.x,
                         u_gpc.cycle_log[other].cycle);
        if (step < 0) begin
          items.push_front(text);
        end else begin
          items.push_back(text);
        end
      end
    end
    if (items.size() == 0) begin
      return "none";
    end
    text = items[0];
    for (int index = 1; index < items.size(); index++) begin
      text = {text, ", ", items[index]};
    end
    return text;
  endfunction

  function automatic void judge_grid_ends(string name, int grids[$], int unsigned size, output ends_result_t result);
    int unsigned launched[int];
    bit          judged[$];
    int          ends[$];
    int          unstarted;
    int          first;

    result = '{default: 0};
    foreach (grids[index]) begin
      launched[grids[index]] = 0;
    end
    unstarted = grids.size();
    first = -1;
    foreach (u_gpc.cycle_log[entry]) begin
      cycle_entry_t item;
      item = u_gpc.cycle_log[entry];
      if (first < 0 && item.transfer) begin
        first = entry;
      end
      judged.push_back(first >= 0 && unstarted >= 1 && item.ready);
      result.judged += int'(judged[entry]);
      result.stalled += int'(first >= 0 && unstarted >= 1 && !item.ready);
      if (judged[entry] && !item.transfer) begin
        result.empty++;
        fail($sformatf("%s: no launch at the edge of core cycle %0d (%0.3f ns, %0d cycles after the first launch) with launch_ready high and %0d grids not started; launches before it: %s; after it: %s",
                       name, item.cycle, item.cycle * core_period, entry - first, unstarted, launches_near(entry, -1),
                       launches_near(entry, 1)));
      end
      if (item.transfer && !item.launch.remote && launched.exists(item.launch.grid_id)) begin
        unstarted -= int'(launched[item.launch.grid_id] == 0);
        launched[item.launch.grid_id]++;
        if (launched[item.launch.grid_id] == size) begin
          ends.push_back(entry);
        end
      end
    end

    // runs of grid ends in consecutive cycles, followed by a judged cycle
    for (int index = 0; index < ends.size(); ) begin
      int length;
      length = 1;
      while (index + length < ends.size() && ends[index + length] == ends[index] + length) begin
        length++;
      end
      if (ends[index] + length < judged.size() && judged[ends[index] + length]) begin
        result.three_ends += int'(length == 3);
        result.four_ends += int'(length == 4);
      end
      index += length;
    end
    note($sformatf("%s: %0d core cycles judged, %0d without a launch, %0d with launch_ready low; three grids ended in consecutive cycles %0d times, four %0d times",
                   name, result.judged, result.empty, result.stalled, result.three_ends, result.four_ends));
  endfunction

  // MIXED TRAFFIC
  task automatic run_mixed();
    watchdog_ns = 30000.0;
    u_gpc.run_min = 10;
    u_gpc.run_max = 300;
    u_gpc.stall_permille = 4;
    u_gpc.stall_length = 24;
    u_gpc.cpl_gap_permille = 150;
    u_peer.own_work = 1'b0;
    u_peer.extra_blocks = 200;
    u_peer.peer_grid_descs = '{make_desc(0, 0, 5, 3, 2, 12, 40, 20, 0), make_desc(0, 0, 4, 3, 1, 24, 100, 50, 0),
                               make_desc(0, 0, 5, 3, 1, 2, 16, 8, 0)};
    start_up(1'b1);
    wait_link_settled(2000);
    traffic_mixed = 1'b1;
    traffic_on = 1'b1;
    traffic_backlog = 300;
    for (int phase = 0; phase < 6; phase++) begin
      core_wait(900);
      set_forwarding(phase % 2 == 1);
      void'(send_grid($urandom_range(7), 2, 2, 1, 1 + $urandom_range(63), 257 + $urandom_range(200), 0));
    end
    set_forwarding(1'b1);
    traffic_on = 1'b0;
    u_gpc.stall_permille = 0;
    wait_quiet(12000);
    check_idle_feedback();
    check_counters();
  endtask

endmodule
