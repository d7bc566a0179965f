// Core-domain half of the register block: status snapshots, forwarding enable and the memory test interlock.
module cwd_cfg_core (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE REGISTER HALF
  input  logic        fwd_enable_cfg,
  input  logic        start_toggle,
  input  logic        snap_ack_toggle,

  // TO THE REGISTER HALF
  output logic        snap_req_toggle,
  output logic [140:0] snap_data,
  output logic        done_toggle,
  output logic        refused,

  // UNIT STATUS
  input  logic        intake_empty,
  input  logic        raster_idle,
  input  logic        tracker_idle,
  input  logic [7:0]  seam_status,
  input  logic        iso_held,
  input  logic        seam_error,
  input  logic [15:0] desc_error_count,
  input  logic [15:0] cpl_error_count,
  input  logic [31:0] launch_count,
  input  logic [31:0] fwd_count,
  input  logic [31:0] recv_count,

  // CONTROL
  output logic        fwd_enable,
  output logic        bist_hold,

  // CORE MEMORY TEST ENGINE
  output logic        bist_start_toggle,
  input  logic        bist_result_toggle
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd7;
  localparam logic [2:0] HOLD_CYCLES = 3'd7;
  localparam int SEAM_EMPTY_BIT = 2;
  localparam int RETAIN_EMPTY_BIT = 6;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    RUN
  } state_t;

  logic         start_sync;
  logic         snap_ack_sync;
  logic [2:0]   settle_q;
  logic         settled;
  logic         snap_req_q;
  logic [140:0] snap_data_q;
  state_t       state_q;
  logic [2:0]   hold_count_q;
  logic         start_seen_q;
  logic         done_q;
  logic         refused_q;
  logic         engine_start_q;
  logic         block_idle;

  // CROSSINGS IN
  cwd_sync #(
    .RESET_VALUE (1'b1)
  ) u_fwd_en_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fwd_enable_cfg),
    .q     (fwd_enable)
  );

  cwd_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  cwd_sync u_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack_toggle),
    .q     (snap_ack_sync)
  );

  // The synchronizers read their reset value for two cycles after reset, so nothing is taken from them until they settle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign settled = (settle_q == SETTLE_CYCLES);

  // STATUS SNAPSHOT
  // The held data changes only while the register half has acknowledged the last snapshot, so it is stable whenever the request toggle differs from the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req_q <= 1'b0;
      snap_data_q <= '0;
    end else if (settled && snap_ack_sync == snap_req_q) begin
      snap_req_q <= !snap_req_q;
      snap_data_q <= {iso_held,
                      seam_error,
                      recv_count,
                      fwd_count,
                      launch_count,
                      cpl_error_count,
                      desc_error_count,
                      seam_status,
                      tracker_idle,
                      raster_idle,
                      intake_empty};
    end
  end

  assign snap_req_toggle = snap_req_q;
  assign snap_data = snap_data_q;

  // MEMORY TEST INTERLOCK
  // The register half judged idle on a stale snapshot, so desc_ready is held low first and the block is checked again here before the engine starts.
  assign block_idle = intake_empty && raster_idle && tracker_idle && seam_status[SEAM_EMPTY_BIT]
                      && seam_status[RETAIN_EMPTY_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hold_count_q <= '0;
      start_seen_q <= 1'b0;
      done_q <= 1'b0;
      refused_q <= 1'b0;
      engine_start_q <= 1'b0;
    end else if (!settled) begin
      start_seen_q <= start_sync;
      done_q <= start_sync;
    end else begin
      start_seen_q <= start_sync;
      case (state_q)
        IDLE: begin
          if (start_sync != start_seen_q) begin
            state_q <= HOLD;
            hold_count_q <= '0;
            refused_q <= 1'b0;
          end
        end
        HOLD: begin
          hold_count_q <= hold_count_q + 3'd1;
          if (hold_count_q == HOLD_CYCLES) begin
            if (block_idle) begin
              state_q <= RUN;
              engine_start_q <= !engine_start_q;
            end else begin
              state_q <= IDLE;
              refused_q <= 1'b1;
              done_q <= start_sync;
            end
          end
        end
        RUN: begin
          if (bist_result_toggle == engine_start_q) begin
            state_q <= IDLE;
            done_q <= start_sync;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign bist_hold = (state_q != IDLE);
  assign bist_start_toggle = engine_start_q;
  assign done_toggle = done_q;
  assign refused = refused_q;

endmodule
