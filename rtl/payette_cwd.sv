// Top level of the cross-die compute work distributor.
module payette_cwd #(
  parameter int NUM_CORES = 32
) (
  // CLOCKS AND RESETS
  input  logic                        clk_core,
  input  logic                        clk_seam,
  input  logic                        clk_cfg,
  input  logic                        rst_core_n,
  input  logic                        rst_seam_n,
  input  logic                        rst_cfg_n,

  // DESCRIPTOR LINK
  input  logic                        desc_valid,
  output logic                        desc_ready,
  input  logic [cwd_pkg::DESC_W-1:0]  desc_data,

  // LAUNCH
  output logic                        launch_valid,
  input  logic                        launch_ready,
  output logic [cwd_pkg::LAUNCH_W-1:0] launch_data,

  // COMPLETIONS
  input  logic                        cpl0_valid,
  output logic                        cpl0_ready,
  input  logic [cwd_pkg::TABLE_W-1:0] cpl0_slot,
  input  logic                        cpl1_valid,
  output logic                        cpl1_ready,
  input  logic [cwd_pkg::TABLE_W-1:0] cpl1_slot,

  // REGISTER PORT
  input  logic                        cfg_req,
  output logic                        cfg_ack,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  // POWER CONTROL
  input  logic                        pwr_seam_park,
  output logic                        pwr_seam_idle,
  input  logic                        pwr_iso_en,

  // FLIT CHANNELS
  output logic                        d2d_tx_valid,
  output logic [cwd_pkg::FLIT_W-1:0]  d2d_tx_flit,
  input  logic                        d2d_tx_credit,
  input  logic                        d2d_rx_valid,
  input  logic [cwd_pkg::FLIT_W-1:0]  d2d_rx_flit,
  output logic                        d2d_rx_credit,
  input  logic                        d2d_link_up,
  output logic                        d2d_link_ready,

  // TEST
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  localparam int NUM_SOURCES = cwd_pkg::NUM_SOURCES;
  localparam int NUM_GRIDS = cwd_pkg::NUM_GRIDS;
  localparam int NUM_CLASSES = cwd_pkg::NUM_CLASSES;
  localparam int FIT_W = cwd_pkg::FIT_W;
  localparam logic [7:0] CORE_HALF_DEPTH = 8'hF0;   // launch-table banks hold 128 words

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;

  // INTAKE TO RASTERIZER
  logic           grid_valid;
  cwd_pkg::desc_t grid_desc;
  logic           grid_take;

  // RASTERIZER TO TRACKER
  logic [NUM_SOURCES-1:0]                  src_valid;
  cwd_pkg::shape_t [NUM_SOURCES-1:0]       src_shape;
  cwd_pkg::block_t [NUM_SOURCES-1:0]       src_block;
  logic [NUM_SOURCES-1:0][7:0]             src_grid_id;
  logic [NUM_SOURCES-1:0][31:0]            src_kernel;
  logic [NUM_SOURCES-1:0]                  src_remote;
  logic [NUM_SOURCES-1:0]                  src_more;
  logic [NUM_SOURCES-1:0]                  src_more_after;
  logic [NUM_SOURCES-1:0]                  src_load;
  cwd_pkg::shape_t                         src_load_shape;
  logic [NUM_SOURCES-1:0]                  src_take;

  // RASTERIZER AND BALANCER
  logic [NUM_GRIDS-1:0]                    slot_active;
  logic [NUM_GRIDS-1:0][1:0]               slot_class;
  logic [NUM_GRIDS-1:0][4:0]               slot_left;
  logic [NUM_GRIDS-1:0]                    slot_stale;
  logic [NUM_GRIDS-1:0]                    slot_hold;
  logic                                    fwd_plan_valid;
  logic [cwd_pkg::GRID_SLOT_W-1:0]         fwd_plan_slot;
  logic [4:0]                              fwd_plan_count;
  logic                                    fwd_plan_offer;
  logic                                    fwd_valid;
  cwd_pkg::range_t                         fwd_range;
  cwd_pkg::desc_t                          fwd_desc;
  logic                                    ret_valid;
  cwd_pkg::range_t                         ret_range;
  cwd_pkg::desc_t                          ret_desc;
  logic [1:0]                              ret_class;
  logic                                    ret_take;
  logic                                    in_valid;
  logic                                    in_valid_open;
  cwd_pkg::desc_t                          in_desc;
  cwd_pkg::range_t                         in_range;
  logic                                    in_take;
  logic [4:0]                              in_end_count;
  logic [4:0]                              peer_launched;
  logic [NUM_CLASSES-1:0][FIT_W-1:0]       pending_charge;

  // TRACKER AND BALANCER
  logic [NUM_CLASSES-1:0][FIT_W-1:0]       fit_count;
  logic [NUM_GRIDS-1:0]                    offer_hold;

  // STATUS AND CONTROL
  logic        intake_empty;
  logic [15:0] desc_error_count;
  logic        raster_idle;
  logic        tracker_idle;
  logic [31:0] launch_count;
  logic [15:0] cpl_error_count;
  logic [31:0] fwd_count;
  logic [31:0] recv_count;
  logic [7:0]  seam_status;
  logic        fwd_enable;
  logic        iso_pass;
  logic        bist_hold;
  logic        bist_busy;

  // CROSSINGS TO THE SEAM
  localparam int FB_W = 4 * FIT_W + cwd_pkg::COUNT_W + 1;   // fits, received count and parking flag
  localparam int STATUS_W = 4 * FIT_W + 2 * cwd_pkg::COUNT_W + cwd_pkg::EPOCH_W + 7;

  logic                        seam_iso;
  logic                        iso_held;
  logic                        seam_error;
  logic                        core_active;
  logic [2:0]                  out_write_gray;
  logic [cwd_pkg::FLIT_W-1:0]  out_read_data;
  logic [2:0]                  in_read_gray;
  logic [1:0]                  in_read_addr;
  logic [FB_W-1:0]             local_held;
  logic                        local_request;
  logic                        status_acknowledge;

  // SEAM OUTPUTS BEFORE THE CLAMPS
  logic                        seam_scan_out_raw;
  logic                        d2d_tx_valid_raw;
  logic [cwd_pkg::FLIT_W-1:0]  d2d_tx_flit_raw;
  logic                        d2d_rx_credit_raw;
  logic                        d2d_link_ready_raw;
  logic                        seam_active_raw;
  logic                        seam_link_up_raw;
  logic [2:0]                  out_read_gray_raw;
  logic [1:0]                  out_read_addr_raw;
  logic [2:0]                  in_write_gray_raw;
  logic [cwd_pkg::FLIT_W-1:0]  in_read_data_raw;
  logic                        local_acknowledge_raw;
  logic [STATUS_W-1:0]         status_held_raw;
  logic                        status_request_raw;
  logic                        seam_bist_result_toggle_raw;
  logic [3:0]                  seam_bist_pass_raw;
  logic [31:0]                 seam_bist_fail_addr_raw;

  // SEAM OUTPUTS AFTER THE CLAMPS
  logic                        seam_active;
  logic                        seam_link_up;
  logic [2:0]                  out_read_gray;
  logic [1:0]                  out_read_addr;
  logic [2:0]                  in_write_gray;
  logic [cwd_pkg::FLIT_W-1:0]  in_read_data;
  logic                        local_acknowledge;
  logic [STATUS_W-1:0]         status_held;
  logic                        status_request;

  // MEMORY TEST
  cwd_pkg::bist_req_t [7:0] core_bist_req;
  logic [7:0]               core_bist_fail;
  logic                     core_bist_start_toggle;
  logic                     core_bist_result_toggle;
  logic                     core_bist_busy;
  logic [7:0]               core_bist_pass;
  logic [63:0]              core_bist_fail_addr;
  logic                     seam_bist_start_toggle;
  logic                     seam_bist_result_toggle;
  logic [3:0]               seam_bist_pass;
  logic [31:0]              seam_bist_fail_addr;

  // RESET SYNCHRONIZERS
  cwd_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  cwd_reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (scan_mode),
    .rst_n     (cfg_rst_n)
  );

  // INTAKE
  cwd_intake u_intake (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .grid_valid       (grid_valid),
    .grid_desc        (grid_desc),
    .grid_take        (grid_take),
    .bist_busy        (bist_busy),
    .intake_empty     (intake_empty),
    .desc_error_count (desc_error_count),
    .bist_req         (core_bist_req[3:0]),
    .bist_fail        (core_bist_fail[3:0])
  );

  // RASTERIZER
  // A batch from the peer waits in the incoming queue while the core memory test runs.
  assign in_valid_open = in_valid && !bist_busy;

  cwd_raster u_raster (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .grid_valid     (grid_valid),
    .grid_desc      (grid_desc),
    .grid_take      (grid_take),
    .src_valid      (src_valid),
    .src_shape      (src_shape),
    .src_block      (src_block),
    .src_grid_id    (src_grid_id),
    .src_kernel     (src_kernel),
    .src_remote     (src_remote),
    .src_more       (src_more),
    .src_more_after (src_more_after),
    .src_load       (src_load),
    .src_load_shape (src_load_shape),
    .src_take       (src_take),
    .in_end_count   (in_end_count),
    .slot_active    (slot_active),
    .slot_class     (slot_class),
    .slot_left      (slot_left),
    .slot_stale     (slot_stale),
    .slot_hold      (slot_hold),
    .fwd_plan_valid (fwd_plan_valid),
    .fwd_plan_slot  (fwd_plan_slot),
    .fwd_plan_count (fwd_plan_count),
    .fwd_plan_offer (fwd_plan_offer),
    .fwd_valid      (fwd_valid),
    .fwd_range      (fwd_range),
    .fwd_desc       (fwd_desc),
    .ret_valid      (ret_valid),
    .ret_range      (ret_range),
    .ret_desc       (ret_desc),
    .ret_class      (ret_class),
    .ret_take       (ret_take),
    .in_valid       (in_valid_open),
    .in_desc        (in_desc),
    .in_range       (in_range),
    .in_take        (in_take),
    .pending_charge (pending_charge),
    .raster_idle    (raster_idle)
  );

  // TRACKER
  cwd_tracker #(
    .NUM_CORES (NUM_CORES)
  ) u_tracker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .src_valid       (src_valid),
    .src_shape       (src_shape),
    .src_block       (src_block),
    .src_grid_id     (src_grid_id),
    .src_kernel      (src_kernel),
    .src_remote      (src_remote),
    .src_more        (src_more),
    .src_more_after  (src_more_after),
    .src_load        (src_load),
    .src_load_shape  (src_load_shape),
    .src_hold        ({1'b0, offer_hold}),
    .src_take        (src_take),
    .in_end_count    (in_end_count),
    .fit_count       (fit_count),
    .peer_launched   (peer_launched),
    .tracker_idle    (tracker_idle),
    .launch_count    (launch_count),
    .cpl_error_count (cpl_error_count),
    .launch_valid    (launch_valid),
    .launch_ready    (launch_ready),
    .launch_data     (launch_data),
    .cpl0_valid      (cpl0_valid),
    .cpl0_ready      (cpl0_ready),
    .cpl0_slot       (cpl0_slot),
    .cpl1_valid      (cpl1_valid),
    .cpl1_ready      (cpl1_ready),
    .cpl1_slot       (cpl1_slot),
    .bist_req        (core_bist_req[7:4]),
    .bist_fail       (core_bist_fail[7:4])
  );

  // BALANCER
  cwd_balancer u_balancer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pwr_seam_park      (pwr_seam_park),
    .pwr_iso_en         (pwr_iso_en),
    .rst_seam_n         (rst_seam_n),
    .pwr_seam_idle      (pwr_seam_idle),
    .seam_iso           (seam_iso),
    .iso_held           (iso_held),
    .slot_active        (slot_active),
    .slot_class         (slot_class),
    .slot_left          (slot_left),
    .slot_stale         (slot_stale),
    .fwd_plan_valid     (fwd_plan_valid),
    .fwd_plan_slot      (fwd_plan_slot),
    .fwd_plan_count     (fwd_plan_count),
    .fwd_plan_offer     (fwd_plan_offer),
    .fwd_valid          (fwd_valid),
    .fwd_range          (fwd_range),
    .fwd_desc           (fwd_desc),
    .ret_valid          (ret_valid),
    .ret_range          (ret_range),
    .ret_desc           (ret_desc),
    .ret_class          (ret_class),
    .ret_take           (ret_take),
    .slot_hold          (slot_hold),
    .offer_hold         (offer_hold),
    .in_valid           (in_valid),
    .in_desc            (in_desc),
    .in_range           (in_range),
    .in_take            (in_take),
    .peer_launched      (peer_launched),
    .pending_charge     (pending_charge),
    .fit_count          (fit_count),
    .fwd_enable         (fwd_enable),
    .fwd_count          (fwd_count),
    .recv_count         (recv_count),
    .seam_status        (seam_status),
    .seam_error         (seam_error),
    .core_active        (core_active),
    .seam_active        (seam_active),
    .seam_link_up       (seam_link_up),
    .out_write_gray     (out_write_gray),
    .out_read_data      (out_read_data),
    .out_read_gray      (out_read_gray),
    .out_read_addr      (out_read_addr),
    .in_write_gray      (in_write_gray),
    .in_read_data       (in_read_data),
    .in_read_gray       (in_read_gray),
    .in_read_addr       (in_read_addr),
    .local_held         (local_held),
    .local_request      (local_request),
    .local_acknowledge  (local_acknowledge),
    .status_held        (status_held),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge)
  );

  // The balancer registers pwr_iso_en as seam_iso, which comes out of reset set. Every clamp takes its inverse.
  // In test mode the clamps follow the pin instead, because seam_iso's flop shifts with chain data and would gate scan_out[7].
  assign iso_pass = scan_mode ? !pwr_iso_en : !seam_iso;


  // REGISTERS
  cwd_cfg #(
    .NUM_CORES (NUM_CORES)
  ) u_cfg (
    .clk_cfg                 (clk_cfg),
    .rst_cfg_n               (cfg_rst_n),
    .clk_core                (clk_core),
    .rst_core_n              (core_rst_n),
    .rst_seam_pin_n          (rst_seam_n),
    .scan_mode               (scan_mode),
    .cfg_req                 (cfg_req),
    .cfg_ack                 (cfg_ack),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_rdata               (cfg_rdata),
    .intake_empty            (intake_empty),
    .raster_idle             (raster_idle),
    .tracker_idle            (tracker_idle),
    .seam_status             (seam_status),
    .seam_error              (seam_error),
    .desc_error_count        (desc_error_count),
    .cpl_error_count         (cpl_error_count),
    .launch_count            (launch_count),
    .fwd_count               (fwd_count),
    .recv_count              (recv_count),
    .iso_pass                (iso_pass),
    .iso_held                (iso_held),
    .fwd_enable              (fwd_enable),
    .bist_hold               (bist_hold),
    .core_bist_start_toggle  (core_bist_start_toggle),
    .core_bist_result_toggle (core_bist_result_toggle),
    .core_bist_pass          (core_bist_pass),
    .core_bist_fail_addr     (core_bist_fail_addr),
    .seam_bist_start_toggle  (seam_bist_start_toggle),
    .seam_bist_result_toggle (seam_bist_result_toggle),
    .seam_bist_pass          (seam_bist_pass),
    .seam_bist_fail_addr     (seam_bist_fail_addr)
  );

  // CORE MEMORY TEST
  cwd_bist #(
    .NUM_MACROS (8),
    .HALF_DEPTH (CORE_HALF_DEPTH)
  ) u_bist_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start_toggle  (core_bist_start_toggle),
    .result_toggle (core_bist_result_toggle),
    .busy          (core_bist_busy),
    .pass          (core_bist_pass),
    .fail_addr     (core_bist_fail_addr),
    .req           (core_bist_req),
    .fail          (core_bist_fail)
  );

  assign bist_busy = bist_hold || core_bist_busy;

  // SEAM DOMAIN
  cwd_seam u_seam (
    .clk_seam           (clk_seam),
    .rst_seam_n         (rst_seam_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_out           (seam_scan_out_raw),
    .d2d_tx_valid       (d2d_tx_valid_raw),
    .d2d_tx_flit        (d2d_tx_flit_raw),
    .d2d_tx_credit      (d2d_tx_credit),
    .d2d_rx_valid       (d2d_rx_valid),
    .d2d_rx_flit        (d2d_rx_flit),
    .d2d_rx_credit      (d2d_rx_credit_raw),
    .d2d_link_up        (d2d_link_up),
    .d2d_link_ready     (d2d_link_ready_raw),
    .core_active        (core_active),
    .seam_active        (seam_active_raw),
    .seam_link_up       (seam_link_up_raw),
    .out_write_gray     (out_write_gray),
    .out_read_data      (out_read_data),
    .out_read_gray      (out_read_gray_raw),
    .out_read_addr      (out_read_addr_raw),
    .in_write_gray      (in_write_gray_raw),
    .in_read_data       (in_read_data_raw),
    .in_read_gray       (in_read_gray),
    .in_read_addr       (in_read_addr),
    .local_held         (local_held),
    .local_request      (local_request),
    .local_acknowledge  (local_acknowledge_raw),
    .status_held        (status_held_raw),
    .status_request     (status_request_raw),
    .status_acknowledge (status_acknowledge),
    .bist_start_toggle  (seam_bist_start_toggle),
    .bist_result_toggle (seam_bist_result_toggle_raw),
    .bist_pass          (seam_bist_pass_raw),
    .bist_fail_addr     (seam_bist_fail_addr_raw)
  );

  // ISOLATION CLAMPS
  cwd_clamp u_clamp_scan_out (
    .pass (iso_pass),
    .d    (seam_scan_out_raw),
    .q    (scan_out[7])
  );

  cwd_clamp u_clamp_d2d_tx_valid (
    .pass (iso_pass),
    .d    (d2d_tx_valid_raw),
    .q    (d2d_tx_valid)
  );

  cwd_clamp #(
    .WIDTH (cwd_pkg::FLIT_W)
  ) u_clamp_d2d_tx_flit (
    .pass (iso_pass),
    .d    (d2d_tx_flit_raw),
    .q    (d2d_tx_flit)
  );

  cwd_clamp u_clamp_d2d_rx_credit (
    .pass (iso_pass),
    .d    (d2d_rx_credit_raw),
    .q    (d2d_rx_credit)
  );

  cwd_clamp u_clamp_d2d_link_ready (
    .pass (iso_pass),
    .d    (d2d_link_ready_raw),
    .q    (d2d_link_ready)
  );

  cwd_clamp u_clamp_seam_active (
    .pass (iso_pass),
    .d    (seam_active_raw),
    .q    (seam_active)
  );

  cwd_clamp u_clamp_seam_link_up (
    .pass (iso_pass),
    .d    (seam_link_up_raw),
    .q    (seam_link_up)
  );

  cwd_clamp #(
    .WIDTH (3)
  ) u_clamp_out_read_gray (
    .pass (iso_pass),
    .d    (out_read_gray_raw),
    .q    (out_read_gray)
  );

  cwd_clamp #(
    .WIDTH (2)
  ) u_clamp_out_read_addr (
    .pass (iso_pass),
    .d    (out_read_addr_raw),
    .q    (out_read_addr)
  );

  cwd_clamp #(
    .WIDTH (3)
  ) u_clamp_in_write_gray (
    .pass (iso_pass),
    .d    (in_write_gray_raw),
    .q    (in_write_gray)
  );

  cwd_clamp #(
    .WIDTH (cwd_pkg::FLIT_W)
  ) u_clamp_in_read_data (
    .pass (iso_pass),
    .d    (in_read_data_raw),
    .q    (in_read_data)
  );

  cwd_clamp u_clamp_local_acknowledge (
    .pass (iso_pass),
    .d    (local_acknowledge_raw),
    .q    (local_acknowledge)
  );

  cwd_clamp #(
    .WIDTH (STATUS_W)
  ) u_clamp_status_held (
    .pass (iso_pass),
    .d    (status_held_raw),
    .q    (status_held)
  );

  cwd_clamp u_clamp_status_request (
    .pass (iso_pass),
    .d    (status_request_raw),
    .q    (status_request)
  );

  cwd_clamp u_clamp_bist_result_toggle (
    .pass (iso_pass),
    .d    (seam_bist_result_toggle_raw),
    .q    (seam_bist_result_toggle)
  );

  cwd_clamp #(
    .WIDTH (4)
  ) u_clamp_bist_pass (
    .pass (iso_pass),
    .d    (seam_bist_pass_raw),
    .q    (seam_bist_pass)
  );

  cwd_clamp #(
    .WIDTH (32)
  ) u_clamp_bist_fail_addr (
    .pass (iso_pass),
    .d    (seam_bist_fail_addr_raw),
    .q    (seam_bist_fail_addr)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL leaves the scan inputs unread.
  assign scan_out[6:0] = '0;

endmodule
