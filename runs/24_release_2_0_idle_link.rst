24 Release 2.0 with the idle link mend
======================================

Run 24 lays out release 2.0 again, from the RTL that carries the idle link mend (design review row S5): an idle die whose link comes back now starts a sequence as at any other link up, so it answers the peer's link init and acknowledges the peer's later park.
Run 23's layout predates that mend, and the mend changes the balancer's netlist, so the layout is a new run from synthesis.
It is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit 6e57667 with an empty build folder, six threads for the flow's stages and twelve for the router and the sign-off run.
The stages up to placement ran first as ``make place`` in the same clone, so that the clock tree could be looked at before the rest.
Commits after 6e57667 change benches, scripts of the sign-off recipe, documents and records only, so no stage input of the run changes.

Stages
------

==================================  ===========  ===========================================================
Stage                               Ended        Result
==================================  ===========  ===========================================================
synthesis                           21:12        78,726 cells, 19,237 um2 with the macros (78,848 in run 23)
floorplan, placement                21:18        clk_core -17.1 ps, clk_seam +21.4 ps, bounds +2.2 ps (placement estimates)
clock tree                          21:34        clk_core -0.6 ps of setup and -5.9 ps of hold before the global-route repair, 4,143 hold buffers
global route and its repair         22:05        overflow 0; clk_core +0.1 ps of setup and +10.0 ps of hold, clk_seam +23.3 and +10.1, bounds +2.2 ps (31 min 41 s)
detailed route                      00:00        32,390, 6,866, 5,524, 868, 456, 173, 103, 31, 24, 13, 2, 2 and 0 markers
                                                 in thirteen passes, 1 h 54 min, peak 36.4 GB
repair stage, first two scripts     00:06        see below
==================================  ===========  ===========================================================

The clock tree's arrivals at the ``clk_core`` register clock pins, read by hand at SS in ``func`` with placement estimates on ``cts.odb``, span 346.5 to 400.2 ps (53.7 ps), where run 23's clock tree read 78.8 ps on its own.
The tree builder again hung the clock gates at different depths (the intake heads' gates four to six buffers below the clock pin, the rasterizer's slot gates three to six), and the estimates of that stage differed from the extracted arrivals by 10 to 55 ps per subtree on run 23, so only the sign-off figure can show whether the skew bound is met.

The project's own figures on the global-routed database, run by hand beside the detailed route (``make design-figures loop-path FIGURES_STAGE=grouted``, placement estimates)::

    cells and macros over the core     63.5%
    standard cells                     89149
    PASS   SLVT share at most 25%: 15973 of 89149 standard cells, 17.9%
    density of u_balancer              20555 cells, leads 64 bins, mean 55.1%, highest 79.5%
    densest 10 um bin                  79.5% in the bin at (201, 45) um
    PASS   loop slack not negative: worst 30.8 ps
    MISS   loop within 60 um of its commit register: 148.9 um, u_tracker.g5152 on the path into u_tracker.core_q[784]$_DFF_P_

The floorplan is run 23's, so the densest bin stays in the balancer and the loop distance stays at about 149 um (``densest-bin`` and ``loop-path-distance`` in ``signoff/pending``).

The detailed route converged in thirteen passes where run 23's needed twenty and left one marker, so the repair stage starts from a clean route.

Repair stage
------------

``flow/eco.tcl`` extracted the routed database and timed it before any repair::

    clk_core worst setup slack -67.4 ps, worst hold slack -8.3 ps
    clk_seam worst setup slack 10.2 ps, worst hold slack 4.2 ps
    clk_cfg worst setup slack 362.6 ps, worst hold slack 6.5 ps
    Routed database on extracted parasitics: worst setup -67.4 ps, worst hold -8.3 ps, router markers 0

The twenty worst ``clk_core`` endpoints are again the tracker's commit registers (``u_tracker.core_q``, ``cand_value``), from -67.4 to -52.1 ps, where the global route had read +0.1 ps.
``flow/eco_apply.tcl`` closed them with threshold swaps, as in runs 13 and 23::

    SLVT swap round 1: 519 cells, worst setup -39.0 ps
    ...
    SLVT swap round 10: 3 cells, worst setup -0.6 ps
    Cells swapped to SLVT: 602
    SLVT cells: 16572 of 88861, 0 returned to LVT
    After repair on extracted and estimated parasitics: worst setup 3.7 ps, worst hold 5.1 ps
    ECO cells: 23 added, 4 resized, 602 swapped in place
    Router markers: 0, with 0 cells beside them and 0 signal nets

The repair stage's detailed route (``flow/eco_route.tcl``) started at 00:07 and its first attempt stopped in the third pass at 00:49, after 605 and 329 markers, with ``[ERROR DRT-1231] Pin u_intake.gen_head\[4\].head_q\[43\]$_DFF_P_/D does not have access point``.
Run 23's first attempt had stopped the same way on another pin (``u_balancer.ent_grid_q[337]``), so the stop is not bound to one net.
The make recipe wrote the pin into ``eco_no_access.txt`` and started the second attempt at 00:49, with that pin's net unwired, which is the first time the retry runs on its own in a clean build.

A CI dry run of commit 788572a (``.ci/run`` in a clean clone with an empty HOME) ran beside that route from 00:31 and ended with exit 0 after 1,048 s; its three jobs (``rtl_sims`` with the bench at 64 cores and its fault, ``scan_sims``, ``signoff``) ended with exit 0.
The machine's free memory fell to 1.1 GB at 00:42 with both running, so a CI dry run beside the router is near the limit of the machine.

The second attempt (``eco_route_2.log``) ran from 00:49 to 01:50 and ended with no marker: 605, 329, 319, 41, 1, 1 and 0 markers in seven passes, 57 minutes in the router, peak 38.1 GB::

    Nets: kept 89223, kept wire changed by the router 523, left unrouted 60, patches the router replaced 2, routed anew 56; patches to restore 1
    Patches written back to kept nets: 1
    Router markers after the ECO route: 0

The stage saved ``final.odb`` at 01:49 and ``final.gds`` at 01:50, and the make's sign-off run followed.

Sign-off
--------

The sign-off run of the make (``signoff run signoff/payette_cwd.toml -j 12 --out build/signoff/payette_cwd --record``, 01:50 to 02:08) failed on setup alone::

    FAIL  slack        61 of 63 items passed, 314 s
            fail setup/func/SS: -0.009362 ns (at least 0), u_tracker.ap_onehot_q[15]$_SDFFCE_PN0P_/QN to u_tracker.core_q[136]$_DFF_P_/D; 10 of 25250 endpoints miss, by 0.0739 ns in all
            fail setup/seam_off/SS: -0.009362 ns (at least 0), u_tracker.ap_onehot_q[15]$_SDFFCE_PN0P_/QN to u_tracker.core_q[136]$_DFF_P_/D; 10 of 25237 endpoints miss, by 0.0739 ns in all
    SIGNOFF FAIL payette_cwd (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================================================
Item (report.json)                     Result
=====================================  ==========================================================================
setup, worst                           -9.4 ps at SS in ``func`` and ``seam_off`` (10 endpoints, 73.9 ps in all), ``u_tracker.ap_onehot_q[15]`` to ``u_tracker.core_q[136]``; TT +135.5 ps, FF +207.4 ps, ``shift`` +848.4 ps
hold, worst                            +3.3 ps at FF in every mode
routing, DRC                           0 router markers, DRC pass (80 of 400 windows)
IR drop, static                        VDD 1.96% (13.7 mV)
power                                  86.75 mW at TT on ``test=workload``
clock                                  slew 39.3 ps worst at TT, ``clk_core`` skew 71.9 ps as the command reads it
gate-level bench, rtl, equiv           24 of 24; pass; pass
coverage, mutants                      98.3% and 97.6%; 29 of 30 and 18 of 20
=====================================  ==========================================================================

The ten endpoints are the tracker's commit registers (``u_tracker.core_q``), the loop that the repair stage had closed at +3.7 ps on its own extraction and estimates; the sign-off extraction reads the same path 13 ps slower.
The failing path runs from ``ap_onehot_q[15]`` through four buffers of the one-hot fan-out (``u_tracker.g3385``, a ``BUFx2`` on ten loads with 150 ps of slew, then ``g3472``, ``g3670`` and ``g3898``) into the commit logic, and its capture clock comes through the gate of tracker core 3.
The run's ``--record`` renewed the ``payette_cwd`` rows of ``runs/signoff.csv`` in the clone; those rows are not committed, since the run failed, and the committed rows remain run 23's.

The project's own scripts on the final database followed in the same make, which ended at 02:41 with ``signoff-base failed: signoff-run clock-report loop-path``:

- Design figures: 89,172 standard cells and 12 macros, SLVT 16,572 (18.6%); densest 10 um bin 79.5% at (201, 45) um in the balancer.
- Clock report: slew within its limits everywhere (136.9 ps at the ``clk_core`` root against 320 ps); skew at SS ``clk_core`` 76.9 ps (318.1 to 394.9 ps, MISS against 60 ps), ``clk_seam`` 22.0 ps; at FF 51.1 ps for ``clk_core``.
- Scan shift: 8 chains, 12,005 flops, on each clock alone and on all together.
- Gate-level isolation simulation: the isolated and hold cases pass; its fault fails as it must (29,367 flop checks with X).
- Tracker loop: -9.4 ps of slack (MISS, the sign-off run's setup miss), farthest cell ``u_tracker.g6769`` 75.8 um from ``u_tracker.core_q[127]`` (MISS against 60 um; 148.0 um on run 23).
- Launch rate: 1000 at 32 and at 64 cores, in 2 minutes at -O0.

Next step
---------

The misses are small and lie on one loop, so they call for a timing ECO on the final database rather than a new layout: threshold swaps and sizing on the ten paths, in place where the footprint allows, with a margin over the repair stage's own figure that covers the 13 ps by which the sign-off extraction differs on this loop, as a scripted stage after ``final.odb``, then the sign-off run again.
