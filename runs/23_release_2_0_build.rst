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

Not done in this session
------------------------

The detailed route ended with one marker, a short on M2 at (360.95, 50.63) um in the seam region between nets ``_51584_`` and ``_51607_``::

    violation type: Short
    	srcs: net:_51584_ net:_51607_
    	bbox = (360.9490, 50.6340) - (360.9950, 50.6520) on Layer M2

The repair stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``) places and routes again the cells and nets at any router marker, as it cleared the last eight markers of run 17, and it had started when the session's work landed.
Its first step extracted the routed database and timed it before any repair::

    clk_core worst setup slack -74.5 ps, worst hold slack -3.6 ps
    clk_seam worst setup slack 52.2 ps, worst hold slack 6.7 ps
    clk_cfg worst setup slack 355.4 ps, worst hold slack 9.1 ps
    max_delay bounds worst slack 27.1 ps
    Routed database on extracted parasitics: worst setup -74.5 ps, worst hold -3.6 ps, router markers 1

The twenty worst ``clk_core`` endpoints are the tracker's commit registers (``u_tracker.core_q``, ``aside_fits_q``, ``lt1_index_q``), from -74.5 to -56.1 ps, where the global route had read 0.0 ps.
The repair stage's threshold swaps and sizing are what closed the same loop before: run 13's routed database read -68.9 ps there and +1.3 ps after them (design review, row B1), and run 17 signed off at +5.2 ps.
Whether they close release 2.0's loop is the first figure to read when the stage has run.
Against run 22's release 1.0 the route took 18 minutes longer and converged more slowly from the fourth pass on (837 markers against 337), which fits the denser balancer.

Not done in this session
------------------------

- The make was stopped at 07:04 in the repair stage's second script (``flow/eco_apply.tcl``), between ``routed.odb`` (06:58) and ``final.odb``, so that the session's work could land.
  The rest of ``make signoff`` (the repair stage, the GDS, the sign-off run with ``--record``, the own scripts), then ``signoff run signoff/payette_cwd.toml --release``, ``make handoff``, ``make handoff-compare`` and ``make check-upf`` on the final netlist go on in the same clone, whose stages are files, so make starts again at the repair stage.
- The routed database was timed on extracted parasitics only before repair (above), so release 2.0's setup and hold at sign-off, its IR drop, power and clock figures are not known yet.
