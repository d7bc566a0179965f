26 Release 2.1, the same inputs as run 25 from a clean clone
==============================================================

Run 26 builds release 2.1 again from synthesis, since the build folder of run 25 was gone before its release run and hand-off views had been made (runs record of run 25).
It ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit 1c26fd4 with an empty build folder, six threads for the flow's stages and twelve for the router and the sign-off run, as run 25 did.
Commit 1c26fd4 holds the RTL of commit f4e5827 and the flow of commit fb4eef9; the commits after fb4eef9 change documents, the runs records and rows of ``signoff/pending``, which no stage reads, so every stage has run 25's inputs.
Run 25's first placement, which crowded the seam rows, is not part of this run: the routability-driven placement of fb4eef9 ran from the start.

Stages
------

Every timing, cell, overflow and marker figure that both runs print came out the same as in run 25; the stage times and the router's peak memory differ.

==================================  ===========  ===========================================================
Stage                               Ended        Result
==================================  ===========  ===========================================================
synthesis                           06:28        78,219 cells, 19,159 um2 with the macros
floorplan, placement                06:33        clk_core -31.4 ps, clk_seam +29.8 ps, bounds +1.2 ps (placement estimates)
clock tree                          06:48        clk_core -3.8 ps of setup and +0.2 ps of hold, clk_seam -4.2 ps, bounds +0.1 ps, 3,594 hold buffers
global route and its repair         07:12        overflow 0; clk_core +0.1 ps of setup and +10.0 ps of hold, clk_seam +31.9 and +10.0, bounds +3.8 ps, 1,725 hold buffers
detailed route                      08:21        28,944, 4,861, 3,599, 223, 72, 33, 24, 24 and 0 markers in nine passes, 66 min, peak 37.3 GB
repair stage, first two scripts     08:28        -44.0 ps and -2.4 ps on extraction before repair; 458, 33 and 19 SLVT swaps; 3.0 ps and 5.1 ps after; 16 cells added, 3 resized
repair route                        09:14        576, 280, 279, 13 and 0 markers in five passes, first attempt, peak 38.8 GB
threshold swaps                     09:18        +3.3 ps and +4.8 ps on extraction before; 81 and 6 SLVT swaps; +5.1 ps and +4.8 ps after
==================================  ===========  ===========================================================

The repair stage's route kept 87,629 nets, changed the wires of 323, left 60 unrouted and routed 72 anew, and its first attempt needed no retry::

    Nets: kept 87629, kept wire changed by the router 323, left unrouted 60, routed anew 72; patches to restore 0
    Router markers after the ECO route: 0

The threshold-swap stage::

    Routed ECO on extracted parasitics: worst setup 3.3 ps, worst hold 4.8 ps
    SLVT swap round 1: 81 cells, worst setup 4.8 ps, worst hold 4.8 ps
    SLVT swap round 2: 6 cells, worst setup 5.1 ps, worst hold 4.8 ps
    After 87 SLVT swaps: worst setup 5.1 ps, worst hold 4.8 ps, SLVT 15759 of 87098 cells (18.1%)
    max_delay bounds worst slack 20.3 ps

``runs/final.png`` and ``runs/floorplan.png``, drawn from this run's final DEF, are byte for byte the files drawn from run 25's.

Sign-off
--------

The make's sign-off run (``signoff run signoff/payette_cwd.toml -j 12 --record``, 09:18 to 09:42) gave **SIGNOFF PASS** with 27 checks, and its ``--record`` left ``runs/signoff.csv`` as run 25's had written it:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
setup                               +5.147 ps at SS (func and seam_off, ``u_tracker.ap_onehot_q[28]`` to ``u_tracker.core_q[1135]``); +300.1 ps at TT, +397.0 ps at FF
hold                                +4.808 ps at FF (every mode)
routing and DRC                     0 opens, shorts and rule markers; the DRC deck on 80 of the die's 400 windows
IR drop                             VDD 2.05% (14.3 mV), VSS 1.22% (8.56 mV), VDD_SEAM 1.49% (10.4 mV)
power                               86.55 mW at TT, of it the twelve SRAMs 38.2 mW by Liberty and 30 mW locked
clock slew, skew                    40.6 ps slew; the command's skew 52.7 ps; port skew 25.5 ps
gate-level bench                    24 of 24
coverage                            98.3% of lines, 97.7% of branches
mutants                             29 of 30 (96.7%), 18 of 20 (90%)
bench time                          4.2 s (``rtl_simulation_s``)
placed cells                        87,416, 63.0% of the core
==================================  ===========================================================

The project's own scripts in ``make signoff`` then ran, and the make ended with ``signoff-base failed: loop-path``:

- design figures: SLVT 15,759 of 87,416 cells (18.0%); densest 10 um bin 85.2% at (221, 35) um in the balancer (20,567 cells), under row ``densest-bin``;
- clock report: ``clk_core`` skew 56.1 ps at SS (279.7 to 335.8 ps) and 47.4 ps at FF, ``clk_seam`` 23.7 ps, every clock slew within its limits;
- scan shift: 8 chains, 12,010 flops, on each clock alone and on all together;
- gate-level isolation simulation: 9,142 flops and 63 clock gate latches free of X with 16,461 seam nets forced to X, in the isolated and the hold case; its fault fails with 29,367 flop checks with X;
- tracker loop: worst slack +5.1 ps, and the farthest cell of the 20 worst paths is ``u_tracker.g3414``, 69.6 um from ``u_tracker.core_q[235]`` (MISS against 60 um, row ``loop-path-distance``); all 20 paths start at ``u_tracker.ap_onehot_q[28]``;
- launch rate: 1000 local launches per 1000 core cycles at 32 and at 64 cores.

Release run and hand-off
------------------------

``signoff run signoff/payette_cwd.toml --release -j 8 --out build/signoff/release`` ran in the same clone from 09:45 to 10:14, beside ``make handoff`` and the make's own last scripts: **SIGNOFF PASS**, 28 checks passed, the record 24 of 24 against ``runs/signoff.csv``, with lock, frozen, antenna, rebuilt, levels and faults not applicable.
The lock reads as not applicable in a clone; ``signoff run signoff/payette_cwd.toml --only lock`` in the main checkout passed.

``make handoff`` wrote the views; the hand-off sessions printed, without port drivers::

    Hand-off SS: worst setup 6.9 ps, worst hold 15.0 ps in func, no drivers, extracted parasitics
    Hand-off TT: worst setup 177.4 ps, worst hold -5.9 ps in func, no drivers, extracted parasitics
    Hand-off FF: worst setup 255.5 ps, worst hold -13.0 ps in func, no drivers, extracted parasitics

Its fault session stopped on the empty view, ``make check-upf`` passed with 41,604 instances in ``PD_SEAM`` (16,209 named ``u_seam.*``) and 370 clamps, and ``make check-upf-fault`` failed on both of its inputs.
``make handoff-compare`` then passed at every corner, and its two faults failed as they must:

======  ===========================================  ======
Corner  Largest difference                           Result
======  ===========================================  ======
SS      -0.3 ps (``d2d_tx_flit[123]`` clock-to-out)  pass
TT      -0.2 ps (``d2d_tx_flit[96]`` clock-to-out)   pass
FF      -0.1 ps (``d2d_tx_flit[110]`` clock-to-out)  pass
======  ===========================================  ======

``make eco-vt-fault`` on this run's routed ECO stopped the swap stage with ``threshold swaps: setup 27.7 ps is below the target of 50.0 ps`` and wrote no swap list, as it must.

Not run
-------

``make model``, ``make bench-64`` and ``make workload-sweep`` were not run again in this run; the RTL and bench are those of the runs that the README's section on release 2.1 gives.
