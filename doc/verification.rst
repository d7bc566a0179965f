Payette-CWD verification
========================

The top-level testbench ``payette_cwd_tb`` drives every port of ``payette_cwd`` from models of its neighbours and checks what comes out against a reference model.
It is written from the specification, the interface note and the design review, and it never looks inside ``dut``.
Twelve runs, each chosen by a plusarg, cover normal traffic first and then the limits, resets, power modes, the register port and the memory test.
The sign-off command takes at most twelve runs, so a thirteenth, ``+test=grid_ends``, runs only in the workload sweep (below).
Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

=============================  ==========================================================================
File                           Contents
=============================  ==========================================================================
``tb/payette_cwd_tb.sv``       clocks, resets, front end, register port driver, power controller, runs
``tb/cwd_tb_gpc.sv``           GPC model: launch sink, core occupancy, completion channels, pick check
``tb/cwd_tb_peer.sv``          adapter and peer die on the flit channels, with its own cores
``tb/cwd_tb_pkg.sv``           grid records and block states, statistics, error reporting
``tb/cwd_fault_pkg.sv``        stuck bits that the macro models in ``tb/macros`` apply on read
``model/cwd_ref_pkg.sv``       reference model: walk order, shapes and classes, core occupancy, least-loaded pick, capacity rule, March C-
=============================  ==========================================================================

We drive every input at the falling edge of its clock and judge a transfer from the values seen there, so that it takes place at the next rising edge.
A held item is dropped or replaced only at the falling edge after its transfer.
The same timing works on the RTL and on netlists without delays.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` takes its period from ``+period_ns`` (1.25 ns by default).
``clk_seam`` runs at 1.0 ns and ``clk_cfg`` at 5.0 ns, started 0.17 ns and 0.41 ns off the core clock so that no two clocks share edges.
The seam clock is gated only while it is low, which lets the power controller stop it during park.

All three resets are held from time 0 and released at 100 ns.
Outputs are judged from 30 ns on, when every reset has acted, because a gate-level run starts from random flop states.
Reset lengths in the runs are the specification's minimum of 40 ns unless a run needs longer.

GPC model
~~~~~~~~~

``launch_ready`` is high except in stall episodes, which the mixed run turns on.
Each launched block runs for a number of core cycles drawn from the run's range, and its completion then goes to channel 0 or 1 at random.
The grid-end cases send the completions to the two channels in turn instead.
Each channel holds its completion until it is taken, and both channels present whenever they have work, so completions arrive at full rate.
Stale completions (a slot not in use, or a core at or above ``NUM_CORES``) are injected after a core reset and on an idle block, and the completion error counter must count them.

Peer model
~~~~~~~~~~

The peer stands behind an adapter that delays each direction by 25 seam cycles, so the seam round trip outside the block is 50 ns, or 40 core cycles.
A run may set another delay while the adapter's link is down.
Flits, credit pulses and the link level of one direction share one delay line, as the interface note requires.
When the adapter drops the link, it loses what is on the wire and whatever the block sends until the link is back.
The peer follows the flit rules of the interface note as a second die would:

* an 8-entry receive buffer with initial credits granted on the rise of its link, one credit returned per freed entry;
* link sequence numbers, waiting, re-base and answers to link init, with the retention of its own forwarded ranges;
* feedback on change (at least 8 seam cycles apart) and every 32 seam cycles, from as many cores as the block has (``NUM_CORES``, or 64 where a run says so) less the charge of pending blocks;
* park, park acknowledge behind the last batch, idle with and without the link, and a new sequence when its park falls after its park message went out, with no park sent while it waits for the answer to its own link init;
* a core reset of its own, during which its seam returns credits and sends nothing, and after which it starts a sequence with ``core_reset`` set and its count at 0.

A core reset of the peer loses the blocks on its cores.
The block's re-base then returns every range that the peer took after the last count it sent, and the scoreboard expects those blocks to launch here.
For the error cases the peer can also send a header of a reserved type, a batch with a bad count, or one feedback whose count ends one block inside the range that it has just taken.

The peer launches the blocks that it receives on its own cores, and in the workload it also runs work of its own in the cycles that those blocks leave free.
For every block that it takes it sends one block of its own grids back, within the capacity that the block feeds back, so both dies forward the same share.
Its ranges follow the capacity rule of the reference model, which is the rule that the bench checks on the block's batches (below).

Reference model and scoreboard
------------------------------

Every grid that the front end sends is recorded with one state per block.
The scoreboard follows the reference model through these checks:

* Every block of every live grid is launched exactly once, here or on the peer, and no block outside a grid is launched.
  Blocks that the peer returns after a re-base are launched by it, and a block of the peer's grids is launched here only if it was sent.
* Each launch carries the kernel, ``warps_m1`` and ``smem`` of its descriptor, and with forwarding off the local blocks of a grid leave in walk order.
* A launch never oversubscribes its core in warps, register blocks, shared-memory blocks or slots, counted from every launch at the pins and every completion taken.
* Each launch goes to the least-loaded core that fits, ties to the lowest number (the allowance is given below).
* A completion frees exactly what its launch reserved: when every block has finished, ``STATUS`` must read the core side idle, one core-filling block must fit on every core at once, and the feedback must report all cores free in every class.
* With completions held, forwarding off and no block of the peer model due, every fit field of the feedback must equal the sum over the cores of the class fit of each core's free slots, warps, register blocks and shared-memory blocks, as counted from the launches at the pins (interface note, feedback).
  The fit run judges this on partly filled cores, each time on the second feedback that reaches the peer model after 100 settled core cycles.
* No credit is lost in either direction: at the end of a run the peer stops returning credits and the block must then send exactly eight flits, and after a quiet spell the peer must hold all eight of its own.
* ``DESC_ERRORS``, ``CPL_ERRORS`` and ``LAUNCH_COUNT`` equal the bad descriptors, bad completions and launches that the bench counted since the last core reset.
* No batch of the block exceeds the capacity that the peer fed back (below), and every flit follows the credit, pairing and field rules.
* No port takes a transfer while its domain is in reset, and every seam output reads 0 under isolation.
  The credits run isolates the seam in traffic while it still sends, so the clamps are seen to act on live outputs.
* ``desc_ready`` is low until the fourth rising ``clk_core`` edge after each release of ``rst_core_n`` and high after it, also when the reset ended a core memory test.
* After a wake, ``pwr_seam_idle`` stays low while ``pwr_seam_park`` is held and the link is down.
* No batch header leaves the block between a park message and its next link init.
  The flit after a batch header is taken as its descriptor, whatever its bits.
* No header with ``fb_valid`` set reports room behind a park message while ``pwr_seam_park`` is still high.
* After a starting link init of the block, no batch of it reaches the peer before a link init whose ``ack`` equals the new ``seq`` can have reached the block.
  A link init that arrives up to 40 seam cycles before the starting one left also counts, because the block's queue and crossings lie between its pins and the order in which it sends and takes messages.
* Every ``BIST_FAIL`` register reads the same in two reads three ``clk_cfg`` cycles apart, since a result holds until the next start.
* A block whose one fitting core is freed by a completion reaches the pins within the wake limit below.

Allowances
~~~~~~~~~~

The interface note gives the earliest cycle in which a completion is applied (t+5 for one taken at the pins in cycle t) but no latest one, and it gives no time from a descriptor transfer to the head of its queue.
The bench assumes both latencies, as listed in the table below.

* A completion is in the tracker's view for every launch that reaches the pins 40 or more core cycles after it.
  It is out of view for a launch fewer than 4 cycles after it, which is looser than the note requires.
  For a completion in between, the chosen core is judged with it applied and every other core without it, and a tie involving such a core is not judged.
* A descriptor reaches the head of its queue at most 3 core cycles after its transfer (the intake write and the head read).

Launches within 48 cycles of a launch stall are not judged for the pick.

The tracker may set one core aside for a waiting block, and no other launch may go there meanwhile.
The pick check therefore accepts launches that pass over exactly one less-loaded core, the same one each time, until a block lands on it.

=======================================  ==============  =====================================================================
Limit                                    Value           Where it comes from
=======================================  ==============  =====================================================================
completion to the fit check              4 to 40 cycles  t+5 at the earliest from the interface note, 40 assumed as the latest
descriptor transfer to the queue head    3 cycles        assumed, intake write and head read
descriptor transfer to ``launch_valid``  13 cycles       10 from the queue head, plus the 3 above
forwarding after the last link init      160 ns          two seam round trips and one feedback period
feedback gap while the link is up        98 seam         32-cycle period, one round trip for a credit, 16 margin
launch gap while a grid waits to load    16 cycles       assumed, the load of a grid slot behind the ones that are walking
``LAUNCH_COUNT`` snapshot                55 ns           at most 50 ns old, and up to 4 launches registered ahead of the pins
first register access after reset        3 edges         two synchronizer edges, then the sampling edge
freed core to ``launch_valid``            47 cycles       40 assumed for the completion, 3 for the commit, 4 for the pins; 13 after the descriptor if that is later
=======================================  ==============  =====================================================================

Remote capacity
~~~~~~~~~~~~~~~

A range of class g with n blocks may leave only if n·max(1, 2^(g-c)) is at most ``peer<c>`` for class g and for every class c of which a forwarded block is still in flight.
A block is in flight from its batch until the receiver's received count covers it.
Other classes are not checked, although ``peer<c>`` is still reduced by the charge of every uncovered block.
The peer model plans its own ranges by this rule, which the reference model holds.

The peer logs each feedback that it sends and counts the charge, per class, of every block that it has taken.
A batch can only have been planned with a feedback that left the peer at least one round trip before the batch arrived.
Over those feedbacks the peer keeps, per class, the best sum of the fed-back fit and the charge already taken when it left.
A batch whose taken charge then exceeds that sum in a checked class is an overcommit, counted in blocks of the batch's own class.
Feedback that left before the peer's last new link sequence is dropped from the log, so a batch with no feedback since then counts whole.
An answer to the block's link init is not taken as a cut, because the block ignores an answer that is neither new nor acknowledges its waiting sequence, and then it goes on using the earlier feedback.

The peer cannot see which classes the block holds in flight, so it checks a class other than g only when the class surely is in flight.
That holds from the time the peer takes a block of the class until one round trip after it next sends its received count, in a feedback or a link init.
A batch planned after that count reached the block arrives at least one round trip after the count left the peer.

The workload prints the total as ``FIGURE remote_overcommit_blocks``, and any overcommit in any run fails that run.

Runs
----

=================================  ==========================================================================================
Run                                What it does
=================================  ==========================================================================================
``+test=workload``                 peak workload: own grids kept topped up, the peer returning the same share, completions at full rate on both channels; measures the steady-state window of 3,200 core cycles
``+test=latency``                  one descriptor into each queue of an idle block, one behind a dropped descriptor, one beside a running grid; sixteen grids of 128 small blocks with completions 100 cycles after launch, a peer of 64 empty cores and an adapter of 20 seam cycles each way, with no stretch of more than 16 cycles without a launch while a grid waits to load; the grid-end cases (below)
``+test=queues``                   every core full and all four grid slots blocked, then 44 descriptors in scrambled queue order and one queue filled past its depth; priority order at release
``+test=fit``                      one-warp blocks on idle cores; the feedback's fit fields on cores filled in four steps (one 17-warp block on every core, 100 register blocks more on half of them, 90 shared-memory blocks more on every core, four one-warp blocks more on every core), so that warps, register blocks, shared-memory blocks and free slots in turn bound some class; core-filling blocks in a burst and sustained, a block that fits only a more loaded core, two idle cores taking four 32-warp blocks in turn (cores 30, 31, 30, 31), the one free core freed by a completion in each of 17 cycles around a grid's arrival, a 40-warp grid in grid slot 1 forwarded from a full die, two own grids beside peer ranges of alternating shapes at one launch per cycle, a grid that fits nowhere beside three that fit, a 64-warp block behind a stream of 8-warp blocks, a full die forwarding to an empty peer; eight grids of one-warp blocks queued on a full die that completes nothing, which must all go to the peer but for one block per grid slot; four grids forwarding to a peer whose core domain is held in reset, after which eight new grids must launch within 800 cycles; exact and impossible resources, random shapes
``+test=resets +seed=3 ...``       from a random start state (``+verilator+rand+reset+2``), staggered release of the seam and a late peer; each reset alone and all together in traffic at 40 ns; a core reset in each of 8 core cycles of a ``FWD_EN`` transfer, a register port reset in each of 8 cycles of a status read, a seam reset in each of 4 seam cycles around a batch; an access in the first cycle after each reset; a feedback count one block inside a range, which must set ``LINK_ERROR``; a reserved header and a batch of 20 blocks, each followed by a core reset that must clear ``LINK_ERROR``; a peer block that the block takes but cannot launch before a core reset, which must still be launched once on either die
``+test=park``                     park and wake in traffic, both dies parking at once, the peer alone parking, powering down and waking; the peer raising its park as the link returns and lowering it while it waits for the answer to its own link init, after which it must have started no second sequence and forwarding must resume; ``pwr_seam_park`` lowered 0 to 30 seam cycles after the park message with every local core full; four core resets of the peer at an idle die, which must leave ``LINK_ERROR`` at 0; the peer parking after the block is idle, after which both dies must be idle; the adapter dropping the link between two quiet dies, the block parking without it 50 to 400 core cycles later, the link returning 50 to 400 core cycles after that and the peer, having started a sequence, parking 200 to 1,500 core cycles later, in four rounds at adapter latencies of 2, 30, 11 and 25 seam cycles, after which the peer's link init must be answered, its park acknowledged and both dies idle with the link up within 2,000 core cycles of the peer's park while ``pwr_seam_park`` stays high; ``pwr_seam_park`` lowered one seam cycle at a time around the arrival of the park acknowledge, which must leave ``LINK_ERROR`` at 0; ``pwr_seam_park`` raised on a quiet link 0 to 40 seam cycles after a feedback message, so that the park meets the 32-cycle feedback timer at every phase
``+test=absent``                   peer absent from power-up, park without a peer, a wake by an isolation pulse of one core cycle, isolation raised with the park request before idle and lowered after a seam reset (no wake, so idle without the link follows), park and wake without a peer, late bring-up, link lost with batches queued behind exhausted credits, park without the link, return of the peer
``+test=credits``                  late adapter, an idle peer taking a long grid's ranges while its buffer drains slowly, feedback and peer batches between them; exactly eight flits leave when no credit returns; isolation in traffic with every local core full, batches queued and credits on their way back, then a seam reset under isolation; at an adapter delay of 40 seam cycles and with every local core full, a link drop of 26 seam cycles that loses a burst of three ranges and one of 13 seam cycles after the peer's answer to the new sequence; at an adapter delay of 19 seam cycles, the same two drops with completions released as that answer arrives and the second drop 25 to 33 seam cycles after it, so that the block starts a sequence in the cycle in which it takes the answer, with no batch before the new sequence is acknowledged; the peer forwarding one-warp blocks until the block has received 0x8400 in one sequence, with feedback at least every 98 seam cycles
``+test=registers``                identity and control, unmapped and read-only addresses, back-to-back requests, snapshots in traffic, ``FWD_EN`` off and on, reset and park views in ``STATUS``, first access after ``rst_cfg_n``, counters
``+test=bist``                     refused starts during traffic and with the seam not parked, a core and a seam pass, a core start refused while a range forwarded to a peer whose core is in reset is still retained and accepted once the peer's link init has returned it, a core reset during a core run, a stuck bit in the seam queues, 'not run' and a refused start under isolation, stuck bits in the descriptor queues and the launch table, traffic afterwards
``+test=mixed +seed=7``            random shapes and sizes, peer grids of classes 1, 2 and 0 in turn, launch stalls, gaps on the completion channels, ``FWD_EN`` toggled, bad descriptors
``+test=hold``                     ID revision 0x03; an ordinary park and wake; isolation lowered without a seam reset after blocks crossed both ways (no flit to the peer, nothing forwarded or taken in for 800 cycles); a core reset alone, isolation raised and lowered again, and seam resets of 20 and 36 ns during the hold; a 38.75 ns seam reset ending it, then link bring-up and traffic; a 300 ns seam reset held through its release; a 35 ns seam reset inside a core reset; a seam reset begun before isolation rose; a core reset alone while parked under isolation with the seam reset held, and again in the isolation hold, after each of which link init must run with ``pwr_seam_park`` still high
``+test=grid_ends``                outside the sign-off bench: the grid-end cases after reset and link bring-up, then 24 grids of each size from 8 to 96 blocks in steps of 8, once all in queue 0 and once spread over the eight queues
=================================  ==========================================================================================

The workload is sized for the default of 32 cores, which hold 256 blocks of two warps.
Own blocks run 140 to 180 core cycles, so one launch per cycle keeps about 160 of them busy and completions arrive at one per cycle on the two channels together.
The peer's blocks run 80 cycles, which keeps its cores emptier than ours, so the block forwards and the peer returns one block for every block taken.
``scripts/launch_rate.sh`` runs the same workload at 32 and 64 cores, and ``make bench-64`` runs every run at 64 cores.

Grid ends
~~~~~~~~~

The interface note asks for one launch per core cycle while ``launch_ready`` is high and blocks fit.
The grid-end cases hold the block to that rule where the grids in the four slots end and the slots load their next grids.
We take the peer's cores away while its link is down, so its feedback reports no room in any class and nothing is forwarded, because forwarded ranges and the incoming walker would hide an empty cycle.
Every block has 2 warps, 16 register blocks and 8 shared-memory blocks, so all of them fit, and each completes 60 core cycles after its launch, on the two completion channels in turn.

Each case sends 24 grids of N x 1 x 1 blocks back to back to an idle block and logs the launch pins in every core cycle.
From the first launch of the case until its last grid launches its first block, every cycle in which ``launch_ready`` is high must transfer a launch.
Cycles with ``launch_ready`` low are not judged, since the rule holds only while it is high.
Each empty cycle is an error that gives its core cycle, its edge time and the grid and x of the two launches on either side.

=========================================  ==================================================================================================
Case                                       What else it checks
=========================================  ==================================================================================================
grids of 16 blocks                         nothing else
grids of 80 blocks                         the four slots end their grids in four consecutive cycles at least once, with the next cycle judged
grids of 16 blocks behind a grid of 3      the short grid staggers the slots, so exactly three end in consecutive cycles at least once, and never four
grids of 16 blocks with launch stalls      ``launch_ready`` falls for one cycle with a chance of 8% per cycle, and at least once in the judged span
=========================================  ==================================================================================================

The grids of 80 blocks and the staggered grids fail if their pattern does not occur, so that a change in the grid slots' timing cannot leave them testing nothing.
From an idle block the four grids load one cycle apart and walk in lockstep, so the grids of 80 blocks end together in every burst.
We moved the burst by 0 to 7 core cycles against the seam and register clocks and saw the same launches each time, so the cases do not sweep the start phase.
All cases also check that no block was forwarded, and the scoreboard, the pick check and the oversubscription check of the other runs apply as usual.
In the ``grid_ends`` run the complete grids give back their tags after each burst, since its 24 bursts would use more than 255.

Figures printed by the runs:

==================================  ==========  ==========================================================
Figure                              Run         Meaning
==================================  ==========  ==========================================================
``local_launch_permille``           workload    launches at the pins per 1000 core cycles of the window, rounded down; must be 1000
``remote_overcommit_blocks``        workload    blocks forwarded beyond the peer's fed-back capacity; must be 0
``forwarded_permille``              workload    own blocks forwarded per 1000 own blocks placed in the window; must be at least 400
``desc_to_launch_cycles``           latency     worst cycles from a descriptor transfer to its first ``launch_valid``
``core_filling_permille``           fit         launches per 1000 cycles with 64-warp blocks; must be 1000
``three_source_permille``           fit         launches per 1000 cycles with two own grids and the incoming walker offering; must be 1000
``starved_block_wait_cycles``       fit         cycles from the 64-warp grid's transfer to its last launch
``resume_after_link_init_ns``       park        time from the peer's last link init to the first batch that it takes
==================================  ==========  ==========================================================

Memory faults
~~~~~~~~~~~~~

The macro models read a stuck bit from ``cwd_fault_pkg`` on every read, which is how a fault reaches a macro without a path into ``dut``.
A fault covers every macro of one kind at one address, so all four macros of that kind must fail there and the others must pass.
The expected first failing address comes from the reference model's March C- on a memory with that cell stuck at 1.
Any other simulation that compiles ``tb/macros`` must compile ``tb/cwd_fault_pkg.sv`` with it.

Review findings and their tests
-------------------------------

=======  =============================  =====================================================================================================================================================================================================================================================
Finding  Run                            What it checks
=======  =============================  =====================================================================================================================================================================================================================================================
O1       credits                        an idle peer takes a 1,536-block grid's ranges; forwarding goes past one block per slot of the peer (256 at 32 cores); feedback and peer batches between our batches, and each flit is parsed by its header
O2       fit                            with completions held, a grid needing 100 shared-memory blocks fits nowhere while three 40-block grids fill the cores; no started grid is left waiting while a core fits it
O3       workload                       ``local_launch_permille`` of 1000 with half the blocks forwarded; every block index launched exactly once
O4       fit                            48 one-warp blocks on idle cores land one per core; 48 core-filling blocks launch in 48 consecutive cycles, and a sustained stream keeps 1000 per 1000
O5       park                           park and wake in traffic; ``FWD_COUNT`` reads 0 under isolation; forwarding resumes within 160 ns of the last link init
L1       resets, credits, park, absent  staggered seam, core and peer bring-up, and a peer that comes up late; a one-sided park and wake of the peer; the peer never holds more than 8 credits and the block never overfills the peer's buffer; exactly 8 flits leave with no credit returned
L2       park                           park requested with batches in flight both ways; idle only after the acknowledge, the credits and the final received count could have arrived; every block launched exactly once
L3       resets                         core reset alone in traffic with the GPC model reset too; stale completions after it are counted and change nothing
L4       resets                         seam reset alone in traffic and in each seam cycle around a batch; forwarding resumes and no block is lost or repeated
L5       bist                           starts refused during traffic and with the seam not parked or isolated; passes on idle hardware; planted faults give their first failing address
B2       workload                       the peak workload reaches 1000; ``scripts/launch_rate.sh`` repeats it at 32 and 64 cores, ``make bench-64`` every run at 64
B4       park, bist, absent             every east-edge output and ``scan_out[7]`` reads 0 whenever isolation has been on for two core cycles from the cycle after the clamps close (the four-state check is the isolation simulation's)
C1       resets, park                   the peer's link init retires the ranges that it took before the rest return; no block runs twice
C2       absent                         park completes with no peer and with the link lost; flushed batches return to local launch
C3       workload, fit                  remote overcommit counted per class for every batch
C4       fit                            a full local die still forwards to an empty peer, and no block launches locally meanwhile
C5       fit                            a 20-warp block fits only core 0, which is the most loaded, and lands there
C6       fit                            a 64-warp grid behind three streams of 8-warp blocks launches before the streams end, with one core set aside
=======  =============================  =====================================================================================================================================================================================================================================================

Results on the current RTL
--------------------------

Every run was built with Verilator 5.046 from ``design.json`` by the sign-off command (``signoff run signoff/payette_cwd.toml --only design,bench``) and run at the default 32 cores, on the RTL of commit f4e5827.
All twelve runs pass (17 items), and together they take 4.9 s of simulation wall time, of which the latency run with its grid-end cases takes 0.17 s.
``make bench-64`` builds the same runs with the design at 64 cores, and all twelve pass there as well.
It takes 101 s of wall time at four threads (``JOBS=4``), about 53 s for the build and 47 s for the runs.

==========  ========  ===================  =============================================================================================
Run         32 cores  64 cores (run time)  Figures at 32 cores, and at 64 where they differ
==========  ========  ===================  =============================================================================================
workload    PASS      PASS (2 s)           ``local_launch_permille`` 1000, ``remote_overcommit_blocks`` 0, ``forwarded_permille`` 481
latency     PASS      PASS (2 s)           ``desc_to_launch_cycles`` 5; no empty cycle in the grid-end cases
queues      PASS      PASS (1 s)
fit         PASS      PASS (4 s)           ``core_filling_permille`` 1000, ``ranked_fit_permille`` 1000, ``three_source_permille`` 1000, ``starved_block_wait_cycles`` 295 (109 at 64); a 64-warp block launches at most 16 cycles after its only core is freed
resets      PASS      PASS (6 s)
park        PASS      PASS (10 s)          ``resume_after_link_init_ns`` 91, 93, 86 and 78 (91, 93, 84 and 119 at 64)
absent      PASS      PASS (3 s)
credits     PASS      PASS (10 s)
registers   PASS      PASS (1 s)
bist        PASS      PASS (4 s)
mixed       PASS      PASS (2 s)
hold        PASS      PASS (3 s)
==========  ========  ===================  =============================================================================================

On the RTL before commit f4e5827 (release 2.0's) the latency run fails at both sizes with one empty cycle in each of its first three grid-end cases, and the other eleven runs pass.
At 32 cores the sign-off command reports::

    grids of 16 blocks: no launch at the edge of core cycle 5052 (6315.000 ns, 64 cycles after the first launch) with launch_ready high and 20 grids not started; launches before it: grid 31 x 15 in 5050, grid 32 x 15 in 5051; after it: grid 33 x 0 in 5053, grid 33 x 1 in 5054
    grids of 80 blocks: no launch at the edge of core cycle 5976 (7470.000 ns, 320 cycles after the first launch) with launch_ready high and 20 grids not started; launches before it: grid 55 x 79 in 5974, grid 56 x 79 in 5975; after it: grid 57 x 0 in 5977, grid 57 x 1 in 5978
    grids of 16 blocks behind a grid of 3: no launch at the edge of core cycle 7924 (9905.000 ns, 64 cycles after the first launch) with launch_ready high and 20 grids not started; launches before it: grid 80 x 15 in 7922, grid 81 x 12 in 7923; after it: grid 82 x 0 in 7925, grid 81 x 13 in 7926

At 64 cores the same three lines come 200 cycles later (cycles 5252, 6176 and 8124), with the same grids and x.
The ``grid_ends`` run fails on that RTL with 40 errors at both sizes: one empty cycle in each burst in queue 0, two in each burst spread over the queues, and one in its stall case.
With f4e5827 every case passes and still shows its pattern.

We saw each check of the grid-end cases fail on a copy of the bench built against f4e5827:

* judged in cycles with ``launch_ready`` low, the stall case reports 27 empty cycles;
* with a 3-block grid ahead of the grids of 80 blocks, the four slots never end together and the case fails, and without the short grid the staggered case finds four slots ending together and fails;
* with the peer's cores left in place, 1,004 blocks are forwarded, no cycle is empty and neither pattern occurs, and the case fails on all three counts.

Mutants and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check of the sign-off command (``signoff run signoff/payette_cwd.toml --only lock,design,bench,coverage,mutants -j 3``) catches 29 of 30 mutants over all modules (96.7%) and 18 of 20 in control logic (90%) on the RTL of commit f4e5827 with the bench that holds the grid-end cases, as with release 2.0's RTL, and the same with the bench of commit 471c1f2, which adds the fit-field case (at ``-j 4``).
The survivors are the same three mutations, and the third is now numbered 103, since the tracker's source grew.
The same run reads 98.3% of lines and 97.7% of branches covered.
An earlier draw of the same RTL left mutant 108 alive, the core reset term of the isolation-seen register read inverted; the absent run's case of isolation that began before idle fails with that mutation (``pwr_seam_idle did not rise within 3000 core cycles of the park request``) and passes without it.
Each check added for a mutant was seen to fail once.
We planted the fault by hand in a scratch copy of the RTL, behind a plusarg, built the bench against that copy with Verilator and ran all runs with each fault on and off.
With every fault off all runs pass.

=========================================================================  ==============  ==============================================================
Planted fault                                                              Failing runs    First error
=========================================================================  ==============  ==============================================================
``woke_q`` set from ``iso_q`` instead of its fall                          absent          ``pwr_seam_idle`` high for 293 cycles after a wake
``first_addr_q[34]`` (macro 4, address bit 2) toggling while held          bist            ``BIST_FAIL`` read 00000000 and then 00000004
``state_q`` of the core memory test interlock without reset                resets, bist    ``desc_ready`` low after the fourth edge after release
incoming walker charge to class 0 or 2 with the class bit 1 inverted        mixed           STATUS not idle after all blocks completed
same, charge to class 1                                                    all but two     idle feedback reports ``fit1`` = 0
one clamp of ``d2d_tx_flit[25]`` left open                                 credits         seam data outputs not clamped under isolation
class 2 bound of the size class stuck true in grid slot 1                  fit             batch of 16 class 3 blocks exceeds the fed-back capacity
reservation history of two cycles back never live                          fit             32-warp block 2 went to core 31, expected core 30
end of an incoming range not seen by the ticket rotation                   fit             788 launches in 800 cycles with three sources offering
=========================================================================  ==============  ==============================================================

``make bench-64-fault`` puts the idle term back into the link-up start of a sequence in a copy of the balancer (design review row S5) and runs the park run at 64 cores, which must fail.
It fails with ``the two dies were not idle together with the link up within 2000 core cycles of the peer's park (round 0 ...; 0 flits from the block since the link came back, peer waiting 1, its park acknowledged 0, pwr_seam_idle 1, STATUS 00004a0f)``.
A peer model that starts a sequence at every fall of its park fails the park run at 32 cores with ``the peer started 2 sequences after the link returned, expected 1``.

``make bench-fit-fault`` shifts the free warps left instead of right in a copy of the tracker's class fit (``4'(warps << (3 + count_class))``) and runs the fit run at 32 cores, which must fail on the feedback of partly filled cores.
It fails with 15 errors, all in that case, the first being ``one 17-warp block on every core: feedback reports fit0 = 256, expected 160 from the cores' free resources``; at 48 cores the same line reads 384 and 240.
The fit fields of idle cores come out right with that fault, because the tracker keeps the sum by adding the change of each core write and an idle core's fits return it to its reset value, so the idle feedback check alone does not see it.

Remaining weaknesses
~~~~~~~~~~~~~~~~~~~~

* The latest cycle in which a completion is applied and the time from a descriptor transfer to its queue head are assumed (see the allowances above).
* The pick check treats a completion as out of view only for launches fewer than 4 cycles after it, although the interface note gives at least 5 cycles plus the pin register.
* The pick check accepts a pass over one core at a time as a set-aside and drops it only when a block lands on it.
  The two-core stream in the fit run therefore checks its cores one by one.
* A class other than g is checked only while the peer can prove that it is in flight, so a block that holds a class in flight longer than that is not checked against it.
* Bits 18:0 of ``d2d_tx_flit`` are 0 in every flit that the interface note allows, so no run shows that their clamps act.
* The four-state isolation check, scan shift and gate-level runs are outside this bench and were not run here.
* The fit fields are judged exactly only on settled cores with nothing of the peer's due, so the charge of received blocks and fields that leave while launches or completions go on are checked only through the capacity rule and the idle feedback.
* At 48 cores (``BENCH_CORES=48 scripts/bench_sizes.sh``) the hold run fails with ``hold in traffic: 6 blocks of the peer launched`` on the RTL of commit f4e5827, while it passes at 32 (the sign-off bench), 40, 56 and 64 cores.
  The six blocks are the last six of a 16-block peer batch that reached the flit pins 510 core cycles before the clamps closed and was waiting in the balancer for the raster, which took it 68 cycles after they closed.
  Its blocks launched one every five cycles, and the last six fell in the first 30 cycles of the check's 800-cycle window, which opens as ``pwr_iso_en`` falls.
  No batch that reached the pins after the clamps closed launched a block here before the hold ended.
  The check counts every launch of a peer block in its window, so it is stricter than the interface note (power control), under which the hold stops forwarding and taking from the seam, not the launch of a batch that crossed before the clamps closed; the block is not wrong here.
  At 32 and 64 cores a batch taken in the same way finished launching 72 and 16 cycles before the window opened.
  These figures come from runs of the hold run at 32, 48 and 64 cores on the bench of commit 471c1f2 with monitors of the flit pins, ``pwr_iso_en`` and the balancer's batch hand-off added to a copy of the bench that is not committed.
* The grid-end cases start from an idle block, where the four slots load one cycle apart and walk in lockstep.
  Other alignments of the slots come only from the 3-block lead grid, the grids spread over the queues and the random stalls.
* The judged span of a grid-end case ends when the last grid launches its first block, so the cycles in which the last four grids drain are not judged.
* The rate is judged cycle by cycle only with the peer reporting no room. With forwarding on, only the workload's window figure covers it.
* The workload run reads 1000 with every seed that we tried on the RTL before f4e5827 (1 to 120 at 32 and at 64 cores), although that RTL loses a cycle where grids end, so the workload sweep finds the fault only through its ``grid_ends`` runs.

Three mutants of the last run survive, and we found no test from the ports for them:

* The read enable of launch-table bank 3 stuck at 1 re-reads the address of the last completion while no completion is read.
  The apply stage uses the bank's data only in the cycle after a real read, and every other use of it is gated by that apply, so no output changes.
* ``prefer_ret`` of the incoming walker stuck at 0 only matters when a returned range and a peer batch are offered together.
  The balancer offers a returned range only while its engine runs a re-base or a scan, and the message register then holds the link init or the returned batch, so ``in_valid`` is low whenever ``ret_valid`` is high.
* The completion history of two cycles back never live costs one launch cycle when the block's first ticket is fit-checked in the apply cycle of the completion that frees its core (a 64-warp block launched 9 cycles after the completion instead of 8).
  The interface note gives no latest apply cycle, so a launch one cycle later is legal at the ports, and the pick check cannot judge a core freed that recently.

While adding the isolation case we saw that a re-base cannot finish while the returned ranges have no room in the incoming walker.
With every local core full and completions held, the block took the peer's new link init but sent its answer only after completions resumed, and the peer stayed waiting until then.
No stated rule bounds that time, so the credits run lets completions resume with the isolation, and the behaviour is listed here for the design review.

In every run the bench steps the reference model's isolation hold at each ``clk_core`` edge, checks every east-edge output and ``scan_out[7]`` at 0 from the cycle after the model's clamps close, and checks ``STATUS.ISOLATED`` and ``STATUS.ISO_HELD`` of every read against the model within the snapshot window.
The isolation pulse of ``test=absent`` starts a hold, so the run checks that idle, ``ISOLATED`` and ``ISO_HELD`` stay high for 200 cycles and that a 40 ns seam reset ends it; a second one-cycle pulse just after a seam reset gives the one-cycle wake case.

While writing the hold run we saw that nothing bounded how late ``pwr_iso_en`` may fall after the seam reset is released; the interface note now bounds it at 60 ``clk_seam`` cycles with the link up.
With ``pwr_iso_en`` lowered about 175 ns after the release and the adapter's link up, ``d2d_link_ready`` rose behind its clamp, the peer's eight initial credits arrived while the clamps were still on and were lost, and link init never finished.
The interface note now bounds that time, and the hold run takes the adapter down for its late wake.

Running
-------

The sign-off command builds and runs the bench from ``design.json``::

    signoff run signoff/payette_cwd.toml --only lock,design,bench -j 4 --out build/tb/signoff

A single run can be repeated from its command file beside the log, and ``+trace`` prints every launch, completion and flit of the peer.
``+grant_delay=N`` makes the peer wait N seam cycles after its link comes up before it grants its initial credits.
The runs use 0, the earliest that the interface note allows, and a larger value only helps to look past a failure at link bring-up.
``scripts/launch_rate.sh`` builds the bench at 32 and 64 cores from a copy that passes ``NUM_CORES`` to the design, runs the workload at each size and fails unless both reach 1000.

``make bench-64`` (``scripts/bench_sizes.sh``) builds the bench at 64 cores from the same copy and runs every run of ``design.json`` with its plusargs, one log each in ``build/tb/bench_64``.
It fails unless every run ends with ``BENCH PASS`` and exits cleanly, so a failed build, a run without a verdict and a run past 80 s (four times the bench's time-out) fail as well.
The build compiles at -O0, because the bench's run process becomes one C++ function that takes about 18 minutes at Verilator's -Os and under a minute at -O0.
Each run then takes up to 11 s, against under 2 s in the sign-off command's build.
``BENCH_CORES`` sets another size, ``BENCH_TESTS`` picks runs by test name, ``BENCH_OPT`` sets another optimization level, and a file given as an argument stands in for the design or bench file of the same name.

``make workload-sweep`` (``scripts/workload_sweep.sh``) builds the bench at 32 and 64 cores as ``scripts/launch_rate.sh`` does, and runs the workload with seeds 1 to 24 and the ``grid_ends`` run at each size, four runs at a time.
It prints one line per run, with the workload's ``local_launch_permille``.
It fails if a run has no verdict, fails, exits uncleanly, runs past 80 s, or prints no ``local_launch_permille`` or one below 1000.
It is not part of CI.
On the RTL of f4e5827 all 50 runs pass in 157 s at four threads.
On the earlier RTL every workload run reads 1000 and both ``grid_ends`` runs fail.
On the earlier RTL, a copy of the GPC model that stalls ``launch_ready`` for one cycle with a chance of 1 in 1000 per cycle makes the workload read 999 at both sizes, and the sweep fails on those lines.
