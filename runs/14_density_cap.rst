14 Density cap at the seam SRAM gap's west mouth
================================================

Run 14 is the committed flow of commit 8458634 from run 12's synthesis (unchanged RTL and synthesis scripts), in ``build/payette_cwd``: ``make route`` (six threads) at the lowest priority beside run 13's detailed route.
Its floorplan is run 13's with the 45% density cap of commit ec810c7 over x = 300 to 319 um, y = 35 to 60 um, made after the taps and removed after global placement.
Stage times are not comparable with other runs, since the run shared the machine with the detailed route.

===================================  ==========================
Figure                               Run 14
===================================  ==========================
Placement, clk_core / seam           -58.4 / -2.7 ps
Placement, bounds                    -16.0 ps
Clock trees, hold buffers            2,150
Clock trees, clk_core / seam / cfg   0.0 / +10.0 / +272.5 ps
Clock trees, bounds                  -0.4 ps
Global route, hold buffers           344
Global route, clk_core / seam / cfg  0.0 / +7.8 / +252.3 ps
Global route, bounds / hold          +0.2 / +10.0 ps
Overflow                             0
Standard cells, SLVT share           80,285, 19.7%
Densest 10 um bin                    68.9% at (361, 45) um
Tracker bins, mean / highest         49.6% / 59.8%
===================================  ==========================

Figures from ``flow/route.tcl``'s log and ``make design-figures FIGURES_STAGE=grouted``.

The cap did what it was made for at the west mouth, but the cells went to the gap's east mouth, in front of the incoming SRAMs' pins: the densest bin after global routing is 68.9% at (361, 45) um, against run 13's 72.3% at (311, 45) um.
Run 13's detailed route, which finished while run 14 was at global routing, left its last 27 of 28 markers (pass 4) exactly at that east mouth and none at the west mouth (runs record of run 13).
Run 14 was therefore not routed in detail, and the cap was taken out of the flow, which is again run 13's; run 14 stays the record that the cap moves the crowding from one mouth to the other.
