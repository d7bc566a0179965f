15 Clean checkout with scan input buffers, wider power meshes and moved far registers
=====================================================================================

Run 15 is ``make signoff`` in a clean clone of commit e1dcd0e, outside the working tree and with an empty build folder: synthesis, floorplan, placement, clock trees, global and detailed routing, the ECO stage, the GDS, the whole sign-off run and the project's own figures.
It carries four changes against run 13, each made for a miss of run 13's sign-off run.

- Each scan input gets a buffer of its own when the chains are stitched (commit 92a2bf8). On run 13 three chains began at their port, which broke the port buffer rule and missed hold by 14.4 ps at SS on ``scan_in[1]``.
- The M8 and M9 power straps are 2 um wide, the deck's largest, M8 at a 10.8 um pitch and M9 at 6 um, in place of 1.6 um at 16.2 and 10 um (commit 92a2bf8): the two meshes now cover 19% and 33% of the area for each net, against 10% and 16%. Run 13 dropped 7.49% on VDD against 2.4%.
- Global-route repair aims 25% below the 0.32 ns slew limit (commit 92a2bf8): run 13's extracted parasitics put 119 pins over the limit at SS, worst 0.391 ns, 22% over.
- The clock stage moves every register that the tree builder left more than 30 um from its leaf buffer to the nearest leaf of its tree (commit e1dcd0e). On this placement it moved eight; ``u_tracker.written_q[10]`` had hung 126 um from its leaf.

Two clean starts came before it. One of commit c6ce770 (run 13's flow) was stopped at its clock-tree stage, when the first three changes were made; its placement gives the hold figures of the run 13 column below. One of commit 92a2bf8 was stopped in global routing, once the far registers had been found on its clock-tree database, and run 15 started again from an empty folder.

Placement, clock trees and global route
---------------------------------------

The first three stages also ran in ``build/v15`` from the same synthesized netlist (placement and clock trees first, to judge the changes), and their netlists are byte for byte those of the clean run.

===================================  =========================  =========================
Figure                               Run 13                     Run 15
===================================  =========================  =========================
Placement, clk_core / seam           -21.8 / +18.7 ps           -21.8 / +18.7 ps
Placement, bounds                    -3.3 ps                    -3.3 ps
Placement, hold core / seam / cfg    +13.2 / -1.6 / +14.5 ps    +13.2 / +14.9 / +30.2 ps
Clock trees, hold buffers            1,991                      1,967
Clock trees, clk_core / seam / cfg   -2.0 / +59.5 / +231.1 ps   -0.6 / +59.5 / +231.1 ps
Clock trees, bounds / worst hold     +8.8 / -3.4 ps             +8.8 / +0.5 ps
Global route, before repair          -66.2 ps on 970 endpoints  -55.1 ps on 822 endpoints
Global route, slew repair                                       196 nets over the margin, 265 buffers
Global route, hold buffers           1,166                      587
Global route, clk_core / seam / cfg  +0.1 / +19.6 / +202.9 ps   0.0 / +71.4 / +205.5 ps
Global route, bounds / hold          +13.1 / +10.0 ps           +0.4 / +10.0 ps
Overflow, M2 / M3 / M7 usage         0, 42.8% / 32.8%           0, 43.0% / 32.9% / 1.5%
Standard cells, SLVT share           80,143, 19.8%              80,398, 19.7%
Densest 10 um bin                    72.3% at (311, 45) um      72.5% at (311, 45) um
===================================  =========================  =========================

Stage times: floorplan 111 s, placement 273 s, clock trees 810 s, global routing 1,745 s.
The run 13 column comes from its record, but for the placement hold figures, which are those of the clean start of commit c6ce770 (the same placement without scan input buffers).
The own clock report on the clock-tree database (SS and TT, func, placement estimates) gives, without and with the moved registers:

=========  ===================  ===================
Clock      Register skew at SS  Register skew at SS
           without the move     with the move
=========  ===================  ===================
clk_core   84.4 ps              46.0 ps
clk_seam   30.2 ps              20.4 ps
clk_cfg    19.1 ps              9.4 ps
=========  ===================  ===================

With the move, the latest clk_core sink arrives at 354.7 ps at SS instead of 391.0 ps.
At TT, on the same estimates, the slowest register clock pin was ``u_tracker.written_q[10]`` at 125 ps before the move, and after it no register clock pin passes 40 ps; the slowest clock-tree pins left are buffer inputs, up to 85.7 ps at ``clkbuf_leaf_11_clk_core_regs/A`` (an exploration script run in the session, not committed).

The wider meshes cost M7 nothing measurable: the landings grew from 0.544 x 1.6 to 0.544 x 2.0 um and from 140 to 224 on VDD, and global routing uses 1.5% of M7.

Detailed route
--------------

``make droute`` inside ``make signoff`` (twelve threads), with two CI dry runs at the lowest priority beside it for their first 50 minutes.
Its passes, each line the pass's violations, time and processor time::

    pin access                 4.5 min    45 min
    pass 0   27,477           31.4 min   319 min
    pass 1    5,087           39.1 min   418 min
    pass 2    3,701           24.6 min   270 min
    pass 3      280           18.8 min   165 min
    pass 4        6           11.5 min    40 min
    pass 5        4            0.8 min     1 min
    pass 6        4            0.5 min     1 min
    pass 7        0            2.0 min    21 min

The route ended with no marker after eight passes, in 2 hours 9 minutes (2 hours 16 minutes for the stage with fill), against run 13's 1 hour 48 minutes for similar counts (26,137, 4,797, 3,808, 234, 28, 1, 1 and 0); the first passes took longer here, some of them with the CI runs beside them.
After pass 3 the markers lay in the tracker's rows (75 at (130, 30) um) and at the seam SRAM gap's mouths (46 and 33 at (350, 50) and (360, 50) um); the four left after passes 5 and 6 were two M3 spacing markers to supply wires at the west mouth (314.8 to 315.0, 52 um) and two M4 shorts at the east mouth (359.1 to 359.6, 51.5 um), as in run 13.

ECO stage and GDS
-----------------

Extracted timing of the routed database (``flow/eco.tcl``, 208 s), before and after the ECO round::

    clock      before                        after
    clk_core   setup -50.4 ps, hold +2.1 ps  setup +0.9 ps, after 691 and 15 swaps in two rounds
    clk_seam   setup +47.8 ps, hold +0.4 ps  unchanged
    clk_cfg    setup +269.6 ps, hold +7.5    unchanged
    bounds     +5.9 ps                       unchanged
    SLVT                                     16,548 of 80,090 cells (20.7%)

Run 13 read -68.9 ps on clk_core and -12.6 ps of hold there before its round.
``flow/eco_apply.tcl`` made the 706 swaps on the routed database in 28 s, and the GDS took 17 s.

Before the sign-off run, the session timed the final database with the flow's SPEF at SS, TT and FF in ``func`` and ``shift`` (a session script, not committed): no slew over its limit anywhere, no register clock pin over 39.1 ps at SS and 32.2 ps at TT, setup +0.9 ps, and hold -0.9 ps at FF in ``shift`` on one scan path (``u_balancer.ent_first_q[7][9]`` SI), +0.4 ps in ``func``.
The pending list was corrected from that (commit b502e4c) before the sign-off run read it: the rows for port buffers, data slew and clock slew went, and the hold and IR rows stayed.
The sign-off run was then started by ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the same clone, brought to commit b502e4c by ``git pull``; the commits after e1dcd0e change no input of the flow's stages, and make found every stage up to date.

Sign-off run
------------

``signoff run signoff/payette_cwd.toml -j 12 --out build/signoff/payette_cwd --record`` inside ``make signoff``, all groups, the ``func``, ``seam_off`` and ``shift`` modes at SS, TT and FF (2,494 s), whose figures are now in ``runs/signoff.csv``.
Verdict: SIGNOFF OPEN, 26 checks passed, ir open; lock, frozen, antenna, rebuilt, levels, faults and record not applicable.
A first start of the same command, on the pending list of commit b502e4c, was stopped after 11 minutes: its slack check failed only on the hold row, under which nothing failed any more (the sign-off's own extraction reads no hold miss where the flow's read -0.9 ps), and the row was removed (commit dbdf62d) before the run above.
Its lines and figures, shortened::

    PASS  slack        63 of 63  setup +0.94 ps (SS, all three modes), hold +0.37 ps (FF)
    PASS  electrical   19 of 19  no slew or capacitance miss, worst slew 0.299 ns at SS (u_intake.g3137/B, at most 0.32);
                                 0 ports meet logic with no buffer
    PASS  clocks       33 of 33  worst register clock slew 32.24 ps at TT (at most 60), 0 of 10,458 pins over;
                                 port skew of clk_core 24.1 ps at FF (at most 62.5); clock_skew figure 54.9 ps
    PASS  routing      5 of 5    no router marker, no open or short
    PASS  drc          3 of 3    80 of 400 windows; 60,495 markers in 18 rules that stock blocks break too, not judged
    PASS  lvs          7 of 7
    PASS  power        5 of 5    86.43 mW (macros 68.16 mW with the locked 2.5 mW each, clock 6.93 mW, leakage 1.80 mW)
    OPEN  ir           1 of 3    VDD 4.39% (30.7 mV at u_tracker.u_table.gen_bank[1]), VSS 2.87% (20.1 mV at bank 3),
                                 against 2.4%; VDD_SEAM within it
    PASS  gatesim      22 of 22  the bench on the synthesized and final netlists, BIST runs among them
    PASS  rtl          7 of 7    88 of 33,700 compare points rest on 20,000 random cycles
    PASS  bench, coverage, mutants, design, size, structure, crossings, equiv, grid, macros, placement, parasitics,
          corners, constrained, exceptions, sdc, goals

Against run 13's second sign-off run: hold (-14.4 ps), data slew (119 pins), clock slew at TT (80.6 ps) and the three unbuffered scan inputs are gone, VDD_SEAM's drop is within the bound, and VDD's and VSS's fell from 7.49% and 4.33% to 4.39% and 2.87%.

IR drop
-------

The worst drops still lie at the tracker's table banks, between the VDD bumps at (225, 25) and (275, 75) um.
In ``ir/VDD.voltage.csv`` the pin of bank 1 lies at 0.6693 V, the standard cells within 15 um of it at 0.677 to 0.682 V, and the worst standard cell of the die at 0.6764 V (3.37%): about a quarter of the worst drop lies between the bank and the grid around it, which it joins only through M4 to M5 vias, and the rest in the meshes between the bumps and the tracker.
Both need more metal; the row stays in the pending list.

Own figures
-----------

``make signoff`` then ran the project's own scripts on the final database:

- design figures (``scripts/design_figures.tcl``, fill left out): 400 x 100 um die (4:1), 378.38 x 89.91 um core, 60.0% of the core in cells and macros, 80,398 standard cells and 12 macros, SLVT 16,548 (20.6%), densest 10 um bin 72.5% at (311, 45) um;
- clock report with the sign-off run's SS and FF parasitics, every mode: register skew of clk_core 58.2 ps at SS and 50.5 ps at FF, clk_seam 22.7 and 19.7 ps, clk_cfg 8.2 and 8.0 ps, all under 60 ps (run 13: clk_core 64.9 ps at SS); worst clock slew 141.3 ps at the clk_core root buffer's input, against 320 ps;
- scan shift simulation of the final netlist (``make scan-sim SCAN_STAGE=final``): SCAN PASS, 8 chains, 10,448 flops, each clock alone and all together;
- tracker loop report with the SS parasitics: +0.9 ps, and the farthest data cell, ``u_tracker.g5128`` on the path into ``u_tracker.core_q[999]``, 80.4 um from its commit register against 60 um (run 13: +1.3 ps and 95.7 um), a miss that stands in the pending list and makes ``make signoff`` end with exit status 2 (make's, after the loop report's error);
- launch rate (``scripts/launch_rate.sh``): local_launch_permille 1000 at 32 and at 64 cores, launch rate PASS.

From the clone to the GDS took 3 hours 14 minutes (19:56 to 23:10 on the session's clock), of which detailed routing 2 hours 16 minutes; the sign-off run took 42 minutes and the own figures about 25.
