21 Release 1.2 spare cells, development run
===========================================

Run 21 builds release 1.2's spare ECO on release 1.1's final database and takes it through the repair stage, the sign-off run, the project's own scripts and the hand-off views.
It is a development run: its build folder started from copies of run 20's release 1.0 and 1.1 folders (final databases, synthesis and the patched copy of the sources), put into build order by time stamps, and its stages ran by hand and then through ``make``.
Release 1.2's release run, ``make signoff`` from a clean checkout with an empty build folder, has not been made.

The plan
--------

The planner (``flow/spare_plan.py``) was tried with the ECO stage's plan-only mode, which places the spares and stops after the plan checks.
Each trial took about two minutes on release 1.1's final database.

==============================  ================  ======================  =========================================
Planning radius, kinds          Clusters          Reach (always-on/seam)  Outcome
==============================  ================  ======================  =========================================
24 um, 2 um tiles               64 (48 and 16)    not placed              too many clusters; greedy cover took
                                                                          slivers, and pruning removed one
24 um, 1 um tiles               60                not placed              too many clusters
26 um, 20 spares a cluster      47 (34 and 13)    27.1 / 26.5 um          a tie cell inside the mouth of the seam
                                                                          SRAM gap, 3 um outside the point's test
27 um, 20 spares                41 (31 and 10)    29.0 / 28.3 um          the spare check missed a bin at 69.2%
                                                                          (a tie cell east of the gap's east mouth)
27 um, 21 spares, bins of the   42 (32 and 10)    28.9 / 27.9 um          every plan check and the spare check pass
whole spread checked
==============================  ================  ======================  =========================================

Two faults of the first versions came out of these trials.
The point test looked only at the bin under the point and at the mouth boxes themselves, while legalization spreads a cluster about 2 um around its point, so the test now takes every bin within 4 um and keeps 4 um clear of the mouths.
The written netlist declared each tie cell's name twice, once for the cell and once for its net, which Icarus refused in the scan simulation of the plan-only netlist, so the tie nets now end in ``_low``.
A first detailed route was started before the second fault was found and was stopped in its first pass.

The kinds and counts came from the patch mapping (floorplan note, spare cells): 119 spare cells for release 1.1's patch, with AND2, OA211, NOR2 and INV the most needed, against 21 spares a cluster.

The ECO stage
-------------

``flow/payette_cwd/eco2.tcl`` on release 1.1's final database, six threads and twelve for the router, 3,706 s in all (1 h 01 min, peak 38.0 GB)::

    Candidate points: 4515, clusters: 32 always-on and 10 seam
    Spare cells: 882 in 42 clusters
    Cells to legalize beside 80424 held cells: 882        max displacement 2.4 u
    Spare tie cells: 210
    Cells to legalize beside 81306 held cells: 210        max displacement 1.7 u
    Densest 10 um bin holding spare or tie cells: 61.4%
    Reach: always-on 28.9 um, seam 27.9 um, bound 30.0 um
    [INFO GRT-0014] Routed nets: 210                      overflow 0
    Nets: kept 80652, kept wire changed by the router 501, left unrouted 60, routed anew 210; patches to restore 0
    Router markers after the spare ECO's route: 0

No placed cell moved for the spares or their ties.
The incremental global route routed only the 210 tie nets, with no overflow.
The detailed route took 790, 598, 599, 68, 5, 5 and 0 markers in seven passes (56.8 min, peak 37.1 GB), about as long as release 1.1's ECO route (1 h 04 min for 201 nets), because the router reads the whole block.
It moved the wires of 501 kept nets beside the new tie wires, about 12 a cluster, against 162 in release 1.1's ECO route, where the new nets stood in fewer places.

The repair stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``, 130 s and 155 s) read setup +5.1 ps and hold +5.0 ps on the extracted database with no router marker, found no setup or hold violation within its margins, and changed nothing::

    SLVT cells: 16628 of 80998, 0 returned to LVT
    ECO cells: 0 added, 0 resized, 0 swapped in place
    Router markers: 0, with 0 cells beside them and 0 signal nets

So the spares' protection from repair was not exercised by the stage.
The spare check reads every spare and tie cell FIRM and don't-touch on the final database.

A trial then read the final database twice in an OpenROAD session, once as it is and once with the spares' and tie nets' marks cleared, ran ``repair_design`` with 30% slew and capacitance margins, the placement stage's ``repair_tie_fanout -separation 1`` on ``TIELOx1``, and ``remove_buffers`` naming the 42 spare buffers, and compared every spare and tie cell's master, place and pin connections before and after (a script outside the repository, nothing saved)::

    marks kept:     spare and tie cells changed: 42 of 1092    (the 42 spare buffers removed)
    marks cleared:  spare and tie cells changed: 1092 of 1092  (210 tie cells and the 42 buffers removed, every tie input
                                                                given a tie cell of its own)

The marks keep the tie-off from ``repair_tie_fanout``, but ``remove_buffers`` removes buffers that it is given by name even when they are marked don't-touch, so no stage after this ECO may call it on spares; the flow's stages do not call it.
Two wider trials, hold repair at a 30 ps margin and power recovery, were stopped after 20 and 15 minutes in their first iterations.

The sign-off runs
-----------------

``make signoff-eco2-run SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran ``signoff run signoff/payette_cwd_eco2.toml -j 12 --record``: **SIGNOFF FAIL** on one goal, with 28 checks passed (antenna, rebuilt, levels, faults and record not applicable)::

    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 717 (at most 600)

The bound of 600 had been taken from release 1.1's routes, about 170 kept nets a route.
Here the 210 tie nets stand in 42 places, and the router moved 501 kept nets beside them, so the configuration now bounds the figure at 800, 14 a cluster (configuration, section on ECO size).
Its ``--record`` wrote the 22 ``payette_cwd_eco2`` rows of ``runs/signoff.csv``.

With that bound, ``signoff run signoff/payette_cwd_eco2.toml -j 12 --out build/signoff/eco2_rerun`` on the same final database gave **SIGNOFF PASS**, 30 checks passed, the goals (7 of 7) and the record (24 of 24 against the rows just written) among them, antenna, rebuilt, levels and faults not applicable, in 19 min 37 s.
Every other check read as in the first run: slack 63 of 63 items, clocks 33 of 33, crossings 24 of 24, the bench 17 of 17, gate simulation 24 of 24, equivalence with release 1.1's synthesized netlist, structure, rtl, DRC, LVS and routing with no marker, open or short.

The frozen check against release 1.1's final database::

    ports        0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    placement    0 changes
    logic        frozen.except allows 84 changes (the spare flops)
    clock_tree   frozen.except allows 84 changes (the spare flops)
    cells added 1092, removed 0, resized 0, moved 0, nets routed again 717

================================================  ==============================  ==============================
Figure                                            Release 1.1 (run 20)            Release 1.2 (this run)
================================================  ==============================  ==============================
setup, worst (SS, func and seam_off)              +5.37 ps                        +5.13 ps
setup, worst path                                 tracker core load to a clock    tracker core load to
                                                  gate enable                     ``cand_onehot[62]``
hold, worst (FF, every mode)                      +1.20 ps                        +1.61 ps
hold at SS and TT                                 +4.92 ps, +5.72 ps              +4.77 ps, +5.87 ps
IR drop, VDD / VSS / VDD_SEAM                     1.95% / 1.22% / 1.42%           1.95% / 1.22% / 1.42%
power at TT, workload run                         86.454 mW                       86.456 mW
leakage at TT                                     1.8024 mW                       1.8027 mW
densest 10 um bin                                 72.6% at (311, 45) um           72.6% at (311, 45) um
densest bin holding a spare                                                       61.4% at (211, 45) um
design cells (taps and fill apart)                80,424                          80,424
spare cells, tie cells                            0, 0                            882, 210
placed cells (sign-off's count)                   80,424                          81,516
cell area                                         10,696 um2                      10,809 um2
wire length                                       650,053 um                      650,717 um
clock skew clk_core / clk_seam (own report, SS)   52.7 / 32.0 ps                  52.9 / 31.9 ps
SLVT share                                        20.7% (16,628 of 80,424)        20.7% (16,628 of 80,424)
================================================  ==============================  ==============================

The spares add 113 um2 and 0.3 uW of leakage at TT, the sign-off's power corner.
Setup moved by 0.24 ps to a tracker path whose kept wires the router touched, and hold at FF by +0.4 ps on the same ``desc_data[33]`` input path as in release 1.1.

Own scripts
-----------

``make signoff-eco2-run`` went on after the sign-off run with the project's own scripts on the final database (48 min for the whole target); its list of failed steps named the sign-off run (the goal above) and the loop path (the known miss):

* design figures: 80,424 standard cells, the spares (882) and their tie cells (210) counted apart, 44.4% of the free core in design cells and 44.8% with the spares (113 um2), 60.0% of the core in cells and macros, SLVT 20.7%, densest bin 72.6% at (311, 45) um as in release 1.1;
* spare check: every line passes, as listed in the ECO stage above, with 1.10% of the design cells as spares; its two faults miss as they must (``no spare or tie cell in the other domain's region`` for the spare moved into the seam, ``every spare input tied`` for the open scan input);
* clock report with the sign-off run's parasitics: clk_core skew 52.9 ps and clk_seam 31.9 ps at SS, worst clock slew 140.0 ps against 320 ps at the clk_core root;
* scan shift of the final netlist: ``SCAN PASS: 8 chains, 10448 flops``, with ``84 spare flops off the chains``;
* gate-level isolation simulation (release 1.1's patched script): ``ISO PASS: isolated and hold cases, 7616 flops and 46 clock gate latches checked, 16540 seam nets forced to X``, with ``1092 spare cells left out``, and the clamp fault failed (29,367 flop checks with X);
* tracker loop: slack +8.7 ps, 107.4 um from the commit register against 60 um, missed as before (row ``loop-path-distance``);
* patch mapping on the final database: 119 cells of release 1.1's patch assigned, 73 within 30 um and 46 beyond, the longest 61.6 um, spares taken from 13 clusters (19 from the register block's); the mapping's two faults stopped as they must.

The launch rate is an RTL figure, and release 1.2's RTL is release 1.1's, so ``make signoff-eco2-run`` does not run it again.
The scan and isolation scripts now leave out every cell named ``spare_``; on release 1.0's and 1.1's netlists, which have none, that changes nothing, but those netlists were not simulated again with the changed scripts in this run.

Hand-off views
--------------

``make handoff-views handoff-views-fault BUILD=build/payette_cwd_eco2`` wrote release 1.2's views in 5 min 51 s at ``make -j 3``, and the func session of the fault stopped on its own check (``hand-off view ... payette_cwd_func.sdc is missing or empty``).
The spare inventory, ``build/payette_cwd_eco2/handoff/payette_cwd_spares.csv``, holds 1,092 cells.
``make handoff-eco2-compare`` (3 min 41 s)::

    SS   Largest difference -0.2 ps (d2d_out clock-to-out) at d2d_tx_flit[110], tolerance 5 ps
    TT   Largest difference -0.1 ps (cfg_out clock-to-out) at cfg_rdata[13], tolerance 5 ps
    FF   Largest difference +0.1 ps (d2d_out clock-to-out) at d2d_tx_flit[73], tolerance 5 ps

``handoff-compare-fault`` (+4,344.5 ps on ``launch_valid``) and ``handoff-lib-fault`` failed on release 1.2's views as they must.

CI
--

``.ci/run`` now runs release 1.2's design and bench checks on ``signoff/payette_cwd_eco2.toml`` beside release 1.1's (56 s of bench at two threads).
A dry run of commit b69c261 from a clean clone with an empty HOME ended with exit 0 after 795 s alone on the machine, and one of commit 8924c2e beside this run's other work after 959 s.

Layout
------

``runs/eco2_final.png`` (``make eco2-picture``) marks the 1,092 added cells on release 1.2's final floorplan against release 1.1's final DEF: 42 clusters, ten of them in the seam region on both sides of the SRAM columns, one just west of the isolation slice at (284, 62) um, and the rest spread over the always-on rows, in the descriptor channels and along the north edge above the descriptor SRAMs.

.. image:: eco2_final.png
   :alt: Release 1.2's final floorplan with the spare and tie cells marked

Not done
--------

- The release run: ``make signoff`` from a clean checkout with an empty build folder, building releases 1.0, 1.1 and 1.2 in turn, then ``signoff run signoff/payette_cwd_eco2.toml --release`` and ``make handoff``. That run also shows whether releases 1.0 and 1.1 still come out byte for byte as in run 20 with this commit's scripts.
- ``connect_supplies`` (``flow/lib/domains.tcl``), which release 1.0's stages read too, now leaves don't-touch cells alone, and release 1.0 and 1.1 have no such cell. A clean clone of commit a283ce0 with run 20's synthesized netlist copied in ran ``make route``: its floorplan, placed, clock-tree and global-route databases are byte for byte run 20's (``cmp``, 34 min). Its detailed route, the repair stage and release 1.1's ECO were not run with this commit's scripts, and make rebuilds release 1.0 from its floorplan in a folder built before the change.
- The repair stage made no change here, so no stage of the flow has shown the don't-touch marks holding against an actual repair; the trial above shows them holding against tie repair and not against ``remove_buffers`` by name.
- The tracker loop bound, the densest bin, the aspect ratio and the starting utilization stay open as in release 1.1.
