`timescale 1ns/1ps
// Isolation bench: the seam is a model whose every output is X, isolation is on, and traffic runs on the always-on side.
module iso_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_seam = 1'b0;
  logic clk_cfg = 1'b0;

  always #0.625 clk_core = !clk_core;
  always #0.5 clk_seam = !clk_seam;
  always #2.5 clk_cfg = !clk_cfg;

  // PORTS
  logic         rst_core_n = 1'b0;
  logic         rst_seam_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         launch_valid;
  logic         launch_ready = 1'b0;
  logic [95:0]  launch_data;
  logic         cpl0_valid = 1'b0;
  logic         cpl0_ready;
  logic [8:0]   cpl0_slot = '0;
  logic         cpl1_valid = 1'b0;
  logic         cpl1_ready;
  logic [8:0]   cpl1_slot = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         pwr_seam_park = 1'b1;
  logic         pwr_seam_idle;
  logic         pwr_iso_en = 1'b1;
  logic         d2d_tx_valid;
  logic [127:0] d2d_tx_flit;
  logic         d2d_tx_credit = 1'b0;
  logic         d2d_rx_valid = 1'b0;
  logic [127:0] d2d_rx_flit = '0;
  logic         d2d_rx_credit;
  logic         d2d_link_up = 1'b0;
  logic         d2d_link_ready;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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

  // Every output of the seam model takes this level: X while VDD_SEAM is cut, 0 for a powered seam in reset.
  logic seam_level = 1'bx;

  `include "flop_check.svh"
  `include "macro_init.svh"

  // Flops start at 0 and macros are cleared, so that the only X in the design comes from the seam model.
  initial begin
    clear_macros();
  end

  int errors = 0;
  int launches = 0;
  int completions = 0;
  int flop_x = 0;
  bit watching = 1'b0;

  // OUTPUT PORTS
  always @(posedge clk_core) begin
    if (watching && (^{desc_ready, launch_valid, launch_data, cpl0_ready, cpl1_ready, pwr_seam_idle,
                       d2d_tx_valid, d2d_tx_flit, d2d_rx_credit, d2d_link_ready, scan_out}) === 1'bx) begin
      errors++;
      if (errors <= 10) begin
        $display("X on an output port at %0t: desc_ready %b launch_valid %b cpl %b%b idle %b tx_valid %b rx_credit %b link_ready %b scan_out %b",
                 $time, desc_ready, launch_valid, cpl0_ready, cpl1_ready, pwr_seam_idle, d2d_tx_valid,
                 d2d_rx_credit, d2d_link_ready, scan_out);
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (watching && (^{cfg_ack, cfg_rdata}) === 1'bx) begin
      errors++;
      if (errors <= 10) begin
        $display("X on the register port at %0t", $time);
      end
    end
  end

  // LAUNCHES AND COMPLETIONS
  logic [8:0] running [$];

  always @(posedge clk_core) begin
    if (rst_core_n && launch_valid && launch_ready) begin
      running.push_back(launch_data[95:87]);
      launches++;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      launch_ready <= ($urandom_range(0, 7) != 0);
      if (cpl0_valid && cpl0_ready) begin
        cpl0_valid <= 1'b0;
        completions++;
      end
      if (cpl1_valid && cpl1_ready) begin
        cpl1_valid <= 1'b0;
        completions++;
      end
      if (!cpl0_valid && running.size() > 4 && $urandom_range(0, 3) == 0) begin
        cpl0_slot <= running.pop_front();
        cpl0_valid <= 1'b1;
      end else if (!cpl1_valid && running.size() > 4 && $urandom_range(0, 3) == 0) begin
        cpl1_slot <= running.pop_front();
        cpl1_valid <= 1'b1;
      end
    end
  end

  task automatic drain_completions();
    while (running.size() > 0 || cpl0_valid || cpl1_valid) begin
      @(posedge clk_core);
      if (!cpl0_valid && running.size() > 0) begin
        cpl0_slot <= running.pop_front();
        cpl0_valid <= 1'b1;
      end
    end
  endtask

  // DESCRIPTORS
  task automatic send_grid(input int grid_id, input int dim_x, input int dim_y, input int warps, input int queue);
    @(posedge clk_core);
    desc_data <= {queue[2:0], grid_id[7:0], 12'(dim_x - 1), 12'(dim_y - 1), 8'd0, 6'(warps - 1), 9'd16, 8'd8,
                  32'hC0DE_0000 | grid_id, 30'd0};
    desc_valid <= 1'b1;
    do begin
      @(posedge clk_core);
    end while (!desc_ready);
    desc_valid <= 1'b0;
  endtask

  // REGISTER PORT
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do begin
      @(posedge clk_cfg);
    end while (!cfg_ack);
    value = cfg_rdata;
    cfg_req <= 1'b0;
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int address = 0; address < 'h30; address++) begin
      cfg_access(1'b0, address[7:0], 32'd0, value);
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_access(1'b0, 8'h02, 32'd0, value);
    if ((value & mask) !== (expected & mask)) begin
      errors++;
      $display("%s: STATUS %h, expected %h under mask %h", what, value, expected, mask);
    end
  endtask

  task automatic send_grids(input int first, input int count);
    for (int grid = first; grid < first + count; grid++) begin
      send_grid(grid, 1 + grid % 8, 1 + grid % 4, 1 + 7 * (grid % 4), grid % 8);
    end
  endtask

  // ISOLATION HOLD
  // Isolation first falls while the seam reset is still held with VDD_SEAM cut, and the clamps must wait for
  // the release. The seam is then powered and held in reset, with every output at 0, while a wake opens the
  // clamps, so that the record of the seam reset is dropped. Isolation rises again without a seam reset,
  // VDD_SEAM is cut, and isolation falls. The clamps must stay on through traffic, a core reset alone and a
  // seam reset too short to qualify.
  bit run_hold;
  int hold_errors;
  int hold_flop_x;

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic hold_case();
    hold_errors = errors;
    hold_flop_x = flop_x;
    core_cycles(1);
    pwr_iso_en = 1'b0;
    send_grids(24, 8);
    core_cycles(1000);
    drain_completions();
    expect_status(32'h0004_1000, 32'h0004_1000, "isolation lowered under a held seam reset");
    core_cycles(1);
    pwr_iso_en = 1'b1;
    core_cycles(10);

    seam_level = 1'b0;
    core_cycles(20);
    rst_seam_n = 1'b1;
    core_cycles(8);
    pwr_iso_en = 1'b0;
    core_cycles(200);
    expect_status(32'h0004_1000, 32'h0000_0000, "clamps open after a wake");

    core_cycles(1);
    pwr_iso_en = 1'b1;
    core_cycles(10);
    seam_level = 1'bx;
    core_cycles(100);
    pwr_iso_en = 1'b0;
    core_cycles(100);
    expect_status(32'h0004_1000, 32'h0004_1000, "isolation lowered without a seam reset");

    send_grids(32, 12);
    core_cycles(1500);
    drain_completions();
    core_cycles(100);
    rst_core_n = 1'b0;
    #40;
    rst_core_n = 1'b1;
    core_cycles(200);
    expect_status(32'h0004_1000, 32'h0004_1000, "after a core reset alone in the hold");
    core_cycles(1);
    rst_seam_n = 1'b0;
    #20;
    rst_seam_n = 1'b1;
    send_grids(44, 12);
    core_cycles(1500);
    drain_completions();
    core_cycles(100);
    expect_status(32'h0004_1000, 32'h0004_1000, "after a 20 ns seam reset in the hold");
    read_all_registers();
    hold_errors = errors - hold_errors;
    hold_flop_x = flop_x - hold_flop_x;
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    run_hold = !$test$plusargs("isolated_only");
    hold_errors = 0;
    hold_flop_x = 0;
    #100;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #20;
    watching = 1'b1;
    repeat (100) @(posedge clk_cfg);

    fork
      begin
        send_grids(0, 24);
      end
      begin
        read_all_registers();
        cfg_access(1'b1, 8'h01, 32'd0, value);
        cfg_access(1'b1, 8'h10, 32'd2, value);
        cfg_access(1'b0, 8'h11, 32'd0, value);
        if (value[6] !== 1'b1 || value[7] !== 1'b1) begin
          errors++;
          $display("seam test start under isolation not refused: BIST_STATUS %h", value);
        end
        cfg_access(1'b1, 8'h01, 32'd1, value);
      end
    join

    repeat (3000) @(posedge clk_core);
    drain_completions();
    repeat (500) @(posedge clk_core);
    read_all_registers();

    cfg_access(1'b1, 8'h10, 32'd1, value);
    repeat (8000) @(posedge clk_core);
    cfg_access(1'b0, 8'h11, 32'd0, value);
    $display("BIST_STATUS after the core test: %h", value);
    read_all_registers();

    if (run_hold) begin
      hold_case();
      $display("hold case: %0d port and status errors, %0d flop checks with X", hold_errors, hold_flop_x);
    end

    $display("launches %0d, completions %0d, flop signals checked %0d (%0d bits, %0d bits without a name)",
             launches, completions, FLOP_SIGNALS, FLOP_BITS, UNNAMED_FLOP_BITS);
    if (launches == 0) begin
      errors++;
      $display("no launch took place");
    end
    if (errors == 0 && flop_x == 0) begin
      if (run_hold) begin
        $display("ISO PASS: isolated and hold cases");
      end else begin
        $display("ISO PASS: isolated case only, the hold case was not run");
      end
    end else begin
      $display("ISO FAIL: %0d port and status errors, %0d flop checks with X", errors, flop_x);
    end
    $finish;
  end

  // Flops are checked in the middle of every core cycle, which also sees each register-port flop at least four times.
  always @(negedge clk_core) begin
    if (watching) begin
      check_flops(flop_x);
    end
  end

  initial begin
    #200000;
    $display("ISO FAIL: watchdog");
    $finish;
  end

endmodule
