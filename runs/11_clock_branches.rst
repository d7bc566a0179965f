11 Clock branches and macro clock buffers
=========================================

Run 11 built the clock trees again on the placement of run 10, with two changes to the clock stage (commit c64cd83), and took the result through global routing and into detailed routing (``flow/cts.tcl`` and ``flow/route.tcl`` with ``BUILD_DIR=build/trial2``; the clock stage on four threads, global routing on six).

Causes found in run 10
----------------------

The arrival at every clock pin of run 10's clock-tree database (SS, flow constraints, placement estimates) showed two causes of its skew:

- The intake's SRAMs were the latest sinks of clk_core, at 435 and 442 ps against 418 ps for the latest register.
  Each macro clock pin had a buffer of its own fed from a leaf net, so it came one buffer after the registers of that leaf.
  The buffer now stands in for a leaf buffer and is fed from the net that drives the nearest leaf buffer.
- In the seam region the four SRAMs span the full height from x = 321 to 354 um, between a west strip (293 to 321 um) and an east strip of logic.
  The tree builder kept its branch buffers off the SRAMs, and put all of them east of them, so that ``clkbuf_4_5__f_clk_seam`` at (357.1, 56.5) um drove 14 leaf buffers 60 um away in the west strip, whose inputs saw up to 211.5 ps of slew.
  A branch buffer whose leaves all lie over 20 um from it now moves to the middle of them: two moved, ``clkbuf_4_0__f_clk_seam`` to (300.5, 22.5) um and ``clkbuf_4_5__f_clk_seam`` to (298.6, 81.6) um.

Results
-------

The own clock report (``scripts/clock_report.tcl``, SS, func) on each clock-tree database::

    run 10  clk_core  min 306.6  mean 331.6  max 383.6  skew 77.0  registers 48.7  worst slew 189.8
            clk_seam  min 164.8  mean 188.7  max 247.1  skew 82.3  registers 82.3  worst slew 211.5
    run 11  clk_core  min 306.6  mean 332.1  max 355.2  skew 48.7  registers 48.7  worst slew 189.8
            clk_seam  min 165.6  mean 185.3  max 217.3  skew 51.7  registers 51.7  worst slew 128.1

Both clocks now pass the report's 60 ps skew bound on this corner and mode; the other corners and modes were not run on it.

===================================  ========================  ========================
Figure                               Run 10                    Run 11
===================================  ========================  ========================
Clock trees, hold buffers            2,421                     2,014
Clock trees, clk_core / seam setup   -0.5 / +21.0 ps           -0.8 / +7.3 ps
Clock trees, worst hold              +2.5 ps                   +3.7 ps
Global route, hold buffers           540                       515
Global route, clk_core / seam / cfg  0.0 / +12.2 / +229.9 ps   0.0 / +40.1 / +230.2 ps
Global route, bounds / hold          +0.8 / +10.0 ps           +1.4 / +10.0 ps
Overflow, M2 usage                   0, 43.1%                  0, 43.1%
Standard cells, SLVT share           80,664, 19.4%             80,334, 19.5%
===================================  ========================  ========================

Detailed route
--------------

``flow/droute.tcl`` on run 11's global-routed database, on twelve threads (commit 87dabc9), with a CI dry run at low priority beside it for its last hour.
Its passes, each line the pass's violations and time::

    pass 0   24,217   28.4 min
    pass 1    4,299   32.1 min
    pass 2    3,197   24.4 min
    pass 3      187   18.0 min
    pass 4       20   10.2 min
    pass 5        2    9.7 min
    later passes     2 each, under a minute each

The two markers are again M4 spacing where the stacked seam SRAMs meet, since run 11's placement came before the floorplan change that separates them.
The router was stopped in its twelfth pass, 2 hours 10 minutes in, since its remaining passes, which cannot clear those markers, would have run past the end of the session; it had saved no database.
So run 11 has no routed database, extracted timing, GDS or sign-off run either.
The next start should take the new floorplan from placement on, and limit the passes (``-droute_end_iter``) once the count stops falling, so that the ECO stage takes what is left.
