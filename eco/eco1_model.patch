Isolation hold reference model of release 1.1, made with diff -u from model/cwd_ref_pkg.sv; apply with patch -p1 at the repository root.

--- a/model/cwd_ref_pkg.sv
+++ b/model/cwd_ref_pkg.sv
@@ -309,4 +309,60 @@
     return -1;
   endfunction
 
+  // ISOLATION HOLD
+  // Release 1.1 only. One step per rising clk_core edge, from the pins as sampled at that edge, in
+  // functional mode (in test mode the clamps follow the pin).
+  localparam int SEAM_RESET_QUALIFY_CYCLES = 30;
+
+  typedef struct packed {
+    logic [1:0] seam_reset_sync;    // rst_seam_n asserted, first and second stage
+    logic       seam_reset_last;    // rst_seam_n asserted at the previous edge
+    logic [1:0] core_reset_sync;    // 2'b11 once the core reset is released
+    logic [4:0] seam_reset_cycles;
+    logic       seen;               // qualifying seam reset recorded
+    logic       iso;                // clamps on, STATUS.ISOLATED
+    logic       iso_held;           // STATUS.ISO_HELD
+  } isolation_t;
+
+  // None of these flops has a reset, so the state is unknown until the pins define it.
+  function automatic isolation_t isolation_power_up();
+    isolation_t state;
+    state = 'x;
+    return state;
+  endfunction
+
+  // late: the first stage of the seam reset synchronizer kept its old value at this edge, as a metastable
+  // sample can when rst_seam_n changed since the previous edge. It does nothing while rst_seam_n is steady.
+  function automatic isolation_t isolation_step(isolation_t state, logic pwr_iso_en, logic rst_seam_n,
+                                                logic rst_core_n, bit late);
+    isolation_t next;
+    logic       seam_asserted;
+    logic       seam_in_reset;
+    logic       core_in_reset;
+    logic       counted_out;
+    logic       released;
+
+    seam_asserted = !rst_seam_n;
+    seam_in_reset = state.seam_reset_sync[1];
+    core_in_reset = !rst_core_n || !state.core_reset_sync[1];
+    counted_out = state.seam_reset_cycles == 5'(SEAM_RESET_QUALIFY_CYCLES - 1);
+
+    // Synchronizers
+    next.seam_reset_sync[0] = (late && seam_asserted != state.seam_reset_last) ? state.seam_reset_last : seam_asserted;
+    next.seam_reset_sync[1] = state.seam_reset_sync[0];
+    next.seam_reset_last = seam_asserted;
+    next.core_reset_sync = !rst_core_n ? 2'b00 : {state.core_reset_sync[0], 1'b1};
+
+    // Count and record
+    next.seam_reset_cycles = (core_in_reset || !seam_in_reset) ? 5'd0
+                           : counted_out ? state.seam_reset_cycles : state.seam_reset_cycles + 5'd1;
+    next.seen = (seam_in_reset && (counted_out || core_in_reset)) || (state.seen && state.iso);
+
+    // Clamps open only after the recorded seam reset is seen released, or at once in a core reset
+    released = state.seen && (!seam_in_reset || core_in_reset);
+    next.iso = pwr_iso_en || (state.iso && !released);
+    next.iso_held = !pwr_iso_en && state.iso && !released;
+    return next;
+  endfunction
+
 endpackage
