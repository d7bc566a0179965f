25 Release 2.1 with the grid-end mend
=====================================

Run 25 lays out the RTL of commit f4e5827, which mends the lost launch cycle at grid ends (tracker note, sources and tickets).
Release 2.0's layout (run 24) predates the mend, and the mend changes the tracker's rotation, three raster ports and the tracker's registered copy of the offers, so the layout is a new run from synthesis.
It started as ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone of f4e5827 with an empty build folder, six threads for the flow's stages and twelve for the router and the sign-off run.
Commit ab42149 (bench only) was pulled into that clone during the clock tree, since no stage reads the bench.

First placement
---------------

The first placement packed the seam logic into bands at the ends of the seam SRAMs.
Cell area in 10 um bins of the seam region, on ``placed.odb``, read 70 to 95% in the rows from 10 to 30 um and from 70 to 90 um, and 3 to 38% in the rows between them.
The seam paths then ran across the SRAM gap through slow drivers::

    clk_core worst setup slack -32.3 ps, worst hold slack 13.3 ps
    clk_seam worst setup slack -400.0 ps, worst hold slack 17.7 ps
    max_delay bounds worst slack -181.9 ps

The clock tree's repair brought these to -11.8 ps (``clk_seam``) and -2.4 ps (bounds), but the first global route found 81,469 gcell overflows, 80,516 of them in the seam region (``global_route -congestion_iterations 0`` on ``cts.odb``, run by hand), and its extra iterations were still running 60 minutes in (iteration 32 of 50), where run 24's whole stage took 32 minutes.
``runs/25_first_cts.png`` shows that clock-tree database: the seam rows hold cells in the corners beside the SRAMs and few in the middle.
We stopped the make at 03:05.

The global placement is driven by wire length, and the seam SRAMs' pins and the flit pins pull the seam logic to those bands.
Run 24 had the same floorplan and seam RTL and placed without the bands, so the outcome rests on small changes of the netlist.
Commit fb4eef9 makes the global placement routability-driven (``-routability_driven``, with the route stage's layer adjustments), so that the placer inflates cells where its own global route finds congestion.
A trial in a clone of ab42149 with that change, started from run 25's floorplan database (the same synthesis and floorplan inputs), gave:

==================================  ====================  ===========================
Placement stage                     First placement        Routability-driven
==================================  ====================  ===========================
seam bins of 10 um                  3 to 95%              42 to 72%
``clk_core`` setup                  -32.3 ps              -31.4 ps
``clk_seam`` setup                  -400.0 ps             +29.8 ps
bounds                              -181.9 ps             +1.2 ps
placement stage time                409 s                 306 s
first global route, overflows       81,469                0 after 5 extra iterations
==================================  ====================  ===========================

The flow commands of that trial are those of fb4eef9 (only the comment differs), so the trial's folder carries on as run 25: its clone was moved to fb4eef9, the stage outputs were touched in stage order, and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` went on from the detailed route.

Stages
------

==================================  ===========  ===========================================================
Stage                               Ended        Result
==================================  ===========  ===========================================================
synthesis                           01:25        78,219 cells, 19,159 um2 with the macros (78,726 in run 24)
floorplan, placement                03:02        clk_core -31.4 ps, clk_seam +29.8 ps, bounds +1.2 ps (placement estimates)
clock tree                          03:24        clk_core -3.8 ps of setup and +0.2 ps of hold, clk_seam -4.2 ps, bounds +0.1 ps, 3,594 hold buffers
global route and its repair         03:52        overflow 0; clk_core +0.1 ps of setup and +10.0 ps of hold, clk_seam +31.9 and +10.0, bounds +3.8 ps (27 min 33 s), 1,725 hold buffers
detailed route                      05:11        28,944, 4,861, 3,599, 223, 72, 33, 24, 24 and 0 markers in nine passes, 80 min, peak 35.2 GB
repair stage, first two scripts     05:18        see below
==================================  ===========  ===========================================================

``runs/25_grouted.png`` is the global-routed database.
The detailed route converged in nine passes, where run 24's needed thirteen.

Repair stage
------------

``flow/eco.tcl`` extracted the routed database and timed it before any repair::

    clk_core worst setup slack -44.0 ps, worst hold slack -2.4 ps
    clk_seam worst setup slack 21.4 ps, worst hold slack 4.5 ps
    clk_cfg worst setup slack 387.7 ps, worst hold slack 8.4 ps
    Routed database on extracted parasitics: worst setup -44.0 ps, worst hold -2.4 ps, router markers 0

``flow/eco_apply.tcl`` closed them with threshold swaps::

    SLVT swap round 1: 458 cells, worst setup -11.2 ps
    SLVT swap round 2: 33 cells, worst setup -6.2 ps
    SLVT swap round 3: 19 cells, worst setup 0.6 ps
    After repair on extracted and estimated parasitics: worst setup 3.0 ps, worst hold 5.1 ps
    ECO cells: 16 added, 3 resized, 519 swapped in place
    Router markers: 0, with 0 cells beside them and 0 signal nets

The repair stage's detailed route (``flow/eco_route.tcl``) ran from 05:19 to 06:04 and its first attempt ended with no marker (576, 280, 279, 13 and 0 markers in five passes, peak 38.7 GB), so the recipe's retry was not needed in this run::

    Nets: kept 87629, kept wire changed by the router 323, left unrouted 60, routed anew 72; patches to restore 0
    Router markers after the ECO route: 0

Threshold swaps
---------------

The threshold-swap stage (``flow/eco_vt.tcl`` and ``flow/eco_vt_apply.tcl``, commit 1ba3a0f) ran in sequence after the repair route for the first time in a build from a clean folder (06:04 to 06:09)::

    Routed ECO on extracted parasitics: worst setup 3.3 ps, worst hold 4.8 ps
    SLVT swap round 1: 81 cells, worst setup 4.8 ps, worst hold 4.8 ps
    SLVT swap round 2: 6 cells, worst setup 5.1 ps, worst hold 4.8 ps
    After 87 SLVT swaps: worst setup 5.1 ps, worst hold 4.8 ps, SLVT 15759 of 87098 cells (18.1%)
    max_delay bounds worst slack 20.3 ps

``final.odb`` was saved at 06:09 and ``final.gds`` at 06:10, and the make's sign-off run followed.

Sign-off
--------

The make's sign-off run (``signoff run signoff/payette_cwd.toml -j 12 --record``) ended at 06:37 with **SIGNOFF PASS** and 27 checks, and renewed the ``payette_cwd`` rows of ``runs/signoff.csv``:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
setup                               +5.147 ps at SS (func and seam_off); +168.5 ps at TT, +247.6 ps at FF; shift +919 ps
hold                                +4.808 ps at FF
routing and DRC                     0 markers
IR drop                             2.05% of VDD (14.3 mV)
power                               86.55 mW at TT
clock slew, skew                    40.6 ps slew; the command's skew 52.7 ps; port skew 25.5 ps
gate-level bench                    24 of 24
coverage                            98.3% of lines, 97.7% of branches
mutants                             29 of 30 (96.7%), 18 of 20 (90%)
bench time                          6.3 s (``rtl_simulation_s``)
placed cells                        87,416, 63.0% of the core
==================================  ===========================================================

Of the project's own scripts in ``make signoff``, the design figures passed (SLVT 18.0%; densest 10 um bin 85.2% at (221, 35) um in the balancer, under its pending row) and the clock report passed (``clk_core`` skew 56.1 ps at SS against 60 ps, ``clk_seam`` 23.7 ps), and the scan shift simulation printed its chains.
The gate-level isolation simulation, the tracker loop report and the launch rate were still running when the session ended, and their results were never read.
The build folder of run 25 was gone in the next session, so neither those results nor the release run nor the hand-off views were made from it.
Run 26 builds the same stage inputs again from a clean clone (runs record of run 26).
