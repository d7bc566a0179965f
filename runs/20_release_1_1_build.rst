20 Release 1.1 from a clean clone
=================================

Run 20 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone with an empty build folder, which builds release 1.0 and then release 1.1's ECO on it, followed in the same clone by ``signoff run signoff/payette_cwd_eco1.toml --release -j 12``, ``make handoff`` and the hand-off comparisons.
It ran over two sessions: release 1.0 and the ECO's route in the first, and the ECO's repair stage, its sign-off, the release run and the hand-off views in the second.

The clone
---------

The clone was made from commit cb72259 and started with an empty build folder; it reached global routing, and its detailed router was then killed by the kernel for lack of memory beside run 19's sign-off run.
In this session the clone was brought to commit ed3cfe0 and ``make signoff`` was started again, so make went on from the global route.
Between the two commits no input of a release 1.0 stage changed (``git diff cb72259 ed3cfe0`` touches no file of ``rtl/``, ``constraints/``, ``flow/lib/``, ``design.json`` or the stage scripts that the Makefile names for 1.0, and the Makefile's GDS commands only moved into a canned recipe).
For the second part the clone was brought to commit b8aa549, whose changes since ed3cfe0 touch only the hand-off (``flow/handoff.tcl``, ``flow/handoff_lib.py`` and their Makefile rules) and the records, so the make went on from the ECO's routed database.
``make handoff`` then ran at commit 3b16795, which fixes a race of the hand-off sessions under ``make -j`` (below) and adds the ECO's picture; it changes no stage input.

Release 1.0
-----------

The 1.0 stages repeat run 17 exactly, at twelve router threads and six for the other stages:

* detailed route: 27,379, 5,049, 3,966, 337, 83, 43, 23, 14, 8, 8, 8 and 0 markers in twelve passes, the last the stubborn-tiles pass, as in run 17; 2 h 06 min, peak 34.3 GB;
* the repair stage's route: 328, 189, 189, 3, 1, 1 and 0 markers, 57 min, peak 38.8 GB;
* ``final.odb`` and ``final.v`` are byte for byte those of run 17 (``cmp``); the GDS differs only in its header's time stamp.

``signoff run signoff/payette_cwd.toml -j 12 --record`` gave **SIGNOFF PASS** with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable; the lock check has nothing to compare in this clone) in 1,406 s: setup +5.23 ps (SS) and hold +1.48 ps (FF) in every mode, IR drop 1.95%, power 86.44 mW, as in run 17. Its ``--record`` wrote the same 22 figures that ``runs/signoff.csv`` holds for ``payette_cwd``, so the file did not change.
The project's own scripts on the final database: SLVT share 20.6%, clock slew and skew within their limits (clk_core skew 53.0 ps at SS), scan shift of the final netlist passed (8 chains, 10,448 flops), the isolation simulation of the final netlist passed (7,605 flops and 46 clock gate latches, 16,540 seam nets at X) and its planted fault failed as it must, the launch rate read 1000 at 32 and at 64 cores, and the tracker loop missed its distance bound as in run 17 (107.4 um against 60 um, slack +8.8 ps; row ``loop-path-distance``), so ``signoff-base`` ended with exit 1 on that known miss alone.

Release 1.1's ECO
-----------------

The patched copy's synthesis is byte for byte the netlist of run 19's second trial, and the ECO's cone list (``eco_cones.json``) equals that trial's.
A second ``make eco1-synth`` was started by hand beside the make's own, which wrote the same netlist a minute later.

The cones, from the stage's log (``eco1.log``)::

    Roots that differ in structure only: 2828 of 2843
    Cone roots: 15933 in the new netlist, 15 changed (11 of them new registers), 0 registers removed
    Cells in the changed cones: 92, with 22 nets taken from the old netlist
    Data pin u_balancer.seam_iso$_DFF_P_/D moved from net1587 to eco1__00034_
    Data pin u_cfg.cfg_rdata\[18\]$_SDFF_PN0_/D moved from _17305_ to eco1__17313_
    Data pin u_cfg.cfg_rdata\[8\]$_SDFF_PN0_/D moved from _17315_ to eco1__17323_
    Data pin u_cfg.cfg_rdata\[9\]$_SDFF_PN0_/D moved from _17314_ to eco1__17322_
    Cells removed with nothing left to drive: 23
    ECO cells: 103 added, 23 removed
    ECO cells by domain: seam 0 slice 0
    Cells to legalize beside 80320 held cells: 103

The 103 cells are the 11 registers of the hold and of the STATUS snapshot and the 92 gates of the changed cones, all in the always-on domain; the 23 removed cells are the old read multiplexer cones of ``cfg_rdata`` bits 8, 9 and 18 and the hold buffer ``hold1587`` on ``seam_iso``'s old data pin, each listed with its reason in the configuration's ``frozen.except``.
Each new register took the clock leaf of the nearest register on its clock, and all 103 cells were legalized by the first move with every other cell held.

The ECO's stage (``flow/payette_cwd/eco1.tcl``, twelve router threads) repeated the trial's route, 933, 165, 134, 14, 11, 11 and 0 markers in seven passes (1 h 04 min, peak 37.0 GB), with no marker and no patch written back; the stage took 4,194 s, and its routed netlist is byte for byte the second trial's.


Nets from the stage's log::

    Nets: kept 80789, kept wire changed by the router 162, left unrouted 60, routed anew 201; patches to restore 0
    Router markers after the functional ECO's route: 0

The ECO's repair stage
----------------------

``flow/eco.tcl`` (148 s) extracted the ECO's routed database and read worst setup -10.4 ps, on the isolation bound into ``d2d_tx_flit[44]`` as in run 19, and worst hold +4.9 ps, with no router marker.
``flow/eco_apply.tcl`` (3,921 s) swapped 15 cells to SLVT in one round (the flop ``u_balancer.seam_iso``, the isolation trunk and leaf buffers and clamp AND gates of ``d2d_tx_flit`` bits 22, 44 and 113, three output buffers, two rebuffers and an inverter) and added one hold buffer in the seam domain; its estimate then read setup +5.0 ps and hold +5.1 ps.
Its route, in incremental mode at twelve threads::

    repair route    75   73   76    5    5    0             59.1 min, peak 38.8 GB
    Nets: kept 81029, kept wire changed by the router 122, left unrouted 60, routed anew 2; patches to restore 0
    Router markers after the ECO route: 0

The first trial of run 19 took 74, 72, 75, 17, 9, 6, 6 and 0 markers on its own routed database.
The GDS followed from the final DEF.

The ECO's sign-off run
----------------------

``make signoff-eco1`` ran ``signoff run signoff/payette_cwd_eco1.toml -j 12 --record``: **SIGNOFF PASS**, 28 checks passed (lock, antenna, rebuilt, levels, faults and record not applicable), about 1,190 s.
Its ``--record`` wrote 22 figures for ``payette_cwd_eco1`` into the clone's ``runs/signoff.csv``, which are the rows committed here.

======================================  ==========================  ==============================
Figure                                  Release 1.0 (run 17, 20)    Release 1.1 (this run)
======================================  ==========================  ==============================
setup, worst (SS, func and seam_off)    +5.23 ps                    +5.37 ps
setup, shift (SS)                       not read here               +884.4 ps
hold, worst (FF, every mode)            +1.48 ps                    +1.20 ps
hold at SS and TT                       not read here               +4.92 ps, +5.72 ps
IR drop, VDD / VSS / VDD_SEAM           1.95% / 1.22% / 1.42%       1.95% / 1.22% / 1.42%
power at TT, workload run               86.44 mW                    86.45 mW
standard cells on the final database    80,343                      80,424
wire length                             648,631 um                  650,053 um
timed endpoints                         67,058                      67,090
clock skew clk_core / clk_seam (SS)     53.0 / 32.0 ps              52.7 / 32.0 ps
SLVT share                              20.6%                       20.7% (16,628 of 80,424)
======================================  ==========================  ==============================

The release 1.0 column is run 17's, which run 20's release 1.0 part repeated figure for figure.
The slack check passed all 63 items (three modes, three corners, each clock), clocks 33 of 33, crossings 24 of 24, bench 17 of 17, gate simulation 24 of 24, equivalence of the final netlist with the patched synthesis, DRC (on the 80 windows that the run draws; 126,980 markers of 18 rules that stock blocks break too are not judged), LVS and routing with no marker, open or short.

The frozen check against release 1.0's final database::

    ports        0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    placement    0 changes   (frozen.except allows 23 changes)
    listed       0 frozen.except names that match no change
    cells added 104, removed 23, resized 15, moved 0, nets routed again 452

The ECO's goals, bounded from the patch's size in run 19's record: cells added 104 (at most 130), cells removed 23 (at most 30), nets routed again 452 (at most 600), all pass, with the locked goals (launch rate 1000, no block over the peer's capacity, die area 40,000 um2).
The 104 added cells are the ECO's 103 and the repair stage's hold buffer; the 15 resized cells are the repair stage's SLVT swaps.

The project's own scripts on the ECO's final database, in ``make signoff-eco1``:

* design figures: die 400 x 100 um, core 378.38 x 89.91 um (34,020 um2), 60.0% of the core in cells and macros, densest 10 um bin 72.6% at (311, 45) um as in release 1.0, SLVT 16,628 of 80,424 standard cells (20.7%), pass;
* clock report with the sign-off run's parasitics: clk_core skew 52.7 ps and clk_seam 32.0 ps at SS, worst clock slew 140.1 ps against 320 ps at the clk_core root, pass;
* scan shift of the final netlist: ``SCAN PASS: 8 chains, 10448 flops, shifted at 100 MHz on each clock alone and on all together``;
* release 1.1's gate-level isolation simulation: ``ISO PASS: isolated and hold cases, 7616 flops and 46 clock gate latches checked, 16540 seam nets forced to X``; its clamp fault failed (29,367 flop checks with X), and its hold fault, release 1.0's final netlist in the hold case, failed (5,608 port and status errors);
* tracker loop: slack +8.2 ps (release 1.0: +8.8 ps), and 107.4 um from the commit register against 60 um, missed as in release 1.0 (row ``loop-path-distance``);
* the patched copy's launch rate: 1000 local launches per 1000 cycles at 32 and at 64 cores.

So ``make signoff-eco1`` ended with exit 1 on the known loop bound alone, as ``signoff-base`` did.

Before the make was started, a ``make -n signoff-eco1`` in the clone ran the target's recipe for real, since the recipe is one shell command that names ``$(MAKE)``: its sign-off run, with ``--record``, errored on the missing final database and wrote bench and synthesis figures into the clone's ``runs/signoff.csv``. The file was restored from git and that run's folder removed before the real make started.

The release run
---------------

``signoff run signoff/payette_cwd_eco1.toml --release -j 12 --out build/signoff/release_eco1`` in the same clone, at commit b8aa549 with the ECO's rows in ``runs/signoff.csv``: **SIGNOFF PASS**, 29 checks passed, the record among them (24 of 24 against ``runs/signoff.csv``), lock, antenna, rebuilt, levels and faults not applicable, in 1,168 s (19 min 28 s of wall time).
Its figures equal the sign-off run's above.
It ran beside the end of ``make signoff-eco1`` (the scan and isolation simulations, one thread each).

Layout
------

``runs/eco1_final.png`` (``make eco1-picture``, from the two final DEFs of this clone) marks the 104 added cells, the 15 swapped and the 23 removed on release 1.1's floorplan: the hold and snapshot logic lies between x 115 and 250 um, most of it along the north edge near the register port's pins and a group around (205, 70) um, the swaps lie on the isolation slice and at ``seam_iso`` (248, 94) um, and the hold buffer lies in the seam region.
``make eco1-picture-fault``, with release 1.0's DEF on both sides, stopped as it must (``adds, swaps and removes no cell``).

.. image:: eco1_final.png
   :alt: Release 1.1's final floorplan with the ECO's added, swapped and removed cells marked

Hand-off views
--------------

``make -j 6 handoff`` first ran at commit b8aa549 and stopped: the slow corner's session, checking every file of the hand-off folder for emptiness at its end, found the typical session's abstract LEF being written (``empty hand-off view build/payette_cwd/handoff/payette_cwd.lef.1``).
Commit 3b16795 makes each session check only the views that it wrote, and ``make -j 6 handoff`` then wrote both releases' views from the start (10 min 22 s in all, each corner and mode in a session of its own).
The sessions' own summaries, with the model's constraints (no port drivers, extracted parasitics), release 1.1 beside release 1.0::

    Hand-off SS: worst setup 7.5 ps, worst hold 3.6 ps      (1.0: 7.5 ps, 3.4 ps)
    Hand-off TT: worst setup 180.7 ps, worst hold -0.7 ps   (1.0: 163.3 ps, -0.5 ps)
    Hand-off FF: worst setup 249.2 ps, worst hold -2.3 ps   (1.0: 243.3 ps, -2.2 ps)

These are not sign-off figures: without drivers every input switches as an ideal step, and the sign-off run, with the constraints' drivers, reads hold +1.20 ps at FF.
A copy of the session's script up to the model, run on release 1.1's final database at FF with its SPEF written to a scratch folder, showed that every negative hold there is an input path from ``desc_data`` into ``u_intake.buffer_entry`` (six endpoints, worst -2.31 ps from ``desc_data[110]`` into ``buffer_entry[270]`` through the hold buffer ``hold3897`` and the input buffer ``input171``), so the ``desc_data`` budgets' minimum delays hold only with a driver at least as slow as the constraints' at those pins (integration notes, timing models).

The comparison of each model with flat timing of the same final database (``make handoff-eco1-compare`` for release 1.1, ``make handoff-compare`` for release 1.0, three corners side by side, 1 min 26 s)::

    corner  release 1.1                              release 1.0
    SS      -0.2 ps at d2d_tx_flit[110], PASS        -0.2 ps at d2d_tx_flit[110], PASS
    TT      -0.1 ps at d2d_tx_flit[108], PASS        -0.1 ps at d2d_tx_flit[108], PASS
    FF      -0.1 ps at d2d_tx_flit[76], PASS         -0.1 ps at d2d_tx_flit[76], PASS

For both releases ``handoff-compare-fault`` missed as it must (release 1.1: +4349.2 ps at ``launch_valid``; release 1.0: +4345.1 ps) and ``handoff-lib-fault`` stopped the table writer (``pin d2d_tx_flit[113]: no flat rise figure at 0.0 fF``).

After the views
---------------

``make eco1-picture eco1-picture-fault`` was first run with the picture targets depending on both final databases.
Since the ECO's patched copy of the sources holds every file of ``scripts/``, and ``scripts/layout_png.py`` had changed, make found the copy out of date: it made the copy again, synthesized it again (a netlist byte for byte the one above, and the same cone list) and started the ECO's stage, which was stopped in its detailed route after 27 minutes.
The ECO's routed and final databases, its GDS and both releases' hand-off views date from before and were not touched; the stage's log (``eco1.log``) and unrouted DEF were overwritten, and the figures above were read from the log before that.
The picture targets now only check that both final DEFs exist, and the weakness stays: a change to any file that the patched copy holds (``rtl/``, ``tb/``, ``model/``, ``tests/``, ``scripts/``, ``upf/``), even one that synthesis does not read, makes ``make`` synthesize and route the ECO again in a build folder where it was built.

Result
------

* ``make signoff`` in a clean clone builds release 1.0 and release 1.1's ECO; both sign-off configurations give SIGNOFF PASS, and the make ends with exit 1 on the known loop bound alone, in ``signoff-base`` and ``signoff-eco1`` (147 min 44 s for ``signoff-eco1`` from the ECO's routed database, its launch rate build slowed by the release run beside it).
* ``signoff run signoff/payette_cwd_eco1.toml --release``: SIGNOFF PASS, 29 checks.
* ``make handoff``: the views of both releases, within 0.2 ps of flat timing at SS, TT and FF.
* Open, unchanged by the ECO: ``loop-path-distance`` (107.4 um, slack +8.2 ps), ``densest-bin`` (72.6%), ``aspect-ratio`` and ``starting-utilization`` in ``signoff/pending``.
