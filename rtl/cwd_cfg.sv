// Register port, configuration and status registers, and the memory test controls.
module cwd_cfg #(
  parameter int NUM_CORES = 48
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_seam_pin_n,      // seam reset pin, synchronized again inside the seam
  input  logic        scan_mode,

  // REGISTER PORT
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // CORE-DOMAIN STATUS
  input  logic        intake_empty,
  input  logic        raster_idle,
  input  logic        tracker_idle,
  input  logic [7:0]  seam_status,
  input  logic        seam_error,
  input  logic [15:0] desc_error_count,
  input  logic [15:0] cpl_error_count,
  input  logic [31:0] launch_count,
  input  logic [31:0] fwd_count,
  input  logic [31:0] recv_count,
  input  logic        iso_pass,            // registered isolation level, 1 = not isolated
  input  logic        iso_held,

  // CORE-DOMAIN CONTROL
  output logic        fwd_enable,
  output logic        bist_hold,

  // CORE MEMORY TEST ENGINE (clk_core)
  output logic        core_bist_start_toggle,
  input  logic        core_bist_result_toggle,
  input  logic [7:0]  core_bist_pass,
  input  logic [63:0] core_bist_fail_addr,

  // SEAM MEMORY TEST ENGINE (clk_seam, through clamps)
  output logic        seam_bist_start_toggle,
  input  logic        seam_bist_result_toggle,
  input  logic [3:0]  seam_bist_pass,
  input  logic [31:0] seam_bist_fail_addr
);

  localparam logic [15:0] ID_CODE = 16'h4357;
  localparam logic [7:0]  ID_REVISION = 8'h03;
  localparam logic [7:0]  ID_CORES = 8'(NUM_CORES);
  localparam logic [2:0]  SETTLE_CYCLES = 3'd7;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DESC_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_CPL_ERRORS = 8'h05;
  localparam logic [7:0] ADDR_LAUNCH_COUNT = 8'h06;
  localparam logic [7:0] ADDR_FWD_COUNT = 8'h07;
  localparam logic [7:0] ADDR_RECV_COUNT = 8'h08;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h10;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h11;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h20;

  localparam int SEAM_IDLE_BIT = 1;
  localparam int SEAM_EMPTY_BIT = 2;
  localparam int RETAIN_EMPTY_BIT = 6;

  // CORE HALF SIGNALS
  logic         snap_req_toggle;
  logic [140:0] snap_data;
  logic         core_done_toggle;
  logic         core_refused;

  // VIEWS OF THE OTHER DOMAINS
  logic       core_view_n;
  logic       seam_view_n;
  logic       iso_pass_sync;
  logic       snap_req_sync;
  logic       core_done_sync;
  logic       seam_done_sync;
  logic [1:0] core_done_delay_q;
  logic [1:0] seam_done_delay_q;
  logic       core_done_late;
  logic       seam_done_late;
  logic [2:0] own_settle_q;
  logic [2:0] core_settle_q;
  logic [2:0] seam_settle_q;
  logic       core_up;
  logic       seam_up;

  // SNAPSHOT
  logic         snap_ack_q;
  logic [140:0] shadow_q;
  logic         shadow_intake_empty;
  logic         shadow_raster_idle;
  logic         shadow_tracker_idle;
  logic [7:0]   shadow_seam_status;
  logic [15:0]  shadow_desc_errors;
  logic [15:0]  shadow_cpl_errors;
  logic [31:0]  shadow_launch_count;
  logic [31:0]  shadow_fwd_count;
  logic [31:0]  shadow_recv_count;
  logic         shadow_seam_error;
  logic         shadow_iso_held;
  logic         shadow_core_idle;

  // REGISTERS
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        fwd_en_q;
  logic        take;
  logic        write_ctrl;
  logic        write_bist;
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] bist_status_word;
  logic [31:0] fail_word;
  logic [3:0]  fail_index;
  logic [15:0] failed_table;
  logic [127:0] first_addr_table;

  // MEMORY TEST STATE
  logic        core_start_q;
  logic        core_done_seen_q;
  logic        core_busy;
  logic        core_finished_q;
  logic        core_refused_q;
  logic        core_accept;
  logic        core_end;
  logic        seam_start_q;
  logic        seam_done_seen_q;
  logic        seam_busy;
  logic        seam_finished_q;
  logic        seam_refused_q;
  logic        seam_accept;
  logic        seam_end;
  logic [11:0] pass_q;
  logic [11:0] failed_q;
  logic [95:0] first_addr_q;

  // CORE HALF
  cwd_cfg_core u_core (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .fwd_enable_cfg     (fwd_en_q),
    .start_toggle       (core_start_q),
    .snap_ack_toggle    (snap_ack_q),
    .snap_req_toggle    (snap_req_toggle),
    .snap_data          (snap_data),
    .done_toggle        (core_done_toggle),
    .refused            (core_refused),
    .intake_empty       (intake_empty),
    .raster_idle        (raster_idle),
    .tracker_idle       (tracker_idle),
    .seam_status        (seam_status),
    .iso_held           (iso_held),
    .seam_error         (seam_error),
    .desc_error_count   (desc_error_count),
    .cpl_error_count    (cpl_error_count),
    .launch_count       (launch_count),
    .fwd_count          (fwd_count),
    .recv_count         (recv_count),
    .fwd_enable         (fwd_enable),
    .bist_hold          (bist_hold),
    .bist_start_toggle  (core_bist_start_toggle),
    .bist_result_toggle (core_bist_result_toggle)
  );

  // RESET VIEWS
  // These assert as soon as the other domain enters reset, ahead of any toggle that the reset moves.
  cwd_reset_sync u_core_rst_view (
    .clk       (clk_cfg),
    .rst_pin_n (rst_core_n),
    .test_mode (scan_mode),
    .rst_n     (core_view_n)
  );

  cwd_reset_sync u_seam_rst_view (
    .clk       (clk_cfg),
    .rst_pin_n (rst_seam_pin_n),
    .test_mode (scan_mode),
    .rst_n     (seam_view_n)
  );

  // CROSSINGS IN
  cwd_sync u_iso_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (iso_pass),
    .q     (iso_pass_sync)
  );

  cwd_sync u_snap_req_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (snap_req_toggle),
    .q     (snap_req_sync)
  );

  // The done synchronizers have no reset, because the start toggles copy them during a reset of this domain, and that reset must never read as a start.
  cwd_sync u_core_done_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (core_done_toggle),
    .q     (core_done_sync)
  );

  cwd_sync u_seam_done_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (seam_bist_result_toggle),
    .q     (seam_done_sync)
  );

  // Two more stages keep each done toggle behind the isolation level, whose clamp moves it at the same time.
  always_ff @(posedge clk_cfg) begin
    core_done_delay_q <= {core_done_delay_q[0], core_done_sync};
    seam_done_delay_q <= {seam_done_delay_q[0], seam_done_sync};
  end

  assign core_done_late = core_done_delay_q[1];
  assign seam_done_late = seam_done_delay_q[1];

  // CHANNEL SETTLING
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      own_settle_q <= '0;
    end else if (own_settle_q != SETTLE_CYCLES) begin
      own_settle_q <= own_settle_q + 3'd1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n || !core_view_n) begin
      core_settle_q <= '0;
    end else if (core_settle_q != SETTLE_CYCLES) begin
      core_settle_q <= core_settle_q + 3'd1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n || !seam_view_n || !iso_pass_sync) begin
      seam_settle_q <= '0;
    end else if (seam_settle_q != SETTLE_CYCLES) begin
      seam_settle_q <= seam_settle_q + 3'd1;
    end
  end

  assign core_up = core_view_n && (core_settle_q == SETTLE_CYCLES) && (own_settle_q == SETTLE_CYCLES);
  assign seam_up = seam_view_n && iso_pass_sync && (seam_settle_q == SETTLE_CYCLES) && (own_settle_q == SETTLE_CYCLES);

  // STATUS SNAPSHOT
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      snap_ack_q <= 1'b0;
      shadow_q <= '0;
    end else if (!core_up) begin
      snap_ack_q <= snap_req_sync;
      shadow_q <= '0;
    end else if (snap_req_sync != snap_ack_q) begin
      snap_ack_q <= snap_req_sync;
      shadow_q <= snap_data;
    end
  end

  assign shadow_intake_empty = shadow_q[0];
  assign shadow_raster_idle = shadow_q[1];
  assign shadow_tracker_idle = shadow_q[2];
  assign shadow_seam_status = shadow_q[10:3];
  assign shadow_desc_errors = shadow_q[26:11];
  assign shadow_cpl_errors = shadow_q[42:27];
  assign shadow_launch_count = shadow_q[74:43];
  assign shadow_fwd_count = shadow_q[106:75];
  assign shadow_recv_count = shadow_q[138:107];
  assign shadow_seam_error = shadow_q[139];
  assign shadow_iso_held = shadow_q[140];
  assign shadow_core_idle = shadow_intake_empty && shadow_raster_idle && shadow_tracker_idle;

  // REQUEST AND ACKNOWLEDGE
  assign take = cfg_req && !ack_q;
  assign write_ctrl = take && cfg_write && (cfg_addr == ADDR_CTRL);
  assign write_bist = take && cfg_write && (cfg_addr == ADDR_BIST_CTRL);

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= take;
      rdata_q <= (take && !cfg_write) ? read_value : 32'd0;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

  // CONTROL REGISTER
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      fwd_en_q <= 1'b1;
    end else if (write_ctrl) begin
      fwd_en_q <= cfg_wdata[0];
    end
  end

  // MEMORY TEST START AND END
  assign core_busy = (core_start_q != core_done_seen_q);
  assign seam_busy = (seam_start_q != seam_done_seen_q);
  assign core_end = core_up && (core_done_late != core_done_seen_q);
  assign seam_end = seam_up && (seam_done_late != seam_done_seen_q);

  // A retained range can come back to local launch at a re-base, so the retention table must be empty too.
  assign core_accept = write_bist
                       && cfg_wdata[0]
                       && core_up
                       && !core_busy
                       && shadow_core_idle
                       && shadow_seam_status[SEAM_EMPTY_BIT]
                       && shadow_seam_status[RETAIN_EMPTY_BIT];

  assign seam_accept = write_bist
                       && cfg_wdata[1]
                       && seam_up
                       && core_up
                       && !seam_busy
                       && shadow_core_idle
                       && shadow_seam_status[SEAM_EMPTY_BIT]
                       && shadow_seam_status[RETAIN_EMPTY_BIT]
                       && shadow_seam_status[SEAM_IDLE_BIT];

  // A start toggle copies the returned toggle whenever its channel is down, so a reset or isolation on either side ends a run without a result.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n || !core_up) begin
      core_start_q <= core_done_late;
      core_done_seen_q <= core_done_late;
    end else begin
      if (core_accept) begin
        core_start_q <= !core_start_q;
      end
      if (core_end) begin
        core_done_seen_q <= core_done_late;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n || !seam_up) begin
      seam_start_q <= seam_done_late;
      seam_done_seen_q <= seam_done_late;
    end else begin
      if (seam_accept) begin
        seam_start_q <= !seam_start_q;
      end
      if (seam_end) begin
        seam_done_seen_q <= seam_done_late;
      end
    end
  end

  assign seam_bist_start_toggle = seam_start_q;

  // MEMORY TEST RESULTS
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      core_finished_q <= 1'b0;
      core_refused_q <= 1'b0;
    end else if (core_accept) begin
      core_finished_q <= 1'b0;
      core_refused_q <= 1'b0;
    end else begin
      if (write_bist && cfg_wdata[0]) begin
        core_refused_q <= 1'b1;
      end
      if (core_end && core_busy) begin
        if (core_refused) begin
          core_refused_q <= 1'b1;
        end else begin
          core_finished_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      seam_finished_q <= 1'b0;
      seam_refused_q <= 1'b0;
    end else if (seam_accept) begin
      seam_finished_q <= 1'b0;
      seam_refused_q <= 1'b0;
    end else begin
      if (write_bist && cfg_wdata[1]) begin
        seam_refused_q <= 1'b1;
      end
      if (!iso_pass_sync) begin
        seam_finished_q <= 1'b0;
      end else if (seam_end && seam_busy) begin
        seam_finished_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      pass_q <= '0;
      failed_q <= '0;
      first_addr_q <= '0;
    end else begin
      if (core_accept) begin
        pass_q[7:0] <= '0;
        failed_q[7:0] <= '0;
        first_addr_q[63:0] <= '0;
      end else if (core_end && core_busy && !core_refused) begin
        pass_q[7:0] <= core_bist_pass;
        failed_q[7:0] <= ~core_bist_pass;
        first_addr_q[63:0] <= core_bist_fail_addr;
      end
      if (seam_accept || !iso_pass_sync) begin
        pass_q[11:8] <= '0;
        failed_q[11:8] <= '0;
        first_addr_q[95:64] <= '0;
      end else if (seam_end && seam_busy) begin
        pass_q[11:8] <= seam_bist_pass;
        failed_q[11:8] <= ~seam_bist_pass;
        first_addr_q[95:64] <= seam_bist_fail_addr;
      end
    end
  end

  // READ DATA
  assign status_word = {13'd0,
                        shadow_iso_held,
                        shadow_seam_error,
                        !core_view_n,
                        shadow_seam_status,
                        4'd0,
                        shadow_tracker_idle,
                        shadow_raster_idle,
                        shadow_intake_empty,
                        shadow_core_idle};

  assign bist_status_word = {12'd0,
                             pass_q,
                             !iso_pass_sync,
                             seam_refused_q,
                             seam_finished_q,
                             seam_busy && iso_pass_sync,
                             1'b0,
                             core_refused_q,
                             core_finished_q,
                             core_busy};

  assign fail_index = cfg_addr[3:0];
  assign failed_table = {4'd0, failed_q};
  assign first_addr_table = {32'd0, first_addr_q};
  assign fail_word = {failed_table[fail_index], 23'd0, first_addr_table[fail_index*8 +: 8]};

  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      ADDR_ID: read_value = {ID_CODE, ID_REVISION, ID_CORES};
      ADDR_CTRL: read_value = {31'd0, fwd_en_q};
      ADDR_STATUS: read_value = status_word;
      ADDR_DESC_ERRORS: read_value = {16'd0, shadow_desc_errors};
      ADDR_CPL_ERRORS: read_value = {16'd0, shadow_cpl_errors};
      ADDR_LAUNCH_COUNT: read_value = shadow_launch_count;
      ADDR_FWD_COUNT: read_value = shadow_fwd_count;
      ADDR_RECV_COUNT: read_value = shadow_recv_count;
      ADDR_BIST_STATUS: read_value = bist_status_word;
      default: begin
        if (cfg_addr[7:4] == ADDR_BIST_FAIL[7:4] && fail_index < 4'd12) begin
          read_value = fail_word;
        end
      end
    endcase
  end

endmodule
