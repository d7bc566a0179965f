24 Release 2.0 with the idle link mend
======================================

Run 24 lays out release 2.0 again, from the RTL that carries the idle link mend (design review row S5): an idle die whose link comes back now starts a sequence as at any other link up, so it answers the peer's link init and acknowledges the peer's later park.
Run 23's layout predates that mend, and the mend changes the balancer's netlist, so the layout is a new run from synthesis.
It is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit 6e57667 with an empty build folder, six threads for the flow's stages and twelve for the router and the sign-off run.
The stages up to placement ran first as ``make place`` in the same clone, so that the clock tree could be looked at before the rest.
Commits after 6e57667 change benches, scripts of the sign-off recipe, documents and records only, so no stage input of the run changes.
Its first sign-off run failed on setup by 9.4 ps; commit 1ba3a0f then added a threshold-swap stage after the repair route, which ran in the same folder, and the second sign-off run and the release run passed, so run 24 is release 2.0's release run.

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

First sign-off
--------------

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

Threshold swaps
---------------

The misses lay on one loop, so they called for a timing ECO on the final database rather than a new layout.
The flow's own extraction of that database, run by hand with the repair stage's rules (``extract_parasitics`` with the kit's RC rules, the flow's constraints), read -9.4 ps of setup and +3.3 ps of hold, the sign-off run's figures to 0.1 ps, on the same path.
The 13 ps therefore lay between the repair stage's estimates of its changed wires and those wires as routed, not between the two extractions.

Commit 1ba3a0f adds a stage after the repair route (floorplan note, routing): ``flow/eco_route.tcl`` now saves ``eco_routed.odb``, ``flow/eco_vt.tcl`` extracts it and swaps the LVT and RVT cells of the worst path into each endpoint under +5 ps to their SLVT twins, and ``flow/eco_vt_apply.tcl`` makes the listed swaps on the database as routed and saves ``final.odb``.
In the run's folder, ``final.odb``, ``final.v`` and ``final.def`` of the repair route were renamed ``eco_routed.*`` (and the router's own DEF ``eco_router.def``) and ``eco_routed.odb`` was touched, since the only change to ``flow/eco_route.tcl`` is those two names; ``make final gds`` then ran the new stage alone (03:41 to 03:46)::

    Routed ECO on extracted parasitics: worst setup -9.4 ps, worst hold 3.3 ps
    SLVT swap round 1: 21 cells, worst setup 5.3 ps, worst hold 3.3 ps
    After 21 SLVT swaps: worst setup 5.3 ps, worst hold 3.3 ps, SLVT 16593 of 88861 cells (18.7%)
    SLVT swaps applied: 21
    Final database on the routed ECO's extraction: worst setup 5.3 ps, worst hold 3.3 ps

The 21 cells (``eco_vt_swaps.txt``) are all in the tracker: the eight LVT and RVT cells and the launching register of the failing path, six cells and the launching register of the path from ``u_tracker.payload[0]`` into the clock gate of tracker core 19 (+4.3 ps before the swaps), and five cells of other paths under +5 ps.
The final DEF differs from the routed ECO's in those 21 component lines alone, so no wire changed.
The first trial of the stage, on a copy, swapped only the first nine, since ``find_timing_paths`` takes its slack bound in the library's unit (ps) and the trial passed it in seconds; the stage stopped then on its own check (setup +4.3 ps under the target), and the committed stage converts the bound.
``flow/eco_vt.tcl`` with its target raised to 50 ps (the fault case of ``make eco-vt-fault``, run by hand on a copy of the routed ECO) swapped 1,643 cells in ten rounds, reached +24.4 ps, stopped with ``threshold swaps: setup 24.4 ps is below the target of 50.0 ps`` and wrote no swap list.

Second sign-off
---------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the same folder ran the sign-off command from 03:48 and passed::

    PASS  slack        63 of 63 items passed, 410 s
    SIGNOFF PASS payette_cwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================================================
Item (report.json)                     Result
=====================================  ==========================================================================
setup, worst                           +5.3 ps at SS in ``func`` and ``seam_off``; TT +135.5 ps, FF +207.4 ps, ``shift`` +848.4 ps
hold, worst                            +3.3 ps at FF in every mode
routing, DRC                           0 router markers, DRC pass
IR drop, static                        VDD 1.96% (13.7 mV)
power                                  86.75 mW at TT on ``test=workload``
clock                                  slew 39.3 ps worst, ``clk_core`` skew 71.9 ps as the command reads it
gate-level bench, rtl, equiv           24 of 24; pass; pass
coverage, mutants                      98.3% and 97.6%; 29 of 30 and 18 of 20
=====================================  ==========================================================================

The run's ``--record`` renewed the ``payette_cwd`` rows of ``runs/signoff.csv``, committed in 5307c85.
The project's own scripts on the final database followed in the same make, which ended at 04:44 with ``signoff-base failed: clock-report loop-path``, the two known misses:

- Design figures: 89,172 standard cells and 12 macros, SLVT 16,593 (18.6%); densest 10 um bin 79.5% at (201, 45) um in the balancer.
- Clock report: slew within its limits everywhere (136.9 ps at the ``clk_core`` root against 320 ps); skew at SS ``clk_core`` 76.9 ps (318.1 to 394.9 ps, MISS against 60 ps), ``clk_seam`` 22.0 ps; at FF 51.1 ps for ``clk_core``, the figures before the swaps, which touch no clock cell.
- Scan shift: 8 chains, 12,005 flops, on each clock alone and on all together.
- Gate-level isolation simulation: the isolated and hold cases pass with 9,137 flops and 63 clock gate latches free of X and 16,461 seam nets forced to X; its fault fails as it must.
- Tracker loop: +5.3 ps of slack (PASS); the farthest element of the 20 worst paths is the table bank ``u_tracker.u_table.gen_bank[2].u_bank.u_mem``, 141.1 um from ``u_tracker.core_q[460]`` on a read path from the bank (MISS against 60 um). Before the swaps the worst paths started at ``ap_onehot_q`` and the farthest cell lay 75.8 um away; the swaps made those paths faster, so the bank's read paths now lead the list.
- Launch rate: PASS.

``signoff run signoff/payette_cwd.toml --only lock`` in the main checkout, whose specification limits sit beside it, passed (2 of 2 items); the runs in the clone read the lock as not applicable, since the clone has no limits beside it.

Release run and hand-off
------------------------

After the make, with commit 5307c85's ``runs/signoff.csv`` in the clone, ``signoff run signoff/payette_cwd.toml --release -j 8 --out build/signoff/release`` ran from 04:36 to 05:07 and passed::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS payette_cwd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` ran beside it (04:49 to 05:11) and wrote the views; the ``func`` constraints' fault stopped with its check's message, ``make check-upf`` passed with 41,243 instances in ``PD_SEAM`` (16,209 named ``u_seam.*``) and 370 clamps, and ``make check-upf-fault`` failed on both inputs as it must.
The hand-off sessions' own figures without port drivers read setup +7.1, +144.1 and +215.6 ps and hold +13.6, -0.4 and -8.1 ps at SS, TT and FF; the FF hold miss, read by hand with the same constraints and SPEF, is ``desc_data[110]`` into ``u_intake.buffer_entry[80]``, the input hold case that the integration notes name, where sign-off, with the driving cells, reads +3.3 ps.
``make handoff-compare`` then read -0.1 ps at SS (``launch_data[59]``), -0.2 ps at TT (``d2d_tx_flit[10]``) and +0.1 ps at FF (``d2d_tx_flit[84]``), within the 5 ps tolerance, and ``make handoff-compare-fault handoff-lib-fault`` failed on both faults as it must (a +4,581.5 ps miss on ``launch_valid``; ``no flat rise figure`` for ``d2d_tx_flit[113]``).
``make eco-vt-fault`` ran in the clone on the routed ECO (05:16 to 05:19): 1,643 swaps in ten rounds, +24.4 ps, ``threshold swaps: setup 24.4 ps is below the target of 50.0 ps``, no swap list, so the make target passed.

``PNG_LAYERS="M5 M6 M7" make picture PICTURE_STAGE=final`` and ``make floorplan-picture PICTURE_STAGE=final`` drew ``runs/final.png`` and ``runs/floorplan.png`` from the final DEF.
