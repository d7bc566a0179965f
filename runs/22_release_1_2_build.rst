22 Release 1.2 from a clean clone
=================================

Run 22 is release 1.2's release run: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit 710e93c with an empty build folder, which builds release 1.0, then release 1.1's ECO on it and release 1.2's spare ECO on that, each with its sign-off run and the project's own scripts.
It is to be followed in the same clone by ``signoff run signoff/payette_cwd_eco2.toml --release -j 12``, ``make handoff`` and the hand-off comparisons.
The stages take about nine hours, so the run goes over two sessions, as run 20 did.
This record holds the first session's part, up to release 1.1's ECO route.

The clone
---------

The clone was made from commit 710e93c and ``make signoff`` started at once with an empty build folder, six threads for the flow's stages and twelve for the router and the sign-off run.
Nothing else heavy ran beside it.

Release 1.0
-----------

The release 1.0 stages took 4 h 25 min, the sign-off run and the own scripts included:

==================================  ===========  ===========================================================
Stage                               Ended        Result
==================================  ===========  ===========================================================
synthesis, floorplan, placement     12:40        ``synth.v``, ``floorplan.odb``, ``placed.odb`` as run 20's
clock tree                          12:48        ``cts.odb`` as run 20's
global route and its repair         13:05        ``grouted.odb`` as run 20's
detailed route                      15:15        27,379, 5,049, 3,966, 337, 83, 43, 23, 14, 8, 8, 8 and 0
                                                 markers, 2 h 06 min 47 s, peak 33.7 GB; ``routed.odb`` as
                                                 run 20's
repair stage (``eco.tcl``,          16:10        route 328, 189, 189, 3, 1, 1 and 0 markers, peak 38.3 GB;
``eco_apply.tcl``)                               ``final.odb`` and ``final.v`` as run 20's
GDS                                 16:11        differs from run 20's only in the date fields
sign-off run                        16:28        **SIGNOFF PASS**, 27 checks
own scripts                         16:58        every step passes but the loop bound (known miss)
==================================  ===========  ===========================================================

"As run 20's" means byte for byte against run 20's clone (``cmp``).
The two GDS files were compared record by record with a short script outside the repository: both hold 13,429,365 records, and only 246 date records of the library and structure headers differ.

``signoff run signoff/payette_cwd.toml -j 12 --record`` gave **SIGNOFF PASS** with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable) in about 17 minutes::

    PASS  slack        63 of 63 items passed, 342 s
    PASS  ir           3 of 3 items passed, 724 s
    SIGNOFF PASS payette_cwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals run 20's but the RTL simulation's time (1.934 s against 1.999 s), among them setup +5.228 ps, hold +1.482 ps, power 86.437 mW and 67,058 timed endpoints.
Its ``--record`` left ``runs/signoff.csv`` unchanged.

The own scripts on the final database, in ``signoff-base``::

    PASS   SLVT share at most 25%: 16580 of 80343 standard cells, 20.6%
    PASS   skew of clk_core under 60 ps: worst 53.0 ps (func, slow)
    PASS   skew of clk_seam under 60 ps: worst 32.0 ps (func, slow)
    SCAN PASS: 8 chains, 10448 flops, shifted at 100 MHz on each clock alone and on all together
    ISO PASS: 7605 flops and 46 clock gate latches checked, 16540 seam nets forced to X
    ISO FAIL: 0 port errors, 18724 flop checks with X                     (the planted fault)
    PASS   loop slack not negative: worst 8.8 ps
    MISS   loop within 60 um of its commit register: 107.4 um, u_tracker.g1363 on the path into u_tracker.core_q[1001]$_DFF_P_
    launch rate PASS

So ``signoff-base`` listed the loop path alone among its failed steps, as in run 20.
The scan and isolation scripts now leave out cells named ``spare_``, and release 1.0's netlist has none, so they read as in run 20.

Release 1.1's ECO
-----------------

The patched copy's synthesis (``build/payette_cwd_eco1/synth.v``), the ECO's cone list and its unrouted DEF are byte for byte run 20's, with the two-part copy of the sources that release 1.2's flow hygiene brought in::

    Cone roots: 15933 in the new netlist, 15 changed (11 of them new registers), 0 registers removed
    ECO cells: 103 added, 23 removed
    Cells that had to move for the ECO's cells: 0

The ECO stage (``flow/payette_cwd/eco1.tcl``, 17:03 to 18:03) routed in seven passes as in run 20, 933, 165, 134, 14, 11, 11 and 0 markers (56 min 57 s, peak 37.5 GB)::

    Nets: kept 80789, kept wire changed by the router 162, left unrouted 60, routed anew 201; patches to restore 0
    Router markers after the functional ECO's route: 0

Its ``routed.odb`` and ``routed.v`` are byte for byte run 20's.
The make was then stopped in the first seconds of the ECO's repair stage (``flow/eco.tcl``), which had written nothing, so that the session's work could land between runs.

Not done in this session
------------------------

- The rest of release 1.1 (its repair stage, sign-off run and own scripts) and all of release 1.2, then the release run of ``signoff/payette_cwd_eco2.toml``, ``make handoff`` and the comparisons.
  ``make signoff`` would run release 1.0's sign-off run and own scripts again before going on, since those steps are not files, so the second session goes on with ``make signoff-eco1 signoff-eco2`` in the same folder, and release 1.0's verdict stays this session's.
