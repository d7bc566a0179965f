Die-to-die flits
----------------

The two dies exchange 128-bit flits on ``d2d_tx_flit`` and ``d2d_rx_flit``, one flit per ``clk_seam`` cycle at most.
Every message starts with a header flit, and only a batch has a second flit.
A peer die is modelled from this section alone, so every field, ordering rule and meeting of two events is given here.

Header flit
~~~~~~~~~~~

=========  ===============  ==============================================================
Bits       Field            Meaning
=========  ===============  ==============================================================
127:125    ``type``         1 batch, 2 feedback, 3 link init, 4 park, 5 park acknowledge
124        ``fb_valid``     bits 119:64 carry feedback (batch and feedback only)
123:120    reserved         0
119:110    ``fit3``         feedback, class 3
109:100    ``fit2``         feedback, class 2
99:90      ``fit1``         feedback, class 1
89:80      ``fit0``         feedback, class 0
79:64      ``recv_count``   peer blocks launched by the sender, modulo 2^16
63:0       message fields   by type, below
=========  ===============  ==============================================================

Types 0, 6 and 7 are reserved.
A field that a type does not use is sent as 0 and ignored on receipt.

Batch fields (type 1):

=========  ===============  ==============================================================
Bits       Field            Meaning
=========  ===============  ==============================================================
63:62      reserved         0
61:58      ``entry``        the sender's retention entry, for tracing only
57:56      ``grid_tag``     the sender's grid slot, for tracing only
55:44      ``x``            first block of the range, x
43:32      ``y``            first block of the range, y
31:24      ``z``            first block of the range, z
23:19      ``count``        blocks in the range, 1 to 16
18:0       reserved         0
=========  ===============  ==============================================================

The header of a batch is followed, in the next flit, by the grid's descriptor in the ``desc_t`` layout of the grid descriptor table above.
Its ``queue_id`` and bits 29:0 are sent as 0 and ignored on receipt.
The range starts at ``(x, y, z)`` and runs ``count`` blocks in walk order (x fastest, then y, then z) within the grid that the descriptor gives.
The receiver launches every block of the range exactly once, with ``remote`` set.

Link init fields (type 3):

=========  ===============  ==============================================================
Bits       Field            Meaning
=========  ===============  ==============================================================
79:64      ``recv_count``   the sender's received count, frozen as described below
63:60      ``seq``          the sender's link sequence number
59:56      ``ack``          the last ``seq`` of the receiver that the sender has taken
55         ``ack_valid``    ``ack`` holds a taken sequence number
54         ``core_reset``   the sender's core domain was reset and the peer has not yet acknowledged a sequence since
53:0       reserved         0
=========  ===============  ==============================================================

Park and park acknowledge (types 4 and 5) have no fields.
A feedback message (type 2) is a header alone with ``fb_valid`` set.

Feedback
~~~~~~~~

``fit<c>`` is the number of blocks of class c's largest shape that fit on the sender's cores now, less the charge of blocks that it has received or returned but not launched, floored at 0 and saturated at 1023.
Class c covers blocks of at most 8·2^c warps, 32·2^c register blocks and 16·2^c shared-memory blocks.
A block of class g is charged max(1, 2^(g-c)) to class c.
Every fit field is 0 while the sender's ``pwr_seam_park`` is high.
The fields follow the pin through a clock crossing, so a header that leaves just after the pin rises can still report room.
Every header that leaves after the park message carries fit fields of 0 until ``pwr_seam_park`` has fallen.
``recv_count`` counts the blocks of the peer's batches that the sender has launched, modulo 2^16.
A batch is counted whole, at the ``clk_core`` edge after the one at which its last block left on ``launch_data``, so a block that the sender has taken but not yet launched is never covered by the count.
It is kept through seam resets and park, and restarts at 0 only with the sender's core domain.
Until its batch is counted, a received block is charged twice, once in the sender's ``fit<c>`` and once at the peer, which errs on the safe side.

The fit fields and ``recv_count`` of one header come from one snapshot of the sender, in which ``recv_count`` is never newer than the fit fields.
Within one link sequence (below) ``recv_count`` never decreases and moves only by whole batches.
The ``recv_count`` of a feedback header is never older than the count in the sender's last link init, so feedback waits after a link init until the sender's snapshot has caught up.
Once it has caught up, feedback is not held back again before the next link init, whatever the count.

Feedback is sent only after the sender has sent a link init since its seam or core domain was last reset.
Before that, batch headers go out with ``fb_valid`` = 0.
Afterwards every batch header carries the sender's latest feedback, and a feedback message is sent:

* when the feedback differs from the last one sent and at least 8 ``clk_seam`` cycles have passed since the last header with ``fb_valid`` set,
* once after every link init that it sends, and
* when 32 ``clk_seam`` cycles have passed since the last header with ``fb_valid`` set, whether or not it changed, unless its ``pwr_seam_park`` is high.

All three need a credit, so a sender without credits sends feedback as soon as one returns.
A parking die repeats no unchanged feedback, so that all of its credits can come back.

The receiver keeps the latest feedback as its remote occupancy mirror.
Feedback received before a link init of the peer is not used after that link init.

Capacity rule
~~~~~~~~~~~~~

A die forwards a range of grid class g only if, with its own latest feedback values ``local<c>``, the peer's capacity ``peer<g>`` exceeds ``local<g>``.
``peer<c>`` is the peer's last ``fit<c>`` less the charge, to class c, of every block that this die has forwarded and that the same feedback's ``recv_count`` does not cover.
The range holds at most 16 blocks.
With n blocks in the range, n·max(1, 2^(g-c)) may not exceed ``peer<c>`` for class c = g and for every class c of which at least one forwarded block is not yet covered.
The other classes are not checked, because no forwarded block depends on them.
The charge of a block is held from the cycle that plans the range until a feedback covers the block, so forwarded work never exceeds the peer's capacity, whatever the feedback's age.
Nothing is forwarded to a peer that has parked, or before the first feedback after the current link init.

The rule keeps every block in flight placeable on the peer.
Let h be the highest class of the blocks in flight, the new range included.
Every one of them fits a class h shape and is charged 1 to class h, and class h is always checked, so their number never exceeds ``fit<h>``.
Placing a block no larger than a class h shape on any core lowers that core's count of free class h shapes by at most one.
Whatever core the peer's least-loaded placement picks for each block, every later block in flight still finds a core that fits it.
Classes above h need no check, since no block in flight needs that much room.
A peer with one block on every core reports ``fit3`` = 0, yet smaller blocks can still be forwarded to it as long as no class 3 block is in flight.

Credits
~~~~~~~

Each die has an 8-entry receive buffer, and every flit takes one entry.
A sender holds one credit per free entry of the peer's buffer, at most 8.

* A flit is sent only with a credit, and sending it uses that credit.
* A batch header is sent only while the sender holds two credits, and its descriptor flit follows in the next cycle, also when the sender's core domain is reset or ``d2d_link_up`` falls in between.
  No other flit comes between them.
* The receiver returns one credit, as a one-cycle pulse on ``d2d_rx_credit``, for every entry that it frees, and each pulse on ``d2d_tx_credit`` adds one credit.
* A receiver grants its initial credits (one pulse per free entry) only after it sees ``d2d_link_up`` rise, and sends no pulse while ``d2d_link_up`` is low.
* A sender clears its credits while ``d2d_link_up`` is low and ignores ``d2d_tx_credit`` then.
* ``d2d_rx_valid`` is ignored while ``d2d_link_up`` is low.
* ``d2d_rx_valid`` and ``d2d_tx_credit`` are also ignored while the die's own ``d2d_link_ready`` is low, and flits and pulses dropped this way are no protocol error.

A credit pulse that would raise the credits above 8, a flit that finds the receive buffer full, a header of a reserved type and a batch with a ``count`` outside 1 to 16 are protocol errors.
Each is dropped (a bad batch together with its descriptor flit) and sets ``STATUS.LINK_ERROR``, which holds until the next core reset and is cleared by it.

The adapter must deliver the flits, credit pulses and ``d2d_link_ready`` level of one direction in order and with one latency, so that a credit never arrives before the level that it belongs to.
When the adapter drops ``d2d_link_up``, the flits and credit pulses still on their way are either delivered before the fall or discarded, so none arrives after the next rise.

Link bring-up
~~~~~~~~~~~~~

``d2d_link_ready`` is high when the seam domain is out of reset and not isolated.
After a seam reset it rises 64 ``clk_seam`` cycles after the reset ends and once the receive buffer is empty, and it stays high until the next seam reset or isolation.
A seam reset of a die does not drop its own ``d2d_link_up``, so flits and credit pulses that the peer sent before it saw ``d2d_link_ready`` fall can still arrive after the reset.
They arrive while ``d2d_link_ready`` is low and are dropped (see Credits).
This holds while the round trip through the adapter, from ``d2d_link_ready`` at one die back to the flit pins of the same die, is at most 100 ``clk_seam`` cycles.
The adapter raises ``d2d_link_up`` when it and the peer are out of reset, the link is trained, and the peer's ``d2d_link_ready`` is high.

The link counts as up at a die while ``d2d_link_up`` is high and its own seam is out of reset.
When the link goes down, the seam keeps it down for at least 16 ``clk_seam`` cycles, so that the core domain always sees the drop.

Flits that are on the wire when the link drops may be lost, and a receiver keeps any flit already in its buffer.
A die can still send for up to four ``clk_seam`` cycles after its ``d2d_link_up`` falls, and the adapter may lose those flits too.
A batch header whose descriptor flit has not arrived when the link drops is discarded.
To keep the received batches a prefix of the sent ones, the seam **discards** every queued message from the moment the link drops, its seam domain leaves reset or its core domain is reset (as the seam sees it, see Isolation and resets), until the core domain hands it a link init that starts a new sequence.
That link init and everything after it are sent normally.
Each discarded batch goes back to its own core domain, which returns the range to local launch.
Since the die forwards nothing new until its sequence is acknowledged, every discarded batch is back before the first new range.

Link init
~~~~~~~~~

Link init aligns the two counts of each direction: the sender's forwarded count and the receiver's received count.
Each die keeps a link sequence number ``seq`` (4 bits), the last ``seq`` of the peer that it has taken, and a flag saying whether the peer has acknowledged its current ``seq``.
A die starts a new sequence (increments ``seq`` and sends a link init) when:

* the link comes up, as seen by its core domain, including after every seam reset of either die and every wake, and also while ``pwr_seam_idle`` is high,
* its core domain leaves reset while the link is up.

From sending such a link init until it receives a link init whose ``ack`` equals its ``seq`` (with ``ack_valid`` set), the die is **waiting**.
While waiting it forwards nothing, it drops every incoming batch without counting or launching it, so the ``recv_count`` in its link init stays frozen, and it neither uses nor checks the peer's feedback, which may still predate its link init.
The peer returns the dropped ranges to its own local launch.

A die queues a link init, starting or answer, only once every batch that it has taken is counted, no range of its own is being planned or queued and no re-base runs, and it takes no batch while a link init waits to be queued.
Its count is final for every batch received before it, because a batch counted later would be returned by the peer and launched on both dies.

A die that receives a link init takes it as **new** if ``core_reset`` is set, or if ``seq`` differs from the last peer ``seq`` that it took, or if it has taken none since its core domain was reset.
It **re-bases** on a link init that is new, or whose ``ack`` equals its own ``seq`` while it is waiting:

1. It retires every retained range that ``recv_count`` covers, unless ``core_reset`` is set or its own core domain has not re-based since its own reset (its retention table is then empty, and its count has no relation yet to the peer's).
2. It returns every other retained range to local launch.
3. Its forwarded count becomes ``recv_count``, and its park exchange starts afresh (below).
4. Feedback from before this link init is discarded, and forwarding waits for the next feedback.

After taking a new link init, the die answers with a link init whose ``ack`` is the ``seq`` just taken, sent after everything that it queued before.
An answer has ``core_reset`` at 0, does not start a new sequence, and carries the die's current received count (still frozen if the die is itself waiting).
A link init that is neither new nor acknowledges the receiver's waiting ``seq`` causes no re-base.
A die whose core domain was reset ignores every incoming message until it has sent its own starting link init.

A re-base hands the ranges that it returns to the die's incoming walker one at a time, each once the walker has room for it (it holds two), and the answer waits for its re-base.
The waits of a link init, starting or answer, therefore end only as blocks launch on the die's own cores, and a link init has no bound in cycles.
With every local core full, a starting link init waits for the completions that let the taken batches launch, and an answer also for those that let the returned ranges into the walker.

Every link init taken by the core domain, re-basing or not, ends the use of feedback received before it, and only feedback received after it counts.
Feedback that arrives behind a link init that the core domain has not yet taken is not used either, however many link inits wait.

This gives the following outcomes when two events meet:

* Both dies start a sequence at once (link up): each link init is new to the other, so each die re-bases, answers, and stops waiting when the answer arrives.
* A die that has just queued a starting link init takes the acknowledge of its previous ``seq`` as stale, so only a link init whose ``ack`` is the new ``seq`` ends its waiting.
* Only one die starts a sequence (its core reset): the other die re-bases and answers, and the answer both acknowledges and is new to the starter, which re-bases on it.
* A core reset sets ``core_reset``, so the peer retires nothing on that link init and returns every range that its last feedback did not cover.
  A batch that the reset die had taken but not wholly launched is among them, so the peer launches it in full.
  Blocks of it that had launched before the reset therefore launch a second time: those still running were cut short with their cores by ``rst_core_n``, and those that had already completed run twice, so no block is lost but some may repeat.
  The last feedback is the last one that the peer's core domain took, and retired ranges on, before it took the link init.
  Feedback and link init reach the core domain by different crossings, so feedback that reached the peer's pins less than 32 ``clk_seam`` cycles before the link init may not have been taken.
  Its ranges are then returned and launched again on the peer, and their blocks that had completed on the reset die run twice.
* The link drops while a die is waiting: it stays waiting, and starts another sequence when the link comes back.
* The link drops with batches queued or on the wire: the queued ones come back and return to local launch, the lost ones are returned by the next re-base, and those received are covered by the peer's count.
* A batch that reaches a waiting die is dropped, whatever its age.

The retention table holds every forwarded range until feedback or a link init covers it.
A count that ends inside a retained range, or beyond the forwarded count, is a protocol error and sets ``STATUS.LINK_ERROR``.
Feedback whose count ends inside a range retires the ranges before that range, and the die keeps that range and its charge until a later count covers it or a re-base returns it.
Feedback whose count lies beyond the forwarded count is not used.
A re-base on a link init with such a count runs as any other: the die retires the ranges that the count covers whole, returns the rest to local launch, the range that the count ends in included, and takes the count as its forwarded count.
The blocks of that range that the count covers may then be launched on both dies.

The die checks the count of every link init on which it retires ranges, but not every feedback header.
It checks only the feedback that its core domain takes from the mirror with a status snapshot, so a header that a later one replaces in the mirror before the next snapshot is never checked.
A count inside a range is found when retirement, one range per ``clk_core`` cycle, reaches that range, so it also goes unreported if a later count that covers the range is taken first.
No feedback is checked while the die is waiting or while a re-base runs.

Park
~~~~

When ``pwr_seam_park`` rises, the die stops planning ranges, reports every fit field as 0, and, once the link is up and it is not waiting, sends a park message behind its last batch.
A die that receives park stops forwarding to the peer and sends a park acknowledge behind its last batch.
The channel keeps order, so every batch of the peer arrives before its acknowledge.

``pwr_seam_idle`` rises, with the link up, when all of these hold:

* the park acknowledge has arrived,
* the incoming queue has drained into the core domain,
* the outgoing queue is empty and every credit has returned,
* the retention table is empty,
* every batch taken from the peer is counted, and
* a feedback header carrying the final received count has been sent.

Both dies may park at once: each acknowledges the other's park, and both reach idle.
A park received by a die that is waiting is stale and is dropped, and so is a park acknowledge received while the die is waiting.
The park exchange of a die lasts from its park message until its next re-base, also after ``pwr_seam_park`` has fallen, so an acknowledge that arrives after the fall still completes it.
A park acknowledge that arrives when no park of the die is outstanding (none sent since its last re-base, or already acknowledged) is stale and is dropped; it is no protocol error.
A re-base starts the park exchange afresh, so a die whose ``pwr_seam_park`` is still high and that is not idle sends park again after it.

Park without a link.
While the link is down, ``pwr_seam_idle`` needs no acknowledge, no returned credits and no empty retention table.
The seam has discarded the outgoing queue, so the die waits until the discarded batches are back and the incoming queue has drained.
Ranges that were sent before the link dropped stay in the retention table until the next link init settles them.

``pwr_seam_idle`` stays high until ``pwr_seam_park`` falls, until ``pwr_iso_en`` falls after having risen while it was high (a wake), or until a core reset.
While it is high and the link is up, the die still takes park, park acknowledge and link init messages and handles them as usual.
It acknowledges a park, so that a peer that parks later also reaches idle, and it re-bases on and answers a link init.
When the link comes up while the die is idle, after a link drop during idle or after a park without a link, the die starts a new sequence as at any other link up, and ``pwr_seam_idle`` stays high through it.
Its re-base settles the ranges that a park without a link left in the retention table, and the re-bases of both dies end the park exchanges and the parked states, so the later fall of ``pwr_seam_park`` starts no further sequence (see Wake).
It sends no park while idle, and a batch waits in its incoming queue until idle falls.
Its fit fields are 0, so the peer forwards nothing to it.

A core reset clears ``pwr_seam_idle`` at the first rising ``clk_core`` edge after ``rst_core_n`` falls, whatever ``pwr_seam_park`` and the clamps are doing.
If ``pwr_seam_park`` stays high, it rises again once the conditions above hold anew: with the link up, after the new sequence has been acknowledged and a new park exchange has completed, and with the link down, as in a park without a link.
Under isolation or in the isolation hold it stays low until the clamps open, and then rises only after the link has come up, because the core reset counts as isolation seen while idle (see Wake).

Wake
~~~~

After ``VDD_SEAM`` returns, ``rst_seam_n`` is released and ``pwr_iso_en`` falls, the link comes up and both dies start a new sequence.
The peer's parked state is cleared by every re-base.
After a wake the die does not park again without a link until the link has come up, so that the link init can run while ``pwr_seam_park`` is still high.
A core reset alone does not end this.
A core reset while the clamps are on and ``pwr_seam_park`` is high counts as isolation seen while idle, so the opening of the clamps after it is a wake too.
A core reset that overlaps a seam reset, as at power-up, clears a wake that has not yet reached the link.

If its park message went out since its last re-base, the die starts a new sequence when ``pwr_seam_park`` falls, which clears the peer's parked state.
From the fall until that sequence is acknowledged and re-based on, the die forwards nothing, so no batch comes between its park message and its starting link init.
Forwarding resumes with the next feedback.

Isolation and resets
~~~~~~~~~~~~~~~~~~~~

While ``pwr_iso_en`` is high, every output of the seam domain reads 0 in the always-on domain, including ``d2d_link_ready``, so the peer sees the link down.
The balancer then sees no feedback, no incoming work and no link, and forwards nothing.
The always-on halves of the seam crossings are flushed, and the retention table is kept.

A seam reset alone clears the seam queues, the receive buffer, the credits and the feedback state, and drops the link.
Ranges that were queued or in flight stay in the retention table, and the next link init settles them.
The reset lasts long enough for the core domain to see it, so the balancer stops at once and its later messages are discarded until its next starting link init.
A core reset alone clears the balancer counts and retention table, flushes both seam queues and the core halves of the crossings, and starts a new sequence with ``core_reset`` set.
The seam sees the core reset through a two-stage synchronizer, so a header may still leave at the first four rising ``clk_seam`` edges after ``rst_core_n`` falls.
A batch header sent then is still followed by its descriptor in the next cycle, unless the seam is reset too.
Nothing else leaves until the core domain hands the seam its starting link init.
