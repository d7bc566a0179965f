`timescale 1ns/1ps
// Scan shift bench: every chain of the stitched netlist shifts a pattern at 100 MHz, each clock alone and then all together.
module scan_tb;

  `include "chains.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam int CHECK_BITS = 64;
  localparam logic [15:0] MARKER = 16'b1110_1011_0010_0001;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_seam = 1'b0;
  logic clk_cfg = 1'b0;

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
  logic         pwr_seam_park = 1'b0;
  logic         pwr_seam_idle;
  logic         pwr_iso_en = 1'b0;
  logic         d2d_tx_valid;
  logic [127:0] d2d_tx_flit;
  logic         d2d_tx_credit = 1'b0;
  logic         d2d_rx_valid = 1'b0;
  logic [127:0] d2d_rx_flit = '0;
  logic         d2d_rx_credit;
  logic         d2d_link_up = 1'b0;
  logic         d2d_link_ready;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b1;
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

  // PATTERN
  // Each chain gets 0011 repeated, with a 16-bit marker from bit 32 plus the chain number.
  function automatic logic pattern_bit(input int chain, input int index);
    int offset;
    offset = index - 32 - chain;
    if (offset >= 0 && offset < 16) begin
      return MARKER[15 - offset];
    end
    return ((index + chain) % 4) >= 2;
  endfunction

  // CLOCKS ON, SAMPLE, CLOCKS OFF
  logic [2:0] running = '0;   // clk_core, clk_cfg, clk_seam

  task automatic rise();
    clk_core = running[0];
    clk_cfg = running[1];
    clk_seam = running[2];
  endtask

  task automatic fall();
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    clk_seam = 1'b0;
  endtask

  task automatic pulse(input int cycles);
    repeat (cycles) begin
      #HALF_PERIOD;
      rise();
      #HALF_PERIOD;
      fall();
    end
  endtask

  // SET-UP
  // The registered isolation enable is a scan flop itself. A capture edge with pwr_iso_en low clears it, so that
  // the clamp ahead of scan_out[7] passes during a shift on the other clocks.
  task automatic prepare();
    scan_en = 1'b0;
    running = 3'b111;
    rst_core_n = 1'b0;
    rst_seam_n = 1'b0;
    rst_cfg_n = 1'b0;
    pulse(4);
    rst_core_n = 1'b1;
    rst_seam_n = 1'b1;
    rst_cfg_n = 1'b1;
    pulse(4);
    scan_en = 1'b1;
  endtask

  // SHIFT AND COMPARE
  int errors = 0;
  int flops = 0;
  int run_phase;

  task automatic shift(input logic [2:0] clocks, input string phase);
    bit          active [NUM_CHAINS];
    int          mismatches [NUM_CHAINS];
    int          measured [NUM_CHAINS];
    logic [15:0] history [NUM_CHAINS];
    int          cycles;
    int          clock_cycles [3];
    int          index;
    logic        seen;

    cycles = 0;
    for (int clock = 0; clock < 3; clock++) begin
      clock_cycles[clock] = 0;
    end
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      active[chain] = chain_usable(chain) != 0 && clocks[chain_clock(chain)];
      mismatches[chain] = 0;
      measured[chain] = -1;
      history[chain] = 'x;
      if (active[chain] && chain_length(chain) + CHECK_BITS > clock_cycles[chain_clock(chain)]) begin
        clock_cycles[chain_clock(chain)] = chain_length(chain) + CHECK_BITS;
      end
    end
    for (int clock = 0; clock < 3; clock++) begin
      if (clock_cycles[clock] > cycles) begin
        cycles = clock_cycles[clock];
      end
    end

    // Each clock stops once its longest chain has shifted all its checked bits, so that with all clocks on, the
    // core chains do not run on for the length of the seam chain, which more than doubled the simulation's time.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int clock = 0; clock < 3; clock++) begin
        running[clock] = clocks[clock] && cycle < clock_cycles[clock];
      end
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (active[chain]) begin
          scan_in[chain] = pattern_bit(chain, cycle);
        end
      end
      #HALF_PERIOD;
      rise();
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (active[chain]) begin
          seen = scan_out[chain] ^ (chain_parity(chain) != 0);
          history[chain] = {history[chain][14:0], seen};
          if (history[chain] === MARKER && measured[chain] < 0) begin
            measured[chain] = cycle - 46 - chain;
          end
          index = cycle - chain_length(chain) + 1;
          if (index >= 0 && index < CHECK_BITS && seen !== pattern_bit(chain, index)) begin
            mismatches[chain]++;
          end
        end
      end
      #1.0;
      fall();
    end

    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (active[chain] && mismatches[chain] != 0) begin
        errors++;
        if (measured[chain] < 0) begin
          $display("%s: chain %0d (length %0d, parity %0d) missed %0d of %0d bits, marker never seen", phase, chain,
                   chain_length(chain), chain_parity(chain), mismatches[chain], CHECK_BITS);
        end else begin
          $display("%s: chain %0d (length %0d, parity %0d) missed %0d of %0d bits, marker seen after a length of %0d",
                   phase, chain, chain_length(chain), chain_parity(chain), mismatches[chain], CHECK_BITS,
                   measured[chain]);
        end
      end else if (active[chain]) begin
        $display("%s: chain %0d (length %0d, parity %0d) shifts", phase, chain, chain_length(chain),
                 chain_parity(chain));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      flops += chain_length(chain);
      if (chain_usable(chain) == 0) begin
        errors++;
        $display("chain %0d is not simulated, since its trace failed", chain);
      end
    end

    // +phase=N runs one phase alone (0 to 3, in the order below), so that a script can run the four side by side;
    // each phase starts from a reset of its own. Without it, all four run in turn.
    if (!$value$plusargs("phase=%d", run_phase)) begin
      run_phase = -1;
    end
    if (run_phase < -1 || run_phase > 3) begin
      $display("SCAN FAIL: no phase %0d", run_phase);
      $finish;
    end
    if (run_phase == -1 || run_phase == 0) begin
      prepare();
      shift(3'b001, "clk_core alone");
    end
    if (run_phase == -1 || run_phase == 1) begin
      prepare();
      shift(3'b010, "clk_cfg alone");
    end
    if (run_phase == -1 || run_phase == 2) begin
      prepare();
      shift(3'b100, "clk_seam alone");
    end
    if (run_phase == -1 || run_phase == 3) begin
      prepare();
      shift(3'b111, "all clocks");
    end

    if (errors == 0 && run_phase == -1) begin
      $display("SCAN PASS: %0d chains, %0d flops, shifted at 100 MHz on each clock alone and on all together",
               NUM_CHAINS, flops);
    end else if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, shifted at 100 MHz in phase %0d", NUM_CHAINS, flops, run_phase);
    end else begin
      $display("SCAN FAIL: %0d chain errors", errors);
    end
    $finish;
  end

endmodule
