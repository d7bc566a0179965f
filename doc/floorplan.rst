Payette-CWD floorplan
=====================

The block is a long, low strip with the work flowing west to east.
Descriptors enter on the north edge over the west end, launches leave on the south edge in the middle, and forwarded batches leave on the east edge through the seam domain.
The outline, macro places, pin regions, domain regions and power grid are all set by ``flow/payette_cwd/floorplan.tcl``, which finds the macros by master name and the domain members by instance name.

Outline
-------

We size the core from the 53% starting utilization, counting cells and macros over the core area at synthesis.
The figures come from the synthesis at ``NUM_CORES`` = 32 (``synth_stat.txt`` of run 04).

==========================================  ==============
Item                                        Area (um2)
==========================================  ==============
4 x fakeram_256x128 (Liberty area)          5,500
4 x fakeram_256x64                          2,750
4 x fakeregfile_128x64                      1,100
Macros                                      9,350
Standard cells, 73,605                      9,074
Cells and macros                            18,424
Core at 53%                                 34,760
==========================================  ==============

A FinFET macro cannot be turned by 90 degrees, so the 84 um height of fakeram_256x128 sets the core height.
We take 333 rows of 0.27 um, which is 89.91 um and leaves 21 rows above the descriptor SRAMs.
At that height 34,760 um2 needs 386.6 um of core length.
The die width must be a multiple of the 50 um bump pitch, and with the 10.8 um margins 400 um is the nearest, so the die is 400 x 100 um and the core runs from x = 10.8 to 389.2 um (378.4 um, 34,021 um2).
The starting utilization is then 54.2%.
The next step down, 350 um, starts at 62.3%, and the next up, 450 um, at 48.2%.
The aspect ratio is 4:1 against the 6:1 of the requirement, because a 6:1 core of this area would be only 76 um tall.
That miss is listed with the sign-off figures.

Regions
-------

Three areas are set apart.

- The seam domain is an exclusive region from x = 292.95 um (107.05 um inside the east die edge, on the site grid) to the east core edge.
  It is made before the rows, so that ``initialize_floorplan`` gives it rows of its own and leaves a gap of six row heights (1.62 um) between the always-on rows and the seam rows.
  Every cell whose name starts with ``u_seam.`` belongs to it, with the taps and endcaps on its rows.
- The isolation slice is an exclusive fence over the last 4.32 um of the always-on rows, against that gap.
  It holds every ``cwd_clamp`` cell (``u_clamp_*``) and the port buffers of the clamped outputs, and nothing else.
- The rest of the core is the always-on domain and needs no group.

The seam holds 15,214 cells and four macros, 4,684 um2 or 25.4% of the synthesized area.
We set its length so that both domains start at the same density.
With the gap and the slice on the always-on side, that gives 96.25 um of seam core (8,654 um2, 54.1% at start) against 280.5 um of always-on core (54.5% at start).
A seam region of only 90 um would have started at 65.7%, above the 65% that leaves room for scan, the clock tree and repair.
The seam region also holds the bump columns at x = 325 and 375 um with their 20 um pads whole.

Cells that the flow adds (port buffers, tie cells, repair buffers) join no group by themselves.
After every such step the flow puts each new cell in the domain of the cell or east-edge input that drives it, or in the seam when all its loads are seam cells, and the output buffers of clamped ports in the slice.
It then moves the supply pins of every seam member to ``VDD_SEAM``, since a global connect by region leaves them on ``VDD`` without a warning.
The flow checks after the floorplan and after placement that every supply pin is on the supply of its domain, and stops otherwise.

Macro placement
---------------

The pins of all three macros lie on the west edge on M4 in R0, so a macro that faces east is mirrored (MY).

======================  =============  ==========================================================
Macros                  Orientation    Place
======================  =============  ==========================================================
Descriptor SRAMs 0, 1   MY, R0         x = 10.8 and 43.5 um, a 16 um channel between them
Descriptor SRAMs 2, 3   MY, R0         x = 60.3 and 92.9 um, SRAM 2 backs onto SRAM 1
Launch-table banks      MY, R0         two columns of two, x = 252.3 and 272.6 um, 12 um channel
Seam queue SRAMs        R0, MY         two columns of two from x = 321.0 um, back to back;
                                       the upper one of each column 3.78 um above the lower one
======================  =============  ==========================================================

All macros but the upper seam SRAMs stand on the south core edge.
The seam SRAMs were first stacked edge to edge, and the detailed route of run 09 kept two M4 spacing markers where the wire to the upper SRAM's lowest pin passed the lower SRAM's corner; the upper ones now leave about 5.8 um between them (runs record of run 09).
Run 12's placement then packed 227 cells, 98 of them flops, into the 1.8 um of rows that this gap left outside the halos, and its detailed route did not converge (runs record of run 12); the gap is now 14 rows (3.78 um), inside both SRAMs' 2 um halos, and the 2.02 um left above the upper SRAM lies inside its halo too, so that neither holds a row (a hard placement blockage over the old gap left cells off the rows after legalization).
The cells that the gap had held then gathered at its west mouth (72.3% in one 10 um bin after global routing in run 13), yet run 13 routed in detail to no marker in eight passes; its last markers lay at the gap's east mouth, in front of the incoming SRAMs' pins (runs record of run 13).
A blockage capped at 45% density over the west mouth during global placement (commit ec810c7) moved the densest bin to that east mouth (68.9% after global routing in run 14); no detailed route judged it, and the flow went back to run 13's, the one that routed.
The intake logic sits in the two descriptor channels, under the ``desc_*`` pins.
The rasterizer, balancer and register block fill the rows east of the descriptor SRAMs, and the tracker the rows between them and the banks.
The banks' channel faces the launch pins, and the banks stand 6 um west of the slice.
In the seam, the outgoing pair stands 28 um inside the region and faces west toward the transmit logic near the slice, and the incoming pair faces east toward the receive registers at the east edge.
Rows within 2 um of a macro are cut, which gives every macro a 2 um keep-out.

Pins
----

Pins are placed by region on M5 (north and south) and M6 (east).

=========================================================  ======  ====================================
Pins                                                       Edge    Span (um)
=========================================================  ======  ====================================
``desc_*``                                                 north   12 to 108, over the intake
``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, ``scan_*[6]``       north   112 to 160
``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``,  north   162 to 215
``scan_in[5:0]``, ``scan_out[5:0]``
``pwr_*``, ``scan_out[7]``                                 north   281 to 291, over the slice
``rst_seam_n``, ``scan_in[7]``                             north   294 to 304, inside the seam region
``cpl0_*``                                                 south   20 to 45
``launch_*``                                               south   175 to 250, under the tracker
``cpl1_*``                                                 south   258 to 282
``d2d_rx_*``, ``d2d_tx_credit``, ``d2d_link_up``           east    y = 6 to 48
``clk_seam``                                               east    y = 48 to 52
``d2d_tx_*``, ``d2d_rx_credit``, ``d2d_link_ready``        east    y = 52 to 94
=========================================================  ======  ====================================

The two completion channels stand at the two ends of the always-on south edge, 216 um apart, so each is registered at its pins and again before the arbiter.

Placement and repair
--------------------

Global placement runs at the density of the always-on rows plus 0.08 and is routability-driven (commit fb4eef9): the placer inflates cells where its own global route, with the route stage's layer adjustments, finds congestion.
Driven by wire length alone, it packed release 2.1's seam logic into bands at the ends of the seam SRAMs, with 10 um bins from 3 to 95% and a first global route of 81,469 overflows (runs record of run 25); routability-driven, the same bins read 42 to 72% and the global route ended with none.
Three steps keep the isolation structure intact through repair.

- The isolation enable reaches all 363 clamps down the 90 um slice.
  Left to ``repair_design``, it became a chain of nine buffers down the column, and the isolation-level bound to the east outputs missed by 71 ps.
  The flow now builds a two-level tree just west of the slice before electrical repair: 16 leaf buffers of up to 24 clamps taken by height, and 4 trunk buffers of four leaves.
- ``repair_timing`` runs without pin swaps and gate cloning.
  A pin swap moved the enable of one clamp from pin B to pin A, where the crossing constraints did not find it, and an unbounded cross-clock path of -893 ps followed.
  A clone of a clamp would stand outside the slice.
- Scan chain 7 ends through the clamp of ``scan_out[7]``, as every other seam output does.

Power grid
----------

Both domains have one pattern, each in its own pdngen grid (``flow/payette_cwd/pdn.tcl``).

=======  ==================  ==========  ======================================================
Layer    Width (um)          Pitch (um)  Use
=======  ==================  ==========  ======================================================
M1, M2   0.018               0.54        followpin rails
M5       0.12                5.4         straps, VDD and VSS 0.192 um apart
M5       0.12                1.08        straps over the always-on SRAMs (macro grid)
M6       0.288               5.4         straps, VDD and VSS 2.7 um apart
M7       0.544 x 1.6 pads    5.0         via landings between M6 and M8 only
M8       1.6                 5.4         mesh, each strap over an M6 strap of its own net, VDD and VSS 1.1 um apart
M9       2.0                 6.0         mesh under the bumps, VDD and VSS 1 um apart
=======  ==================  ==========  ======================================================

pdngen does not stack vias from M6 to M8 or M9 past an unused layer (it reports the whole core as an unrepaired channel, PDN-0179).
We therefore lay M7 straps at a 5 um pitch for each net and cut them back after pdngen to the pads where an M8 strap of the same net crosses, together with the M6 to M7 vias that lose their landing.
Each M8 strap covers the M6 strap of its own net, so that the M6, M7 and M8 vias of a landing stand in one spot.
pdngen takes a stripe's offset to its centre and lays ``VSS`` first: the first ``VSS`` M6 strap lies at 0.513 um and the first ``VSS`` M8 strap, 1.6 um wide, at 1.0 um, and both layers put ``VDD`` 2.7 um further on.

M8 and M9 carry no signals, and the kit's layers have about the same sheet resistance, so their straps are as wide and as dense as the kit's deck allows: at most 2 um wide (rules M8.W.5 and M9.W.5) and 1 um apart or more (M8.S.8 and M9.S.8, for edges of 1 um or longer).
M9 has 2 um straps at 6 um for each net (33% of the area); M8, tied to the M6 pitch, has 1.6 um straps at 5.4 um (30%).
The SRAMs' supply pins are M4 bars across the whole macro; over the eight always-on SRAMs a macro grid lays M5 straps at 1.08 um, which reach the bars and the M6 straps above them.
The seam SRAMs keep the core grid's M5 straps, since pdngen lays no macro straps inside the seam grid (PDN-0232, and the grid fails).
The M6 to M7 cuts are 0.08 um apart and the M8 to M9 cuts 0.114 um, which keeps the via spacing of the kit's deck.

The grid has been changed twice on the static IR drop of the sign-off runs, at the locked 2.5 mW per macro. These drops rest on the abstract SRAM models and are estimates.

=====================  ====================================  ==========================  ============================
Grid                   M7, M8, M9 (width at pitch, um)        Static drop, VDD / VSS      From
=====================  ====================================  ==========================  ============================
run 13                 pads at 10; 1.6 at 16.2; 1.6 at 10    7.49% / 4.33%               sign-off run of run 13
run 15 (92a2bf8)       pads at 10; 2.0 at 10.8; 2.0 at 6     4.39% / 2.87%               sign-off run of run 15
M8 and SRAM M5 only    pads at 10; 1.6 at 5.4; 2.0 at 6      2.16% / 1.32%               trial on run 15's design
this grid (e6fd34e)    pads at 5; 1.6 at 5.4; 2.0 at 6       1.95% / 1.25%               trial on run 15's design
this grid (e6fd34e)    pads at 5; 1.6 at 5.4; 2.0 at 6       1.95% / 1.22%               sign-off run of run 17
=====================  ====================================  ==========================  ============================

In run 15 the worst drop lay at the tracker's table banks, about 50 um from the nearest ``VDD`` bumps, and a quarter of it between a bank's pin and the cells around it (``ir/VDD.voltage.csv``).
The trials took run 15's routed database, removed its supply wires, laid the grid again with the same script and ran ``signoff run signoff/payette_cwd.toml --only power,ir`` on it with ``-D build=`` naming the trial folder; its signal wires were left as they were, so only the supply nets' figures mean anything there.
``VDD_SEAM`` read 1.47% and 1.42% in the two trials.
Run 17, the first full run on this grid, read 1.95% on ``VDD``, 1.22% on ``VSS`` and 1.42% on ``VDD_SEAM`` in its sign-off run, and its sign-off drc and routing checks passed on it; its detailed route needed twelve passes, and its last markers lay at a cluster of clock gates, not at the supply wires (runs record of run 17).
A trial on the kit's DRC deck (KLayout, the supply wires alone, clipped to the window 240 to 300 um by 0 to 60 um) found no rule on the grid with the denser M8 that the grid of run 15 did not break too.

The seam grid carries ``VDD_SEAM`` and ``VSS`` and stops at the gap in front of the seam rows, so the rails of the two domains never meet.
``VSS`` is joined in metal by M8 bridges across the gap, one on each ``VSS`` strap line.
Each grid puts its supply pins on M9.

Bumps stand at a 50 um pitch from (25, 25) um, alternating power and ground.
The columns at x = 325 and 375 um lie over the seam region, with their 20 um pads whole inside it, and carry ``VDD_SEAM`` and ``VSS``.
Each pad covers three or four M9 straps of its own net.

Taps
----

Taps and endcaps are ``TAPCELL_ASAP7_75t_R``, placed every 25 um on alternate rows with a 2 um halo around the macros.
Those on the seam rows join the seam group and ``VDD_SEAM``.

Scan chains
-----------

Scan flops are swapped in at the floorplan stage and stitched after global placement, column by column, up one column and down the next.
Chains 0 to 5 share the always-on ``clk_core`` flops in six runs that differ by one flop at most, chain 6 holds the ``clk_cfg`` flops and chain 7 the seam.
No chain ends on the first stage of a synchronizer.
Each chain starts from a buffer of its own ``scan_in`` port (``scan_in_buffer_N``), made at stitching and placed at the port's end of the core for legalization, since the scan inputs have no load when placement buffers the ports.
Before commit 92a2bf8 three chains of run 13 began at their port with no buffer, which broke the port buffer rule and missed hold by 14.4 ps at SS on ``scan_in[1]``.

Clock trees
-----------

Each clock gets its own tree from its pin (``flow/payette_cwd/clock.tcl``), with BUFx12f at the root and BUFx4, BUFx6f and BUFx12f below, and clock wires estimated on M5.
The macro clock pins are taken off their nets before the build, because the tree builder would give them a tree of their own that arrives well before the registers.
Afterwards each pin gets a BUFx12f beside it, fed from the leaf nearest the pin among those that clock the registers which shared its net.
Hung on a leaf directly, a pin ended a 220 ps wire from a buffer placed for its register cluster (clock tree note, run 08).

The clock gates sit on the upper part of each tree, and their branches are balanced against the free ones by the builder's delay buffers.
A gate is therefore clocked about 150 ps ahead of the registers that drive its enable, and the gating checks of the descriptor queue heads and the tracker's per-core gates are the worst setup endpoints after the tree, repaired by sizing.
The seam tree is built inside the seam region, and its buffers and the builder's dummy loads join the seam group and ``VDD_SEAM``.
The builder's sink clustering leaves a few registers on a leaf far from them, so each register more than 30 um from its leaf buffer moves to the nearest leaf of its tree if that one lies at half the distance or less (``rehang_far_registers``, commit e1dcd0e).
On the placement of commit 92a2bf8 it moved eight; ``u_tracker.written_q[10]`` had hung 126 um from its leaf, with 125 ps of clock slew at TT on placement estimates, and with the eight moved the register skew of ``clk_core`` at SS fell from 84.4 to 46.0 ps, ``clk_seam`` from 30.2 to 20.4 ps and ``clk_cfg`` from 19.1 to 9.4 ps (own clock report, func, clock-tree stage of ``build/v15`` against that of the same placement without the move).
Port budgets are read again from the mean arrival of the built tree before repair.

``scripts/clock_report.tcl`` (``make clock-report``) measures skew, insertion delay and the slew at every clock pin for each clock, mode and corner, one corner in a session.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with M8 and M9 left to the power meshes.
Global routing uses a 0.25 layer adjustment, 0.45 on M2, and stops on any overflow once it has saved the database.
Timing is repaired on global-route parasitics with a 10 ps hold margin, and the repaired cells get incremental guides.
Detailed routing runs on twelve threads, writes its markers after every pass, and stops after twenty; decaps and fillers then take the gaps, each joining the domain of its region.
The repair stage runs in three sessions, and a threshold-swap stage in two more.
``flow/eco.tcl`` extracts the routed database and times it; ``flow/eco_apply.tcl`` reads the routed database as the router left it (extraction drops the router's patches), repairs setup by SLVT swaps along the failing paths, which keep every footprint and wire, then slew, setup by sizing and hold, legalizes the changed cells and the cells beside any router marker in place, globally routes their nets again and saves ``eco_placed.odb``; ``flow/eco_route.tcl`` routes those nets in detail, keeps every other wire, writes back the patches (min-area rectangles) that the router dropped from kept nets without patching the same metal itself, and saves ``eco_routed.odb``.
The repair times its new wires on estimates, and run 24's routed repair read -9.4 ps setup on extraction where the repair had read +3.7 ps.
``flow/eco_vt.tcl`` therefore extracts ``eco_routed.odb``, swaps the LVT and RVT cells of the worst path into each endpoint under +5 ps to their SLVT twins, and stops if setup stays under +5 ps, hold falls below the smaller of its earlier figure and +2 ps, or SLVT passes its 25% share; ``flow/eco_vt_apply.tcl`` makes the listed swaps on the database as routed and saves ``final.odb``.
No wire changes in these two sessions, so the extraction holds for the final database.
``make eco-vt-fault`` raises the target to 50 ps, and the stage must stop.
The route can stop on DRT-1231, a pin without an access point, on a net that the repair did not touch (runs 23 and 24, each on another pin; runs 25 and 26 did not hit it); make then lists the pin and runs the route again with that pin's net unwired, up to three attempts.

Spare cells
-----------

Release 1.2 put spare cells into release 1.1's base layers, so that a fix found after the base layers are made could be done in metal and vias alone.
The spares were added to release 1.1's final database by ``flow/payette_cwd/eco2.tcl``, from the plan in ``flow/payette_cwd/spares.json``, at commit 4f8f109, whose Makefile builds them.
Release 1.2 was never delivered, and release 2.0, a new layout, carries no spares; this section gives the plan as it was built.

Kinds and counts
~~~~~~~~~~~~~~~~

We sized the clusters from release 1.1's patch and from the kinds that the design's logic uses.
``flow/spare_map.py`` maps the changed cones of a patch onto the spare kinds alone and takes each of its registers by a spare flop.
Release 1.1's cones (92 gates and 11 registers) came to 119 spare cells.

================  ========  ==========  ================  ==========================
Kind              Needed    Balancer    Register block    Without and-or kinds
================  ========  ==========  ================  ==========================
SDFHx1 (flop)     11        9           2                 11
INVx1             18        7           11                16
NAND2x1           11        3           8                 54
NOR2x1            18        8           10                10
AND2x2            17        1           16                49
OR2x2             6         3           3                 20
XNOR2x1           2         1           1                 2
AOI21x1           4         2           2
AO21x1            11        6           5
OA21x2            6         0           6
OA211x2           15        1           14
Total             119       41          78                162
================  ========  ==========  ================  ==========================

The and-or kinds save a quarter of the gates, because the kit's three- to five-input gates of the patch otherwise have to be built from two-input ones.
The design's own logic leans on the same kinds: release 1.1's final netlist holds 7,263 NAND2, 6,558 INV, 5,406 AO21, 5,097 OA211, 4,804 AND2 and 4,773 OA21 cells, and then AND3, OR3, AOI21, NOR2 and XNOR2 at about 2,000 each.

Every cluster of either domain holds the same 21 spares.

======================  =====  ==============================================================
Kind                    Count  Use
======================  =====  ==============================================================
SDFHx1 (LVT)            2      register, on the flops' threshold flavour; scan-capable
INVx1                   3      polarity and small logic
BUFx2                   1      repeater or delay
NAND2x1, NOR2x1         2, 2   general logic
AND2x2                  2      general logic, and a clamp beside the isolation slice
OR2x2, XNOR2x1          1, 1   general logic, compare
AOI21x1                 1      and-or-invert
AO21x1, OA211x2         2, 2   the design's most used complex gates
OA21x2                  1      complex gate
AO22x1                  1      2:1 multiplexer with an inverted select (the kit has no multiplexer)
======================  =====  ==============================================================

The gates are RVT, the kit's lowest-leakage flavour in this design, because a metal-only fix cannot change a threshold flavour and most fixes land on paths with slack.
There is no clock-gate spare, because a new gated branch would also need its insertion delay balanced, which metal alone cannot do.
A fix to an enable uses the spare gates in front of an existing gate's enable instead.

The block holds 882 spares in 42 clusters (672 always-on and 210 in the seam) with 210 tie cells, 113 um2 in all (design figures on the final database of run 21, a development run).
That is 1.10% of the 80,424 standard cells, which every size figure of the block counts apart from the spares.

Where the clusters stand
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spare_plan.py`` picks the cluster points from the placed design that the ECO stage writes out.
Each unit of the data flow first gets a cluster at the free point nearest the middle of its cell area: descriptor intake and its queues, the rasterizer, the tracker's commit registers, the rest of the tracker, the balancer, the register block, the memory test, the isolation slice and the seam's own logic.
Further clusters then cover the cells that are left, each at the point that reaches the most of them, until every cell of a domain lies within the planning radius of a cluster of its domain.

A point is free for a cluster only under these conditions.

- It lies on rows of its own domain: seam clusters in the seam region on ``VDD_SEAM`` rows, always-on clusters west of the slice and never in it.
- It is 2.2 um or more from every macro, outside the 2 um keep-out.
- It is more than 4 um from either mouth of the gap between the stacked seam SRAMs, taken as 10 um deep.
- Every 10 um bin that the cluster may spread into stays at 62% or below with all of the cluster's 2.7 um2 in it, 3 points under the 65% bound.

The plan placed 32 always-on and 10 seam clusters.
By the unit with the most cells in reach, the always-on clusters serve the balancer (10), the intake (8), the tracker (7), the rasterizer (3) and the commit registers, register block, memory test and isolation slice (one each).
The isolation slice's cluster stands just west of the slice, so that its AND2 spares can clamp a new signal out of the seam.
In run 21 the legalizer placed all 1,092 cells with every other cell held and moved none of them, and the densest bin holding a spare reads 61.4%.

Reach
~~~~~

A fix that uses a spare adds wire from the logic that it changes to the spare and back.
At a distance d the detour is about 2d of wire, 0.173 fF/um on the flow's estimate, driven by the cell in front of the spare and by the spare itself.
An x1 cell at SS adds about 6.5 ps per fF (the kit's Liberty, NAND2x1, INVx1 and AO21x1 at light load), so the detour costs about 2.4 ps per um of d, or 73 ps at 30 um with the wire's own delay.

In release 1.1's sign-off timing at SS (func, extracted), 11,190 of the 13,058 register data pins (86%) have 73 ps of setup slack or more.
Most of the tighter ones are in the tracker (1,216) and the balancer (456), which their loops and the isolation bounds hold.
Halving the reach would serve 95% of the pins (37 ps) for about four times the clusters, since the number of clusters grows with the square of the reach.
We keep the bound at 30 um (Manhattan) and fix a path with less slack than the detour costs by a base-layer ECO, as release 1.1 did.

The bound holds to the farthest spare of a cluster, so that every kind of the cluster is within it.
A cluster spreads about 2 um around its point after legalization, so the points are planned at 27 um.
On run 21's final database every always-on cell lies within 28.9 um of a full cluster and every seam cell within 27.9 um (spare check), and a typical cell has two full clusters (42 spares) within 30 um.

Tie-off and use
~~~~~~~~~~~~~~~

Every spare input is tied low by a ``TIELOx1`` cell of the spare's own domain, at most 12 inputs to each, five to a cluster.
Outputs are left open.
The spare flops have clock, data, scan enable and scan input tied, so they are off the clock tree and off every chain.
Spares and tie cells are placed FIRM and marked don't-touch, so that no later repair or resizing takes, moves or removes one, and the ECO routes only the tie nets.
In a trial on run 21's final database the marks kept the tie-off from ``repair_tie_fanout``, but ``remove_buffers`` removed spare buffers named to it despite them, so no later stage may call it on spares.

A metal-only fix connects each kind as follows.

- A gate's inputs are cut from the tie net and wired to their new drivers, and its output to its loads.
- A flop's clock joins the nearest leaf net of its clock, as release 1.1's new registers did, and its data as for a gate.
- A flop joins a scan chain by relinking, with its scan input taken from the chain's previous flop and its output feeding the next one's. The chain then grows by one inversion, which the scan simulation reads from the netlist, and the scan enable pin goes from the tie net to ``scan_en``.
- A seam spare's output reaches the always-on side only through a clamp, an always-on AND2 spare of the isolation slice's cluster with the isolation enable on pin B, as every clamp of the slice has.
- A spare that a fix leaves unused keeps its ties.

Release 1.1's patch on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spare_map.tcl`` gives each mapped cell of a patch the nearest free spare of its kind and domain to the cell's loads, nearest pairs first.
Run on release 1.1's patch against run 21's final database, as a count only, it assigned all 119 cells, 73 within 30 um and 46 beyond.
The longest distance was 61.6 um, and the kinds that ran short within reach were AND2 (12 cells), OA211 (10), NOR2 (7), INV and NAND2 (5 each), OA21 (4) and AO21, OR2 and SDFH (1 each).
The patch took spares from 13 always-on clusters, 19 of the 21 in the register block's.
Release 1.1's patch is about six clusters' worth and is larger than the spares are planned for, so a fix of that size remains a base-layer ECO.
A fix of up to about 20 cells in one region, within the kinds of one cluster, fits within reach.

Checks
------

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds the placed database to these targets.

- Die width a multiple of 50 um, starting utilization 50 to 56% (the synthesized area over the core), placed utilization at most 65%, SLVT at most 25% of cells.
- Seam region 90 um or more from the east die edge, slice 6 um wide at most.
- Every clamp in the slice, every seam cell in the seam region and no other cell there, and every cell on the supply of its domain.
- The isolation enable on pin B of every clamp, from one source, and on no pin A.
- Macros in R0 or MY, on the south core edge, in the right domain, with 10 um free in front of their pins and no cell inside the 2 um keep-out.
- Pins on the edge of their interface, on M4 to M7, power control near the slice, completion channels 150 um apart or more under the always-on part.
- No supply shape on M7 longer than 2 um, no signal pin above M7, and the flow's routing layers set to M2 to M7.
- ``scan_out[7]`` driven by its clamp, every scan flop on exactly one chain, each chain on one clock and one supply, from its ``scan_in`` to its ``scan_out``, not ending on a first stage, chains 0 to 5 within one flop.

``make check-floorplan-fault`` plants a flipped descriptor SRAM, a clamp outside the slice, a clamp with its enable on pin A and a cut chain 3, and requires a miss on each.

The flow itself stops on four faults, and ``make check-flow-faults`` shows each of them once on a bad input from ``tests/cases``.

=================================  ====================================================  ==========================================
Fault                              Where the flow stops                                  Bad input
=================================  ====================================================  ==========================================
Unconstrained endpoint             ``check_constraints`` after scan stitching and        ``unconstrained_endpoint.sdc``
                                   ``check_ports_constrained`` after repair
Constraint that matches nothing    ``read_sdc_strict`` on every read of the SDC          ``unmatched_constraint.sdc``
Illegal macro                      ``check_macros`` after the floorplan and placement    ``illegal_macro.tcl``
Unconnected supply                 ``check_supplies`` after the floorplan and placement  ``unconnected_supply.tcl``
=================================  ====================================================  ==========================================

Both procedures of the first two rows are in ``flow/lib/stage.tcl``, ``check_macros`` too, and ``check_supplies`` is in ``flow/lib/domains.tcl``.
``check_setup`` does not report an output port without a delay, so ``check_ports_constrained`` reads the unconstrained path group at the end of placement and stops on any port there.
That search changes how ``repair_timing`` counts its endpoints afterwards (12,910 violating endpoints instead of 2,927 on one run, and a final WNS of -404 ps), so it must never run ahead of repair.

Figures
-------

Figures are from run 04 (``runs/04_placement_400um.rst``), at SS with 5% OCV, the clock uncertainty and ideal clocks, after placement and repair.

=====================================  ==============  =========================
Figure                                 Target          Run 04
=====================================  ==============  =========================
Die, core (um)                         width / 50      400 x 100, 378.4 x 89.91
Starting utilization                   53%             54.2%
Placed utilization                     65% at most     58.1%
SLVT share                             25% at most     20.8%
clk_core worst setup slack (ps)        -62 or better   -6.4
clk_seam worst setup slack (ps)        -50 or better   +47.6
clk_cfg worst setup slack (ps)                         +607.8
Crossing and isolation bounds (ps)                     -0.7
Global placement overflow              0.10            0.0996
Seam region from the east die edge     90 um or more   107.05 um
Scan chains 0 to 5                     within 1 flop   1,210 to 1,211 flops
=====================================  ==============  =========================

.. image:: ../runs/placed.png
