13 Seam SRAM gap inside the halos
==================================

Run 13 is the committed flow with the floorplan change of commit 2528006: the upper seam SRAM of each column stands 14 rows (3.78 um) above the lower one, so that the gap lies inside both SRAMs' 2 um halos and holds no row (runs record of run 12).
It ran in build/trial5 from run 12's synthesized netlist (the same RTL and synthesis script), with ``make route BUILD=build/trial5 THREADS=6`` and then ``make droute``.

Floorplan and placement
-----------------------

On the floorplan no row lies in the gap or above the upper SRAMs (an odb count of the rows over x = 321 to 354 um in those bands).
On the placed database ``make check-floorplan check-floorplan-fault early check-flow-faults design-figures`` passed: all floorplan and scan targets met, every planted fault was caught, and ``signoff --early`` passed all its items.
A CI dry run of commit b7669ab, which carries this floorplan, passed in 24.4 minutes.

Results
-------

===================================  =========================  =========================
Figure                               Run 12                     Run 13
===================================  =========================  =========================
Placement, clk_core / seam           -30.6 / +14.6 ps           -21.8 / +18.7 ps
Placement, bounds / hold             -0.4 / -0.3 ps             -3.3 / -1.6 ps
Clock trees, hold buffers            2,190                      1,991
Clock trees, clk_core / seam / cfg   +1.2 / +50.2 / +315.5 ps   -2.0 / +59.5 / +231.1 ps
Clock trees, bounds / worst hold     +8.3 / +2.3 ps             +8.8 / -3.4 ps
Global route, before repair          -54.1 ps on 999 endpoints  -66.2 ps on 970 endpoints
Global route, hold buffers           1,058                      1,166
Global route, clk_core / seam / cfg  +0.4 / +8.7 / +286.7 ps    +0.1 / +19.6 / +202.9 ps
Global route, bounds / hold          0.0 / +10.0 ps             +13.1 / +10.0 ps
Overflow, M2 / M3 usage              0, 43.4% / 33.5%           0, 42.8% / 32.8%
Standard cells, SLVT share           80,226, 19.7%              80,143, 19.8%
Densest 10 um bin                    64.9% at (311, 45) um      72.3% at (311, 45) um
Seam bins, mean / highest            41.3% / 64.9%              42.9% / 72.3%
Tracker bins, mean / highest         49.6% / 59.8%              49.4% / 60.0%
===================================  =========================  =========================

Stage times: floorplan 87 s, placement 223 s, clock trees 827 s, global routing 1,746 s.

The cells that the gap held went to its west mouth: the bin at (311, 45) um, in front of the outgoing SRAMs' pins at mid-height, rose from 64.9% to 72.3%, over the 65% placed density that the targets table of the README allows after global routing.
That bin is the next suspect for slow routing.

A density cap was then tried on run 13's floorplan, at placement only (build/trial6): a blockage capped at 45% over x = 300 to 319 um and y = 35 to 60 um, made after the taps.
Left in place, the legalizer took it for a hard blockage and left 1,280 cells off the rows (DPL-0033).
Removed after global placement, it let placement pass, and the densest placed bin fell from 70.9% at (311, 45) um to 62.7% at (361, 45) um, in front of the incoming SRAMs' pins; clk_core read -46.8 ps at placement against -21.8 ps, which the later stages repair in the other runs.
The floorplan and placement stages now make and remove that cap (commit ec810c7); it has not been through the clock-tree stage or routing.

The tracker loop report (``make loop-path FIGURES_STAGE=grouted``, placement estimates) gives -13.7 ps and 89.8 um on this placement, where the flow's own timing on global-route parasitics gives +0.1 ps for clk_core: the report's placement estimates read the loop more pessimistically than global-route parasitics, so its slack figure on a global-routed database is an estimate only.

Detailed route
--------------

``make droute BUILD=build/trial5`` was first started on run 13's global-routed database at the end of a session and stopped by the session's end in its second pass.
It was started again from the same database in the next session (twelve threads, at most twenty passes), alone on the machine but for a placement, clock-tree and global-route run at the lowest priority, with the router now writing its markers after every pass (``flow/droute.tcl``).
Its first pass gave the same 26,137 violations as the first start: the route repeats at twelve threads.
Its passes, each line the pass's violations, time and processor time::

    pin access                 3.3 min    39 min
    pass 0   26,137           23.5 min   264 min
    pass 1    4,797           31.9 min   361 min
    pass 2    3,808           21.3 min   231 min
    pass 3      234           12.9 min   126 min
    pass 4       28            9.0 min    32 min
    pass 5        1            0.8 min     1 min
    pass 6        1            0.8 min     1 min
    pass 7        0            8.0 min    89 min

The route ended with no marker after eight passes, in 1 hour 48 minutes of routing (1 hour 54 minutes for the stage with fill), against run 12's 72 markers after eight passes and 3 hours 10 minutes.
The empty gap therefore removed the slow late passes; the cost of the first three passes (4 to 6 processor hours each) stayed.

Where the markers lay, from the router's reports after each pass (10 um bins, lower left corners)::

    pass 1   4,797   1,800 in the tracker's rows at x = 110 to 190 um, y = 10 to 50 um; 849 touch a supply net
    pass 2   3,808   the same tracker bins lead (198, 180, 166, 166 and 146 markers), then the seam SRAMs' gap mouths
    pass 3     234   69 at the gap's west mouth (310, 50), 37 at (160, 10), 21 at the east mouth (360, 50)
    pass 4      28   27 at the gap's east mouth (350 to 360, 50), in front of the incoming SRAMs' pins
    pass 6        1   M3 spacing to a VDD via stack at (140.94, 31.32) um, gone in pass 7

The tracker bins that lead the early passes are not dense in area (47 to 54% of cells) but in pins: 1,550 to 1,650 signal pins in 100 um2, against at most 1,816 anywhere, mostly four- and five-input cells (OA22x2, OAI22x1, AND4x1, AO32x1, AND5x1); the first passes' cost is spread over the core, as every pass reaches every worker.

The last markers lay at the gap's east mouth, not at its denser west mouth, so the density cap over the west mouth (commit ec810c7) was then judged on the evidence of run 14 (runs record of run 14) and taken out of the flow.

ECO stage
---------

``make final BUILD=build/trial5`` on the routed database.
The first start stopped in OpenSTA's SPEF reader (STA-1670 at the name ``u_intake_gen_bank\_0\__u_mem_gen_256x128_u_mem_clk_net1467``): the clock stage names the SRAM clock buffers and their nets after the SRAMs' instance names, whose escaped brackets become ``\_``, which the reader does not take.
The stage now drops those backslashes before extraction (32 instances and nets renamed).
The second start stopped in setup repair (RSZ-0074, 'Failed to build tree from global routes for pin u_tracker.g3267/Y ... found route to 1 pins'): rebuffering builds each net's tree from global routes, which the routed database lacks.
With rebuffering left out, setup repair resized 62 cells (33 up, 29 to a faster threshold) and reached +0.009 ps, and hold repair added 3 buffers (54 cells and 152 nets changed); but the ECO route then routed every net again from its guides (389,350 vertical wires in track assignment, as in the first detailed route), read 1,906,826 violations at 60% of its first pass with 37.8 GB in use, and was stopped.
The resizer's own threshold move (``repair_timing -setup -sequence vt_swap``) then crashed (signal 11 in repairSetup).
The ECO round now keeps every footprint and wire: the cells of the worst path into each failing endpoint take their SLVT twins, in rounds (``swap_failing_paths_to_slvt`` in ``flow/lib/stage.tcl``), and nothing is routed again.

Extracted timing of the routed database (slow and fast corners, one SPEF from the kit's extraction rules), before and after the ECO round (``make final BUILD=build/trial5``, 224 s)::

    clock      before                        after
    clk_core   setup -68.9 ps (386 ends)     setup +1.0 ps, after 569 and 26 swaps in two rounds
               hold -12.6 ps                 hold -12.6 ps (3 endpoints, not repaired)
    clk_seam   setup +41.7 ps, hold +0.8 ps  unchanged
    clk_cfg    setup +270.4 ps, hold +7.2    unchanged
    bounds     +29.1 ps                      unchanged
    SLVT       15,843 of 79,838 cells        16,438 of 79,835 (20.6%)

The worst setup paths were the tracker's launch loop (``u_tracker.ap_onehot_q[20]`` to ``u_tracker.core_q[1000]``: 159.6 ps of clock to output into four BUFx2 of its fanout tree, 75 ps each, then 15 cells), which read +0.1 ps at global route.
The hold misses are left for the sign-off run to measure; a footprint-keeping hold repair has not been written.
``make gds BUILD=build/trial5`` then streamed the GDS in 14 s.

First sign-off run
------------------

``signoff run signoff/payette_cwd.toml -j 8 -D build=build/trial5 --record`` on that final database and its GDS, all groups, the ``func``, ``seam_off`` and ``shift`` modes at SS, TT and FF (2,417 s).
Verdict: SIGNOFF FAIL, 21 checks passed; failed: routing, ir, drc, lvs, slack, clocks, electrical. Its lines for the failed checks, shortened::

    FAIL  lvs          6 of 7   gds/wires: 5 wires of the database missing from the GDS, all on M2
    FAIL  electrical   15 of 19 slew: 119 pins over 0.32 ns at SS in each mode, worst u_intake.g3790/A 0.3908 ns
                                port_buffers: scan_in[1], scan_in[2], scan_in[5] meet logic with no buffer
    FAIL  slack        54 of 63 hold: -0.014383 ns at SS, scan_in[1] to u_intake.count[23] SI; 2 endpoints in each mode and corner
    FAIL  ir           0 of 3   VDD 7.4913 %, VSS 4.3304 %, VDD_SEAM 3.9123 % (at most 2.4)
    FAIL  drc          2 of 8   gds/wires as in lvs; M2.S.2 5, M2.S.6 380, M3.S.6 2,049, V1.M2.EN.2 22,921, V1.S.3 30 (80 of 400 windows)
    FAIL  clocks       30 of 33 slew at TT: 80.632 ps (at most 60) at u_tracker.written_q[10] CLK; 2 of 10,458 pins
    FAIL  routing      4 of 19  Min_Area M2 22,364 and M3 1,613; Corner_Spacing M2 947, M3 6,362, M4 2,081, M5 211, M6 4; 9 more
                                note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Setup passed everywhere (+0.96 ps worst), and so did bench, coverage, mutants, equiv, rtl, gatesim (22 of 22 on the final netlist), crossings, power (86.43 mW) and the grid.
The routing check's note named the cause of its minimum-area misses: the ECO stage had saved the final database after extraction, which drops the router's patches.
The ECO stage therefore now writes its swaps to a file, and a second step (``flow/eco_apply.tcl``) makes them on the routed database as the router left it (commit ac5075e).
That final database, in ``build/trial5b`` from a copy of run 13's routed database, has the same netlist byte for byte, and its GDS stream gave none of the 'short-edged' path warnings that the first one gave on M2.

Second sign-off run
-------------------

``make final`` (both steps) and ``make gds`` on a copy of run 13's routed database in ``build/trial5b`` at commit ac5075e, then ``signoff run signoff/payette_cwd.toml -j 10 -D build=build/trial5b --record`` (35 minutes), whose figures are in ``runs/signoff.csv``.
The ECO round chose the same 595 swaps; the final netlist equals the first one byte for byte.
Its lines for the checks that did not pass, shortened::

    FAIL  lvs          7 of 8   only the pending row for gds/wires, under which nothing failed any more
    OPEN  electrical   15 of 19 slew: 119 pins over 0.32 ns at SS, worst u_intake.g3790/A 0.3908 ns; port_buffers: scan_in[1], [2], [5]
    OPEN  slack        54 of 63 hold: -0.014383 ns at SS, scan_in[1] to u_intake.count[23] SI; 2 endpoints in each mode and corner
    OPEN  ir           0 of 3   VDD 7.4913 %, VSS 4.3304 %, VDD_SEAM 3.9123 % (at most 2.4)
    FAIL  clocks       30 of 33 slew at TT: 80.632 ps (at most 60) at u_tracker.written_q[10] CLK; 2 of 10,458 pins

With the router's patches kept, routing (5 of 5), drc (3 of 3 on 80 of 400 windows; 48,055 markers in 17 rules that stock blocks break too are not judged) and lvs's wires pass: the minimum-area, corner-spacing, enclosure and missing-wire misses of the first run all came from the patches that extraction had dropped.
Setup passes everywhere (+0.96 ps worst), and so do power (86.43 mW), gatesim (22 of 22 on the final netlist), bench, coverage, mutants, equiv, rtl, crossings, the grid, macros, corners and parasitics.
The clock slew row was added to the pending list after this run had read it, and the lvs row was removed, so the run's verdict is SIGNOFF FAIL; every miss now has its row.

The project's own figures on this final database (``make`` targets with ``BUILD=build/trial5b`` and the sign-off run's SS and FF parasitics):

- clock report: clk_core skew 64.9 ps at SS and 58.0 ps at FF (missed against 60 ps), clk_seam 32.7 and 23.7 ps, clk_cfg 12.1 and 9.0 ps, the same in all three modes; worst clock slew 140.6 ps against 320 ps;
- loop report: +1.3 ps into ``u_tracker.core_q``, farthest data cell 95.7 um from its endpoint register (missed against 60 um);
- design figures: 400 x 100 um die, 4.00:1; SLVT 20.5% (16,438 of 80,143 standard cells); the utilization figure counts the decaps that fill placed, 93.0% of the core, and is not the placed utilization of the target;
- launch rate: 1000 per 1000 cycles at 32 and 64 cores (``scripts/launch_rate.sh``, BENCH PASS at both);
- scan shift simulation of the final netlist (``make scan-sim SCAN_STAGE=final BUILD=build/trial5``, the identical netlist): SCAN PASS, 8 chains, 10,448 flops, shifted at 100 MHz on each clock alone and on all together.
