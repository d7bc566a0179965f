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
