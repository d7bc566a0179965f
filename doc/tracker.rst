Residency tracker
=================

The tracker (``cwd_tracker``) keeps the free resources of every local core, places each offered block on the least-loaded core that fits it, writes the launch table and sends the launch on the south edge.
It takes completions from two channels and gives their resources back, one completion a cycle.
It sustains one launch per cycle with any ``NUM_CORES`` from 32 to 64.

Per core it holds the registers below, 36 bits in all, behind one clock gate per core.

============  =====  ==========================================================
Register      Bits   Content
============  =====  ==========================================================
``warps``     7      free warps, 0 to 64
``regs``      9      free register blocks, 0 to 256
``smem``      8      free shared-memory blocks, 0 to 128
``busy``      8      block slots in use, one bit each
``load``      4      number of slots in use, 0 to 8
============  =====  ==========================================================

A block fits a core when every free count covers the block and a slot is free.
The load of a core is its number of occupied slots.
The least-loaded core is the one with the lowest load, and ties go to the lowest core number.
A launch always takes the lowest free slot of its core.

Reserve loop
------------

We do not rank all cores and reserve in one cycle, because a fit check over 48 cores followed by a least-loaded search and the counter update is far deeper than one cycle allows.
Instead one source a cycle gets a ticket, and the ticket moves through three stages.
The counters are written at the end of the commit cycle, so they always hold the exact state.
Only the ranking is stale.

=====  ==========  ==========================================================================================
Cycle  Stage       Work
=====  ==========  ==========================================================================================
0      offer       a source raises ``src_valid`` with its block; the tracker copies ``src_valid`` and ``src_shape`` into flops
1      fit         one source gets a ticket; every available core is compared with the ticket's shape; the fit mask is registered
2      pick        cores written last cycle or by this cycle's completion are removed from the mask; the two least-loaded remaining cores are registered; whether the source will still offer the ticket's shape is registered
3      commit      the candidates are checked exactly; the least-loaded one that fits is reserved; ``src_take`` is asserted; counters, history and launch buffer are written
4      launch      the launch is shown at the pins (``launch_valid``); its launch-table word is written
=====  ==========  ==========================================================================================

The latency from ``src_valid`` at the tracker's input to ``launch_valid`` at the pins is therefore 4 cycles without contention.

The fit stage reads the counters two cycles before the commit, so the ranking is s = 2 cycles stale.
In those two cycles at most four cores can change: the cores of the two reservations and of the two completions that were written.
The commit stage keeps these writes in a history of four entries (reservation and completion of the last cycle, and of the cycle before).
Each entry holds the core number and the full value written, and it is live while no newer write has the same core.
A completion write already contains a reservation on the same core in the same cycle, so it wins over that reservation.

The commit stage has six candidates:

- the two cores of the pick stage, whose values are read from the counters in the commit cycle,
- the four live history entries, with the values they hold.

A picked core that the reservation of the last cycle wrote is dropped, since its history entry stands for it.
Each history candidate is fit-checked against the ticket's shape.
A picked core needs no fit check, because nothing has written it since the fit stage.
The least-loaded candidate that fits wins, and the pairwise load comparisons are made early from registered values.

Why the pick is exact
~~~~~~~~~~~~~~~~~~~~~

Let c be the least-loaded available core that fits the block at the commit in cycle t, judged on the counters before the completion of cycle t.

- If c was written in cycle t-2 or t-1, it is a live history entry with its exact value.
- Otherwise its value has not changed since the fit stage, so it is in the fit mask, and the pick stage did not remove it.
  Every core that the pick stage ranked ahead of c also fits, with a lower load or number.
  If such a core had not been written by cycle t, it would still beat c.
  The only write that the pick stage could not know is the reservation of cycle t-1, so at most one core ranks ahead of c, and c is the first or the second pick.

Every candidate's value is exact, and c is among them, so the winner is c.
A source's ticket ranks only cores that fit that source's block, so a block that fits somewhere is never turned away by a stale ranking.

Sources and tickets
-------------------

Tickets go to the five sources in rotation, starting after the last source served.
The ticket is chosen from the registered copy of the offers, because the wires from the rasterizer are long.
A grid slot that loads a grid enters the copy with its first offer, not a cycle later: the rasterizer drives ``src_load`` and ``src_load_shape`` in the cycle of the load, and the copy takes them in place of the slot's ``src_valid`` and ``src_shape``.
A ticket from a stale copy (the grid has ended, or a new grid of another shape has begun) is dropped at the commit.
A source with one grid can still be served every cycle, because its ticket for the next block is issued before the take.

Whether the ticket's source will still offer a block of the ticket's shape in the commit cycle is decided in the pick stage and registered, so ``src_take`` depends on tracker flops only.
Every source drives ``src_more`` beside ``src_valid``, which is high when a take in this cycle leaves a block of the same shape offered in the next one.
In the pick stage the flag is set as follows:

- low while the source's ``src_hold`` is high,
- otherwise, if the source is taken in this cycle, from its ``src_more``,
- otherwise from its ``src_valid`` and a compare of its ``src_shape`` with the ticket's shape, because an offer that is not taken stays unchanged.

An offer that first appears in the commit cycle is not seen, and its ticket is dropped.
This happens when a slot loads a new grid of the same shape behind one that ended with a ticket in flight.

An offer changes without a take only when the balancer withdraws a grid slot's offered block to forward it.
``src_hold[k]`` gives notice of that: it is a registered input from the balancer (``offer_hold``, always low for source 4), high in the cycle before the withdrawal and in the cycle of it.
A held source is never live in the pick stage, so no take of it is committed from the cycle after ``src_hold`` rises.
A take already decided can still be committed in the first held cycle, and the rasterizer then finds the block gone and forwards nothing.
A held source also leaves the waiting set, as a taken one does, and if it owns the set-aside core, the core is released at once (below).
Every one of these terms reads flops only, so the commit path from the counters to ``take`` is unchanged.

The registered copy misses the takes of the three commits that follow a ticket, so a ticket is only sure to find its block when its source has no other ticket in flight.
The rotation therefore works on tiers, and takes the first tier that holds an eligible source:

#. sources with no ticket in the fit or pick stage,
#. sources with no ticket in the fit stage,
#. every eligible source.

A source taken in the last cycle counts as having no ticket in flight if its ``src_more`` was high with the take.
Two kinds of source are left out of the rotation, so that no ticket dies at the commit for them:

- a source taken in the last cycle with ``src_more`` low, whose grid has ended,
- the source of a live ticket in the commit stage whose offered block is its last, since the commit takes that block in this cycle.

Both are known from flops, so the rotation is formed from flops only.
An offer that was not taken in the last cycle is still offered, with the ``src_more`` registered then.
The block behind a take in the last cycle has the ``src_more_after`` registered with the take, which each source drives as the ``src_more`` that a take in this cycle leaves behind.
A forward plan in the commit cycle that ends a slot's walk is not seen, so a ticket can then still die.

A slot whose last block is taken in cycle n is left out in cycles n and n+1 and is free in cycle n+1.
If a grid waits, the slot loads it then and offers its first block to the rotation in cycle n+2, and that block can be taken in cycle n+4.
With four grid slots offering, a launch is committed in every cycle while more grids wait, also when the four grids end in four consecutive cycles.
With one or two sources offering, tickets must be issued ahead of the takes, and a grid that ends then loses one cycle for each ticket still in flight behind its last block.
The incoming walker raises ``src_more`` at the end of a range only when the next range is already stored and has the same shape.
A range that arrives in the cycle of the last take, or one of another shape, drops every ticket still in flight for that source.

``src_take`` comes from the commit logic and depends only on tracker flops.
The inputs ``src_valid``, ``src_shape`` and ``src_more`` end in tracker flops, through the fit stage, the rotation and the pick-stage flag.
``src_block``, ``src_grid_id``, ``src_kernel`` and ``src_remote`` are read in the commit cycle and end in the launch buffer.
A testbench assertion checks at every take that the source offers a block of the ticket's shape.

Waiting blocks and set-aside cores
----------------------------------

A ticket whose block fits no available core leaves the block where it is and marks the source as waiting.
A waiting source gets no rotation ticket until it is woken.
Room can only appear through a completion, so every completion is compared with the shapes of the waiting blocks, and each block that fits the freed core is woken.
The value before a reservation of the same cycle is used, which can wake a block too often but never too late.
A woken block that loses the race to another block waits again.

Waiting blocks are kept in order of the cycle in which they first failed, by an age matrix over the five sources.
A timer counts the cycles in which some block waits and no core is set aside, and it clears when no block waits.
When it reaches ``STARVE_CYCLES`` (64), the longest-waiting block gets a set-aside ticket:

- The ticket ranks every core by load, and its commit sets aside the least-loaded core for that block.
- No other block is launched on the set-aside core, and the fit and pick stages of other sources leave it out.
- Completions on the set-aside core refresh a flag that says whether the core now fits the waiting block.
- When it fits, the block gets a priority ticket and is launched on the least-loaded core that fits it, which may be another core.
- The launch releases the set-aside core, and any other waiting block is woken, since the released core may fit it.
  A withdrawal of the owner's block (``src_hold``) releases it in the same way, so the core is never left blocked.

Setting or releasing a set-aside core kills the two tickets behind the commit, because their masks were made with the old set-aside state.
The timer stays saturated while blocks keep waiting, so the next waiting block gets its set-aside core as soon as the last one is released.

These bounds hold:

- The longest-waiting block has a core set aside within ``STARVE_CYCLES`` + 5 cycles of becoming the longest-waiting block, unless it is launched first.
- Once the set-aside core fits the block, the block is committed within 3 cycles while ``launch_ready`` is high.

Because every block on the set-aside core completes in time and no new block goes there, the core eventually fits any legal block, so a waiting block cannot starve.

Completion path
---------------

Each channel is registered at its pins and again before a FIFO of four entries.
``cpl0_ready`` and ``cpl1_ready`` are flops.
A channel stays ready while its FIFO and its two register stages have room for one more completion, with the transfer of the current cycle counted as if it happened.
One busy channel runs at full rate, and with both busy the arbiter alternates, so each runs at half rate.

=====  ================  ===================================================================================
Cycle  Stage             Work
=====  ================  ===================================================================================
0      pins              transfer on ``cplN_valid`` and ``cplN_ready``
1      pin register      slot index and a copy of ``cplN_ready``
2      second register
3      FIFO              the arbiter takes one head a cycle
4      read              the launch-table bank is read; a core at or above ``NUM_CORES`` is marked here
5      apply             in-use check against ``busy``; resources given back; counters written at the end of the cycle
=====  ================  ===================================================================================

A completion is judged in its apply cycle.
It is valid if its slot is in use then, and otherwise it is dropped and counted.
A launch committed in the same cycle is checked against the counters before the completion, and its slot is the lowest that was free before the completion.
Both changes are written together, and launches committed from the next cycle on see the returned resources.

An in-range completion always writes its core, even when it is dropped, so that the pick stage can leave the core out like any other written core.

The launch table is written in the cycle after the commit, and the macro is read-first.
A completion read in that cycle, or in the commit cycle itself, would see the old word.
The apply stage therefore takes the shape from the two launch-table write registers when their index matches, the newer first.

Launch table
------------

The table has 512 entries, indexed by ``{core, slot}``, in four ``fakeregfile_128x64`` banks behind ``cwd_sram_2p``.
Each cycle it takes one write for a launch and one read for a completion.

==============  =======================================================
Field           Place
==============  =======================================================
bank            index[8:7], that is core[5:4]
address         index[6:0]
word[22:0]      the block's shape: ``warps_m1``, ``regs``, ``smem``
word[63:23]     written as zero
==============  =======================================================

The table holds only what a completion gives back.
Whether an entry is in use is kept in the ``busy`` bits, not in the table.
The four banks take the memory test requests 4 to 7 of the core engine.

Launch output
-------------

``launch_ready`` goes straight into a flop.
The launch output holds two entries in two pin registers, one for the case that the last cycle had no transfer and one for the case that it had.
The pins show one of them through a 2:1 mux whose select is the registered ``launch_ready`` alone, so the path to the pins is one flop, its buffer tree and the mux.
When the pins showed nothing in the last cycle, both registers hold the same entry, because no transfer can have taken place.
An entry is known to be taken one cycle after the transfer.
A commit needs a free entry, counting the entry shown in the last cycle as still held.
Two entries are enough for one launch per cycle, and ``launch_valid`` and ``launch_data`` stay unchanged until the transfer.

Fit counts
----------

``fit_count[c]`` is the sum over the cores of the least of the free slots and the free warps, register blocks and shared-memory blocks divided by 8·2^c, 32·2^c and 16·2^c.
It is kept as a running sum.
For each counter write, the class fits of the core before and after the write are taken, and their difference is added two cycles later.
After reset every core is empty and ``fit_count[c]`` is ``NUM_CORES`` · (8 >> c).

``fit_count`` in cycle t describes the counters as they stood in cycle t-2.
It counts every launch committed in cycle t-3 or earlier and every completion applied in cycle t-3 or earlier.
The set-aside core is counted like any other core.

Status and reset
----------------

=======================  ===============================================================================
Output                   Meaning
=======================  ===============================================================================
``tracker_idle``         registered: no slot in use, launch buffer empty, no completion in a channel or in the read and apply stages
``launch_count``         launches taken at the pins, counted one cycle after the transfer, wrapping
``cpl_error_count``      dropped completions, saturating at 65535
=======================  ===============================================================================

The per-core registers have no reset of their own.
While ``rst_n`` is low, the reservation bus carries the empty core to every core, and every clock gate is open.
``cpl0_ready``, ``cpl1_ready`` and ``launch_valid`` are low during reset.

Size and timing
---------------

These figures come from Yosys (``synth -flatten``, ``abc`` with the ASAP7 RVT SS libraries) on the tracker alone, before scan and buffering.
They are estimates, and the four banks are not counted.

==========  ======  =====  ==============
NUM_CORES   Cells   Flops  Clock gates
==========  ======  =====  ==============
32          15,215  2,263  32
48          19,616  2,919  48
64          23,562  3,571  64
==========  ======  =====  ==============

Synthesized unit by unit at 48 cores, each per-core register takes 145 cells (36 flops and a 2:1 mux per bit), the pick stage 2,400, the launch buffer 990, the bank wrappers with their memory-test muxes 1,040, the completion channels 530, the fit-count sum 540, and the fit stage, commit and apply logic 11,300.
Flattening removes about 4,200 of these 23,840 cells.

The deepest paths after mapping have 25 cell levels from flop to flop:

- fit stage, from the ticket choice through the shape mux to the 48 comparators,
- pick stage, from the removed cores through the two-level search to the second pick,
- apply stage, from the completion's core through the counter read and the add and subtract of the same-cycle launch,
- the before-and-after class fits of the running sum.

High-fanout nets will add buffer levels: ``take`` into the launch buffer, the ticket shape into 48 comparators, and the two write buses into every core.
These paths should be the first that we check after placement.

Murphi model
------------

The Murphi model of the reserve pipeline (``make model``) steps the loop cycle by cycle with its tables: the per-core counters, the fit and pick stage registers, the four history entries, the commit, the completion apply stage with the launch table (read-first) and its two write registers, and the waiting, wake, age order, timer, set-aside and kill logic.
It carries only the stalls and bypasses of the design.
Its reference state is the set of launches in use, updated at each commit and each valid completion.

It runs at the smallest size at which requests collide:

- 3 cores with 2 slots each,
- two resources besides slots, 3 warps and 1 shared-memory block per core,
- two shapes, one warp with one shared-memory block, and two warps with none, so two blocks of the first shape collide on shared memory, two of the second on warps, and one of each fills a core,
- 2 sources, where source k always offers a block of shape k,
- ``STARVE_CYCLES`` of 1,
- in every cycle, no completion, a completion for any slot in use, or one for the next free slot of a core (the slot that can meet a launch in flight).

It checks:

- every commit picks the least-loaded available core that fits, judged on the reference state, and finds a core whenever one fits,
- the value of every candidate is exact, and no two candidates stand for one core,
- the counters always equal capacity less the launches in use, so no core is oversubscribed and each completion is counted once,
- a completion sees its slot in use exactly when the reference does, and gives back the launched shape (never a stale table word),
- no launch lands on a core set aside for another block,
- the set-aside fit flag is exact, and a set-aside owner is always waiting,
- a waiting block that has not been woken fits no available core,
- the longest-waiting block gets a set-aside core within ``STARVE_CYCLES`` + 5 cycles, and its owner is launched within 3 cycles of the core fitting.

The run with 2 threads explores 2,923,655 states and fires 19,601,312 rules in 166 s, with 226 MB, and finds no error.
Rumur's deadlock check is off, because an idle cycle legitimately leaves the state unchanged.

To keep the run under five minutes the model leaves these out, which the testbench covers:

- ``launch_ready`` stalls and the launch buffer,
- the registered copy of the offers and stale tickets (the sources never change shape),
- the withdrawal of an offer under ``src_hold`` and the release of the set-aside core that goes with it,
- completions for cores at or above ``NUM_CORES``, which only count an error,
- the completion channels and the arbiter (a completion enters the read stage directly),
- the error counter, the status outputs and the fit counts,
- Rumur's liveness check, which was too slow, replaced by the two bounds above.

We checked that the model fails on a bad design.
Each of 13 faults put into the design gives a counterexample within a minute, and these are the testbench cases below.

Testbench cases from the model
------------------------------

Each case names the collision and the outcome that the testbench must check.

#. Read-first collision: a completion for the slot that a launch takes is read in the cycle of that launch's table write. It is valid and gives back the launch's shape.
#. Early completion: a completion for a slot reaches the read stage in the cycle that the launch on that slot is committed. It is valid in its apply cycle and gives back the launch's shape.
#. Completion on a core at the pick stage: a completion is applied on a core while a ticket is at the pick stage. The next launch sees that core's new value.
#. Back-to-back launches on one core: two tickets in a row whose best core is the same. The second launch counts the first.
#. Second pick: all cores idle, completions for unused slots of core 2 in two cycles in a row, and two sources offering one-warp blocks. The launches go to cores 0 and 1.
#. Completion two cycles back: cores 1 and 2 idle, and a completion for an unused slot of core 1 applied two cycles before a launch. The launch goes to core 1.
#. Launch and completion on one core in one cycle: both are applied, and the launch's slot is the lowest that was free before the completion.
#. Set-aside core set or released with tickets in flight: the two tickets behind it are dropped, and no other block lands on the set-aside core.
#. Failure and room in one cycle: a block fails in the cycle that a completion frees a core that fits it. The block is woken and launched without waiting for a set-aside core.
#. Release: the owner of a set-aside core is launched on another core. A second waiting block that fits the released core is woken and launched.
#. Launch and completion on one core, then another launch there in the next cycle: the second launch sees both.
#. Set-aside core fits after a completion: the owner is launched within 3 cycles.
#. Waiting block launched while its set-aside ticket is in flight: the ticket is dropped, and the next waiting block gets the set-aside core.

The unit's own runs also covered 48 one-warp blocks on idle cores (one block per core, 48 launches in 48 cycles), one launch per cycle with five sources and fitting blocks at 32, 48 and 64 cores, completions on both channels with random ready, and dropped completions for free slots and for cores at or above ``NUM_CORES``.
