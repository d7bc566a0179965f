20 Release 1.1 from a clean clone, first part
=============================================

Run 20 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone with an empty build folder, which builds release 1.0 and then release 1.1's ECO on it.
It is unfinished: it ran through release 1.0's sign-off and the ECO's route, and the ECO's repair stage, the ECO's sign-off run, the release run and the hand-off views are still to run.

The clone
---------

The clone was made from commit cb72259 and started with an empty build folder; it reached global routing, and its detailed router was then killed by the kernel for lack of memory beside run 19's sign-off run.
In this session the clone was brought to commit ed3cfe0 and ``make signoff`` was started again, so make went on from the global route.
Between the two commits no input of a release 1.0 stage changed (``git diff cb72259 ed3cfe0`` touches no file of ``rtl/``, ``constraints/``, ``flow/lib/``, ``design.json`` or the stage scripts that the Makefile names for 1.0, and the Makefile's GDS commands only moved into a canned recipe), and the later commits of this session change only the hand-off and the records.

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

The ECO's stage (``flow/payette_cwd/eco1.tcl``, twelve router threads) repeated the trial's route, 933, 165, 134, 14, 11, 11 and 0 markers in seven passes (1 h 04 min, peak 37.0 GB), with no marker and no patch written back; the stage took 4,194 s, and its routed netlist is byte for byte the second trial's.

Not run in this session: the repair stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``), its GDS, ``signoff-eco1``, ``signoff run signoff/payette_cwd_eco1.toml --release``, and ``make handoff`` of both databases.
The make was stopped in the repair stage's first seconds when the session's work landed; ``make signoff-eco1`` in the same clone goes on from the ECO's routed database, and release 1.0's sign-off part has run.
