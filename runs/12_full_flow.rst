12 Full flow on the separated seam SRAMs
=========================================

Run 12 is the committed flow from an empty build folder (``build/payette_cwd``): ``make route THREADS=6`` at commit 9895b90, then ``make droute`` at commit 5afe860, whose only change to the stages is the detailed router's pass limit.
Its floorplan is the one with the upper seam SRAM of each column flush with the north core edge (commit 2a6717b), which run 11 did not have.

Through global routing
----------------------

The netlist is run 10's again (18,500.8 um2, 73,951 cells at synthesis).
Stage times: synthesis about 5 minutes, floorplan 97 s, placement 287 s, clock trees 775 s, global routing 1,381 s.

===================================  ========================
Figure                               Run 12
===================================  ========================
Placement, clk_core / seam           -30.6 / +14.6 ps
Placement, bounds / hold             -0.4 / -0.3 ps
Clock trees, hold buffers            2,190
Clock trees, clk_core / seam / cfg   +1.2 / +50.2 / +315.5 ps
Clock trees, bounds / worst hold     +8.3 / +2.3 ps
Global route, before repair          -54.1 ps on 999 endpoints, 1,091 hold endpoints
Global route, hold buffers           1,058
Global route, clk_core / seam / cfg  +0.4 / +8.7 / +286.7 ps
Global route, bounds / hold          0.0 / +10.0 ps
Overflow, M2 usage                   0, 43.4%
Standard cells, SLVT share           80,226, 19.7%
Utilization, densest 10 um bin       59.9%, 64.9% at (311, 45) um
Tracker bins                         55, mean 49.6%, at most 59.8%
===================================  ========================

Placement timing equals that of the trial placement on the same floorplan and netlist on two threads (-30.6 ps on clk_core), so this stage gave the same result at two and at six threads; the clock-tree stage repairs it.
At global route the seam margin is 8.7 ps, against 40.1 ps in run 11: the separated SRAMs moved the seam logic, and the worst seam paths now end at the outgoing queue's read pointer and data (``u_seam.u_out_queue.read_ptr_q[1]``, 11 cells).
Global routing needed twice run 11's hold buffers (1,058 against 515).

The tracker loop (``make loop-path FIGURES_STAGE=grouted``, placement estimates on the global-routed placement, slow corner, func) has +9.1 ps of slack into its commit registers ``u_tracker.core_q``, all 20 worst paths starting at ``u_tracker.ap_onehot_q[23]``.
The farthest data cell of those paths lies 92.9 um (Manhattan) from its endpoint register, against the 60 um of the design review's row B1.
