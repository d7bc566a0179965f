Intake and rasterizer
=====================

The intake (``cwd_intake``) takes grid descriptors from the front end, keeps them in eight queues and offers the head of the highest-priority queue to the rasterizer.
The rasterizer (``cwd_raster``) holds up to four grids in grid slots, walks each one block at a time for the tracker and cuts forward ranges out of the walk when the balancer asks for them.
Its incoming walker turns peer batches and returned ranges back into single blocks.
Both units run on ``clk_core`` in the always-on domain.
The signals between the units are those of the note on units and their connections, and the behavior at the ports is that of the Payette-CWD interface note.

Descriptor link
---------------

``desc_valid`` and ``desc_data`` go straight into a ring of three registers, and ``desc_ready`` comes from a flop.
The head of the ring is the intake register, which writes its descriptor into the queue.
The other two entries are skid entries, so that a registered ready never loses a transfer.

We set ready from the registered fill of the ring and the descriptor arriving in the same cycle, and never from the SRAM arbitration.
``desc_ready`` is high in the next cycle when all of these hold:

- the fill of the ring plus the arriving descriptor is at most two,
- no held or arriving descriptor is for a queue that has 127 or 128 entries,
- ``bist_busy`` is low,
- the unit has been out of reset for at least one cycle.

The second rule keeps ready low for as long as the intake register waits on a full queue, and the descriptors behind it wait at the pins.
It also drops ready early for a queue that is one short of full, which costs at most a cycle or two near full.
``desc_ready`` is gated by ``rst_n`` directly, because that reset asserts without a clock.
It first rises in the second cycle after ``rst_n`` releases.

A descriptor with ``regs`` above 256 or ``smem`` above 128 is accepted, never enters the ring and increments ``desc_error_count`` one cycle later.
The counter saturates at 65535.
``intake_empty`` is high when the ring and every queue are empty.

Queue layout
------------

Queue q lives in SRAM q/2 (a ``fakeram_256x128`` behind ``cwd_sram_1p``) at address {q[0], index[6:0]}.
Each queue is a ring of 128 words with 8-bit read and write pointers, so a full ring and an empty one differ in the top bit.
A word holds the 95 descriptor bits that are used later (grid tag, dimensions, resources, kernel).
The queue number is given by the address, the reserved bits are dropped, and the top 33 bits are written as zero.

A per-queue count covers every descriptor of the queue: those in the SRAM, one whose read is in flight, and the head register.
A queue is full at 128, and the intake register writes only to a queue below that.

SRAM sharing and rates
----------------------

Each SRAM serves two queues with one access a cycle, either a write from the intake register or a refill read for one of its heads.
A refill read wins, because it sits on the grid latency.
A write that lost to a read wins in the next cycle.

A descriptor for a queue whose head register is free, with nothing stored and no read in flight, skips the SRAM and goes straight into the head register.
Every other descriptor costs one write and, later, one read.

With the priority rule below, a queue can have a refill read at most every second cycle, and refill reads come in runs of at most two on one SRAM.
A burst into one SRAM is therefore written at one descriptor a cycle when its queues are not being drained.
Each refill read on that SRAM takes one write cycle, and ready drops for about one cycle each time.

=========================================================================  =================
Case (unit testbench)                                                      Result
=========================================================================  =================
Burst of 100 into queues 4 and 5, no grids taken                           100 in 100 cycles
Burst of 100 into queue 7 while queue 6 (same SRAM) is taken each cycle    100 in 129 cycles
200 into random queues, grids taken in 30% of cycles                       200 in 201 cycles
=========================================================================  =================

Head prefetch
-------------

Every queue has a 95-bit head register behind its own clock gate (``cwd_clock_gate``, test enable ``scan_en``).
A queue asks for a read when it has stored entries, no read in flight, and a head register that is empty or is taken in this cycle.
The read is issued in the cycle of the take, the word comes out of the SRAM in the next cycle, and the head register is valid in the cycle after that.
A queue therefore offers a new head two cycles after each take.

Arbiter
-------

The winner is the lowest-numbered queue whose count is nonzero, taken from a registered flag.
``grid_valid`` is high when the winner's head register is valid, and ``grid_desc`` is that head with its queue number.
A higher queue whose head is still being refilled blocks the lower queues for those cycles, so the order is strict priority and not merely priority among the valid heads.
``grid_take`` removes the head in the same cycle.

Back-to-back loads from one queue come every second cycle.
With a take offered in every cycle, three grids in queue 0 and two in queue 6 leave as 0, -, 0, -, 0, 6, -, 6 in the unit testbench.

Grid slot life cycle
--------------------

A slot is free when it is empty, or when its walk has ended, its offered block has been taken or withdrawn, and ``slot_hold`` is low.
``slot_hold`` is high only while a forward plan or an emitted range of the slot is in flight in the balancer.
Ranges of the grid that wait in the balancer's retention table carry their own descriptor, so they do not keep the slot.
``grid_take`` is ``grid_valid`` and any free slot, and the lowest free slot loads ``grid_desc`` at the end of that cycle.
The slot's descriptor registers sit behind a clock gate that opens only on a load.
In the next cycle the slot offers block (0, 0, 0), and its walk position holds block (1, 0, 0), (0, 1, 0) or (0, 0, 1), or nothing for a grid of one block.

A slot that is finished and not held is cleared at the next edge, and it can be loaded in that same cycle.
The cycle after the last block is taken is therefore the first in which a new grid can load, and the new grid's first block is offered one cycle later.

Each slot reports, from registers that lag the walk by one cycle:

==================  =====  ===========================================================================
Signal              Width  Value
==================  =====  ===========================================================================
``slot_active[g]``  1      the slot has a walk position, so blocks are left behind the offered block
``slot_class[g]``   2      ``shape_class`` of the grid, 0 for an empty slot
``slot_left[g]``    5      the blocks that one range may take from the walk position, at most 16
``slot_stale[g]``   1      the walk has ended and the offered block has waited untaken for 8 cycles
==================  =====  ===========================================================================

Walk and forward emission
-------------------------

A slot offers one block (``src_valid``) and keeps the walk position behind it, in x, then y, then z order.
On ``src_take`` the walk position becomes the offered block and the walk moves on by one, so the next block is offered in the following cycle.

``src_more`` tells the tracker whether a take in this cycle leaves a block offered in the next one.
For a slot it is the walk position's valid bit, or, when the slot emits a range in the same cycle, whether blocks are left behind the range.
It comes from slot registers and the balancer's registered plan, never from ``src_take``.

When the balancer's plan names a slot with a walk position, the slot emits a range in the same cycle:

- ``fwd_range.first`` is the walk position.
- ``fwd_range.count`` is the smallest of ``fwd_plan_count``, the blocks left in the grid, and the row bound below.
- If the offered block is taken in the same cycle, the block behind the range becomes the offered block and the walk moves on by ``count`` + 1.
- If it is not taken, the offered block stays and the walk moves on by ``count``.

A plan for a slot without a walk position gives no range, and ``fwd_valid`` stays low.

Offer withdrawal
----------------

A slot whose walk has ended keeps its last block offered until the tracker takes it.
If no local core fits that block, the slot would stay in use although the peer has room.
Each slot therefore counts the cycles in which its offered block stays untaken after its walk has ended.
After 8 such cycles the slot is stale, which the balancer sees one cycle later as ``slot_stale``.
A block that fits a local core is usually taken sooner, because the five sources share one ticket a cycle and a ticket reaches its commit in three.
A stale block may still fit, for example when ``launch_ready`` has been low for 8 cycles or a ticket was killed, and the balancer then forwards it if the peer has the larger capacity, as for any range.
The count restarts on a load, a take and a withdrawal, and while the slot has a walk position or no offer.

The balancer may then plan the offered block as a one-block range, under the same capacity rule as any range.
Such a plan arrives with ``fwd_plan_offer`` high, one cycle after the balancer has stopped the tracker from committing the block (see Balancer and seam domain, Forward sizing).
If the slot is still stale, it emits ``fwd_range`` with the offered block as ``first`` and a count of 1, clears its offer and leaves its walk position as it is.
It is free once the range has left the balancer's pipeline.
If the tracker took the block in the cycle between, the count has restarted, the slot emits nothing and ``fwd_valid`` stays low.
An assertion in the slot checks that a withdrawn block is never taken in the same cycle.

The row bound keeps the arithmetic to one carry in x.
A range takes at most the rest of the walk position's row and all but the last block of the next row, that is x_room + 1 + dim_x_m1 blocks, where x_room is dim_x_m1 less the walk position's x.
In the last row of the grid the bound is the rest of that row.
It only binds for grids with rows of 16 blocks or fewer, because a longer row lets every plan through.
For a grid one block wide the bound is one block.

Each slot has its own forward logic, because selecting the planned slot first put a 4:1 mux on the loop from the walk position back to itself.
A register x_room is kept beside the walk position for the same reason.
The loop then runs from x_room and the plan count through a 5-bit compare to the next walk position.

Incoming walker
---------------

Source 4 walks peer batches (``in_valid``, ``in_desc``, ``in_range``) and returned ranges (``ret_valid``, ``ret_range``).
A returned range takes its descriptor and class from its retention entry (``ret_desc``, ``ret_class``), since the grid slot that forwarded it may hold another grid by then, and it is launched with ``src_remote`` low.
A batch is launched with ``src_remote`` high.

The walker holds two ranges, the one being walked and one behind it, each with its own descriptor copy behind a clock gate.
It takes a new range whenever fewer than two are held.
When a batch and a returned range are offered together, the kind not taken last time goes first.
After the last block of a range is taken, the next range is offered in the following cycle, from the store or straight from the arrival in that cycle.
The walker's ``src_more`` is high while the walked range has blocks left behind the offer, or at its last block when the stored range has the same shape.
A range arriving in that cycle is not counted, to keep the seam inputs off the path into the tracker.
In the unit testbench, back-to-back one-block batches gave 114 takes in 114 cycles.

Pending charge
--------------

``pending_charge[c]`` (``FIT_W`` bits per class) is the charge of every block taken in by the walker and not yet taken by the tracker.
A block of class g is charged max(1, 2^(g-c)) to class c.
We keep it as one counter per class.
The counter adds a range's charge at the edge of ``in_take`` or ``ret_take``, so the charge shows in the same cycle as the balancer's received count.
It drops a block's charge at the edge of ``src_take`` on source 4.
With two ranges of 16 blocks of class 3, the largest value is 256.

Latency by cycle
----------------

Cycle 0 is the cycle in which a head register is valid and a slot is free.

=====  ==========  ===================================================================
Cycle  Unit        Step
=====  ==========  ===================================================================
-2     intake      descriptor transfer at the pins, into the intake register
-1     intake      intake register into the head register of an empty queue
0      intake      arbiter offers the head; the slot loads it at the end of the cycle
1      raster      the slot offers block (0, 0, 0) with ``src_valid``
=====  ==========  ===================================================================

From a valid head to ``src_valid`` takes one cycle, against a budget of three.
From the transfer at the pins it takes three cycles.
The unit testbench measured one cycle on all 180 grid loads and three cycles from the pins.
A first forward range can come three cycles after the load, once the registered ``slot_active`` has reached the balancer and its plan.

Timing
------

We synthesized each unit, and the two together, with Yosys (``read_slang``, ``synth -flatten``, ``abc`` against the ASAP7 RVT SS Liberty).
We then sized and buffered them in OpenROAD with no placement, so wires are not included.
For a trial 1.0 ns clock with 35 ps uncertainty, the worst paths were:

=========================================================  ======
Path                                                       Delay
=========================================================  ======
raster, register to register (forward loop)                941 ps
raster, ``fwd_plan_*`` to slot registers                   913 ps
raster, ``src_take`` to slot registers                     508 ps
raster, ``ret_range`` and ``in_*`` to walker registers     955 ps
intake, register to register                               953 ps
intake, pins to registers, 400 ps input delay included     924 ps
intake head registers to raster slot registers             763 ps
=========================================================  ======

The plan and the returned range are registered in the balancer, so their own clock-to-output adds about 100 ps.
``src_take`` feeds only the last select of the slot and walker registers, and it may arrive as late as about 0.7 ns into the 1.25 ns cycle.

Cell estimate
-------------

Same synthesis, cells as counted by ``stat``:

=========================  ======  =====  ===========  ==========================================
Unit                       Cells   Flops  Clock gates  Note
=========================  ======  =====  ===========  ==========================================
``cwd_intake``             6,347   1,299  8            four ``fakeram_256x128`` besides
of which ``cwd_sram_1p``   1,060   4                   test muxes and read compare of the wrappers
``cwd_raster``             6,930   1,071  6
of which one slot          1,149   176    1            forward logic included
of which incoming walker   1,456   335    2
=========================  ======  =====  ===========  ==========================================

Together the two units take about 13,300 cells, about a quarter of the 50,000 in the floorplan estimate of the Payette-CWD specification.
Most of the rasterizer's logic is the four copies of the forward logic and the two descriptor copies in the walker.

Weaknesses
----------

- The row bound cuts ranges in grids with rows of 16 blocks or fewer, down to one block per range for grids one block wide. Each range costs a header and a descriptor flit on the seam.
- Strict priority and the two-cycle refill give one grid every second cycle from a single queue, so grids of one or two blocks cannot keep one launch per cycle.
- ``desc_ready`` drops near full and for about a cycle per refill read on the SRAM that is being written.
- Head registers, slot descriptors, walk positions and walker ranges have no reset. Their outputs (``grid_desc``, ``src_block``, ``src_shape``, ``src_kernel``, ``src_grid_id``, ``fwd_range``, ``fwd_desc``) are defined only while their valid is high.
- ``slot_active``, ``slot_class`` and ``slot_left`` lag the walk by one cycle. A plan may then ask for more than is left, and the range is cut when it is emitted.
- ``pending_charge`` drops in the cycle after ``src_take``, so the tracker's ``fit_count`` must include a reservation by then, or the reported capacity is one block too high for a cycle.
- The forward loop and the walker arrival paths use about 0.95 ns of the 1.2 ns budget before wires. The balancer's plan and return registers should sit beside the rasterizer.
- The rule that a write which lost once wins next time was never exercised in the unit testbench, because strict priority leaves at most two refill reads in a row.
- The unit testbenches and the timing runs live outside the repository. The top-level testbench has not been run against these units.
