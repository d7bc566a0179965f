Runs
====

Each run that decided something has a note beside this file.
The run history keeps the status notes that the README carried for runs 15 and 16, with the CI dry runs and the trials behind its open items.
Timing is the flow's own at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty, with ideal clocks up to run 07 and propagated clocks from run 08, after repair and legalization in each stage.
The RTL did not yet hold ``u_balancer`` and ``u_seam`` at runs 01 and 02, so their seam rows stay empty and their figures cover the always-on part only.
From run 04 on, the WNS column also gives the worst slack of the set_max_delay bounds (crossings and isolation level).

===  ===========================  =============  =================  ========  =========  ========  ====  ============================
Run  Netlist                      Stage reached  WNS (ps)           TNS (ns)  Hold (ps)  Overflow  DRC   Area
===  ===========================  =============  =================  ========  =========  ========  ====  ============================
01   RTL without seam, 48 and 32  synthesis                                                              5,464 and 4,759 um2 of cells
02   RTL without seam, 48 cores   placement      -142.4 (clk_core)  -3.06     +2.1       0.099     none  43.6% of 29,616 um2
03   whole block, 48 cores        synthesis                                                              84,674 cells, 19,781 um2
04   whole block, 32 cores        placement      -6.4 (clk_core)    -0.03     -5.7       0.0996          58.1% of 34,021 um2
                                                 +47.6 (clk_seam)
                                                 -0.7 (bounds)
05   whole block, a8eef06         placement      -481.6 (clk_core)                       0.098           54.4% at start
                                                 -180.9 (bounds)
06   whole block, 375c66e         placement      -35.5 (clk_core)                                        54.5% at start
                                                 +15.8 (clk_seam)
07   whole block, 9631f05         placement      -48.7 (clk_core)             -0.8       0.0996          54.4% at start
                                                 +10.5 (clk_seam)
                                                 +0.8 (bounds)
08   whole block, 9631f05         clock trees    -12.4 (clk_core)             -101.4                     2,573 hold buffers
                                                 -64.9 (clk_seam)
                                                 +0.1 (bounds)
09   whole block, 9631f05         routing        +0.0 (clk_core)    0.0       +10.0      0         2     80,405 cells
                                                 +33.2 (clk_seam)
                                                 +1.1 (bounds)
10   names kept, 0a4955a          global route   +0.0 (clk_core)    0.0       +10.0      0               80,664 cells
                                                 +12.2 (clk_seam)
                                                 +0.8 (bounds)
11   names kept, c64cd83          routing        +0.0 (clk_core)    0.0       +10.0      0         2     80,334 cells
                                                 +40.1 (clk_seam)
                                                 +1.4 (bounds)
12   names kept, 9895b90          routing        +0.4 (clk_core)    0.0       +10.0      0         72    80,226 cells
                                                 +8.7 (clk_seam)
                                                 0.0 (bounds)
13   names kept, 2528006          sign-off       +1.0 (clk_core)    0.0       -12.6      0         0     79,835 cells
                                                 +41.7 (clk_seam)
                                                 +29.1 (bounds)
14   names kept, 8458634          global route   0.0 (clk_core)     0.0       +10.0      0               80,285 cells
                                                 +7.8 (clk_seam)
                                                 +0.2 (bounds)
15   names kept, e1dcd0e          sign-off       +0.9 (clk_core)    0.0       +0.4       0         0     80,090 cells
                                                 +47.8 (clk_seam)
                                                 +5.9 (bounds)
16   names kept, e6fd34e          routing        +0.2 (clk_core)    0.0       +10.0      0         43     80,029 cells
                                                 +92.8 (clk_seam)
                                                 +0.9 (bounds)
17   names kept, 36579f1          sign-off       +5.2 (every mode)  0.0       +1.5       0         0      80,343 cells
18   trials beside run 17         global route   0.0 (clk_core)     0.0       +10.0      0               80,707 cells (loop fence)
                                                 +44.2 (clk_seam)
                                                 +1.8 (bounds)
19   1.1 ECO on run 17, fb8b31c   sign-off       +4.1 (every mode)  0.0       +1.4       0         0      104 cells added, 23 removed
20   clean clone, ed3cfe0         1.0 sign-off   +5.2 (every mode)  0.0       +1.5       0         0      80,343 cells
     1.1 ECO, b8aa549             1.1 sign-off   +5.4 (every mode)  0.0       +1.2       0         0      80,424 cells
21   1.2 spares on run 20,        1.2 sign-off   +5.1 (every mode)  0.0       +1.6       0         0      80,424 cells, 882 spares,
     8924c2e (development)                                                                                  210 tie cells
22   clean clone, 710e93c         1.0 sign-off   +5.2 (every mode)  0.0       +1.5       0         0      80,343 cells
     1.1 ECO, 710e93c             ECO route      not timed                               0         0      80,423 cells
23   clean clone, 80cff30         2.0 sign-off   +4.0 (every mode)  0.0       +2.8       0         0      89,154 cells
24   clean clone, 6e57667         sign-off FAIL  -9.4 (SS, func)    -0.07     +3.3       0         0      89,172 cells
     threshold swaps, 1ba3a0f     2.0 sign-off   +5.3 (every mode)  0.0       +3.3       0         0      89,172 cells, 21 swapped
25   clean clone, f4e5827         global route   -400.0 (clk_seam)                       81,469           first placement, stopped
     routability placement,       2.1 sign-off   +5.1 (every mode)  0.0       +4.8       0         0      87,416 cells, 87 swapped
     fb4eef9
26   clean clone, 1c26fd4         2.1 release    +5.1 (every mode)  0.0       +4.8       0         0      87,416 cells, 87 swapped
===  ===========================  =============  =================  ========  =========  ========  ====  ============================

Run 08 gives the clock-tree stage after legalization, on placement estimates with propagated clocks.
Run 09 reached detailed routing, unfinished; its timing is that of the global route stage on global-route parasitics, its overflow is that of global routing, not of placement, and its DRC count is the detailed router's at its end, in a third start whose database was then lost when fill failed.
Runs 10 and 11 ran in build folders of their own beside run 09's detailed route, from the same frozen RTL: run 10 with the synthesis that keeps register names, run 11 with run 10's placement and the changed clock stage. Run 10 stops at global routing; run 11's DRC count is its detailed router's at its twelfth pass, when it was stopped without a saved database, and its timing is that of global routing.
Run 12 is the committed flow from an empty build folder on the separated seam SRAMs; its timing is that of global routing, and its DRC count is the detailed router's after its eighth pass, when it was stopped without a saved database.
Run 13 is run 12's netlist on the floorplan whose seam SRAM gap lies inside the halos, in a build folder of its own; its timing is the flow's own on extracted parasitics after the ECO round (``flow/eco.tcl``), its DRC count the detailed router's at its end, and its sign-off figures are in its record and in ``runs/signoff.csv``.
Run 14 adds the density cap of commit ec810c7 to run 13's flow and stops at global routing; the cap was then taken out again.
Run 15 is ``make signoff`` from a clean clone of commit e1dcd0e, with buffered scan inputs, wider M8 and M9 meshes, a slew margin in global-route repair and the far registers moved to nearer leaves; like run 13, its timing is the flow's own on extracted parasitics after the ECO round, with the flow's constraints (the ``shift`` mode's own reads -0.9 ps of hold at FF, runs record of run 15), and its sign-off figures are in its record and in ``runs/signoff.csv``.

Run 16 is ``make signoff`` from a clean clone of commit e6fd34e, with the denser power grid; it was stopped in detailed routing when the session's work landed, so its timing is that of global routing and its DRC count the detailed router's after its last finished pass.
The IR figures of its grid come from trials on run 15's routed database (runs record of run 16).

Run 19 is the release 1.1 ECO run by hand on run 17's final database in a build folder of its own (runs record of run 19); its timing is its sign-off run's, which failed on crossings, clock slew, a size goal and the missing record.
Run 20 is ``make signoff`` of release 1.0 and 1.1 in a clean clone, with release 1.1's release run and ``make handoff`` after it (runs record of run 20): its 1.0 part repeats run 17 byte for byte and its sign-off run passes with the same recorded figures; the second row is release 1.1's ECO, whose timing is its sign-off run's worst over every mode at SS (setup) and FF (hold), and whose DRC count is the router's after the repair stage's route.

Run 21 is release 1.2's spare ECO built by hand and then through ``make`` in a development folder that started from copies of run 20's release 1.0 and 1.1 folders (runs record of run 21); its timing is its sign-off run's, its overflow that of the incremental global route of the tie nets, and its DRC count the router's after the ECO's route. It is not the release run.

Run 22 is release 1.2's release run, ``make signoff`` in a clean clone of commit 710e93c (runs record of run 22); its release 1.0 part repeats run 20 byte for byte up to the final database and passes sign-off with the same figures, and release 1.1's ECO reached its routed database, byte for byte run 20's, before the make was stopped for the session's work to land.

Run 23 is release 2.0's release run, ``make signoff`` in a clean clone of commit 80cff30, continued from its repair stage at commits 42135dd and 8a79310 (runs record of run 23), the first layout of the mended RTL; its timing is its sign-off run's worst over every mode at SS (setup) and FF (hold), its overflow that of the global route stage and of the repair stage's incremental one, and its DRC count the router's after the repair stage's route.

Run 24 is release 2.0's release run, laid out again from the RTL with the idle link mend (design review row S5), ``make signoff`` in a clean clone of commit 6e57667 (runs record of run 24); the first row's timing is its first sign-off run's, which failed on setup at SS on ten of the tracker's commit registers, and the second row's is the sign-off run after the threshold-swap stage of commit 1ba3a0f, which ran in the same folder on the routed database; the overflow is that of the global route stage and the DRC count the router's after the repair stage's route.

Run 25 is release 2.1's layout, of the RTL with the grid-end mend (runs record of run 25): ``make signoff`` in a clean clone of commit f4e5827, whose first placement crowded the seam rows and was stopped in global route (the row gives its placement's ``clk_seam`` slack and the overflow of a first global route run by hand); the second row is the routability-driven placement of commit fb4eef9 from the same floorplan database, carried on by ``make signoff`` through the repair route and the threshold-swap stage, with its sign-off run's timing, the global route stage's overflow and the router's markers after the repair stage's route.
Its build folder was gone before a release run or hand-off views had been made from it.

Run 26 is release 2.1's release run, ``make signoff`` in a clean clone of commit 1c26fd4, whose stage inputs are those of run 25's second row (runs record of run 26); every stage printed the same figures as run 25, and its release run and ``make handoff`` followed in the same clone. Its timing is its sign-off run's, its overflow the global route stage's and its DRC count the router's after the repair stage's route.

``23_grouted.png`` is drawn by ``scripts/layout_png.py`` from run 23's global-routed DEF (release 2.0), by hand beside its detailed route.
``floorplan.png``, the README's picture, is drawn by ``scripts/layout_png.py --floorplan`` (the command of ``make floorplan-picture PICTURE_STAGE=final``) from run 26's final DEF (release 2.1) in its clone; run 25's gave the same file byte for byte.
It shows the die outline, the twelve macros by kind, the seam region, the isolation slice with its 370 clamps and the signal pins coloured by interface.
``final.png`` is drawn by ``scripts/layout_png.py`` with ``PNG_LAYERS="M5 M6 M7"`` (the command of ``make picture PICTURE_STAGE=final``) from run 26's final DEF in its clone; run 25's gave the same file byte for byte.
``25_first_cts.png`` (run 25's first clock-tree database, with the crowded seam rows) and ``25_grouted.png`` (its global route after the routability-driven placement) are drawn by ``scripts/layout_png.py`` by hand.
``eco2_final.png`` is drawn by ``make eco2-picture`` from the final DEFs of release 1.1 and 1.2 in run 21's folder, with the spares and their tie cells marked.
``eco1_final.png`` is drawn by ``make eco1-picture`` (``scripts/layout_png.py --eco``) from the final DEFs of release 1.0 and 1.1 in run 20's clone, with the ECO's added, swapped and removed cells marked.
``signoff.csv`` is written by ``signoff run ... --record``: its ``payette_cwd`` rows last by run 26's sign-off run (release 2.1, ``make signoff SIGNOFF_ARGS=--record``, runs record of run 26), which wrote the same rows as run 25's, its ``payette_cwd_eco1`` rows by run 20's ECO sign-off run (``make signoff SIGNOFF_ARGS=--record``, runs record of run 20), its ``payette_cwd_eco2`` rows by run 21's first sign-off run (``make signoff-eco2-run SIGNOFF_ARGS=--record``, runs record of run 21).
Run 17 is ``make signoff`` in a clean clone on the grid of commit e6fd34e with the routed ECO stage of commit 36579f1; its timing is the sign-off run's worst over every mode at SS (setup) and FF (hold), and its DRC count the router's after the ECO stage's route.
Run 18 holds the three placement and global-route trials beside run 17; the row gives the loop fence trial's global route, and its record gives all three.
