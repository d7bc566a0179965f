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

The own clock report on run 12's clock-tree database (``make clock-report FIGURES_STAGE=cts``, placement estimates, both corners, all three modes, 341 s) gives the same figures in every mode::

    corner  clock     sinks  macros  min     mean    max     skew   worst slew
    slow    clk_core  7287   12      307.6   333.1   371.0   63.4   193.9 (root input)
    slow    clk_seam  2857    4      171.1   180.6   193.3   22.2    65.8
    slow    clk_cfg    330    0      114.2   118.4   144.3   30.1    63.1
    fast    clk_core  7287   12      182.5   199.6   237.1   54.5   147.1
    fast    clk_seam  2857    4       97.5   105.1   114.5   17.0    43.5
    fast    clk_cfg    330    0       63.8    68.3    90.7   26.9    53.4

clk_seam's skew fell from 51.7 ps in run 11 to 22.2 ps with the separated SRAMs, but clk_core's rose from 48.7 to 63.4 ps at SS, over the report's 60 ps bound, with the same clock stage on a new placement; the latest clk_core sink arrives at 371.0 ps against 355.2 ps in run 11.

The tracker loop (``make loop-path FIGURES_STAGE=grouted``, placement estimates on the global-routed placement, slow corner, func) has +9.1 ps of slack into its commit registers ``u_tracker.core_q``, all 20 worst paths starting at ``u_tracker.ap_onehot_q[23]``.
The farthest data cell of those paths lies 92.9 um (Manhattan) from its endpoint register, against the 60 um of the design review's row B1.

Detailed route
--------------

``make droute`` on run 12's global-routed database, twelve threads, at most twenty passes (commit 5afe860).
Its passes, each line the pass's violations, time, and processor time::

    pin access                 4.7 min    46 min
    pass 0   25,926           24.1 min   268 min
    pass 1    5,318           33.7 min   379 min
    pass 2    4,259           26.4 min   286 min
    pass 3      663           22.0 min   160 min
    pass 4      246           18.8 min    51 min
    pass 5      110           14.1 min    22 min
    pass 6       86           12.4 min    13 min
    pass 7       72           31.3 min    32 min

The count fell much more slowly than in run 11 (187, 20 and 2 after passes 3 to 5), and from pass 5 on each pass took about as much processor time as wall time: one worker at a time held the pass.
In pass 7 two workers took about 13 and 17 minutes each, alone, for 14 markers.
Twelve passes were left at that rate, which could not end within the session, so the route was stopped at 3 hours 10 minutes, in pass 8; it had saved no database.
Run 12 therefore has no routed database, extracted timing, GDS or sign-off run.

Pass 7's markers by rule and layer::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      7      0      3      0      0
    EOL                  0      1      3      0      0      0      0      0
    Metal Spacing        1      5     17      0      8      0      2      2
    Short                0      8      5      0      4      0      2      0
    eolKeepOut           0      6      9      0      3      0      0      0

Diagnosis so far
----------------

The router writes no places before its end, so where the slow workers lie is not known.
Two causes were looked for on the global-routed database and not found:

- Crowding in front of the SRAMs' pin edges (``scripts/macro_edge_density.tcl``, a 5 um strip beyond each macro's 2 um halo on its pin side): 38.8% to 56.3% of the strip is cells, against 43.6% over the core less macros, with 111 to 221 hold buffers in front of each intake SRAM and at most 24 in front of the others (3,248 hold buffers in all).
- Routing demand: global routing used 43.4% of M2, 33.5% of M3, 32.0% of M4, 11.3% of M5, 22.6% of M6 and 1.8% of M7, with no overflow.

The densest 10 um bin (64.9%, at (311, 45) um) lies in the seam region's strip west of its SRAMs; run 11's densest bin was 61.6%. Whether the slow workers lie there is not known.
Processor time per pass, not the markers left, is what sets the run's length: pass 0 took 4.5 processor hours over 80,226 cells, so every worker is slow, and the late passes add single slow workers on top.

Deck run on the global-routed layout
------------------------------------

With no routed database, the kit's deck ran on the GDS of the global-routed database, for the grid, the cells and the macros' places (``make build/payette_cwd/grouted.gds``, then ``signoff run signoff/payette_cwd.toml -D stage=grouted --only drc,lvs -j 2``, 1,231 s)::

    PASS  drc          3 of 3 items passed, 1231 s
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 35828 markers lie in 13 rules that stock blocks break too, and are not judged
    FAIL  lvs          5 of 7 items passed, 80 s
            fail wells: 22899 n-wells reach no tap (fill every row)
            fail opens: 80960 of 81023 nets open

The lvs misses are those of a layout without signal wires and fill, as expected before detailed routing; the drc pass covers the power grid, the taps, the cells' placement and the macros on those 80 windows only.

Trials after the stop
---------------------

Two causes of the slow route were then tried, each in a build folder of its own.

- Layer adjustments that push routes up (build/trial4, ``GRT_ADJUSTMENTS="M2-M7 0.15 M2 0.65 M3 0.5 M4 0.3"`` on run 12's clock-tree database, as the sign-off guide's other kits suggest): global routing moved demand from M2 (251,061 to 169,570) and M3 (352,833 to 283,976) to M5 (99,746 to 170,123) and M6, with no overflow, but the worst setup slack before repair fell from -54.1 to -152.9 ps on 1,232 endpoints, from the longer and via-heavier routes. The trial was stopped during that repair, to free the machine for the second one, so its detailed route was not judged.
- The layout picture of run 12 (``runs/grouted.png``) shows the cells in the 5.8 um gap between the stacked seam SRAMs: 227 cells, 98 of them flops, in the 1.8 um of rows left outside the halos, at the west mouth of which lies the densest bin of the core. A hard placement blockage over the gap left 25 cells off the rows after legalization (DPL-0033 in placement), so the floorplan now sets the gap to 14 rows (3.78 um), inside both SRAMs' 2 um halos, like the 2.06 um between the tracker's stacked banks; the 2.02 um left above the upper SRAM lies inside its halo too. The floorplan then holds no row in the gap or above it (build/trial5).
