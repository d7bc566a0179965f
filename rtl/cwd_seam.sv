// Seam domain on VDD_SEAM: flit channels, batch queues, remote occupancy mirror and their crossings.
module cwd_seam
  import cwd_pkg::*;
#(
  parameter int FB_W = 4 * FIT_W + COUNT_W + 1,
  parameter int STATUS_W = 4 * FIT_W + 2 * COUNT_W + EPOCH_W + 7
) (
  input  logic                  clk_seam,
  input  logic                  rst_seam_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,            // no clock gate in this domain yet
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  scan_mode,
  output logic                  scan_out,

  // EAST EDGE
  output logic                  d2d_tx_valid,
  output logic [FLIT_W-1:0]     d2d_tx_flit,
  input  logic                  d2d_tx_credit,
  input  logic                  d2d_rx_valid,
  input  logic [FLIT_W-1:0]     d2d_rx_flit,
  output logic                  d2d_rx_credit,
  input  logic                  d2d_link_up,
  output logic                  d2d_link_ready,

  // DOMAIN STATE
  input  logic                  core_active,        // from clk_core
  output logic                  seam_active,
  output logic                  seam_link_up,

  // OUTGOING CROSSING, READ HALF
  input  logic [2:0]            out_write_gray,
  input  logic [FLIT_W-1:0]     out_read_data,
  output logic [2:0]            out_read_gray,
  output logic [1:0]            out_read_addr,

  // INCOMING CROSSING, WRITE HALF
  output logic [2:0]            in_write_gray,
  output logic [FLIT_W-1:0]     in_read_data,
  input  logic [2:0]            in_read_gray,
  input  logic [1:0]            in_read_addr,

  // FEEDBACK SNAPSHOTS
  input  logic [FB_W-1:0]       local_held,
  input  logic                  local_request,
  output logic                  local_acknowledge,
  output logic [STATUS_W-1:0]   status_held,
  output logic                  status_request,
  input  logic                  status_acknowledge,

  // MEMORY TEST
  input  logic                  bist_start_toggle,  // from clk_cfg
  output logic                  bist_result_toggle,
  output logic [3:0]            bist_pass,
  output logic [31:0]           bist_fail_addr
);

  // RESET AND CORE STATE
  logic rst_n;
  logic core_live;

  cwd_reset_sync u_reset_sync (
    .clk       (clk_seam),
    .rst_pin_n (rst_seam_n),
    .test_mode (scan_mode),
    .rst_n     (rst_n)
  );

  cwd_sync u_core_active_sync (
    .clk   (clk_seam),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (core_live)
  );

  assign seam_active = rst_n;

  // OUTGOING PATH
  logic              out_fifo_valid;
  logic [FLIT_W-1:0] out_fifo_data;
  logic              out_fifo_pop;
  logic              out_queue_ready;
  logic              out_queue_valid;
  logic              out_queue_pair;
  logic [FLIT_W-1:0] out_queue_data;
  logic [FLIT_W-1:0] out_queue_next;
  logic              out_queue_pop;
  logic              out_queue_empty;

  cwd_async_fifo_read #(
    .WIDTH  (FLIT_W),
    .ADDR_W (2)
  ) u_out_fifo (
    .clk        (clk_seam),
    .rst_n      (rst_n),
    .flush      (!core_live),
    .valid      (out_fifo_valid),
    .data       (out_fifo_data),
    .pop        (out_fifo_pop),
    .write_gray (out_write_gray),
    .read_gray  (out_read_gray),
    .read_addr  (out_read_addr),
    .read_data  (out_read_data)
  );

  assign out_fifo_pop = out_queue_ready;

  bist_req_t [3:0] bist_req;
  logic [3:0]      bist_fail;
  logic            bist_busy;

  cwd_seam_queue u_out_queue (
    .clk         (clk_seam),
    .rst_n       (rst_n),
    .flush       (!core_live),
    .hold        (bist_busy),
    .write_valid (out_fifo_valid),
    .write_data  (out_fifo_data),
    .write_ready (out_queue_ready),
    .read_valid  (out_queue_valid),
    .read_pair   (out_queue_pair),
    .read_data   (out_queue_data),
    .read_next   (out_queue_next),
    .read_pop    (out_queue_pop),
    .empty       (out_queue_empty),
    .bist_req    (bist_req[1:0]),
    .bist_fail   (bist_fail[1:0])
  );

  // TRANSMITTER
  logic              link_up;
  logic              link_live;
  logic              return_valid;
  logic [FLIT_W-1:0] return_data;
  logic              return_ready;
  logic              local_valid;
  logic              local_arrived;
  logic [FB_W-1:0]   local_feedback;
  logic              tx_idle;
  logic              credits_full;
  logic              gate_open;
  logic              sent_valid;
  logic [COUNT_W-1:0] sent_recv;
  logic              tx_error;

  cwd_seam_tx u_tx (
    .clk            (clk_seam),
    .rst_n          (rst_n),
    .core_live      (core_live),
    .d2d_tx_valid   (d2d_tx_valid),
    .d2d_tx_flit    (d2d_tx_flit),
    .d2d_tx_credit  (d2d_tx_credit),
    .link_up        (link_up),
    .link_ready     (d2d_link_ready),
    .link_live      (link_live),
    .queue_valid    (out_queue_valid),
    .queue_pair     (out_queue_pair),
    .queue_data     (out_queue_data),
    .queue_next     (out_queue_next),
    .queue_pop      (out_queue_pop),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_ready   (return_ready),
    .local_valid    (local_valid),
    .local_arrived  (local_arrived),
    .local_feedback (local_feedback),
    .idle           (tx_idle),
    .credits_full   (credits_full),
    .gate_open      (gate_open),
    .sent_valid     (sent_valid),
    .sent_recv      (sent_recv),
    .error          (tx_error)
  );

  // RECEIVER
  logic              rx_queue_valid;
  logic [FLIT_W-1:0] rx_queue_data;
  logic              rx_queue_ready;
  logic              feedback_valid;
  logic [FB_W-2:0]   feedback;
  logic              init_seen;
  logic [EPOCH_W-1:0] epoch;
  logic              rx_empty;
  logic              rx_error;

  cwd_seam_rx u_rx (
    .clk            (clk_seam),
    .rst_n          (rst_n),
    .flush          (!core_live),
    .d2d_rx_valid   (d2d_rx_valid),
    .d2d_rx_flit    (d2d_rx_flit),
    .d2d_link_up    (d2d_link_up),
    .d2d_rx_credit  (d2d_rx_credit),
    .d2d_link_ready (d2d_link_ready),
    .link_up        (link_up),
    .link_live      (link_live),
    .queue_valid    (rx_queue_valid),
    .queue_data     (rx_queue_data),
    .queue_ready    (rx_queue_ready),
    .feedback_valid (feedback_valid),
    .feedback       (feedback),
    .init_seen      (init_seen),
    .epoch          (epoch),
    .empty          (rx_empty),
    .error          (rx_error)
  );

  always_ff @(posedge clk_seam) begin
    if (!rst_n) begin
      seam_link_up <= 1'b0;
    end else begin
      seam_link_up <= link_live;
    end
  end

  // INCOMING PATH
  // The receiver has the queue first; a discarded batch goes back only in a cycle that it leaves free.
  logic              in_queue_write;
  logic [FLIT_W-1:0] in_queue_data;
  logic              in_queue_ready;
  logic              in_queue_valid;
  logic [FLIT_W-1:0] in_queue_head;
  logic              in_queue_pop;
  logic              in_queue_empty;
  logic              in_fifo_full;
  logic              in_fifo_empty;

  assign in_queue_write = rx_queue_valid || return_valid;
  assign in_queue_data = rx_queue_valid ? rx_queue_data : return_data;
  assign rx_queue_ready = in_queue_ready;
  assign return_ready = in_queue_ready && !rx_queue_valid;

  cwd_seam_queue u_in_queue (
    .clk         (clk_seam),
    .rst_n       (rst_n),
    .flush       (!core_live),
    .hold        (bist_busy),
    .write_valid (in_queue_write),
    .write_data  (in_queue_data),
    .write_ready (in_queue_ready),
    .read_valid  (in_queue_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_pair   (),
    .read_next   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_data   (in_queue_head),
    .read_pop    (in_queue_pop),
    .empty       (in_queue_empty),
    .bist_req    (bist_req[3:2]),
    .bist_fail   (bist_fail[3:2])
  );

  assign in_queue_pop = !in_fifo_full;

  cwd_async_fifo_write #(
    .WIDTH  (FLIT_W),
    .ADDR_W (2)
  ) u_in_fifo (
    .clk        (clk_seam),
    .rst_n      (rst_n),
    .flush      (!core_live),
    .push       (in_queue_valid),
    .push_data  (in_queue_head),
    .full       (in_fifo_full),
    .empty      (in_fifo_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .used       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_gray (in_write_gray),
    .read_gray  (in_read_gray),
    .read_addr  (in_read_addr),
    .read_data  (in_read_data)
  );

  // MIRROR AND SNAPSHOTS
  logic out_empty;
  logic in_empty;

  assign out_empty = !out_fifo_valid && out_queue_empty && tx_idle;
  assign in_empty = rx_empty && in_queue_empty && !return_valid && in_fifo_empty;

  cwd_seam_mirror u_mirror (
    .clk                (clk_seam),
    .rst_n              (rst_n),
    .core_live          (core_live),
    .feedback_valid     (feedback_valid),
    .feedback           (feedback),
    .init_seen          (init_seen),
    .epoch              (epoch),
    .out_empty          (out_empty),
    .in_empty           (in_empty),
    .credits_full       (credits_full),
    .gate_open          (gate_open),
    .sent_valid         (sent_valid),
    .sent_recv          (sent_recv),
    .error              (tx_error || rx_error),
    .status_held        (status_held),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .local_held         (local_held),
    .local_request      (local_request),
    .local_acknowledge  (local_acknowledge),
    .local_valid        (local_valid),
    .local_arrived      (local_arrived),
    .local_feedback     (local_feedback)
  );

  // MEMORY TEST
  cwd_bist #(
    .NUM_MACROS (4),
    .HALF_DEPTH (4'b0000)
  ) u_bist_seam (
    .clk           (clk_seam),
    .rst_n         (rst_n),
    .start_toggle  (bist_start_toggle),
    .result_toggle (bist_result_toggle),
    .busy          (bist_busy),
    .pass          (bist_pass),
    .fail_addr     (bist_fail_addr),
    .req           (bist_req),
    .fail          (bist_fail)
  );

  // TEST
  // Chain 7 is stitched after synthesis.
  assign scan_out = 1'b0;

endmodule
