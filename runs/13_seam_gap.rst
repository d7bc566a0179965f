13 Seam SRAM gap inside the halos
==================================

Run 13 is the committed flow with the floorplan change of commit 2528006: the upper seam SRAM of each column stands 14 rows (3.78 um) above the lower one, so that the gap lies inside both SRAMs' 2 um halos and holds no row (runs record of run 12).
It ran in build/trial5 from run 12's synthesized netlist (the same RTL and synthesis script), with ``make route BUILD=build/trial5 THREADS=6`` and then ``make droute``.

Floorplan and placement
-----------------------

On the floorplan no row lies in the gap or above the upper SRAMs (an odb count of the rows over x = 321 to 354 um in those bands).
On the placed database ``make check-floorplan check-floorplan-fault early check-flow-faults design-figures`` passed: all floorplan and scan targets met, every planted fault was caught, and ``signoff --early`` passed all its items.
A CI dry run of commit b7669ab, which carries this floorplan, passed in 24.4 minutes.

Results
-------

===================================  =========================  =========================
Figure                               Run 12                     Run 13
===================================  =========================  =========================
Placement, clk_core / seam           -30.6 / +14.6 ps           -21.8 / +18.7 ps
Placement, bounds / hold             -0.4 / -0.3 ps             -3.3 / -1.6 ps
Clock trees, hold buffers            2,190                      1,991
Clock trees, clk_core / seam / cfg   +1.2 / +50.2 / +315.5 ps   -2.0 / +59.5 / +231.1 ps
Clock trees, bounds / worst hold     +8.3 / +2.3 ps             +8.8 / -3.4 ps
Global route, before repair          -54.1 ps on 999 endpoints  -66.2 ps on 970 endpoints
Global route, hold buffers           1,058                      1,166
Global route, clk_core / seam / cfg  +0.4 / +8.7 / +286.7 ps    +0.1 / +19.6 / +202.9 ps
Global route, bounds / hold          0.0 / +10.0 ps             +13.1 / +10.0 ps
Overflow, M2 / M3 usage              0, 43.4% / 33.5%           0, 42.8% / 32.8%
Standard cells, SLVT share           80,226, 19.7%              80,143, 19.8%
Densest 10 um bin                    64.9% at (311, 45) um      72.3% at (311, 45) um
Seam bins, mean / highest            41.3% / 64.9%              42.9% / 72.3%
Tracker bins, mean / highest         49.6% / 59.8%              49.4% / 60.0%
===================================  =========================  =========================

Stage times: floorplan 87 s, placement 223 s, clock trees 827 s, global routing 1,746 s.

The cells that the gap held went to its west mouth: the bin at (311, 45) um, in front of the outgoing SRAMs' pins at mid-height, rose from 64.9% to 72.3%, over the 65% placed density that the targets table of the README allows after global routing.
That bin is the next suspect for slow routing.

A density cap was then tried on run 13's floorplan, at placement only (build/trial6): a blockage capped at 45% over x = 300 to 319 um and y = 35 to 60 um, made after the taps.
Left in place, the legalizer took it for a hard blockage and left 1,280 cells off the rows (DPL-0033).
Removed after global placement, it let placement pass, and the densest placed bin fell from 70.9% at (311, 45) um to 62.7% at (361, 45) um, in front of the incoming SRAMs' pins; clk_core read -46.8 ps at placement against -21.8 ps, which the later stages repair in the other runs.
The floorplan and placement stages now make and remove that cap (commit ec810c7); it has not been through the clock-tree stage or routing.

The tracker loop report (``make loop-path FIGURES_STAGE=grouted``, placement estimates) gives -13.7 ps and 89.8 um on this placement, where the flow's own timing on global-route parasitics gives +0.1 ps for clk_core: the report's placement estimates read the loop more pessimistically than global-route parasitics, so its slack figure on a global-routed database is an estimate only.

Detailed route
--------------

``make droute BUILD=build/trial5`` started on run 13's global-routed database at the end of the session, on twelve threads with at most twenty passes, beside a CI dry run at low priority.
Its first pass left 26,137 violations in 25.7 minutes and 4.8 processor hours, against 25,926 in 24.1 minutes and 4.5 hours in run 12: the empty gap did not make the first pass cheaper, so the cost of every pass has another cause.
The later passes, where run 12's single slow workers appeared, had not run when this record was written.
