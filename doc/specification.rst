Payette-CWD specification
=========================

Payette-CWD is the compute work distributor of one die of a two-die GPU.
It takes grid descriptors from the command front end, walks their thread blocks, and launches each block on a local core or forwards a range of blocks to the peer die, so that the pair of dies balances thread-block launches across the package.
It is one flat block, ``payette_cwd``, in ASAP7 at 800 MHz, with twelve SRAM macros and an externally switched seam domain.

The ports, formats, registers and flits that verification needs are in the Payette-CWD interface note.
The units and the signals between them are in the note on units and their connections.
Each unit has its own design note: tracker, seam and balancer, intake and rasterizer, memory test and scan.

Data flow
---------

Work moves from west to east along the long axis of the block.

- Descriptors arrive on the north edge at the west end and are stored in eight queues, two per 256x128 SRAM.
- A fixed-priority arbiter loads the head of the highest-priority queue into one of four grid slots.
- Each grid slot walks its blocks in x, y, z order and offers one block a cycle to the tracker.
  In the same cycle it can emit the range of up to 16 blocks that follows, which the balancer forwards to the peer.
- The tracker picks the least-loaded local core that fits the block, reserves its resources, writes the launch table and sends the launch on the south edge.
- Completions return on two channels spread along the south edge and give the resources back.
- Forwarded ranges leave through the seam domain at the east end as flits on the die-to-die adapter's credit channels.
  Ranges that arrive from the peer are walked by a separate incoming walker and launched like local blocks.

The sustained rate is one launch per core cycle to local cores, for any ``NUM_CORES`` from 32 to 64.
A descriptor at the head of its queue reaches ``launch_valid`` at the pins within 10 core cycles without contention.

Launch pipeline
---------------

=====  =================  ==========================================================
Cycle  Unit               Step
=====  =================  ==========================================================
1      intake             arbiter offers the head of the highest-priority queue, and a free grid slot loads it at the end of the cycle
2      rasterizer         the slot offers block (0, 0, 0); the balancer's plan for this cycle is already set
3                         spare
4-5    tracker            fit check against the cores that fit, least-loaded pick, reserve
6      tracker            launch table write and payload build
7      tracker            launch register
8      tracker            pin register on the south edge
=====  =================  ==========================================================

The tracker note gives the exact stages of the reserve loop and why its pick is exact.

Capacity and forwarding
-----------------------

Capacity is counted per size class, so that a die never receives more work than its cores can hold in any resource.
Class c (0 to 3) covers blocks of at most 8·2^c warps, 32·2^c register blocks and 16·2^c shared-memory blocks.
On each core the fit for class c is the least of its free block slots and its free warps, register blocks and shared-memory blocks divided by the class's largest block.
A die reports, for each class, the sum of its cores' fits less the charge of blocks that it has received but not yet launched.
A block of class g is charged max(1, 2^(g-c)) against class c, which is the most that it can take from that class.

The balancer compares, for the class of each active grid, the peer's capacity (its last feedback less the charge of blocks in flight) with the local fit count.
A range goes out only when the peer's capacity exceeds the local one, and its size is at most 16, the peer's capacity, the blocks left in the grid and, for grids with rows of 16 blocks or fewer, the rasterizer's row bound.
The seam note gives the message formats, the credit rules, link bring-up, re-base, retention, park and wake, and the Murphi model that checks them.

Clocks
------

=========  =======  =========================  ============  ============================================
Clock      Period   Setup / hold uncertainty   Source        Relation
=========  =======  =========================  ============  ============================================
clk_core   1.25 ns  35 / 10 ps                 north edge    main clock
clk_seam   1.00 ns  30 / 10 ps                 east edge     from the adapter, asynchronous to the others
clk_cfg    5.00 ns  150 / 10 ps                north edge    register port, asynchronous to the others
=========  =======  =========================  ============  ============================================

Setup closes at SS (0.63 V, 100 C) with 5% on-chip variation, and hold at SS and FF.
At most 25% of the cells are SLVT.

Modes
-----

============  ===================================================================================
Mode          Setting
============  ===================================================================================
func          all three clocks at speed, ``scan_en`` = 0, ``scan_mode`` = 0
seam_off      as func, with ``pwr_iso_en`` = 1 and the clamp enable held at its isolating value by case analysis; clk_seam stays declared
shift         ``scan_en`` = 1, ``scan_mode`` = 1, all three clocks at 10 ns
============  ===================================================================================

Crossings between clocks use synchronizers, Gray-pointer FIFOs or qualified transfers (held data with a synchronized toggle).
Each is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and no path is cut by a blanket false path or clock group.

Port budgets
------------

==================================  ========  =========  ===================  =======
Interface                           Edge      Clock      Driver               Load
==================================  ========  =========  ===================  =======
descriptor link, register port,     north     own clock  BUFx2_ASAP7_75t_R    2 fF
power control, test
launch, completions                 south     clk_core   BUFx4_ASAP7_75t_R    4 fF
flit channels                       east      clk_seam   BUFx4_ASAP7_75t_R    3 fF
clocks and resets                   north     n/a        BUFx4_ASAP7_75t_R
==================================  ========  =========  ===================  =======

Input and output delays are 40% of the port clock's period on the north edge (the neighbor abuts), 55% on the south edge (the launch network crosses the die) and 45% on the east edge.
A register at a port therefore has 60%, 45% or 55% of the period for its own path, less the uncertainty.
On clk_core that is 715 ps on the north edge and 527 ps on the south edge, and on clk_seam 520 ps on the east edge, so every port is registered at its pins and the next stage sits beside it.

Power domains
-------------

The UPF defines two domains at the same voltage: the always-on domain on VDD and the seam domain (instance ``u_seam``) on VDD_SEAM, with VSS shared.
Every output of ``u_seam`` passes an AND clamp in the always-on domain, which forces it to 0 while the registered isolation enable is set.
The enable is set in the cycle after ``pwr_iso_en`` rises, and in release 1.0 it clears in the cycle after ``pwr_iso_en`` falls.
The power controller must lower ``pwr_iso_en`` only after a seam reset that started while it was high.
Release 1.0 is undefined when that rule is broken.
Release 1.1 keeps the clamps on after ``pwr_iso_en`` falls until the block has seen a qualifying seam reset (interface note, section on power control), so the seam stays isolated instead.
The clamps stand in the isolation slice, which is the only place where signals cross the domain boundary.
A four-state simulation drives every seam output to X with isolation asserted, and no X may reach an always-on flop or an output port.

Floorplan
---------

The outline follows from the 53% starting utilization, cells and macros over the core at the first synthesis.

- The plan estimated 50,000 cells at about 0.11 um² each (5,500 um²) and 9,551 um² of macros (four 16.72 x 84 um, four 16.72 x 42 um and four 8.36 x 33.6 um), a core of about 28,500 um².
- A 6:1 core of that area would be 69 um tall, below the 84 um height of ``fakeram_256x128``, and a FinFET macro cannot be turned by 90 degrees.
  The core height is therefore the macro plus a channel of rows above it, 333 rows or 89.91 um.
- The first synthesis at 32 cores came to 18,424 um² of cells and macros, so 53% needs 34,760 um² of core, or 386.6 um of length.
  With the die width a multiple of 50 um the die is 400 x 100 um, which starts at 54.2% (floorplan note, section on the outline).
  The outline is 4:1 instead of the requested 6:1, and that miss stays listed.
- The seam region must hold the last two bump columns, so it is at least 90 um long from the east edge.
  It holds a quarter of the synthesized area, and at 107 um both domains start at the same density.

From west to east: the descriptor SRAMs in two facing pairs flush with the south core edge, with intake and queue logic in the channel under the ``desc_*`` pins; the rasterizer, balancer and register block under the ``cfg_*`` pins; the tracker in the middle, about 78 x 90 um, with its launch-table banks and launch pin registers beside it at the ``launch_*`` pins; the isolation slice; and the seam region with its four queue SRAMs in two columns of two.
The floorplan note gives the placed figures and the scripts that set them.

RTL freeze
----------

The RTL is frozen at commit 9631f05, the RTL that runs 07 to 09 took through the flow (runs table).
A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, named in its commit.
The outline is fixed with it, from the synthesis of the frozen netlist at ``NUM_CORES`` = 32.

==============================  ====================================
Item                            Value
==============================  ====================================
Cells at synthesis              73,822 (18,503 um² with the macros)
Die                             400 x 100 um, 4:1
Core                            378.38 x 89.91 um, 34,020 um², 4.2:1
Starting utilization            54.4%
Seam region                     x = 292.95 um to the core's east edge
==============================  ====================================

The aspect ratio misses the requested 6:1 and stays listed.
The findings that came after the freeze without an RTL change are a rule in the interface note (isolation falls only after a seam reset) and the re-base that waits for room in the incoming walker (verification note, section on remaining weaknesses).
Release 1.0 is this frozen design.
Release 1.1 changes one behaviour as an ECO on it, the isolation hold, which keeps the block defined when that rule is broken.
Release 2.0 changes the RTL after the freeze to mend defects found at the ports, and is laid out anew in the same outline; its netlist, with the mend of design review row S5, comes to 78,726 cells and 19,237 um² with the macros, a start of 56.5% (runs record of run 24; 78,848 cells and 56.6% in run 23, before that mend).
With the grid-end mend of release 2.1 it comes to 78,219 cells and 19,159 um², a start of 56.3% (runs record of run 25).

Power grid
----------

Followpin rails run on M1 and M2, straps on M5 and M6, and meshes on M8 and M9 under the bumps.
M7 carries only the via landings between M6 and M8, and signals route on M2 to M7.
Bumps sit at a 50 um pitch from (25, 25) um at the die's lower left, power and ground in a checkerboard, and the power bumps over the seam region carry VDD_SEAM.
The die width is a multiple of 50 um, so the last bump column stands 25 um from the east edge and the seam region's 90 um hold two columns with their 20 um pads whole.

Static IR drop stays under 3% on each rail at 1.25 times the peak workload.
Drop is linear in current, so the limit is 2.4% at the peak workload, which is the testbench's workload run.
Each SRAM is taken at 2.5 mW as if accessed every cycle.

Resets
------

Each clock has its own reset, asserted asynchronously and released through a two-stage synchronizer.
Flops behind the synchronizer use synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The minimum length of every reset is 40 ns: eight cycles of clk_cfg, the slowest clock that must see another domain's reset, so that each crossing is flushed on both sides.
The interface note gives what a reset of each domain alone does, and how a seam reset ends the isolation hold of release 1.1.

Test
----

Full scan with eight chains: chains 0 to 5 on clk_core and VDD, chain 6 on clk_cfg, chain 7 on clk_seam and VDD_SEAM.
No chain crosses a clock or a supply, and none ends on the first stage of a synchronizer.
Clock gates are ``ICGx1`` cells behind ``cwd_clock_gate`` with the test enable on ``scan_en``.
Memory BIST runs March C- on all twelve macros, started and read through the register port.
The memory test note gives the sequence, the interlocks and the results.

Known risks
-----------

- The reserve loop must count every reservation still in its pipeline, and its fan-in runs along the long axis beside the descriptor SRAMs.
- Completions spread along the whole south edge, so their path to the tracker is up to about 200 um and is pipelined.
- Every seam crossing passes through clamps and the grid boundary in the slice, and buffers added by the flow must land on the correct side.
- The 84 um SRAM height sets the outline and leaves only a few rows above the west-end macros.
- IR drop on VDD_SEAM, which has few bumps.
- Link bring-up, park and re-base after a reset of either die.
