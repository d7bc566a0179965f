Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show.
A second pass over the plan and the requirements added cases C1 to C6, which were found by reading and not by running anything.
Each row gives the failing case, its severity, the fix now in the design, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), and the verification note maps each run to what it checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - A feedback flit from an idle peer was read as a descriptor, and feedback that rode only on batches never came from an idle peer, so forwarding stopped after 384 blocks.
     - high
     - Every message starts with a typed header flit; feedback is a header alone, sent on change and at least every 32 seam cycles.
     - ``test=credits`` (idle peer receiving a long grid's ranges, feedback between batches)
   * - O2
     - One block that fitted nowhere held the single in-order commit, so three other grids waited although their blocks fitted.
     - high
     - The tracker serves the sources in rotating order; a source whose block fits no core keeps it while the others go on.
     - ``test=fit`` (mixed shapes, one grid's block unplaceable)
   * - O3
     - Local blocks and forward ranges shared one rasterizer output, which gave 941 launches per 1000 cycles.
     - high
     - One walk position emits a local block and the range after it in the same cycle; incoming batches have their own walker.
     - ``test=workload`` (``local_launch_permille``), scoreboard over every block index
   * - O4
     - A stale least-loaded list put three back-to-back blocks on one core while others stayed idle.
     - medium
     - The pick is exact among the cores that fit, with every reservation still in the pipeline counted.
     - ``test=fit`` (48 one-warp blocks land one per core; core-filling blocks at one per cycle)
   * - O5
     - The forwarded count survived a park while the peer's received count restarted, so forwarding never resumed.
     - medium
     - Link init re-bases the counts after any reset or wake.
     - ``test=park`` (park and wake in mid-traffic, forwarding resumes)
   * - L1
     - Credits granted while the partner was in reset were lost, and a one-sided wake overflowed the receive buffer.
     - high
     - ``d2d_link_up`` and ``d2d_link_ready`` levels gate the credits; a sender clears its credits while the link is down.
     - ``test=resets`` (staggered releases), ``test=park`` (one-sided park and wake), ``test=credits`` (credit exhaustion and return), ``test=absent`` (no peer from power-up)
   * - L2
     - Park involved one die only, so a late batch from the peer was lost in a seam held in reset.
     - high
     - Park is an exchange with an acknowledge behind the peer's last batch; idle also needs drained queues, returned credits and an empty retention table.
     - ``test=park`` (park with batches in flight both ways)
   * - L3
     - A core reset alone cleared the tracker while blocks still ran, so stale completions pushed free counts past a core's size.
     - high
     - ``rst_core_n`` must be asserted with the reset of the GPCs (an integration requirement); a completion for a slot not in use is dropped and counted.
     - ``test=resets`` (core reset with the core model, stale completions after it)
   * - L4
     - Forwarded and received counts were never re-based, and a seam reset lost counted but unsent blocks.
     - high
     - Link init re-bases after any reset; ranges stay in an always-on retention table until covered and return to local launch on a re-base.
     - ``test=resets`` (seam reset alone with batches queued)
   * - L5
     - A memory test start during traffic zeroed the launch table, and a start with the seam off fired at the next wake.
     - medium
     - A start is accepted only while the block is idle (the seam engine only while powered and parked), and any other start is refused at once.
     - ``test=bist`` (refused starts during traffic and with the seam off, a pass, a planted fault)
   * - B1
     - A 55 x 90 um tracker region could not hold its cells and banks.
     - high
     - The tracker region is about 78 x 90 um, and no region starts above about 65%.
     - placed density and the loop's worst path (runs record of the first placement); on run 17's final database the loop has +8.8 ps and its farthest cell lies 107.4 um from the commit register (run 15: 80.4 um), against 60 um, after three attempts that missed (runs records of runs 16 and 18), pending
   * - B2
     - One workload run could not give both the IR load and 1000 local launches per 1000 cycles.
     - medium
     - Incoming batches have their own walker, so the peak workload launches one block per cycle locally.
     - ``test=workload``, launch rate at 32 and 64 cores by the project's own script
   * - B3
     - The seam region did not hold two bump columns, so VDD_SEAM had one bump.
     - medium
     - The die width is a multiple of 50 um and the seam region at least 90 um long.
     - floorplan check of the placed design; IR on VDD_SEAM in run 13's sign-off run: 3.91% against 2.4%, missed; in run 15's, with wider M8 and M9 meshes: within 2.4% (VDD 4.39% and VSS 2.87% missed); with the denser grid of commit e6fd34e laid on run 15's design: VDD 1.95%, VSS 1.25%, VDD_SEAM 1.42% (trial ``--only power,ir``); in run 17's sign-off run, the first full run on that grid: VDD 1.95%, VSS 1.22%, VDD_SEAM 1.42%, all within
   * - B4
     - The east-edge outputs were left unclamped.
     - high
     - Every output of the seam domain, the east-edge outputs and ``scan_out[7]`` among them, passes a clamp in the isolation slice.
     - four-state isolation simulation (every output port and always-on flop watched)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - After a seam reset, link init re-based the counts while the retention table still held a range that the peer had taken, so it ran on both dies.
     - high
     - Link init carries the received count, kept in the always-on core domain, and the receiver retires the ranges that it covers before returning the rest; idle also waits for an empty retention table and a final feedback.
     - ``test=resets`` (seam reset alone after the peer took a range), ``test=park``
   * - C2
     - Park never completed when the peer was absent or already parked, because the park message could not leave.
     - high
     - With the link down, idle needs only the incoming queue drained and the outgoing queue flushed, with its ranges returned to local launch.
     - ``test=absent`` (peer absent from power-up, park without a peer)
   * - C3
     - Capacity counted in block slots alone let 160 blocks of 64 warps go to a peer with no free warp.
     - high
     - Feedback and charges are kept per size class over all four resources.
     - ``test=workload`` and ``test=fit`` (``remote_overcommit_blocks`` counted per class)
   * - C4
     - Forwarding stopped when the local die was full, because every range went out with a local block.
     - medium
     - The walker emits a range alone while its local block waits for room.
     - ``test=fit`` (full local die, empty peer)
   * - C5
     - The least-loaded candidates might not fit the block, so launches fell to one per fit scan although cores had room.
     - medium
     - Cores are ranked for each source among those that fit its block.
     - ``test=fit`` (a block that fits only cores that are not least loaded)
   * - C6
     - A large block waited forever behind a stream of small blocks that always took the freed room.
     - medium
     - After a bounded wait the tracker sets one core aside for the waiting block.
     - ``test=fit`` (a 64-warp block behind a stream of 8-warp blocks)

Release 1.1 review
------------------

The change for release 1.1, the isolation hold, went through the same review.
One reviewer who had no part in it was given only the requirements and the changed interface, register, seam and specification notes, worked the cases through by hand cycle by cycle on both clocks, and reported only faults that its traces show.
Row R6 came from the testbench written for the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Isolation raised in traffic with the seam powered and out of reset: the flush returns the always-on write pointer of the outgoing FIFO to zero, the seam's read half sees it jump back and reads old entries, which the reviewer traced to the peer as a second launch.
     - high as reported, not a fault
     - None needed: every east-edge output is clamped in the always-on domain, so nothing the seam reads that way leaves the die, and the seam reset that must come before the clamps open (in 1.1 enforced by the hold) clears the seam queues. The seam note now says how the flush treats pointers and storage.
     - ``test=hold`` (no flit at the peer for 800 cycles of the hold after blocks crossed both ways, every block launched exactly once)
   * - R2
     - A controller that cuts ``VDD_SEAM`` under a held seam reset during the hold: the reset qualified after 30 cycles and the clamps opened onto an unpowered domain while ``rst_seam_n`` was still low.
     - high
     - The hold ends only once the qualifying seam reset is seen released, or at once in a core reset.
     - ``test=hold`` (300 ns seam reset held until its release), ``make eco1-iso-sim`` and ``eco1-iso-sim-gate`` (hold case with the supply cut under the reset and the seam nets X)
   * - R3
     - The table said that a core reset and a seam reset qualify "with any overlap", but a 0.7 ns overlap is never seen at one ``clk_core`` edge, so the hold continued.
     - medium
     - The interface note defines the overlap as both resets seen asserted at one ``clk_core`` edge, about two cycles at the pins.
     - ``test=hold`` (35 ns seam reset inside a core reset ends the hold)
   * - R4
     - ``ISO_HELD`` can read 1 from a snapshot taken in the cycle the hold ended, so software could not tell from one read whether a seam reset was still needed.
     - medium
     - The interface note gives the settle rule: a read 55 ns or more after ``pwr_iso_en`` falls shows whether the hold has ended.
     - every run of release 1.1's bench checks each ``STATUS`` read against the model within the snapshot window
   * - R5
     - The qualifying lengths and the power-up timing were stated loosely (36 ns cannot qualify; the clamps follow the pin from the fourth edge at power-up, not the first).
     - low
     - Both sentences corrected in the interface note.
     - ``test=hold`` (20 and 36 ns do not end the hold, 38.75 ns does), ``make eco1-iso-sim`` (four-state power-up)
   * - R6
     - Nothing bounded how late ``pwr_iso_en`` may fall after the seam reset's release: at 175 ns, with the adapter's link up, ``d2d_link_ready`` rose behind its clamp, the peer's initial credits were lost and link init never finished, in both releases.
     - medium
     - The interface note bounds it at 60 ``clk_seam`` cycles with the link up.
     - ``test=hold`` (its late wake takes the adapter down, as the rule allows)

The reviewer also named five statements that two engineers could read two ways: what the flush does to pointers and storage, where ``STATUS.SEAM_RESET`` comes from under isolation, whether ``clk_core`` runs through the resets, whether 1.1 still forbids lowering ``pwr_iso_en`` without a seam reset, and what test mode does to the hold.
The interface and seam notes now answer each of them.
All twelve runs of release 1.1's bench pass on the patched RTL (``signoff run signoff/payette_cwd_eco1.toml --only design,bench``), and nine planted faults in the hold logic each fail it.

Model counterexamples
---------------------

Every counterexample of the two Murphi models changed the design and became a testbench case.
The seam note lists the message model's cases with their fixes and tests under its heading on counterexamples, and the tracker note lists the cases of the reserve-loop model.
``make model`` runs both models, the message model once for each of its eleven scenarios.
The seam note gives each run's result; every scenario of both models ends with no error found.

All eleven testbench runs named in the tables above pass at the commit that added the second review's cases.
The runs B1 and B3 name were made on run 13, the first design routed in detail, extracted and put through a full sign-off run (runs record of run 13).
For B1, on run 13's global-routed database: the tracker leads 56 of the 10 um density bins, at a mean of 49.4% and at most 60.0% (``make design-figures FIGURES_STAGE=grouted``); the densest bin of the core, 72.3%, lies in the seam region at the west mouth of the gap between the seam SRAMs, not in the tracker.
On run 13's final database with the sign-off run's extracted slow-corner parasitics (``make loop-path FIGURES_STAGE=final BUILD=build/trial5b LOOP_SPEF=build/signoff/trial5b/parasitics/SS.spef``), the loop into the commit registers ``u_tracker.core_q`` has +1.3 ps of slack after the ECO round's threshold swaps (it read -68.9 ps on the extracted routed database before them), and the farthest data cell of its 20 worst paths lies 95.7 um (Manhattan) from its endpoint register, against the 60 um of the fix; the distance miss stands in the pending list.
On run 15's final database, inside its ``make signoff`` with its sign-off run's SS parasitics, the same report gives +0.9 ps and 80.4 um (``u_tracker.g5128`` on the path into ``u_tracker.core_q[999]``), still over the 60 um.
On run 17's final database, inside its ``make signoff`` with its sign-off run's SS parasitics, the report gives +8.8 ps and 107.4 um (``u_tracker.g1363`` on the path into ``u_tracker.core_q[1001]``); its 20 worst paths now include the read paths from the table banks.
Three attempts at the bound have missed, each judged at placement and global route (runs records of runs 16 and 18): the commit registers fenced alone (216.4 um at placement), their whole fan-in cone of 9,842 cells fenced in a 50 x 51 um box for global placement (68.3 um at placement against 78.7 um, +24.8 ps at global route against +6.5 ps, but 184.5 um on the bank paths and a tracker bin of 65.7%), and the banks moved beside the launch pins (105.9 um at placement).
The cone's 1,402 um2 of cells need at least 2,157 um2 at the 65% density bound, and a region of that area spans at least 65.7 um (Manhattan), so the bound cannot hold for every path of the loop at that density if every counter reaches every other one; the row stays pending with this figure, and the bound itself may need a second look.
On that database the worst path into ``u_tracker.core_q[999]`` (placement estimates) leaves ``u_tracker.ap_onehot_q[23]`` at (127.6, 46.0) um, passes cells at x = 198 um, east of the commit registers (x = 112 to 167 um) toward the table banks, and ends at (147.6, 60.1) um.
A trial that fenced the 1,024 commit registers alone into a 36 x 36 um box for global placement (an inclusive region, released before scan stitching; session scripts, not committed) made the farthest cell of the 20 worst paths 216.4 um from its endpoint at placement, against 78.7 um on run 15's placement, since the loop's other cells did not follow; the fix has to hold the loop's logic together with its registers.
For B3, ``signoff/bumps.toml`` gives the IR run its feed points, with VDD_SEAM on the power bumps of the two seam columns (16 source points).
The sign-off run of run 13 (static drop at the locked 2.5 mW per macro, 86.43 mW in all) reads 3.91% (27.4 mV) on VDD_SEAM, worst beside the upper outgoing seam SRAM at (318.33, 92.34) um, against the specification's 2.4%, and 7.49% on VDD and 4.33% on VSS, worst at the tracker's table banks; the misses stand in the pending list and their cause is not yet diagnosed.
The two bump columns of the fix feed VDD_SEAM, so the seam region's bumps are not the only suspect: the worst drops of all three nets lie at SRAMs, whose grids join the core grid only through M4 to M5 vias.
Run 15 widened the M8 and M9 straps to the deck's 2 um and made them denser (commit 92a2bf8), and its sign-off run (``make signoff SIGNOFF_ARGS=--record``, runs record of run 15) reads VDD_SEAM within the 2.4% (the check passes that item), VDD 4.39% (30.7 mV) and VSS 2.87% (20.1 mV), worst again at the tracker's table banks 1 and 3.
In its ``ir/VDD.voltage.csv`` the worst bank's pin lies at 0.6693 V and the standard cells around it at 0.677 to 0.682 V, the worst standard cell of the die at 0.6764 V (3.37%): about a quarter of the worst drop lies between the bank and the grid around it, and the rest in the meshes between the bumps and the tracker.
The same file puts the drop east of x = 250 um at about 20 mV below y = 40 um, and ``power/instances.tsv`` places 17.7 of the 20.3 mW that Liberty gives the cells and macros east of x = 240 um in the four tracker banks, each of which the run counts at 6.94 mW (4.44 mW from Liberty and the locked 2.5 mW added to it).
The grid then got M8 straps twice as dense (1.6 um at 5.4 um for each net), M5 straps at 1.08 um over the always-on SRAMs, and M7 landings twice as dense (commits c56cfad and e6fd34e).
Laid on run 15's routed database in place of its own grid, and judged by ``signoff run signoff/payette_cwd.toml --only power,ir`` with ``-D build=`` naming the trial folder, the new grid reads VDD 1.95% (13.7 mV), VSS 1.25% and VDD_SEAM 1.42%, all within 2.4%; the M8 and SRAM changes alone read 2.16%, 1.32% and 1.47% (floorplan note, power grid section).

Review of release 2.0's change
------------------------------

Release 2.0 frees a grid slot while ranges of its grid are retained, withdraws a stale offered block to forward it, counts a peer batch at the launch of its last block, and changes park, link init, feedback and error handling at the seam (interface note, flit section).
A reviewer who had no part in the change was given the requirements and the plan as written, without the RTL, and worked cases through it.
The seam message model, run on the changed protocol, gave the first two rows before the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A park acknowledge that waited behind a link init reached the peer after the re-base had closed the peer's park exchange, and was flagged as a protocol error (message model, scenarios 1 to 4).
     - medium
     - A park acknowledge with no park outstanding is stale and is dropped, never a protocol error.
     - ``make model``; ``test=park`` (acknowledge as park falls)
   * - S2
     - After a core reset a die re-based on a stale answer of the peer, then took the peer's feedback, whose count had grown by a block launched since, as beyond its forwarded count (message model, scenario 8).
     - medium
     - A waiting die neither uses nor checks the peer's feedback.
     - ``make model``
   * - S8
     - The forwarding die's core was reset while the peer's answer to its first link init was still queued; the die re-based on that old answer as its first re-base since the reset, then retired on the peer's answer to its new sequence against an empty retention table and flagged a protocol error (message model, scenario 8).
     - medium
     - A re-base on a link init taken while the die waits counts as the die's first since its core reset only if it ends the waiting.
     - ``make model`` (scenario 8); no bench case
   * - S3
     - A park queued after a re-base could overtake the die's pending answer and reach a waiting peer, which drops it, so the parking die would never reach idle.
     - high
     - None needed in the RTL, which queues no park or acknowledge while a link init waits to be queued; the flit section now states that order.
     - reading of the push order; no test
   * - S4
     - With every grid gone but a range still retained, a core memory test start was accepted, and a re-base in the run could return the range to the launch table under test.
     - medium
     - A memory test start also needs ``STATUS.RETAIN_EMPTY``.
     - ``bist`` (a core start with a range retained for a peer whose core is in reset)
   * - S5
     - A die that is idle sees its link come back, after a link drop during idle or after a park without a link; it starts no sequence while idle, so the peer's new sequence waits until the idle die's ``pwr_seam_park`` falls, and the peer cannot reach idle meanwhile.
     - medium
     - An idle die starts a sequence when its link comes up, as at any other link up, and ``pwr_seam_idle`` stays high through it; it answers the peer's link init and acknowledges the peer's later park, so both dies reach idle with the link up (flit section, Park).
     - ``make model`` (scenario 10); ``test=park`` (peer park after the link returns to a die parked without it)
   * - S6
     - A range of which some blocks have launched and completed on the receiver, and whose last block has not, is returned to the sender by the link init after the receiver's core reset, so its launched blocks run again.
     - medium
     - None in release 2.0: a batch is counted whole at the launch of its last block, because the flit section makes a count inside a retained range a protocol error. The interface note states the exception.
     - none
   * - S7
     - A set-aside ticket of a source whose stale block is being withdrawn could give a core to a source that no longer waits.
     - medium
     - None needed in the RTL: a held source leaves the waiting set in the first held cycle, a set-aside needs a waiting source at the commit, and one set in the first held cycle is released in the second.
     - reading of the tracker's pick and commit stages; no test
