--- a/rtl/cwd_balancer.sv
+++ b/rtl/cwd_balancer.sv
@@ -12,8 +12,10 @@
   // POWER CONTROL PINS
   input  logic                                  pwr_seam_park,
   input  logic                                  pwr_iso_en,
+  input  logic                                  rst_seam_n,         // pin, asynchronous
   output logic                                  pwr_seam_idle,
   output logic                                  seam_iso,           // registered clamp enable
+  output logic                                  iso_held,
 
   // RASTERIZER
   input  logic [NUM_GRIDS-1:0]                  slot_active,
@@ -105,11 +107,51 @@
     end
   end
 
-  // The isolation register follows its pin in reset too, so a core reset neither opens nor closes the clamps.
+  // ISOLATION HOLD
+  // The seam reset pin has a synchronizer of its own without reset, so neither a core reset nor the clamps hide a
+  // seam reset from the hold. A seam reset qualifies after 30 samples (40 ns always does at 800 MHz), or at once
+  // when the core domain is in reset with it, which also settles these registers at power-up.
+  localparam logic [4:0] HOLD_RESET_LAST = 5'd29;
+
+  logic [1:0] seam_reset_pin_q;
+  logic       seam_in_reset;
+  logic [4:0] seam_reset_cycles_q;
+  logic       seam_reset_seen_q;
+  logic       iso_held_q;
+
+  always_ff @(posedge clk) begin
+    seam_reset_pin_q <= {seam_reset_pin_q[0], !rst_seam_n};
+  end
+
+  assign seam_in_reset = seam_reset_pin_q[1];
+
   always_ff @(posedge clk) begin
-    iso_q <= pwr_iso_en;
+    if (!rst_n || !seam_in_reset) begin
+      seam_reset_cycles_q <= '0;
+    end else if (seam_reset_cycles_q != HOLD_RESET_LAST) begin
+      seam_reset_cycles_q <= seam_reset_cycles_q + 5'd1;
+    end
   end
 
+  always_ff @(posedge clk) begin
+    seam_reset_seen_q <= (seam_in_reset && (seam_reset_cycles_q == HOLD_RESET_LAST || !rst_n))
+                         || (seam_reset_seen_q && iso_q);
+  end
+
+  // The isolation register has no reset, so a core reset neither opens nor closes the clamps. Once closed, they
+  // open only after a qualifying seam reset has been released, so that a hold never ends onto a seam whose supply
+  // is cut under its reset. In a core reset the release needs no wait, which settles the clamps at power-up.
+  logic hold_release;
+
+  assign hold_release = seam_reset_seen_q && (!seam_in_reset || !rst_n);
+
+  always_ff @(posedge clk) begin
+    iso_q <= pwr_iso_en || (iso_q && !hold_release);
+    iso_held_q <= !pwr_iso_en && iso_q && !hold_release;
+  end
+
+  assign iso_held = iso_held_q;
+
   assign seam_iso = iso_q;
   assign core_active = rst_n;
 
--- a/rtl/cwd_cfg.sv
+++ b/rtl/cwd_cfg.sv
@@ -29,6 +29,7 @@
   input  logic [31:0] fwd_count,
   input  logic [31:0] recv_count,
   input  logic        iso_pass,            // registered isolation level, 1 = not isolated
+  input  logic        iso_held,
 
   // CORE-DOMAIN CONTROL
   output logic        fwd_enable,
@@ -48,7 +49,7 @@
 );
 
   localparam logic [15:0] ID_CODE = 16'h4357;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
   localparam logic [7:0]  ID_CORES = 8'(NUM_CORES);
   localparam logic [2:0]  SETTLE_CYCLES = 3'd7;
 
@@ -69,7 +70,7 @@
 
   // CORE HALF SIGNALS
   logic         snap_req_toggle;
-  logic [139:0] snap_data;
+  logic [140:0] snap_data;
   logic         core_done_toggle;
   logic         core_refused;
 
@@ -92,7 +93,7 @@
 
   // SNAPSHOT
   logic         snap_ack_q;
-  logic [139:0] shadow_q;
+  logic [140:0] shadow_q;
   logic         shadow_intake_empty;
   logic         shadow_raster_idle;
   logic         shadow_tracker_idle;
@@ -103,6 +104,7 @@
   logic [31:0]  shadow_fwd_count;
   logic [31:0]  shadow_recv_count;
   logic         shadow_seam_error;
+  logic         shadow_iso_held;
   logic         shadow_core_idle;
 
   // REGISTERS
@@ -154,6 +156,7 @@
     .raster_idle        (raster_idle),
     .tracker_idle       (tracker_idle),
     .seam_status        (seam_status),
+    .iso_held           (iso_held),
     .seam_error         (seam_error),
     .desc_error_count   (desc_error_count),
     .cpl_error_count    (cpl_error_count),
@@ -273,6 +276,7 @@
   assign shadow_fwd_count = shadow_q[106:75];
   assign shadow_recv_count = shadow_q[138:107];
   assign shadow_seam_error = shadow_q[139];
+  assign shadow_iso_held = shadow_q[140];
   assign shadow_core_idle = shadow_intake_empty && shadow_raster_idle && shadow_tracker_idle;
 
   // REQUEST AND ACKNOWLEDGE
@@ -424,7 +428,8 @@
   end
 
   // READ DATA
-  assign status_word = {14'd0,
+  assign status_word = {13'd0,
+                        shadow_iso_held,
                         shadow_seam_error,
                         !core_view_n,
                         shadow_seam_status,
--- a/rtl/cwd_cfg_core.sv
+++ b/rtl/cwd_cfg_core.sv
@@ -10,7 +10,7 @@
 
   // TO THE REGISTER HALF
   output logic        snap_req_toggle,
-  output logic [139:0] snap_data,
+  output logic [140:0] snap_data,
   output logic        done_toggle,
   output logic        refused,
 
@@ -19,6 +19,7 @@
   input  logic        raster_idle,
   input  logic        tracker_idle,
   input  logic [7:0]  seam_status,
+  input  logic        iso_held,
   input  logic        seam_error,
   input  logic [15:0] desc_error_count,
   input  logic [15:0] cpl_error_count,
@@ -50,7 +51,7 @@
   logic [2:0]   settle_q;
   logic         settled;
   logic         snap_req_q;
-  logic [139:0] snap_data_q;
+  logic [140:0] snap_data_q;
   state_t       state_q;
   logic [2:0]   hold_count_q;
   logic         start_seen_q;
@@ -102,7 +103,8 @@
       snap_data_q <= '0;
     end else if (settled && snap_ack_sync == snap_req_q) begin
       snap_req_q <= !snap_req_q;
-      snap_data_q <= {seam_error,
+      snap_data_q <= {iso_held,
+                      seam_error,
                       recv_count,
                       fwd_count,
                       launch_count,
--- a/rtl/payette_cwd.sv
+++ b/rtl/payette_cwd.sv
@@ -127,6 +127,7 @@
   localparam int STATUS_W = 4 * FIT_W + 2 * cwd_pkg::COUNT_W + 9;
 
   logic                        seam_iso;
+  logic                        iso_held;
   logic                        seam_error;
   logic                        core_active;
   logic [2:0]                  out_write_gray;
@@ -291,8 +292,10 @@
     .rst_n              (core_rst_n),
     .pwr_seam_park      (pwr_seam_park),
     .pwr_iso_en         (pwr_iso_en),
+    .rst_seam_n         (rst_seam_n),
     .pwr_seam_idle      (pwr_seam_idle),
     .seam_iso           (seam_iso),
+    .iso_held           (iso_held),
     .slot_active        (slot_active),
     .slot_class         (slot_class),
     .slot_left          (slot_left),
@@ -368,6 +371,7 @@
     .fwd_count               (fwd_count),
     .recv_count              (recv_count),
     .iso_pass                (iso_pass),
+    .iso_held                (iso_held),
     .fwd_enable              (fwd_enable),
     .bist_hold               (bist_hold),
     .core_bist_start_toggle  (core_bist_start_toggle),
