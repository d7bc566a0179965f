23 Release 2.0 from a clean clone
=================================

Run 23 is release 2.0's release run: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit 80cff30 with an empty build folder, six threads for the flow's stages and twelve for the router and the sign-off run.
Release 2.0's RTL mends the port-level defects of release 1.1 (README, section Release 2.0), so the layout is a new run from synthesis rather than an ECO on release 1.1's database.
Commits after 80cff30 in this session change benches, documents and records only, so no stage input of the run changes.
Helper jobs of the session (bench, mutant and model runs, then a CI dry run) ran beside the first stages, so the stage times are longer than those of run 22.

A trial before it
-----------------

A trial of commit 4e40d92, which has the grid-slot and seam protocol mends but not the last four RTL commits (stale park acknowledge, feedback while waiting, alignment on a re-base while waiting, the memory test's ``RETAIN_EMPTY`` term, fits of 0 after the park message, ``ID.REVISION``), ran in a folder of its own from 03:06 and was stopped in its global route at 03:35 when those commits landed::

    78673 1.92E+04 cells                           (synthesis)
    clk_core: -37.2 ps at u_balancer.reserve_q[0][10] (placement, worst_paths.txt)
    clk_core worst setup slack -1.6 ps, worst hold slack -5.5 ps   (clock tree)

Its placed database gave the floorplan check's figures: placed utilization 60.9%, SLVT 20.7% of 79,900 cells, 370 clamps in the slice, 12,002 scan flops on their chains, and a starting utilization of 56.6%, outside the check's band of 50 to 56%.
That miss stands under the ``starting-utilization`` key of ``signoff/pending``, which the floorplan check now prints with the key instead of failing on it.

Stages
------

==================================  ===========  ===========================================================
Stage                               Ended        Result
==================================  ===========  ===========================================================
synthesis, floorplan                03:40        78,848 cells, 19,245 um2 with the macros (73,934 and 18,503 in release 1.1)
placement                           03:47        clk_core -10.6 ps, clk_seam +33.6 ps (placement estimates)
clock tree                          04:00        clk_core -10.2 ps of setup and -36.7 ps of hold before the global-route repair
global route and its repair         04:33        overflow 0; clk_core 0.0 ps of setup and +10.0 ps of hold, clk_seam +64.8 and +10.0, bounds +2.7 ps (32 min 40 s)
detailed route                      06:58        32,481, 6,871, 5,777, 837, 408, 264, 165, 159, 103, 90, 33, 33,
                                                 5, 5, 2, 2, 2, 2, 2, 1 and 1 markers in the twenty passes that
                                                 ``flow/droute.tcl`` allows, 2 h 25 min, peak 37.4 GB
==================================  ===========  ===========================================================

The global route stage took 32 minutes against run 22's 17, most of it in hold repair, which started from -37.9 ps and 2,584 ns of total negative slack, most of it on scan inputs in the ``shift`` mode (``u_intake.gen_head[6].head_q[23]/SI`` first).

The project's own figures on the global-routed database, run by hand beside the detailed route (``scripts/design_figures.tcl`` and ``scripts/loop_path.tcl`` with placement estimates)::

    cells and macros over the core     63.5%
    standard cells                     89141
    PASS   SLVT share at most 25%: 16442 of 89141 standard cells, 18.4%
    density of u_balancer              20677 cells, leads 66 bins, mean 54.7%, highest 80.6%
    densest 10 um bin                  80.6% in the bin at (211, 35) um
    PASS   loop slack not negative: worst 26.0 ps
    MISS   loop within 60 um of its commit register: 148.6 um, u_tracker.g5152 on the path into u_tracker.core_q[999]$_DFF_P_

The densest bin has moved from the seam SRAM gap (72.6% in release 1.1) into the balancer, whose retention table now holds 16 x 87 bits of descriptor fields.
The floorplan gives the balancer no more room than before, so that region is the first suspect if the detailed route or timing closure struggles; both figures stand in ``signoff/pending`` under ``densest-bin`` and ``loop-path-distance``.

Repair stage
------------

The detailed route ended with one marker, a short on M2 at (360.95, 50.63) um in the seam region between nets ``_51584_`` and ``_51607_``::

    violation type: Short
    	srcs: net:_51584_ net:_51607_
    	bbox = (360.9490, 50.6340) - (360.9950, 50.6520) on Layer M2

The repair stage's first script (``flow/eco.tcl``) extracted the routed database and timed it before any repair::

    clk_core worst setup slack -74.5 ps, worst hold slack -3.6 ps
    clk_seam worst setup slack 52.2 ps, worst hold slack 6.7 ps
    clk_cfg worst setup slack 355.4 ps, worst hold slack 9.1 ps
    max_delay bounds worst slack 27.1 ps
    Routed database on extracted parasitics: worst setup -74.5 ps, worst hold -3.6 ps, router markers 1

The twenty worst ``clk_core`` endpoints are the tracker's commit registers (``u_tracker.core_q``, ``aside_fits_q``, ``lt1_index_q``), from -74.5 to -56.1 ps, where the global route had read 0.0 ps.
Against run 22's release 1.0 the route took 18 minutes longer and converged more slowly from the fourth pass on (837 markers against 337), which fits the denser balancer.

The make was stopped at 07:04 in the second script when the previous session's work landed, and started again in the same clone at 07:23, with the clone moved to commit 770e678 (records, the floorplan check's pending fault and ``signoff/pending`` only; no stage input).
``flow/eco_apply.tcl`` (from ``eco_apply.log``)::

    SLVT swap round 1: 418 cells, worst setup -55.0 ps
    ...
    SLVT swap round 9: 4 cells, worst setup 1.4 ps
    Cells swapped to SLVT: 529
    SLVT cells: 16971 of 88843, 0 returned to LVT
    After repair on extracted and estimated parasitics: worst setup 4.0 ps, worst hold 5.1 ps
    ECO cells: 13 added, 1 resized, 529 swapped in place
    Router markers: 1, with 17 cells beside them and 2 signal nets

The threshold swaps close the loop's -74.5 ps in nine rounds, as they closed run 13's -68.9 ps; sizing takes one cell, hold repair adds 11 buffers (-3.6 ps on ``u_raster.dim_y_m1[34]/SI`` first) and slew repair 2.

The ECO's detailed route then stopped in its third pass, at 08:55 after 84 minutes, with ``[ERROR DRT-1231] Pin u_balancer.ent_grid_q\[337\]$_DFF_P_/D does not have access point``.
Its passes had left 1,451 and 828 markers.
The pin's net (``net6116``, from the buffer ``wire6116`` to the same bit of the sixteen entries' 87-bit descriptor field, ``ent_grid_q``) was not one that the repair touched: the incremental global route had rerouted 61 nets, all at the new buffers and the marker, the nearest changed cell (the slew buffer ``wire8617``) lies 55 um away, and the pin's neighbours are the same cells in the same sites as in ``routed.def``.
The router's pin access, run alone on ``routed.odb`` (a scratch session by hand), reported no standard cell pin without an access point (``#stdCellPinNoAp = 0``) and gave this pin a preferred point, so the miss lies inside the router's passes, and no check ahead of the route finds it.
Commit 42135dd split the stage: ``flow/eco_apply.tcl`` now saves ``eco_placed.odb``, ``flow/eco_route.tcl`` routes it in a session of its own, and the make recipe runs the route again, up to three attempts, with the net of each pin that stopped an attempt unwired so that the router routes it from its guides; a pin that stops two attempts, or any other error, stops the stage.
The clone was moved to 42135dd and ``make build/payette_cwd/eco_placed.odb`` ran the first two scripts again (09:42 to 09:50, the same swaps, repair and figures as above).
The pin of the stopped attempt was then written into ``eco_no_access.txt`` by the recipe's own ``sed`` line from the stopped attempt's log, so that the route started as the recipe's second attempt would (09:53); a clean build runs the first attempt and stops there before it.

That attempt (``eco_route_1.log``) ran from 09:53 to 11:17 and ended with no marker: 1,455, 825, 713, 326, 284, 155, 90, 25, 21, 19, 17, 16, 12, 12 and 0 markers in fifteen passes, 1 h 12 min in the router, peak 38.2 GB.
The comparison of the DEF before and after it read ``kept 88774, kept wire changed by the router 907, left unrouted 62, routed anew 86; patches to restore 8``, and the stage wrote the eight patches back and saved ``final.odb`` and ``final.gds`` at 11:17.

First sign-off and the patches written back
-------------------------------------------

The sign-off run on that database (``signoff 1.6d``, ``--record``, twelve jobs, 11:17 to 11:39) passed 25 steps and failed two, both at one spot in the seam region::

    FAIL  drc          3 of 4 items passed, 1135 s
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (361.24, 49.12) in payette_cwd
    FAIL  routing      4 of 7 items passed, 1294 s
            fail rules/Lef58EolKeepOut/M4: 6 ... _40748_ and net6209 at 361.847 49.152 um ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 ... _42188_ and _45264_ at 361.240 49.116 um
            fail rules/Metal_Spacing/M4: 1 ... _42188_ and _45264_ at 361.240 49.116 um
    SIGNOFF FAIL payette_cwd (not signed off): 25 passed; failed: routing, drc

Setup (+4.0 ps) and hold (+2.8 ps) passed in every mode and corner in that run.
``net6209`` and ``_45264_`` are two of the eight kept nets whose patches the stage had written back.
Read from ``eco_unrouted.def`` and ``eco_routed.def``, the router had not dropped those patches but changed them while it moved the neighbours ``_40748_`` and ``_42188_``: of ``net6209``'s two overlapping M4 patches at its via at (361.773, 49.164) um it kept the shorter, and ``_45264_``'s M4 patch on its 3 nm stub between a VIA34 and a VIA45 moved from the stub's west end to its east end.
Writing the old patches back put metal where the router had since routed the neighbours.
Two other kept nets (``_44262_``, ``_47145_`` on M4) had the same kind of moved patch without a neighbour near enough to fail, and a fifth (``u_seam.u_in_queue.gen_half[1].u_ram.rdata[15]``, M3) likewise.
Commit 8a79310 writes a dropped patch back only where the router left no patch of that net on the same piece of metal (the patch's anchor and the net's wire centre lines on that layer joined to it); on this route's two DEF files it writes back 3 patches and leaves 5 that the router had replaced.

The repair route again
----------------------

The clone was moved to commit 8a79310 and the same make started again at 15:44.
``flow/eco_lib.tcl`` changed at that commit in a comment only, so its date in the clone was set back to keep ``eco_placed.odb`` and its two scripts; the route stage alone ran again, from the same ``eco_placed.odb`` and the same ``eco_no_access.txt``, with the CI dry run below beside it.
The router repeated its passes marker for marker (1,455, 825, 713, 326, 284, 155, 90, 25, 21, 19, 17, 16, 12, 12 and 0; 1 h 26 min in the router, peak 38.7 GB), and the stage ended at 17:14 (5,416 s)::

    Nets: kept 88774, kept wire changed by the router 907, left unrouted 62, patches the router replaced 5, routed anew 86; patches to restore 3
    Patches written back to kept nets: 3
    Router markers after the ECO route: 0

Sign-off
--------

The sign-off run of the make (``signoff run signoff/payette_cwd.toml -j 12 --out build/signoff/payette_cwd --record``, 17:14 to 17:33)::

    PASS  routing      5 of 5 items passed, 893 s
    PASS  drc          3 of 3 items passed, 958 s
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
    SIGNOFF PASS payette_cwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================================================
Item (report.json)                     Result
=====================================  ==========================================================================
setup, worst                           +3.97 ps at SS in ``func`` and ``seam_off``, ``u_tracker.ap_onehot_q[8]`` to ``u_tracker.core_q[1000]``
hold, worst                            +2.84 ps at FF in every mode, ``scan_in[7]`` to ``u_seam.u_bist_seam.fail_addr[27]/SI``
output setup and hold                  +27.1 ps (``d2d_tx_flit[51]``, SS) and +51.6 ps (``launch_data[95]``, FF)
port register skew                     28.6 ps of 62.5 (``clk_core``), 13.2 ps of 50 (``clk_seam``), 7.4 ps of 250 (``clk_cfg``), SS
clock slew at TT                       47.4 ps worst, 0 of 12,015 register clock pins over 60 ps
routing                                0 of 89,827 signal nets open, 0 shorts, 0 rule violations
IR drop, static                        VDD 1.95% (13.7 mV), VSS 1.15%, VDD_SEAM 1.50%, at most 2.4%
power                                  86.77 mW at TT on ``test=workload``
gate-level bench                       24 of 24 (12 runs on the synthesized and 12 on the final netlist)
rtl                                    265 of 265 outputs and 12,258 of 12,346 registers' next states proved; 0 differences in 64 random runs of 20,000 cycles
coverage, mutants                      98.3% of lines, 97.6% of branches; 29 of 30 and 18 of 20, survivors 23, 92 and 102
=====================================  ==========================================================================

The run renewed the ``payette_cwd`` rows of ``runs/signoff.csv``.

The project's own scripts on the final database followed in the same make and ended with ``signoff-base failed: clock-report loop-path``:

- Design figures: 89,154 standard cells and 12 macros, 63.5% of the core in cells and macros, SLVT 16,971 of 89,154 (19.0%); densest 10 um bin 80.6% at (211, 35) um in the balancer (``densest-bin`` in ``signoff/pending``).
- Clock report: clock slew within its limits everywhere (130.1 ps at the ``clk_core`` root against 320 ps); skew at SS ``clk_core`` 82.5 ps (MISS against 60 ps), ``clk_seam`` 23.1 ps; at FF 55.2 and 22.3 ps.
- Scan shift: 8 chains, 12,005 flops, on each clock alone and on all together.
- Gate-level isolation simulation: the isolated and hold cases pass (9,137 flops and 63 clock gate latches free of X with 16,461 seam nets forced to X); its fault fails as it must.
- Tracker loop: +4.0 ps of slack; the farthest cell, ``u_tracker.g6765``, lies 148.0 um from ``u_tracker.core_q[991]`` (MISS against 60 um, ``loop-path-distance``).
- Launch rate: 1000 at 32 and at 64 cores.

The skew miss is new in this release (releases 1.0 and 1.1 read 53.0 and 52.7 ps).
A probe by hand on the first final database, whose clock tree is the same, listed every ``clk_core`` register clock pin's arrival at SS in ``func`` with the sign-off run's parasitics: the earliest, from 291.0 ps, are the intake heads' registers behind their eight clock gates (``u_intake.gen_head[n].head_q``), 595 of the 8,814 register pins arrive before 320 ps, and the latest, to 373.5 ps, are ungated registers of the rasterizer and the balancer (``u_raster.src_shape``, ``u_balancer.ent_grid_q``).
Without the early heads the spread is 53 ps, as in the earlier releases.
The clock report run by hand on the clock tree stage's database, with placement estimates, already reads 78.8 ps, and a trace of the clock paths there shows a head register two buffer levels below its gate where the rasterizer's and tracker's gated registers are three, and three delay buffers on the root's east branch that the west branch, which feeds the heads, lacks.
A trial of the clock tree stage with the tree builder's ``-balance_levels`` option, from run 23's placed database in a scratch folder, gave a byte-identical ``cts.odb``.
Balancing those gated subtrees needs a new clock tree and so a new run; the row ``clock-skew`` of ``signoff/pending`` holds the miss.

Release run and hand-off
------------------------

In the same clone after the make, with no stage input changed, three jobs ran side by side from 17:59:

- ``signoff run signoff/payette_cwd.toml --release -j 8 --out build/signoff/release`` (17:59 to 18:28): ``SIGNOFF PASS payette_cwd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, the record 24 of 24 against the rows that the make's sign-off run had written.
- ``make handoff``: the views of the final database in ``build/payette_cwd/handoff``; ``handoff-views-fault`` stopped on its missing view as it must; ``make check-upf`` passed (41,338 instances in ``PD_SEAM``, 16,209 of them named ``u_seam.*``, 0 outside it, 370 clamps), and both inputs of its fault failed with the missing element named.
- ``PNG_LAYERS="M5 M6 M7" make picture PICTURE_STAGE=final`` and ``make floorplan-picture PICTURE_STAGE=final``: ``runs/final.png`` and ``runs/floorplan.png``.

Then ``make handoff-compare`` (largest differences -0.3 ps at SS at ``d2d_tx_flit[31]``, +0.4 ps at TT at ``d2d_tx_flit[115]``, -0.2 ps at FF at ``d2d_tx_flit[69]``, and each of the 530 input setup and hold requirements within 0.01 ps at each corner, read by hand from the comparison's per-port files ``flat_*.txt`` and ``*_model.txt``), and ``make handoff-compare-fault handoff-lib-fault``, which ended with exit 0, each fault having failed as it must.

A CI dry run of commit 8a79310 (``.ci/run`` in a clean clone with an empty HOME) ran beside the repair route and ended with exit 0 after 1,125 s; each of its three jobs (``rtl_sims``, ``scan_sims``, ``signoff``) ended with exit 0.

Not done in this run
--------------------

- The clock tree was not built again for the ``clk_core`` skew (``clock-skew``), and the floorplan was not changed for the balancer's densest bin or the loop distance; each needs a new run from placement or the clock tree stage.
- The first attempt of the repair route, which a clean build runs, was seen to stop on DRT-1231 only before commit 42135dd; the recipe's retry was tested with a stand-in ``openroad`` and not on this design.
