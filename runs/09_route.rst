09 Routing
==========

Run 09 took the clock-tree database of run 08 through ``make route`` and ``make droute`` (commit 0c2e133 and the layer fix of the detailed route that followed it).

Global route
------------

Global routing met without overflow at the first attempt, with a 0.25 layer adjustment and 0.45 on M2::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              578416        256130           44.28%             0 /  0 /  0
    M3             1054221        356511           33.82%             0 /  0 /  0
    M4              812332        251888           31.01%             0 /  0 /  0
    M5              881043         90322           10.25%             0 /  0 /  0
    M6              662316        150407           22.71%             0 /  0 /  0
    M7              723630         10672            1.47%             0 /  0 /  0
    Total          4711958       1115930           23.68%             0 /  0 /  0

On global-route parasitics the worst setup slack of clk_core came to -58.9 ps over 795 endpoints, mostly into ``u_tracker.core_q``.
Repair met it with 88 buffers and 410 resized cells (+0.007 ps), and hold repair met its 10 ps margin with 1,297 buffers::

    clk_core worst setup slack 0.0 ps, worst hold slack 10.0 ps
    clk_seam worst setup slack 33.2 ps, worst hold slack 10.0 ps
    clk_cfg worst setup slack 201.9 ps, worst hold slack 10.1 ps
    max_delay bounds worst slack 1.1 ps

The incremental route after repair left no overflow either.
The design then held 80,405 standard cells, 15,066 of them SLVT (18.7%).
The stage took 48 minutes, most of it in the two repairs.

Detailed route
--------------

The first start stopped at once, because ``detailed_route`` no longer takes its layers as options (DRT-0509); it now reads them from ``set_routing_layers``.
On eight threads the first pass ended with 24,127 violations after 43 minutes and needed 27 GB.
The router's own counts per pass were::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 24127.
    [INFO DRT-0267] cpu time = 05:31:39, elapsed time = 00:42:53, memory = 25032.56 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3984.
    [INFO DRT-0267] cpu time = 07:35:06, elapsed time = 00:58:50, memory = 26981.47 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 3140.
    [INFO DRT-0267] cpu time = 04:50:46, elapsed time = 00:37:26, memory = 26429.10 (MB)

The first pass shared the machine with a CI dry run and the second with a mutant run, so their times are longer than the router alone would take.
The run was stopped early in the fourth pass, since it could not end, and be followed by the ECO, the GDS and a sign-off run, within the session. So no routed database, marker report, ECO, GDS or sign-off run exists from run 09.

============================  ==============  ==============
Figure                        Run 08 (tree)   Run 09 (route)
============================  ==============  ==============
clk_core worst setup (ps)     -12.4           0.0
clk_seam worst setup (ps)     -64.9           +33.2
clk_cfg worst setup (ps)      +191.1          +201.9
Bounds worst slack (ps)       +0.1            +1.1
Worst hold slack (ps)         -101.4          +10.0
Overflow                                      0
Router violations                             3,140 after three passes
============================  ==============  ==============

The slow fall from 3,984 to 3,140 in the third pass is not yet understood, since the router writes its marker report only at the end.
A second start, with ``-drc_report_iter_step 1`` added so that the router writes its markers after every pass, ran alone on the machine.
Its first pass took 36 minutes and ended with the same 24,127 violations, as it should at a fixed thread count, but it wrote no marker report, and it was stopped in its second pass at the end of the session.
The next start needs a marker report that works, for example from a run limited to a few passes (``-droute_end_iter``), so that the markers can be read and the ECO stage can take what remains.
Our first suspects, none of them checked, are the 3,870 hold buffers of the tree and route stages, which crowd the rows beside the registers they serve, the pins on the left edges of the SRAMs, and M2, which carries 44% of its reduced capacity.

Third start: the route finished, and the stage then failed in fill
------------------------------------------------------------------

A third start of ``make droute`` on the same global-routed database shared the machine with the flows of runs 10 and 11, on eight threads, and ran to the router's end in 3 hours 2 minutes (peak 30.1 GB).
Its passes, each line the pass's violations and time::

    pass 0   24,127   35.5 min
    pass 1    3,984   43.3 min
    pass 2    3,140   35.8 min
    pass 3      246   21.8 min
    pass 4       49   13.2 min
    pass 5       28   10.6 min
    pass 6        2    5.0 min
    passes 7 to 63   2 each, under a minute each

The two markers left are M4 spacing, at the two points where the lower seam SRAM of each column meets the upper one::

    violation type: Metal Spacing
        srcs: inst:u_seam.u_out_queue.gen_half\[0\].u_ram.gen_256x64.u_mem net:u_seam.u_out_queue.gen_half\[1\].u_ram.rdata\[0\]
        bbox = (320.9760, 47.1360) - (321.0000, 47.1840) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_seam.u_in_queue.gen_half\[0\].u_ram.gen_256x64.u_mem net:u_seam.u_in_queue.gen_half\[1\].u_ram.rdata\[0\]
        bbox = (354.4120, 47.1360) - (354.4360, 47.1840) on Layer M4

The wire to the upper SRAM's lowest pin, ``rdata[0]`` on M4, passes the lower SRAM's corner too closely, since the floorplan stacked the two edge to edge.
The floorplan now puts the upper SRAM of each column flush with the north core edge, about 5.8 um above the lower one.

The stage then stopped in fill: with fill cells of the LVT flavour alone, the filler placer found no filler for an RVT gap (DPL-0050), and since the stage saved its database only after fill, the finished route was lost.
The stage now saves ``routed_unfilled.odb`` before fill, fills with all three flavours, and splits the fill cells that straddle a region edge (the placement check found 198 of them on run 11's database).
So run 09 has no routed database, and its route is not taken further; the next detailed route is that of run 11.

