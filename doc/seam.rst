Balancer and seam domain
========================

The balancer (``u_balancer``, ``clk_core``, always-on VDD) decides which block ranges go to the peer die and keeps every forwarded range until the peer has counted it.
The seam domain (``u_seam``, ``clk_seam``, VDD_SEAM) carries the flits to and from the die-to-die adapter, holds the two batch queues and the remote occupancy mirror, and owns the seam halves of every crossing.
The message format and the rules that a peer must follow are in the die-to-die flit section of the interface specification.
These notes cover how the two units implement them.

Forward sizing
--------------

Capacity is counted per size class.
For each class c the balancer holds:

* ``fb_fit[c]``, the peer's fit from the last accepted feedback,
* ``reserve[c]``, the charge of every range from the cycle that planned it until feedback, a re-base or a return settles it,
* ``local_fit[c]``, its own feedback value, which is ``fit_count[c]`` less the largest ``pending_charge[c]`` of the last four cycles, and 0 while ``pwr_seam_park`` is high.

A range of n blocks of class g is charged ``n << (g - c)`` to each class c below g and n to every other class.
The planner has two stages:

1. From the registered ``fb_fit`` and ``reserve`` it forms ``capacity[c]`` (floored at 0) and, for each class g, ``limit[g]``, the largest n that class g and every class with a range held can take, capped at 16.
   A class counts as held while ``held_ranges[c]``, the number of its ranges from plan until retirement, return or re-base, is not 0.
   It also registers whether ``capacity[g]`` exceeds ``local_fit[g]``.
2. It picks the next grid slot in rotation whose class is both wanted and has a non-zero limit, and which either is active with blocks left beyond its offered block or is stale (``slot_stale``, below).
   ``fwd_plan_count`` is 1 for a stale slot and otherwise the smaller of the limit and ``slot_left``, and the charge of the full plan enters ``reserve`` in the same edge.

A plan is always followed by a cycle without one, so every plan sees the charge of the one before it in ``limit``.
No plan is made in the two cycles after new feedback is accepted, so a plan is never sized on feedback older than the latest.
When the rasterizer emits fewer blocks than planned, the difference is refunded one cycle later.
With these two rules, forwarded work never exceeds the capacity that the latest feedback reports, whatever its age.

A slot is stale when its walk has ended and its offered block has stayed untaken for 8 cycles, which means that the block fits no local core.
A plan for a stale slot forwards that offered block alone, and it must not meet a launch of the same block.
The tracker decides a cycle ahead whether an offer will still stand at its commit, so the plan goes out in these steps:

=====  =============================================================================================================
Cycle  Step
=====  =============================================================================================================
0      the plan is made (``fwd_plan_count`` 1) and its charge enters ``reserve``
1      ``offer_hold[g]`` is high, so the tracker commits no take of slot g from cycle 2 on; a take that it decided in cycle 0 can still happen now
2      ``offer_hold[g]`` is still high; ``fwd_plan_valid`` and ``fwd_plan_offer`` reach the rasterizer, and the slot emits its offered block as a one-block range if the block is still untaken, or emits nothing
3      the range is staged and written to the retention table, or the charge of a range that was not emitted is refunded
=====  =============================================================================================================

``offer_hold`` comes from registers. No other plan is made until the withdrawal has been staged, and a re-base or a link init waits for it as for any plan in flight.

Planning also stops while the link is not up and acknowledged, before the first feedback of the current sequence, while the peer is parked, while ``pwr_seam_park`` is high, while ``fwd_enable`` is low, while the retention table is full, while a control message waits to be queued, and while the outgoing crossing holds more than one flit.

Counts, retention and re-base
-----------------------------

The balancer keeps two 16-bit protocol counts: the forwarded count (``fwd_base``) and the retired count.
The received count is the low half of ``recv_count``, which counts a peer batch when its last block leaves on ``launch_data``.
All three live in the always-on domain, so seam resets and park leave them alone.

The incoming walker tags the last block of each peer range with the range's count (``src_end_count``).
The tag rides with the block through the tracker's launch buffer, and the tracker reports it on ``peer_launched`` in the cycle after the block left the pins.
The balancer keeps ``uncounted``, the blocks of peer ranges taken at ``in_take`` and not yet reported, so that it knows when every batch taken is counted.

Every range that goes out is written to the retention table, a 16-entry ring of grid slot, first block, count and class.
Each entry also keeps the descriptor fields that a returned range needs: grid tag, ``dim_x_m1``, ``dim_y_m1``, the block shape and the kernel (87 bits, behind a clock gate per entry).
They are written from the staged descriptor when the range is pushed, so a grid slot can load another grid while ranges of its earlier grid are retained.
Feedback that arrives while a re-base runs is dropped without a check, because the counts are not settled until its last cycle.
When accepted feedback reports a received count beyond the retired count, the head entries that it covers are retired one per cycle, and their charge leaves ``reserve``.
The table is a prefix of what was sent, because the seam never lets a later batch out after an earlier one was lost (below).
A count that runs ahead of the forwarded count sets ``seam_error`` and is not used.
A count that ends inside an entry retires the entries before it and sets ``seam_error`` once that entry is at the head, and the entry stays until a later count covers it.
Only the feedback that the balancer reads from the mirror is checked, so a feedback header that the next one replaces before a status snapshot is not.
A count inside an entry is found only when that entry reaches the head, so it also goes unreported if a later accepted count covers the entry first.
While the die is waiting, feedback is neither accepted nor checked.

A re-base runs on a link init that is new or that acknowledges the die's own sequence:

1. It waits until no range is being planned or queued.
2. Unless the link init has ``core_reset`` set, or the die has not been aligned since its own core reset (a re-base aligns it when the die is not waiting or the re-base ends its waiting), it retires the entries that the link init's count covers.
   A count that ends inside an entry or beyond the forwarded count sets ``seam_error``, and the re-base goes on.
3. It hands every remaining entry back on ``ret_valid``, one per ``ret_take``, with the entry's descriptor fields on ``ret_desc`` and its class on ``ret_class``.
4. In its last cycle it sets the forwarded and retired counts to the link init's count, clears ``reserve``, drops the accepted feedback and clears the park state of both sides.

A grid slot is held (``slot_hold``) only while a plan or an emitted range of it is in flight, so that it is not reloaded under the plan.
Retained ranges do not hold their slot.

Every batch header carries the index of its retention entry in its ``entry`` field (bits 61:58), which the peer ignores.
When the seam hands back a batch that it discarded, the balancer scans the table for the entry with that index and the same slot, first block and count.
The index makes the match exact, because one slot can have retained ranges of two grids with the same first block and count.
It returns that entry, takes its blocks off the forwarded count, and marks it empty.
An empty entry leaves the table when it reaches the head.
A handed-back batch that matches nothing was already returned by a re-base.

Link state machine
------------------

The balancer follows the link through these flags:

===================  =================================================================================
Flag                 Set while
===================  =================================================================================
``link_view``        the seam reports the link up and its domain is live
``start_pending``    a new sequence was decided and its link init is not queued yet
``waiting``          the die's own link init is not yet acknowledged, and incoming batches are dropped
``fresh``            the core domain left reset and has not queued its first link init
``aligned``          a re-base has happened since the core domain's reset
``core_reset_flag``  the core domain was reset and no sequence has been acknowledged since
``peer_parked``      the peer's park arrived in the current sequence
===================  =================================================================================

A new sequence starts when ``link_view`` rises, and when ``pwr_seam_park`` falls after the die's park went out.
``link_view`` rises also while the die is idle, so an idle die whose link comes back starts a sequence while ``pwr_seam_idle`` stays high.
No batch is offered while a link init, starting or answer, waits to be queued, and the link init is queued once no range is in flight and ``uncounted`` is 0.
Its received count therefore stays frozen from then on.
No incoming message is taken in the cycle that queues a starting link init, so an acknowledge of the sequence it replaces is read against the new ``seq``.
The seam keeps the link down for 16 cycles after any drop, and a seam reset outlasts the core synchronizers, so the balancer sees every drop and every reset.

Incoming messages are handled in order, one at a time:

===============  ==================================================================================
Message          Action
===============  ==================================================================================
batch            offered on ``in_valid`` unless the die is waiting or fresh, in which case it is dropped, and left waiting while idle
link init        adopted as the feedback epoch, re-based on if new or acknowledging, answered if new
park             sets ``peer_parked`` and queues a park acknowledge, unless the die is waiting
park ack         completes the park exchange; dropped as stale with no park outstanding since the last re-base
handed back      scanned for in the retention table and returned
===============  ==================================================================================

A fresh die drops everything until its own link init is queued.

Park and wake
-------------

While ``pwr_seam_park`` is high the die plans nothing and reports zero fit.
With the link up it queues a park message behind its last batch.
The peer stops forwarding and answers with a park acknowledge behind its own last batch.

``pwr_seam_idle`` rises when one of these sets of conditions has held while two status snapshots from the seam arrived:

=====================================  ====================================================
Link up                                Link down
=====================================  ====================================================
park sent and acknowledged             seam gate closed, so everything queued was discarded
not waiting                            not in a wake before the link came up
retention table empty
``uncounted`` 0
incoming path empty, seam and core     incoming path empty, seam and core
outgoing path empty, seam and core     outgoing path empty, seam and core
every credit back
final received count sent in feedback
=====================================  ====================================================

The second snapshot was sampled after every flit that the core side counted had left the crossings, so the seam's view and the core's agree.
While parking, the seam sends no unchanged periodic feedback, otherwise one credit would nearly always be out.

Once idle, the balancer takes only park, park acknowledge and link init messages, and only while ``link_view`` is set.
It queues starting link inits, link init answers and park acknowledges, but no park and no range.
A batch stays in the incoming path until idle falls.
Idle falls when ``pwr_seam_park`` falls, when ``seam_iso`` falls after it had risen during idle (a wake), or at a core reset, which clears ``idle_q``.
``seam_iso`` follows ``pwr_iso_en`` one cycle late and stays high through the isolation hold, so the wake is seen only when the hold ends and idle stays high until then.
After a wake the die may not park again without a link until the link has come up, so that link init can run while ``pwr_seam_park`` is still high.

The park exchange (``park_sent``, ``ack_seen``) is cleared only by a re-base.
When ``pwr_seam_park`` falls after the park message went out, planning stays closed until the re-base of the new sequence, and an acknowledge that arrives after the fall still completes the exchange.

The wake is kept in ``iso_seen`` (isolation seen while idle) and ``woke`` (a wake that has not yet reached the link), which have no reset, and ``park_q`` follows its pin through a core reset:

==============  ==========================================================================================
Register        Next value
==============  ==========================================================================================
``iso_seen_q``  ``park_q && iso_q && (iso_seen_q || idle_q || !rst_n)``
``woke_q``      ``park_q && !link_view_q && (woke_q || iso_seen_q && !iso_q) && (rst_n || !seam_in_reset)``
==============  ==========================================================================================

A core reset under isolation or in the isolation hold therefore keeps the wake, and one that overlaps a seam reset, as at power-up, clears a wake not yet reached.

Isolation and resets
--------------------

``pwr_iso_en`` is registered at the pin in ``u_balancer.iso_q``, which drives every clamp (``seam_iso``).
The register has no reset, so a core reset neither opens nor closes the clamps and the peer keeps its link.
In release 1.0 it follows its pin in every cycle.
The always-on halves of all crossings are flushed while ``seam_iso`` is high or the seam domain is in reset, and the seam halves while the core domain is in reset.

The isolation hold keeps ``iso_q`` set after ``pwr_iso_en`` falls until a qualifying seam reset has been recorded (interface specification, section on power control).
The registers below do it, all in ``u_balancer`` on ``clk_core`` in the always-on domain.
The core reset is the balancer's synchronized ``rst_n``.

============================  ==========  ===================================================================================
Register                      Reset       Next value
============================  ==========  ===================================================================================
``seam_reset_pin_q[1:0]``     none        ``!rst_seam_n`` through two stages, the last of which is ``seam_in_reset``
``seam_reset_cycles_q[4:0]``  core        0 while ``seam_in_reset`` is 0, otherwise one more, saturating at 29
``seam_reset_seen_q``         none        ``seam_in_reset && (seam_reset_cycles_q == 29 || !rst_n) || seam_reset_seen_q && iso_q``
``iso_q``                     none        ``pwr_iso_en || iso_q && !hold_release``
``iso_held_q``                none        ``!pwr_iso_en && iso_q && !hold_release``, read as ``STATUS.ISO_HELD``
============================  ==========  ===================================================================================

Here ``hold_release`` is ``seam_reset_seen_q && (!seam_in_reset || !rst_n)``, so the hold ends only once the recorded seam reset has been released, or at once in a core reset.
The synchronizer has no reset, so neither a core reset nor isolation can hide a seam reset from it.
The count is the only one of these registers that a core reset clears, and a seam reset seen during a core reset is recorded at once.
A core reset alone therefore never ends the hold, and the resets asserted together at power-up leave ``iso_q`` following its pin from the fourth ``clk_core`` edge on.
The flush of the always-on halves returns their pointers to zero and keeps their storage, so a seam that stays powered and out of reset under isolation sees the write pointer of the outgoing FIFO jump back.
What the seam then reads never leaves the die, because its east-edge outputs are clamped too, and the seam reset that must come before the clamps open clears it.
The record is kept while ``iso_q`` is set and dropped in the cycle after it clears.
Everything that reads ``seam_iso`` is unchanged, that is the clamps, ``STATUS.ISOLATED``, the clearing of the forwarded status count, the idle and wake logic and the register block's isolation view ``u_cfg.u_iso_sync``.
In test mode the clamps follow the ``pwr_iso_en`` pin, so the hold has no effect there.

================  ================================================================================
Event             Effect
================  ================================================================================
seam reset        seam queues, receive buffer, credits and mirror cleared, link down, retention kept, isolation hold ended once it qualifies
core reset        counts and retention cleared, both seam queues flushed, seam error flags cleared, ``pwr_seam_idle`` low, next link init has ``core_reset``
isolation         balancer sees no seam, forwarded status count cleared, retention kept, in the hold too
================  ================================================================================

Seam domain
-----------

The seam domain has its own reset synchronizer on ``rst_seam_n`` (``u_reset_sync``, bypassed by ``scan_mode``).
Every east-edge input is registered at the pins, and every east-edge output comes from a register.

Receiver
~~~~~~~~

``u_rx`` registers ``d2d_rx_valid``, ``d2d_rx_flit`` and ``d2d_link_up``, and keeps an 8-entry receive buffer.
``d2d_link_ready`` rises 64 ``clk_seam`` cycles after the seam leaves reset, once the buffer is empty.
A seam reset of our own die does not drop ``d2d_link_up``, so flits and credit pulses that the peer sent before it saw ``d2d_link_ready`` fall still arrive after the reset.
The receiver and the transmitter ignore ``d2d_rx_valid`` and ``d2d_tx_credit`` while ``d2d_link_ready`` is low, which drops them without a protocol error.
With the 40 ns minimum reset, the window covers a round trip through the adapter of up to about 100 ``clk_seam`` cycles, twice the seam round trip of the specification.
It counts the credits that the peer holds, grants one per cycle while the link is live and buffer occupancy plus held credits is below 8, and forgets them when the link drops.
It sorts the buffer head:

* feedback updates the mirror and is dropped,
* a batch header updates the mirror and is held until its descriptor arrives, then both are written to the incoming queue (the header without its feedback field),
* a link init increments the 9-bit epoch, clears the mirror and is written with the new epoch in its reserved bits 51:43,
* park and park acknowledge are written as they are.

The epoch counts link inits as they enter the incoming queue, and the balancer adopts one when it takes the link init.
At most 271 link inits can lie between the two (receive buffer, incoming queue with its output buffer, crossing and message register), so 9 bits never wrap onto the balancer's epoch while one waits untaken.
The receiver's and the transmitter's protocol error flags are cleared while the core domain is in reset, so that ``STATUS.LINK_ERROR`` holds only until a core reset.

A held batch header whose descriptor has not arrived when the link drops is discarded.
A held header that meets a flush of the incoming queue (a core reset) is marked bad, so its descriptor is dropped instead of reaching the core side alone.

Transmitter
~~~~~~~~~~~

``u_tx`` registers ``d2d_tx_credit``, counts credits, and owns the discard gate.
The credit count is cleared while the registered ``d2d_link_up`` or our own ``d2d_link_ready`` is low, not while the link is held down, because the peer's first credits can arrive in the same cycle as the rise of ``d2d_link_up``.
Those credits are kept, and flits go out once the 16-cycle hold has ended.
The gate closes when the link drops and while the core domain is in reset, and opens when a starting link init reaches the head of the outgoing queue.
The balancer marks a starting link init with bit 53, and the transmitter clears that bit on the wire, where it is reserved.
While it is closed, every queued message is dropped, and each batch header goes back through the incoming queue as an internal type 6 flit.
While it is open, the transmitter sends in this order: the descriptor that follows a batch header, feedback that is due (after a link init, or 32 cycles), the queue head, and changed feedback.
A batch header goes only with two credits and its descriptor already in the queue's output buffer, and it carries the current local feedback.
The descriptor is copied into the transmitter when its header leaves and is always sent from that copy in the next cycle.
A queue flush from a core reset or a link drop can therefore never separate the two flits, and the copy left in the queue is popped or flushed.
A header leaves at most two cycles after ``d2d_link_up`` falls, so its descriptor stays within the four cycles that the interface allows.
The local feedback crosses from ``clk_core`` some cycles behind the received count that a link init carries.
After each link init the transmitter holds feedback back, on batch headers too, until the local count has reached the count of that link init, so the peer never sees the count go back.
It compares the two counts only until they first agree in that sequence, because the sign of their difference turns over once 0x8000 more blocks have been received.
The park message reaches the transmitter through the outgoing queue, and the parking flag through the local feedback snapshot, so the snapshot can still report room sampled before the park.
From each park message the transmitter therefore sends fit fields of 0 until two more local snapshots have arrived, since the second of them was sampled after the message had reached the seam.
It also sends them as 0 whenever the snapshot's parking flag is set.

Queues
~~~~~~

``u_out_queue`` and ``u_in_queue`` are each two ``fakeram_256x64`` macros through ``cwd_sram_1p`` (``BITS`` = 64), side by side as one 128-bit by 256 queue, followed by a two-flit output buffer.
The single port is shared like this:

* while the macros hold nothing and the output buffer has room, a write goes straight to the buffer and the macros are not used,
* otherwise a waiting write and a waiting read alternate cycle by cycle, and either takes every cycle when the other is idle.

Each direction therefore gets at least one flit every two ``clk_seam`` cycles (500 Mflit/s, 250 Mbatch/s) under contention, and one flit per cycle alone or through the bypass.
At 0.31 batches per core cycle, batches of two or more blocks carry more than the 0.5 forwarded blocks per core cycle of the peak workload.
The link itself is the tighter limit.
Eight credits per credit round trip of about 50 ``clk_seam`` cycles give 0.16 flits per cycle, so batches must average at least five blocks to forward 0.5 blocks per core cycle.

While the seam memory test runs (``u_bist_seam`` busy), neither queue touches its macros.
Macros 0 and 1 of ``u_bist_seam`` are the outgoing queue's low and high halves, and 2 and 3 the incoming queue's.

Mirror
~~~~~~

``u_mirror`` keeps the latest feedback from the peer with its epoch, and sends it to the balancer with the seam status (outgoing path empty, incoming path empty, credits full, gate open, last feedback sent and its count, protocol error) as one 88-bit snapshot.
It also receives the local feedback snapshot (four fits, the received count and the parking flag) for the transmitter.
The balancer accepts mirrored feedback only when its epoch equals that of the last link init that it took, so feedback from before a link init is never used after it.

Crossings
---------

Every signal between ``clk_core`` and ``clk_seam`` passes one of the crossings below.
Seam outputs pass the clamps (``u_clamp_*``) on their way to the balancer.

=========================================  ===============================  ==============================================
Instance                                   Scheme                           Carries
=========================================  ===============================  ==============================================
``u_balancer.u_out_fifo``                  Gray FIFO write half, 4 x 128    outgoing flits, storage on ``clk_core``
``u_seam.u_out_fifo``                      Gray FIFO read half              outgoing flits into ``u_out_queue``
``u_seam.u_in_fifo``                       Gray FIFO write half, 4 x 128    incoming flits, storage on ``clk_seam``
``u_balancer.u_in_fifo``                   Gray FIFO read half              incoming flits into the balancer
``u_balancer.u_local_send``                qualified transfer, 57 bits      local feedback and parking flag
``u_seam.u_mirror.u_local_receive``        qualified transfer, receive      local feedback for the transmitter
``u_seam.u_mirror.u_status_send``          qualified transfer, 88 bits      mirror, epoch and seam status
``u_balancer.u_status_receive``            qualified transfer, receive      mirror, epoch and seam status
``u_balancer.u_seam_active_sync``          ``cwd_sync``, 1 bit              seam domain out of reset, flushes core halves
``u_balancer.u_link_sync``                 ``cwd_sync``, 1 bit              seam link live
``u_seam.u_core_active_sync``              ``cwd_sync``, 1 bit              core domain out of reset, flushes seam halves
``u_seam.u_reset_sync``                    ``cwd_reset_sync``               ``rst_seam_n``
``u_balancer.seam_reset_pin_q``            two flops without reset          ``rst_seam_n`` into ``clk_core`` for the isolation hold (release 1.1)
``u_seam.u_bist_seam``                     its own toggle synchronizer      memory test start from ``clk_cfg``
=========================================  ===============================  ==============================================

The sending half of a qualified transfer never clears its held data.
A reset of the sender returns the request toggle to 0, and a receiver that has not yet seen the last toggle may take the data once more, so it must find the last sample there and not a cleared word.
Each read half and each receiving half has one register after its synchronizer, so a pointer or toggle that jumps when the other side resets arrives after the flush level from the same reset.
An entry or a snapshot is therefore stable for three destination cycles before its qualifier is seen.

These paths need ``set_max_delay 1.0 -ignore_clock_latency`` (one ``clk_seam`` period) with ``set_false_path -hold``:

* The Gray write pointers of ``u_balancer.u_out_fifo`` and ``u_seam.u_in_fifo`` into the read halves' ``u_write_sync``, and the read halves' pointers into the write halves' ``u_read_sync``. One period keeps the skew between bits below one destination cycle.
* FIFO data from the storage of ``u_balancer.u_out_fifo`` to ``u_seam.u_out_queue``, and from the storage of ``u_seam.u_in_fifo`` to the balancer's message registers.
* Held snapshot data from ``u_balancer.u_local_send`` to ``u_seam.u_mirror.u_local_receive``, and from ``u_seam.u_mirror.u_status_send`` to ``u_balancer.u_status_receive``.
* Toggles and levels into every ``cwd_sync`` listed above, and the balancer's ``core_active`` (its synchronized reset) into ``u_seam.u_core_active_sync``.

The read address of each FIFO (reader's clock) goes through the writer's storage multiplexer and back to the reader's registers, so that path is timed normally on the reader's clock, across the isolation slice.

Interface assumptions
---------------------

The balancer relies on two timings of its neighbours:

* ``pending_charge`` rises no later than the cycle after the ``in_take`` or ``ret_take`` that it counts.
* ``fit_count`` shows a launch within three cycles of the cycle in which that block left ``pending_charge``.
  The pending charge is held at its largest over four cycles to cover this.
  The received count moves two cycles after the take of a batch's last block at the earliest and is sent three cycles late, so feedback never counts a batch whose launches ``fit_count`` does not yet show.

Protocol model
--------------

The model of the messages between two dies (Murphi) checks, at the smallest size where requests collide:

* no block is lost or launched twice, except a block that the core reset of its die cut short, which may be launched once more,
* a block is never retired unless the peer launched it, and never returned after the peer took it,
* a block that the peer took and lost to its core reset before launch is returned and launched here,
* every plan, with the blocks truly in flight, fits the feedback that it was sized on, in its own class and in every class with a block in flight,
* the credits held, plus the flits on the wire and in the buffer, never exceed the buffer,
* the retention table always holds exactly the forwarded blocks not yet retired,
* from every state, a state is reachable where every block is launched and nothing is retained, and one where a park request has completed (deadlock freedom).

A message that a state does not expect is an error in the model.
The model follows the balancer in these points:

* A peer range is counted, all its blocks at once, when its last block launches.
  Ranges are launched in order by the incoming walker.
* A starting link init, a link init answer and a park acknowledge each wait in the balancer until they are queued, in that order of priority.
  A link init is queued only when every taken peer range has been counted, and a batch at the head of the incoming queue is not taken while a link init waits.
* An idle die takes park, park acknowledge and link init messages while it sees the link up, and takes no batch.
  It starts a sequence when it sees the link come up, and sends no park while idle.
* The park exchange ends only at a re-base, so a fall of ``pwr_seam_park`` leaves the park sent, and forwarding needs no park sent.
  A park acknowledge with no park outstanding is stale and is dropped.
* A core reset keeps ``pwr_seam_park`` and the wake.
* Feedback is accepted while idle, and is neither used nor checked while the die is waiting.
* A re-base aligns the die (its first since a core reset) only when the die is not waiting or the re-base ends its waiting.

Its sizes are: 2 credits, a retention table of 2, a grid of 2 blocks forwarded in ranges of 1 or 2, outgoing and incoming queues of 3 messages, 2 peer ranges taken and not counted, fits of 0 to 2 per class in two classes (charges 1 and 2), counts modulo 4, sequence numbers modulo 4 and epochs modulo 4.
The epoch modulus exceeds the 3 link inits that the incoming queue can hold untaken, as the 9-bit epoch of the balancer exceeds its incoming queue.
A taken range launches whole, except in scenarios 8 and 9, where a core reset can fall between its two blocks.
Each run allows one kind of disturbance, because runs with two kinds go past five minutes.
Scenario 0 is cut down further to stay under five minutes.
Its link drops only after both dies have ended their first sequence, and each class fits one block, so every range is a single block.
A drop may still lose any part of the flits on the wire, because keeping only all or none of them saves little.

Scenario 10 joins one link drop to the park of both dies, and is cut down harder:

* the grid has one block, and each class fits one block,
* the link drops, and the receiving die parks, only once every block has launched,
* the forwarding die parks only once the receiving die is idle and the link is back up,
* neither die withdraws its park.

The receiving die thus reaches idle either with the link up, before the drop, or without a link, after it.
The drop may still lose flits on the wire, so a park or its acknowledge can be lost and ranges can stay retained until the next link init.
Because no park is withdrawn, the check that a park completes fails if the idle die does not take the forwarding die's link init and park.

========  ===============================================  ==========  ========  ===================================
Scenario  Disturbance                                      States      Run time  Result
========  ===============================================  ==========  ========  ===================================
0         the link drops once, losing flits on the wire    2,162,099   37 s      no error
1         the receiving die parks, powers down and wakes   11,316,186  233 s     no error
2         the forwarding die parks, powers down and wakes  11,033,738  222 s     no error
3         both dies park                                   3,937,568   115 s     no error
4         the forwarding die withdraws its park            1,062,606   29 s      no error
5         the peer goes away, then the die parks           215,467     7 s       no error
6         seam reset of the forwarding die                 2,450,913   41 s      no error
7         seam reset of the receiving die                  1,997,776   37 s      no error
8         core reset of the forwarding die                 234,522     2 s       no error
9         core reset of the receiving die                  290,763     5 s       no error
10        link drop, then both dies park and stay parked   6,119,749   174 s     no error
========  ===============================================  ==========  ========  ===================================

Every run is of the current model on four threads, on a machine shared with other jobs.
Scenarios 6 to 9 have no park, so no die is ever idle in them.
In scenarios 1 and 2 the parking die can park before the link first comes up, and it then runs link init while idle.
With two threads these two runs take more than five minutes, so ``make model`` runs on four.
A run that finds an error stops there, so its state count varies from run to run.
The scenario is the constant ``SCENARIO`` at the top of the model, so each run compiles the model with its own value.

A re-base on a link init taken while the die waits aligns the die only if it ends the waiting.
Without that rule, scenario 8 ended in a re-base whose count was ahead of the forwarded count: the forwarding die's core was reset while the peer's answer to its first link init was still queued, the die re-based on that old answer as its first re-base since the reset, and then retired on the peer's answer to its new sequence against an empty retention table.
Scenarios 6 and 7 (the rows above) were run before the rule, since it changes only a die that re-bases while waiting after a core reset.

The model leaves out:

* forwarding from the second die, which follows the same rules with the roles swapped,
* two disturbances in one run, except the link drop and the parks of scenario 10,
* in scenario 0, a link drop before both dies have ended their first sequence, and ranges of two blocks,
* grid slots, because each die has one grid and its local launch never waits for the retention table, so neither the freeing of a slot nor the forwarding of a slot's offered block is checked,
* the entry index of a handed-back batch, because first block and count already name the entry with one grid,
* events in the same cycle, since every step of the model is atomic (for example a starting link init queued in the cycle in which an acknowledge of the old sequence is taken),
* the delay of the snapshot crossings (an older snapshot behaves as an older message) and of credit pulses,
* the two flits of a batch, which the model sends as one message,
* stale flits and credit pulses after a seam reset, because a seam reset empties the wire toward that die as the 64-cycle ``d2d_link_ready`` window does,
* the rule that a range goes out only when the peer's capacity exceeds the local one (it only removes behaviour),
* the pipeline lag between ``pending_charge`` and ``fit_count``, and the plan and refund pipeline, which a plan covers at once,
* a re-base, a return and a scan as single steps,
* the feedback period and the age of the received count, and ``STATUS.LINK_ERROR`` with its clearing, since a flagged error ends a run,
* block shapes beyond two classes, and counts beyond modulo 4,
* ranges of more than one class from one die, so the capacity check never skips the class of a block in flight,
* a second park request after a withdrawn or completed one, and a park on a link that dropped with a link init queued,
* in scenario 10, a drop or a park in traffic, and a park of the forwarding die before the receiving die is idle.

Counterexamples and their tests
-------------------------------

Each counterexample changed the protocol, and each is a testbench case.
Cases 1 to 4 came from the model, cases 5 to 7 from a two-die simulation of the balancer and seam back to back with a 40-cycle round trip, cases 8 to 14 from the top-level testbench, and case 15 from stimulus at the block's ports, which scenario 10 of the model also finds.

1. A seam reset lost a queued batch, and the balancer queued the next range before it saw the reset.
   That range was counted, so the peer's count retired the lost one.
   Fix: the seam discards everything from a link drop or reset until a starting link init and hands the batches back, and the balancer stops at once on a seam reset.
   Test: seam reset of either die with batches queued and a range planned in the same cycle, with every block launched exactly once.
2. The link dropped with flits on the wire and batches queued, and later batches arrived and covered the lost ones.
   Fix: as in case 1, the gate closes on every link drop.
   Test: the adapter drops ``d2d_link_up`` for 20 to 200 cycles in mid-traffic in both directions, every block is launched once and forwarding resumes.
3. After a core reset of the forwarding die, the count in the peer's link init included batches of the old core and ran ahead of the new forwarded count.
   Fix: no retirement on a re-base until the die has re-based once since its own core reset.
   Test: core reset of the forwarding die with batches in the peer's incoming queue, with no ``seam_error`` and forwarding resuming.
4. A link init that caused no re-base still advanced the feedback epoch at the receiver, so no feedback was ever accepted again and the retention table never drained.
   Fix: the balancer adopts the epoch of every link init that it takes.
   Test: core reset of the receiving die in mid-traffic, after which forwarding to it resumes and the forwarding die's retention table empties.
5. Periodic feedback kept one credit out, so a parking die never saw all its credits back.
   Fix: a parking die repeats no unchanged feedback.
   Test: park with the peer present and traffic in both directions, with idle rising.
6. After a wake with ``pwr_seam_park`` high, the die parked again without a link before the link came up, and the wake stalled.
   Fix: no park without a link after a wake until the link has come up.
   Test: park, isolate, seam reset and wake with park held high, with link init completing before park falls.
7. A plan sized on feedback one cycle older than a lower one exceeded the latest feedback.
   Fix: no plan in the two cycles after feedback is accepted.
   Test: every plan is checked against the latest accepted feedback and the blocks truly in flight.

8. The peer granted its first credits in the same cycle as ``d2d_link_up`` rose, and the transmitter, which cleared its credits until the 16-cycle hold had ended, dropped them and never sent a flit.
   Fix: the credit count follows the registered ``d2d_link_up`` level.
   Test: the late-adapter case of the credits run, and staggered starts in the resets and absent runs.
9. The capacity rule checked every class, so a peer with one block on every core (``fit3`` = 0) received nothing.
   Fix: a range is checked only against its own class and the classes that still have a block in flight.
   Test: the peak workload forwards its share, and no plan exceeds the rule.
10. After a seam reset of one die, flits and credit pulses that the peer had sent before it saw ``d2d_link_ready`` fall arrived once the reset had ended, while ``d2d_link_up`` was still high.
    The receiver took a batch whose predecessors the reset had lost, so its link init count ended inside a retained range of the peer, and the stale pulses raised the transmitter's credits above 8.
    Fix: ``d2d_link_ready`` stays low for 64 cycles after reset, and flits and credit pulses are ignored while it is low.
    The model already treated flits on their way to a die in seam reset as lost, and this makes it true.
    Test: seam reset alone in traffic, and a seam reset in each seam cycle around a batch leaving, in the resets run.
11. A core reset cleared the held data of the local feedback snapshot while its request toggle was still crossing, so the seam took an all-zero snapshot and sent a received count of 0 to the peer.
    Fix: the sending half of a snapshot never clears its held data.
    Test: core reset alone in traffic, in the resets run.
12. A core reset flushed the outgoing queue between a batch header on the wire and its descriptor, and the peer received the header alone.
    A header sent in the cycle after ``d2d_link_up`` fell lost its descriptor in the same way.
    Fix: the transmitter always sends the descriptor, from its own copy, in the cycle after the header.
    Test: a core reset in each seam cycle after a batch leaves, and the adapter's link drops, in the resets run.
13. The first feedback after a link init carried the local snapshot's received count, which was older than the count in the link init, so the peer saw the count go back.
    Fix: feedback waits until the local count has reached that of the last link init.
    Test: the resets run, whose peer model checks every count against the last one.
14. Feedback of the new epoch that arrived while a re-base was still returning ranges was checked against counts that were not yet settled, and set ``seam_error``.
    Fix: such feedback is dropped without a check.
    Test: core reset of the forwarding die with the link up, after which ``STATUS.LINK_ERROR`` must stay clear.
15. A die that was idle when its link came back, after a link drop during idle or after a park without a link, started no sequence and took no message until its ``pwr_seam_park`` fell.
    The peer's link init waited in its incoming queue, so the peer stayed waiting, sent no park and never reached idle.
    Fix: an idle die starts a sequence when its link comes up, and ``pwr_seam_idle`` stays high through it.
    Test: scenario 10 of the model, and the park run's case in which the die parks without a link and the peer parks after the link returns.

A link drop while the receiving die stalls ``in_take`` with batches queued is a further case, because only the dropping of batches while waiting keeps those blocks from launching twice.
Queue overflow in the model, found at first, was a bound of the model and not of the protocol, because the real queues hold 256 flits against at most 16 retained batches and a few control messages.
