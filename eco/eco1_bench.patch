Testbench and isolation simulations of release 1.1, made with diff -u from the repository's tb/, tests/iso/ and isolation scripts; apply with patch -p1 at the repository root.

--- a/scripts/iso_sim.sh
+++ b/scripts/iso_sim.sh
@@ -3,20 +3,43 @@
 
 root=$(cd "$(dirname "$0")/.." && pwd)
 out=${1:-$root/build/iso}
-top=${2:-$root/rtl/payette_cwd.sv}
+if [ $# -gt 0 ]; then
+  shift
+fi
 cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
 liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
 mkdir -p "$out"
 rm -f "$out"/*.v "$out"/*.svh "$out"/*.json "$out"/*.vvp "$out"/*.log
 
+# SOURCES
+# Each further argument replaces the RTL file of the same name, for a copy with a planted fault.
+for file in "$@"; do
+  if [ ! -f "$file" ] || [ ! -f "$root/rtl/$(basename "$file")" ]; then
+    echo "ISO FAIL: $file does not replace a file of rtl/"
+    exit 1
+  fi
+done
+rtl=""
+for file in "$root"/rtl/*.sv; do
+  name=$(basename "$file")
+  for replacement in "$@"; do
+    if [ "$(basename "$replacement")" = "$name" ]; then
+      file=$replacement
+    fi
+  done
+  if [ "$name" != cwd_pkg.sv ]; then
+    rtl="$rtl $file"
+  fi
+done
+
 # RTL TO PLAIN VERILOG
-# The seam is read as a black box, so that the bench can put a model in its place whose every output is X.
-rtl=$(ls "$root"/rtl/*.sv | grep -v '/cwd_pkg\.sv$' | grep -v '/payette_cwd\.sv$' | tr '\n' ' ')
+# The seam is read as a black box, so that the bench can put a model in its place whose outputs all
+# follow one level of the bench, X while the seam is unpowered.
 macros=$(ls "$root"/tb/macros/*.sv | tr '\n' ' ')
 yosys -q -l "$out/yosys.log" -p "
   read_liberty -lib $liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
   read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
-  read_slang $root/tb/cwd_fault_pkg.sv $macros $root/rtl/cwd_pkg.sv $rtl $top --top payette_cwd \
+  read_slang $root/tb/cwd_fault_pkg.sv $macros $root/rtl/cwd_pkg.sv $rtl --top payette_cwd \
     --blackboxed-module cwd_seam \
     --blackboxed-module fakeram_256x128 \
     --blackboxed-module fakeram_256x64 \
@@ -65,7 +88,7 @@
 lines.append(");")
 for name, port in seam["ports"].items():
     if port["direction"] == "output":
-        lines.append(f"  assign {name} = {{{len(port['bits'])}{{1'bx}}}};")
+        lines.append(f"  assign {name} = {{{len(port['bits'])}{{iso_tb.seam_level}}}};")
 lines.append("endmodule")
 open(f"{out}/seam_x.v", "w").write("\n".join(lines) + "\n")
 
@@ -134,7 +157,7 @@
   > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; exit 1; }
 timeout 600 vvp -n "$out/iso.vvp" > "$out/iso.log" 2>&1 || true
 tail -n 20 "$out/iso.log"
-grep -q '^ISO PASS' "$out/iso.log"
+grep -q '^ISO PASS: isolated and hold cases' "$out/iso.log"
 
 # A failed assertion of the RTL fails the check as well.
 if grep -q '^ERROR' "$out/iso.log"; then
--- a/scripts/iso_sim_gate.sh
+++ b/scripts/iso_sim_gate.sh
@@ -10,6 +10,16 @@
 netlist=${1:-$root/build/payette_cwd/final.v}
 out=${2:-$root/build/iso_gate_final}
 
+# CASES
+# Both cases run by default. "isolated" alone runs the first, for a netlist of release 1.0, which has
+# no isolation hold, and the verdict then says that the hold case was not run.
+cases=${3:-isolated hold}
+case $cases in
+  "isolated hold") plusargs="" ;;
+  isolated) plusargs="+isolated_only" ;;
+  *) fail "unknown cases \"$cases\", expected \"isolated hold\" or \"isolated\"" ;;
+esac
+
 # TOOLS, KIT AND NETLIST
 for tool in python3 iverilog vvp timeout; do
   command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
@@ -30,7 +40,8 @@
 
 # SEAM NETS, FLOPS AND MACROS
 # The seam's cells are found by the instance prefix of PD_SEAM in the UPF. Every net that one of them drives is
-# forced to X from time zero, as a cut VDD_SEAM leaves it. Every other sequential cell is checked for X.
+# forced from time zero to the bench's seam level, which is X while VDD_SEAM is cut. Every other sequential cell
+# is checked for X.
 python3 - "$netlist" "$out" "$root/upf/payette_cwd.upf" $models -- $macros > "$out/netlist.txt" 2>&1 <<'PYTHON' || \
   fail "the netlist could not be read: $(tail -n 1 "$out/netlist.txt")"
 import re
@@ -243,7 +254,7 @@
     handle.write(f"localparam int SEAM_NETS = {len(seam_nets)};\n")
     handle.write("initial begin\n")
     for net in sorted(seam_nets):
-        handle.write(f"  force dut.{net} = 1'bx;\n")
+        handle.write(f"  force dut.{net} = seam_level;\n")
     handle.write("end\n")
     handle.write("task automatic hold_start_values();\n")
     for _, _, path, node, data in flops:
@@ -303,7 +314,7 @@
 
 start=$(date +%s)
 status=0
-timeout 1200 vvp -n "$out/iso.vvp" > "$out/iso.log" 2>&1 || status=$?
+timeout 1200 vvp -n "$out/iso.vvp" $plusargs > "$out/iso.log" 2>&1 || status=$?
 [ "$status" -ne 124 ] || fail "the simulation ran past 1200 s"
 grep -v '^ISO' "$out/iso.log" | tail -n 20
 verdict=$(grep '^ISO' "$out/iso.log" | tail -n 1)
@@ -311,6 +322,7 @@
 echo "$verdict"
 echo "simulation time $(( $(date +%s) - start )) s"
 case $verdict in
-  "ISO PASS"*) exit 0 ;;
+  "ISO PASS: isolated and hold cases"*) exit 0 ;;
+  "ISO PASS: isolated case only"*) [ "$cases" = isolated ] && exit 0 ;;
 esac
 exit 1
--- a/tb/payette_cwd_tb.sv
+++ b/tb/payette_cwd_tb.sv
@@ -80,8 +80,6 @@
   logic         scan_mode;
   logic [7:0]   scan_in;
   logic [7:0]   scan_out;
-  logic         pwr_iso_en_delayed;
-  logic         pwr_iso_en_settled;
 
   payette_cwd dut (
     .clk_core       (clk_core),
@@ -184,6 +182,11 @@
   localparam int STATUS_PEER_PARKED = 15;
   localparam int STATUS_CORE_RESET = 16;
   localparam int STATUS_LINK_ERROR = 17;
+  localparam int STATUS_ISO_HELD = 18;
+
+  // IDENTITY
+  localparam logic [15:0] ID_CODE = 16'h4357;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   // The specification's minimum length of every reset.
   localparam real RESET_MIN_NS = 40.0;
@@ -297,6 +300,9 @@
       fail($sformatf("cfg_ack came %0d cycles after the request to %h", waited, address));
     end
     result = cfg_rdata;
+    if (cfg_ack && !write && address == REG_STATUS) begin
+      check_isolation_bits(result);
+    end
     @(negedge clk_cfg);
     cfg_req = 1'b0;
     cfg_write = 1'b0;
@@ -388,12 +394,12 @@
   end
 
   always @(negedge clk_link) begin
-    if (checking && ((!rst_seam_n && (&seam_reset_age)) || pwr_iso_en_settled) && (d2d_tx_valid || d2d_rx_credit || d2d_link_ready)) begin
-      fail($sformatf("seam outputs active in seam reset or isolation: tx_valid %b rx_credit %b link_ready %b",
-                     d2d_tx_valid, d2d_rx_credit, d2d_link_ready));
+    if (checking && ((!rst_seam_n && (&seam_reset_age)) || hold_clamped) && (d2d_tx_valid || d2d_rx_credit || d2d_link_ready)) begin
+      fail($sformatf("seam outputs active in seam reset or isolation: tx_valid %b rx_credit %b link_ready %b%s",
+                     d2d_tx_valid, d2d_rx_credit, d2d_link_ready, hold_held ? " (isolation hold)" : ""));
     end
-    if (checking && pwr_iso_en_settled && (d2d_tx_flit != 0 || scan_out[7])) begin
-      fail("seam data outputs not clamped under isolation");
+    if (checking && hold_clamped && (d2d_tx_flit != 0 || scan_out[7])) begin
+      fail($sformatf("seam data outputs not clamped under isolation%s", hold_held ? " (isolation hold)" : ""));
     end
   end
 
@@ -485,8 +491,6 @@
   initial begin
     pwr_seam_park = 1'b0;
     pwr_iso_en = 1'b0;
-    pwr_iso_en_settled = 1'b0;
-    pwr_iso_en_delayed = 1'b0;
     seam_clock_gate = 1'b1;
     scan_en = 1'b0;
     scan_mode = 1'b0;
@@ -498,12 +502,82 @@
     u_peer.dut_park_pin = pwr_seam_park;
   end
 
-  // The clamp enable is registered in the core domain, so its effect is judged two cycles later.
+  // CLAMP STATE
+  // The clamps close in the cycle after pwr_iso_en rises and open only once a qualifying seam reset
+  // has been recorded while they were on. The reference model steps at every rising clk_core edge,
+  // from the pins as sampled there; a simulation has no metastable sample.
+  isolation_t  hold_state;
+  bit          hold_clamped;
+  bit          hold_held;
+  bit          hold_clamped_history[512];
+  bit          hold_held_history[512];
+
+  initial begin
+    hold_state = isolation_power_up();
+    for (int entry = 0; entry < 512; entry++) begin
+      hold_clamped_history[entry] = 1'b0;
+      hold_held_history[entry] = 1'b0;
+    end
+  end
+
   always @(posedge clk_core) begin
-    pwr_iso_en_settled <= pwr_iso_en && pwr_iso_en_delayed;
-    pwr_iso_en_delayed <= pwr_iso_en;
+    hold_state <= isolation_step(hold_state, pwr_iso_en, rst_seam_n, rst_core_n, 1'b0);
+  end
+
+  assign hold_clamped = hold_state.iso === 1'b1;
+  assign hold_held = hold_state.iso_held === 1'b1;
+
+  always @(negedge clk_core) begin
+    hold_clamped_history[core_cycle_now() % 512] = hold_clamped;
+    hold_held_history[core_cycle_now() % 512] = hold_held;
   end
 
+  // STATUS.ISOLATED and ISO_HELD come from one snapshot taken at most 50 ns before the transfer edge,
+  // so some core cycle in that window must show both values. Both read 0 in a core reset and until
+  // the first snapshot after a register port reset.
+  realtime cfg_release_time;
+
+  initial begin
+    cfg_release_time = 0;
+  end
+
+  always @(posedge rst_cfg_n) begin
+    cfg_release_time = $realtime;
+  end
+
+  function automatic void check_isolation_bits(logic [31:0] value);
+    longint unsigned newest;
+    longint unsigned oldest;
+    bit              found;
+    string           clamps;
+    if (!rst_cfg_n || $realtime < cfg_release_time + 110.0 || $realtime < 100.0) begin
+      return;
+    end
+    if (value[STATUS_CORE_RESET]) begin
+      if (value[STATUS_ISOLATED] || value[STATUS_ISO_HELD]) begin
+        fail($sformatf("STATUS %h: ISOLATED or ISO_HELD set while CORE_RESET reads 1", value));
+      end
+      return;
+    end
+    newest = core_cycle_now();
+    oldest = longint'(($realtime - 50.0) / core_period) - 2;
+    found = 1'b0;
+    for (longint unsigned cycle = oldest; cycle <= newest; cycle++) begin
+      found |= hold_clamped_history[cycle % 512] == value[STATUS_ISOLATED]
+               && hold_held_history[cycle % 512] == value[STATUS_ISO_HELD];
+    end
+    if (!found) begin
+      clamps = "off";
+      if (hold_held) begin
+        clamps = "held";
+      end else if (hold_clamped) begin
+        clamps = "on by pwr_iso_en";
+      end
+      fail($sformatf("STATUS %h: ISOLATED %b and ISO_HELD %b, but in the last 50 ns the clamps were %s", value,
+                     value[STATUS_ISOLATED], value[STATUS_ISO_HELD], clamps));
+    end
+  endfunction
+
   task automatic core_wait(int unsigned cycles);
     repeat (cycles) @(negedge clk_core);
   endtask
@@ -549,7 +623,7 @@
   endtask
 
   // After a wake the block may not report idle again without a link while the park request stays high.
-  // The fall of pwr_iso_en reaches pwr_seam_idle within four core cycles.
+  // The opening of the clamps reaches pwr_seam_idle within four core cycles.
   task automatic check_no_idle_after_wake(input int unsigned cycles);
     int unsigned high_cycles;
     core_wait(4);
@@ -779,6 +853,7 @@
       "registers": run_registers();
       "bist": run_bist();
       "mixed": run_mixed();
+      "hold": run_hold();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
@@ -1871,7 +1946,9 @@
     wait_quiet(12000);
     park_without_link_and_bist(3000);
 
-    // a wake by an isolation pulse of one core cycle, with the seam powered and no peer
+    // An isolation pulse of one core cycle, with the seam powered and no peer, has no seam reset
+    // behind it, so the clamps stay on and idle keeps its level. A seam reset then ends the hold,
+    // and the balancer takes the opening of the clamps as a wake.
     @(negedge clk_core);
     pwr_seam_park = 1'b1;
     wait_idle(3000);
@@ -1879,6 +1956,27 @@
     pwr_iso_en = 1'b1;
     @(negedge clk_core);
     pwr_iso_en = 1'b0;
+    check_idle_held(200);
+    pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
+    wait_clamps_open(8);
+    check_no_idle_after_wake(300);
+    pwr_seam_park = 1'b0;
+    core_wait(100);
+
+    // A seam reset that began with the clamps open and is still seen asserted when they close counts, so an
+    // isolation pulse of one core cycle just after its release is a wake of one cycle.
+    @(negedge clk_core);
+    pwr_seam_park = 1'b1;
+    wait_idle(3000);
+    core_wait(20);
+    rst_seam_n = 1'b0;
+    core_wait(int'(RESET_MIN_NS / core_period));
+    rst_seam_n = 1'b1;
+    core_wait(1);
+    pwr_iso_en = 1'b1;
+    core_wait(1);
+    pwr_iso_en = 1'b0;
+    wait_clamps_open(4);
     check_no_idle_after_wake(300);
     pwr_seam_park = 1'b0;
     core_wait(100);
@@ -2023,6 +2121,299 @@
     pwr_iso_en = 1'b1;
   endtask
 
+  // ISOLATION HOLD
+  // d2d_link_ready rises 64 seam cycles after the seam leaves reset, so after this long it stands
+  // behind its clamp and shows at the pin in the cycle that the clamps open. The adapter must keep
+  // d2d_link_up low meanwhile, because the seam grants its first credits as soon as its link is live
+  // and the clamps would swallow them.
+  localparam real LINK_READY_NS = 100.0;
+
+  task automatic expect_hold_status(input bit clamped, input bit held, input string what);
+    #(60.0);
+    expect_reg(REG_STATUS, (32'h1 << STATUS_ISOLATED) | (32'h1 << STATUS_ISO_HELD),
+               (32'(clamped) << STATUS_ISOLATED) | (32'(held) << STATUS_ISO_HELD), what);
+  endtask
+
+  task automatic wait_clamps_open(input int unsigned limit_cycles);
+    int unsigned waited;
+    waited = 0;
+    while (hold_clamped && waited < limit_cycles) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (hold_clamped) begin
+      fail($sformatf("the isolation hold did not end within %0d core cycles of the seam reset", limit_cycles));
+    end
+  endtask
+
+  // Idle keeps its level through the hold, whose STATUS bits read 1.
+  task automatic check_idle_held(input int unsigned cycles);
+    int unsigned low_cycles;
+    low_cycles = 0;
+    repeat (cycles) begin
+      @(negedge clk_core);
+      low_cycles += int'(!pwr_seam_idle);
+    end
+    if (low_cycles != 0) begin
+      fail($sformatf("pwr_seam_idle low for %0d core cycles of the isolation hold", low_cycles));
+    end
+    expect_reg(REG_STATUS, 32'h0004_1200, 32'h0004_1200, "STATUS with idle held in the isolation hold");
+  endtask
+
+  // The clamps open in the cycle after pwr_iso_en falls when a qualifying seam reset was recorded.
+  task automatic lower_isolation_after_reset();
+    @(negedge clk_core);
+    if (d2d_link_ready) begin
+      fail("d2d_link_ready high at the pin before pwr_iso_en fell");
+    end
+    pwr_iso_en = 1'b0;
+    @(negedge clk_core);
+    if (!d2d_link_ready) begin
+      fail("d2d_link_ready low in the cycle after pwr_iso_en fell, so the clamps stayed on after a seam reset");
+    end
+  endtask
+
+  // A wake with the adapter down, whose pwr_iso_en falls only once d2d_link_ready stands behind its clamp.
+  task automatic wake_seam_late();
+    u_peer.adapter_on = 1'b0;
+    seam_clock_on = 1'b1;
+    #(RESET_MIN_NS);
+    rst_seam_n = 1'b1;
+    #(LINK_READY_NS);
+    expect_hold_status(1'b1, 1'b0, "out of seam reset and still isolated");
+    lower_isolation_after_reset();
+    core_wait(40);
+    u_peer.adapter_on = 1'b1;
+    wait_link_settled(4000);
+    @(negedge clk_core);
+    pwr_seam_park = 1'b0;
+  endtask
+
+  task automatic start_hold(input int unsigned isolated_cycles);
+    @(negedge clk_core);
+    pwr_iso_en = 1'b1;
+    core_wait(isolated_cycles);
+    pwr_iso_en = 1'b0;
+  endtask
+
+  // While held nothing crosses either way, SEAM_RESET reads 1 from the clamped seam level, FWD_COUNT
+  // reads 0, and local launches go on.
+  task automatic check_hold_traffic(input int unsigned cycles, input string what);
+    longint unsigned flits_before;
+    longint unsigned forwarded_before;
+    longint unsigned remote_before;
+    longint unsigned local_before;
+    flits_before = u_peer.flits_received;
+    forwarded_before = forwarded_blocks;
+    remote_before = remote_launches;
+    local_before = local_launches;
+    core_wait(cycles);
+    if (!hold_held) begin
+      fail($sformatf("%s: the reference model shows no isolation hold", what));
+    end
+    if (u_peer.flits_received != flits_before || forwarded_blocks != forwarded_before) begin
+      fail($sformatf("%s: %0d flits and %0d blocks reached the peer", what, u_peer.flits_received - flits_before,
+                     forwarded_blocks - forwarded_before));
+    end
+    if (remote_launches != remote_before) begin
+      fail($sformatf("%s: %0d blocks of the peer launched", what, remote_launches - remote_before));
+    end
+    if (local_launches == local_before) begin
+      fail($sformatf("%s: local launches stopped", what));
+    end
+    expect_reg(REG_STATUS, 32'h0004_3100, 32'h0004_3000, $sformatf("%s: STATUS", what));
+    expect_reg(REG_FWD_COUNT, '1, 32'h0, $sformatf("%s: FWD_COUNT", what));
+  endtask
+
+  // The figure of the resume time belongs to the park run, so this run only notes its own. After a
+  // hold in traffic the re-base returns the peer's uncovered ranges to its own cores, so the capacity
+  // rule may hold forwarding back for longer than after a park, and only its return is checked.
+  task automatic wait_forwarding(input int unsigned limit_cycles, input real limit_ns, input string what);
+    int unsigned waited;
+    real         resume_ns;
+    waited = 0;
+    while (u_peer.first_batch_after_init == 0 && waited < limit_cycles) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (u_peer.first_batch_after_init == 0) begin
+      fail($sformatf("%s: no batch reached the peer within %0d core cycles", what, limit_cycles));
+      return;
+    end
+    resume_ns = u_peer.first_batch_after_init - u_peer.last_init_time;
+    note($sformatf("%s: forwarding resumed %0.1f ns after the last link init", what, resume_ns));
+    if (limit_ns > 0.0 && resume_ns > limit_ns) begin
+      fail($sformatf("%s: forwarding resumed %0.1f ns after the last link init", what, resume_ns));
+    end
+  endtask
+
+  task automatic wait_remote_launches(input int unsigned limit_cycles, input string what);
+    longint unsigned remote_before;
+    int unsigned     waited;
+    remote_before = remote_launches;
+    waited = 0;
+    while (remote_launches == remote_before && waited < limit_cycles) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (remote_launches == remote_before) begin
+      fail($sformatf("%s: no block of the peer launched within %0d core cycles", what, limit_cycles));
+    end
+  endtask
+
+  task automatic run_hold();
+    longint unsigned forwarded_before;
+    longint unsigned remote_before;
+
+    watchdog_ns = 60000.0;
+    u_gpc.run_min = 60;
+    u_gpc.run_max = 110;
+    u_peer.own_work = 1'b0;
+    start_up(1'b1);
+    wait_link_settled(2000);
+    expect_reg(REG_ID, '1, {ID_CODE, ID_REVISION, 8'(NUM_CORES)}, "ID");
+    traffic_on = 1'b1;
+    traffic_backlog = 500;
+    core_wait(800);
+
+    // ordinary park and wake in traffic, with the 1.0 timing
+    park_seam(4000);
+    expect_hold_status(1'b1, 1'b0, "parked and isolated");
+    core_wait(200);
+    wake_seam_late();
+    expect_hold_status(1'b0, 1'b0, "after a wake");
+    wait_forwarding(3000, RESUME_LIMIT_NS, "wake");
+
+    // pwr_iso_en lowered with the seam clock stopped and its reset still held, so the clamps wait for
+    // the release
+    core_wait(400);
+    park_seam(4000);
+    core_wait(100);
+    pwr_iso_en = 1'b0;
+    core_wait(200);
+    expect_hold_status(1'b1, 1'b1, "isolation lowered under a held seam reset");
+    seam_clock_on = 1'b1;
+    #(RESET_MIN_NS);
+    rst_seam_n = 1'b1;
+    wait_clamps_open(4);
+    expect_hold_status(1'b0, 1'b0, "after the release of a held seam reset");
+    wait_link_settled(4000);
+    @(negedge clk_core);
+    pwr_seam_park = 1'b0;
+    wait_forwarding(3000, RESUME_LIMIT_NS, "wake with isolation lowered under a held seam reset");
+
+    // isolation lowered in traffic without a seam reset, after blocks have crossed both ways
+    forwarded_before = forwarded_blocks;
+    remote_before = remote_launches;
+    core_wait(600);
+    if (forwarded_blocks == forwarded_before || remote_launches == remote_before) begin
+      fail("no block crossed both ways before the isolation hold");
+    end
+    start_hold(200);
+    check_hold_traffic(800, "hold in traffic");
+
+    // a core reset alone neither ends the hold nor hides it once snapshots resume
+    fork
+      pulse_reset(1'b1, 1'b0, 1'b0, 200.0);
+      begin
+        #(20.0);
+        expect_reg(REG_STATUS, '1, 32'h0001_0000, "STATUS in a core reset during the hold");
+      end
+    join
+    #(110.0);
+    check_hold_traffic(400, "hold after a core reset");
+
+    // isolation raised again during the hold and lowered without a new seam reset
+    @(negedge clk_core);
+    pwr_iso_en = 1'b1;
+    expect_hold_status(1'b1, 1'b0, "isolation raised during the hold");
+    @(negedge clk_core);
+    pwr_iso_en = 1'b0;
+    check_hold_traffic(300, "hold after isolation raised and lowered");
+
+    // seam resets of 20 and 36 ns do not qualify, and one of 38.75 ns ends the hold at its release
+    pulse_reset(1'b0, 1'b1, 1'b0, 20.0);
+    check_hold_traffic(300, "hold after a 20 ns seam reset");
+    pulse_reset(1'b0, 1'b1, 1'b0, 36.0);
+    check_hold_traffic(300, "hold after a 36 ns seam reset");
+    pulse_reset(1'b0, 1'b1, 1'b0, 38.75);
+    wait_clamps_open(4);
+    expect_hold_status(1'b0, 1'b0, "after a 38.75 ns seam reset during the hold");
+    wait_link_settled(4000);
+    wait_forwarding(3000, 0.0, "after the hold");
+    wait_remote_launches(3000, "after the isolation hold");
+
+    // a long seam reset qualifies early, but the hold lasts until its release
+    start_hold(40);
+    expect_hold_status(1'b1, 1'b1, "hold before a long seam reset");
+    fork
+      pulse_reset(1'b0, 1'b1, 1'b0, 300.0);
+      begin
+        #(150.0);
+        expect_reg(REG_STATUS, 32'h0004_3000, 32'h0004_3000, "hold during a long seam reset");
+      end
+    join
+    wait_clamps_open(4);
+    expect_hold_status(1'b0, 1'b0, "after the release of a long seam reset");
+    wait_link_settled(4000);
+    wait_forwarding(3000, 0.0, "after a hold ended by a long seam reset");
+
+    // a 35 ns seam reset inside a core reset qualifies, since the two overlap, and ends the hold at once
+    start_hold(40);
+    expect_hold_status(1'b1, 1'b1, "hold before a core reset with a seam reset");
+    fork
+      pulse_reset(1'b1, 1'b0, 1'b0, 200.0);
+      begin
+        #(60.0);
+        rst_seam_n = 1'b0;
+        #(35.0);
+        rst_seam_n = 1'b1;
+      end
+    join
+    #(110.0);
+    expect_hold_status(1'b0, 1'b0, "after a seam reset inside a core reset");
+    wait_link_settled(4000);
+    wait_forwarding(3000, 0.0, "after a hold ended inside a core reset");
+
+    // the clamps open in the overlap, before a seam reset that outlasts the core reset is released
+    start_hold(40);
+    expect_hold_status(1'b1, 1'b1, "hold before a seam reset that outlasts a core reset");
+    fork
+      pulse_reset(1'b1, 1'b0, 1'b0, 200.0);
+      begin
+        #(60.0);
+        rst_seam_n = 1'b0;
+        #(300.0);
+        rst_seam_n = 1'b1;
+      end
+      begin
+        #(315.0);
+        expect_reg(REG_STATUS, 32'h0005_3000, 32'h0000_2000, "seam reset held past the core reset that ended the hold");
+      end
+    join
+    wait_link_settled(4000);
+    wait_forwarding(3000, 0.0, "after a seam reset that outlasts a core reset");
+
+    // a seam reset that began before isolation rose still counts when isolation falls
+    @(negedge clk_core);
+    rst_seam_n = 1'b0;
+    core_wait(40);
+    pwr_iso_en = 1'b1;
+    core_wait(40);
+    rst_seam_n = 1'b1;
+    core_wait(8);
+    pwr_iso_en = 1'b0;
+    expect_hold_status(1'b0, 1'b0, "after a seam reset that began before isolation");
+    wait_link_settled(4000);
+    wait_forwarding(3000, 0.0, "after a seam reset that began before isolation");
+    wait_remote_launches(3000, "after a seam reset that began before isolation");
+
+    traffic_on = 1'b0;
+    wait_quiet(12000);
+    check_idle_feedback();
+    check_counters();
+  endtask
+
   // REGISTER PORT
   task automatic check_status_idle(input string what);
     logic [31:0] value;
@@ -2055,7 +2446,7 @@
     logic [31:0] expected[4];
     int          cycles;
     addresses = '{REG_ID, REG_CTRL, REG_ID, 8'h03};
-    expected = '{{16'h4357, 8'h01, 8'(NUM_CORES)}, 32'h1, {16'h4357, 8'h01, 8'(NUM_CORES)}, 32'h0};
+    expected = '{{ID_CODE, ID_REVISION, 8'(NUM_CORES)}, 32'h1, {ID_CODE, ID_REVISION, 8'(NUM_CORES)}, 32'h0};
     @(negedge clk_cfg);
     cycles = 0;
     foreach (addresses[index]) begin
@@ -2093,7 +2484,7 @@
     wait_link_settled(2000);
 
     // identity and control
-    expect_reg(REG_ID, '1, {16'h4357, 8'h01, 8'(NUM_CORES)}, "ID");
+    expect_reg(REG_ID, '1, {ID_CODE, ID_REVISION, 8'(NUM_CORES)}, "ID");
     expect_reg(REG_CTRL, '1, 32'h1, "CTRL after reset");
     cfg_write_reg(REG_CTRL, 32'h0);
     expect_reg(REG_CTRL, '1, 32'h0, "CTRL written 0");
--- a/tests/iso/iso_gate_tb.sv
+++ b/tests/iso/iso_gate_tb.sv
@@ -91,6 +91,9 @@
     .scan_out       (scan_out)
   );
 
+  // Every forced seam net takes this level: X while VDD_SEAM is cut, 0 for a powered seam in reset.
+  logic seam_level = 1'bx;
+
   `include "seam_x.svh"
   `include "flop_check.svh"
   `include "macro_init.svh"
@@ -208,11 +211,96 @@
     end
   endtask
 
+  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    cfg_access(1'b0, 8'h02, 32'd0, value);
+    if ((value & mask) !== (expected & mask)) begin
+      errors++;
+      $display("%s: STATUS %h, expected %h under mask %h", what, value, expected, mask);
+    end
+  endtask
+
+  task automatic send_grids(input int first, input int count);
+    for (int grid = first; grid < first + count; grid++) begin
+      send_grid(grid, 1 + grid % 8, 1 + grid % 4, 1 + 7 * (grid % 4), grid % 8);
+    end
+  endtask
+
+  // ISOLATION HOLD
+  // Isolation first falls while the seam reset is still held with VDD_SEAM cut, and the clamps must wait for
+  // the release. The seam is then powered and held in reset, with every net at 0, while a wake opens the
+  // clamps, so that the record of the seam reset is dropped. Isolation rises again without a seam reset,
+  // VDD_SEAM is cut, and isolation falls. The clamps must stay on through traffic, a core reset alone and a
+  // seam reset too short to qualify. A netlist without the hold fails here.
+  bit run_hold;
+  int hold_errors;
+  int hold_flop_x;
+
+  task automatic core_cycles(input int count);
+    repeat (count) @(negedge clk_core);
+  endtask
+
+  task automatic hold_case();
+    hold_errors = errors;
+    hold_flop_x = flop_x;
+    core_cycles(1);
+    pwr_iso_en = 1'b0;
+    send_grids(24, 8);
+    core_cycles(1000);
+    drain_completions();
+    expect_status(32'h0004_1000, 32'h0004_1000, "isolation lowered under a held seam reset");
+    core_cycles(1);
+    pwr_iso_en = 1'b1;
+    core_cycles(10);
+
+    seam_level = 1'b0;
+    core_cycles(20);
+    rst_seam_n = 1'b1;
+    core_cycles(8);
+    pwr_iso_en = 1'b0;
+    core_cycles(200);
+    expect_status(32'h0004_1000, 32'h0000_0000, "clamps open after a wake");
+
+    core_cycles(1);
+    pwr_iso_en = 1'b1;
+    core_cycles(10);
+    seam_level = 1'bx;
+    core_cycles(100);
+    pwr_iso_en = 1'b0;
+    core_cycles(100);
+    expect_status(32'h0004_1000, 32'h0004_1000, "isolation lowered without a seam reset");
+
+    send_grids(32, 12);
+    core_cycles(1500);
+    drain_completions();
+    core_cycles(100);
+    rst_core_n = 1'b0;
+    #40;
+    rst_core_n = 1'b1;
+    core_cycles(200);
+    expect_status(32'h0004_1000, 32'h0004_1000, "after a core reset alone in the hold");
+    core_cycles(1);
+    rst_seam_n = 1'b0;
+    #20;
+    rst_seam_n = 1'b1;
+    send_grids(44, 12);
+    core_cycles(1500);
+    drain_completions();
+    core_cycles(100);
+    expect_status(32'h0004_1000, 32'h0004_1000, "after a 20 ns seam reset in the hold");
+    read_all_registers();
+    hold_errors = errors - hold_errors;
+    hold_flop_x = flop_x - hold_flop_x;
+  endtask
+
   // SEQUENCE
   logic [31:0] value;
   realtime test_start;
 
   initial begin
+    run_hold = !$test$plusargs("isolated_only");
+    hold_errors = 0;
+    hold_flop_x = 0;
     #100;
     rst_core_n = 1'b1;
     rst_cfg_n = 1'b1;
@@ -222,9 +310,7 @@
 
     fork
       begin
-        for (int grid = 0; grid < 24; grid++) begin
-          send_grid(grid, 1 + grid % 8, 1 + grid % 4, 1 + 7 * (grid % 4), grid % 8);
-        end
+        send_grids(0, 24);
       end
       begin
         read_all_registers();
@@ -253,6 +339,11 @@
     $display("BIST_STATUS after the core test: %h", value);
     read_all_registers();
 
+    if (run_hold) begin
+      hold_case();
+      $display("hold case: %0d port and status errors, %0d flop checks with X", hold_errors, hold_flop_x);
+    end
+
     $display("launches %0d, completions %0d", launches, completions);
     $display("%0d seam cells, %0d seam nets forced to X", SEAM_CELLS, SEAM_NETS);
     $display("%0d flops and %0d clock gate latches checked, %0d macros cleared", FLOP_CELLS, LATCH_CELLS, MACRO_CELLS);
@@ -264,11 +355,14 @@
       errors++;
       $display("nothing forced or nothing checked");
     end
-    if (errors == 0 && flop_x == 0) begin
-      $display("ISO PASS: %0d flops and %0d clock gate latches checked, %0d seam nets forced to X", FLOP_CELLS,
-               LATCH_CELLS, SEAM_NETS);
+    if (errors == 0 && flop_x == 0 && run_hold) begin
+      $display("ISO PASS: isolated and hold cases, %0d flops and %0d clock gate latches checked, %0d seam nets forced to X",
+               FLOP_CELLS, LATCH_CELLS, SEAM_NETS);
+    end else if (errors == 0 && flop_x == 0) begin
+      $display("ISO PASS: isolated case only, the hold case was not run, %0d flops and %0d clock gate latches checked, %0d seam nets forced to X",
+               FLOP_CELLS, LATCH_CELLS, SEAM_NETS);
     end else begin
-      $display("ISO FAIL: %0d port errors, %0d flop checks with X", errors, flop_x);
+      $display("ISO FAIL: %0d port and status errors, %0d flop checks with X", errors, flop_x);
     end
     $finish;
   end
--- a/tests/iso/iso_tb.sv
+++ b/tests/iso/iso_tb.sv
@@ -91,6 +91,9 @@
     .scan_out       (scan_out)
   );
 
+  // Every output of the seam model takes this level: X while VDD_SEAM is cut, 0 for a powered seam in reset.
+  logic seam_level = 1'bx;
+
   `include "flop_check.svh"
   `include "macro_init.svh"
 
@@ -203,10 +206,95 @@
     end
   endtask
 
+  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    cfg_access(1'b0, 8'h02, 32'd0, value);
+    if ((value & mask) !== (expected & mask)) begin
+      errors++;
+      $display("%s: STATUS %h, expected %h under mask %h", what, value, expected, mask);
+    end
+  endtask
+
+  task automatic send_grids(input int first, input int count);
+    for (int grid = first; grid < first + count; grid++) begin
+      send_grid(grid, 1 + grid % 8, 1 + grid % 4, 1 + 7 * (grid % 4), grid % 8);
+    end
+  endtask
+
+  // ISOLATION HOLD
+  // Isolation first falls while the seam reset is still held with VDD_SEAM cut, and the clamps must wait for
+  // the release. The seam is then powered and held in reset, with every output at 0, while a wake opens the
+  // clamps, so that the record of the seam reset is dropped. Isolation rises again without a seam reset,
+  // VDD_SEAM is cut, and isolation falls. The clamps must stay on through traffic, a core reset alone and a
+  // seam reset too short to qualify.
+  bit run_hold;
+  int hold_errors;
+  int hold_flop_x;
+
+  task automatic core_cycles(input int count);
+    repeat (count) @(negedge clk_core);
+  endtask
+
+  task automatic hold_case();
+    hold_errors = errors;
+    hold_flop_x = flop_x;
+    core_cycles(1);
+    pwr_iso_en = 1'b0;
+    send_grids(24, 8);
+    core_cycles(1000);
+    drain_completions();
+    expect_status(32'h0004_1000, 32'h0004_1000, "isolation lowered under a held seam reset");
+    core_cycles(1);
+    pwr_iso_en = 1'b1;
+    core_cycles(10);
+
+    seam_level = 1'b0;
+    core_cycles(20);
+    rst_seam_n = 1'b1;
+    core_cycles(8);
+    pwr_iso_en = 1'b0;
+    core_cycles(200);
+    expect_status(32'h0004_1000, 32'h0000_0000, "clamps open after a wake");
+
+    core_cycles(1);
+    pwr_iso_en = 1'b1;
+    core_cycles(10);
+    seam_level = 1'bx;
+    core_cycles(100);
+    pwr_iso_en = 1'b0;
+    core_cycles(100);
+    expect_status(32'h0004_1000, 32'h0004_1000, "isolation lowered without a seam reset");
+
+    send_grids(32, 12);
+    core_cycles(1500);
+    drain_completions();
+    core_cycles(100);
+    rst_core_n = 1'b0;
+    #40;
+    rst_core_n = 1'b1;
+    core_cycles(200);
+    expect_status(32'h0004_1000, 32'h0004_1000, "after a core reset alone in the hold");
+    core_cycles(1);
+    rst_seam_n = 1'b0;
+    #20;
+    rst_seam_n = 1'b1;
+    send_grids(44, 12);
+    core_cycles(1500);
+    drain_completions();
+    core_cycles(100);
+    expect_status(32'h0004_1000, 32'h0004_1000, "after a 20 ns seam reset in the hold");
+    read_all_registers();
+    hold_errors = errors - hold_errors;
+    hold_flop_x = flop_x - hold_flop_x;
+  endtask
+
   // SEQUENCE
   logic [31:0] value;
 
   initial begin
+    run_hold = !$test$plusargs("isolated_only");
+    hold_errors = 0;
+    hold_flop_x = 0;
     #100;
     rst_core_n = 1'b1;
     rst_cfg_n = 1'b1;
@@ -216,9 +304,7 @@
 
     fork
       begin
-        for (int grid = 0; grid < 24; grid++) begin
-          send_grid(grid, 1 + grid % 8, 1 + grid % 4, 1 + 7 * (grid % 4), grid % 8);
-        end
+        send_grids(0, 24);
       end
       begin
         read_all_registers();
@@ -244,6 +330,11 @@
     $display("BIST_STATUS after the core test: %h", value);
     read_all_registers();
 
+    if (run_hold) begin
+      hold_case();
+      $display("hold case: %0d port and status errors, %0d flop checks with X", hold_errors, hold_flop_x);
+    end
+
     $display("launches %0d, completions %0d, flop signals checked %0d (%0d bits, %0d bits without a name)",
              launches, completions, FLOP_SIGNALS, FLOP_BITS, UNNAMED_FLOP_BITS);
     if (launches == 0) begin
@@ -251,9 +342,13 @@
       $display("no launch took place");
     end
     if (errors == 0 && flop_x == 0) begin
-      $display("ISO PASS");
+      if (run_hold) begin
+        $display("ISO PASS: isolated and hold cases");
+      end else begin
+        $display("ISO PASS: isolated case only, the hold case was not run");
+      end
     end else begin
-      $display("ISO FAIL: %0d port errors, %0d flops with X", errors, flop_x);
+      $display("ISO FAIL: %0d port and status errors, %0d flop checks with X", errors, flop_x);
     end
     $finish;
   end
