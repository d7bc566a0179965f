# Payette-CWD

Payette-CWD is the cross-die compute work distributor of a two-die GPU.
Each die carries one.
It takes grid descriptors from the command front end, walks their thread blocks, launches one block per core cycle on the least-loaded local core that fits it, and forwards batches of blocks to the peer die over a credit-based flit channel when the peer has more free capacity.
The block is one flat ASAP7 design at 800 MHz with twelve SRAM macros and one switched supply (VDD_SEAM) for the seam domain at its east end.
The outline is fixed at 400 x 100 um (specification, section on RTL freeze).
Release 2.1, the current release, mends a launch cycle that release 2.0 loses where the grids of the four grid slots end together (section Release 2.1), and its layout is a new run from that RTL.
Release 2.0 mended twelve defects that release 1.1 showed at its ports (section Release 2.0).

![Floorplan of release 2.1 (run 26): macros, seam region, isolation slice and pins by interface](runs/floorplan.png)

The picture is drawn by `make floorplan-picture PICTURE_STAGE=final` from the final database of run 26.

## Status

The current release is 2.1, the design of run 26 (runs record of run 26): `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in a clean clone of commit 1c26fd4 with an empty build folder.
Its RTL is that of commit f4e5827 and its flow that of commit fb4eef9, whose global placement is routability-driven; no later commit changes a stage's input.
The bench gained a case after run 26, which judges the feedback's fit fields on partly filled cores (section Bench after release 2.1), so run 26's bench and gate-level figures below are those of the bench before it.
Run 25 built the same inputs up to a sign-off run that passed, but its build folder was gone before its release run and hand-off views were made (runs record of run 25); run 26's stages gave the same timing, cell, overflow and marker figures as run 25's at every stage.

- Its sign-off run in `make signoff` (with `--record`, which renewed the `payette_cwd` rows of `runs/signoff.csv` with the same values as run 25's): **SIGNOFF PASS**, 27 checks; setup +5.15 ps (SS, func and seam_off) after the threshold-swap stage's 87 swaps, hold +4.81 ps (FF, every mode), no routing or DRC marker (the command's DRC deck ran on 80 of the die's 400 windows, as it draws them), IR drop 2.05% (VDD), power 86.55 mW at TT, the gate-level bench 24 of 24, coverage 98.3% and 97.7%, mutants 29 of 30 and 18 of 20.
- The release run, `signoff run signoff/payette_cwd.toml --release -j 8 --out build/signoff/release` in the same clone after the make (09:45 to 10:14, beside `make handoff` and the make's own last scripts): **SIGNOFF PASS**, 28 checks passed (the record among them, 24 of 24 against `runs/signoff.csv`), lock, frozen, antenna, rebuilt, levels and faults not applicable; the lock read as not applicable in the clone, and `signoff run signoff/payette_cwd.toml --only lock` in the main checkout passed.
- Hand-off views: `make handoff` in the same clone wrote them and its faults stopped as they must, and `make check-upf` on the final netlist passed with 41,604 instances in `PD_SEAM` (16,209 named `u_seam.*`) and 370 clamps; `make handoff-compare` reads -0.3 ps at SS (`d2d_tx_flit[123]`), -0.2 ps at TT (`d2d_tx_flit[96]`) and -0.1 ps at FF (`d2d_tx_flit[110]`) against flat timing, within the 5 ps tolerance (integration notes, hand-off views), and `handoff-compare-fault` and `handoff-lib-fault` failed as they must. `make eco-vt-fault` stopped the swap stage at +27.7 ps against its 50 ps target, as it must.
- Of the project's own figures in `make signoff`, only the tracker loop's distance bound misses (69.6 um against 60 um, row `loop-path-distance`), so the make ended with a non-zero exit on that check alone (`signoff-base failed: loop-path`). The clock report (`clk_core` skew 56.1 ps at SS against 60 ps), the design figures (SLVT 18.0%), scan shift on all eight chains, the gate-level isolation simulation (9,142 flops and 63 clock gate latches free of X with 16,461 seam nets forced to X) and its fault, and the launch rate (1000 at 32 and at 64 cores) pass.

Four targets that the project measures itself stay open in `signoff/pending`: the loop bound and the densest bin, and the outline's two fixed at RTL freeze.
Figures that rest on the abstract SRAM models (power, IR drop, and timing to and from the twelve macros) are estimates, since the fakeram and fakeregfile macros have Liberty and LEF views only.
Releases 2.0, 1.1 and 1.0 stand below as they were delivered. Release 2.0's layout (run 24, built from commit 6e57667 with the threshold-swap stage of commit 1ba3a0f) carries the lost launch cycle; the targets of releases 1.0, 1.1 and 1.2, with their ECO scripts and patches, run at commit 4f8f109.

Open:

- The tracker loop's farthest element lies 69.6 um from its commit register on release 2.1's final database (`u_tracker.g3414`, on a path from the completion apply stage's register `ap_onehot_q[28]`, which starts all 20 worst paths), against the 60 um of review row B1, with +5.1 ps of worst slack on the loop (row `loop-path-distance`; 141.1 um on release 2.0 on a table bank's read path, 107.4 um on release 1.1, after three attempts, runs records of runs 16 and 18).
- The densest 10 um bin is 85.2% at (221, 35) um in the balancer on release 2.1, over the plan's 65% (row `densest-bin`; 79.5% on release 2.0, whose retention table took the descriptor fields into the balancer; 72.6% in the seam SRAM gap on release 1.1, after three attempts). The floorplan was not changed for the larger balancer.
- The outline is 4:1 against the requirements' 6:1, and release 2.1's netlist starts at 56.3% against 53% (rows `aspect-ratio` and `starting-utilization`), with the outline fixed at RTL freeze by the 84 um SRAM height and the 50 um bump pitch.
- The `clk_core` skew over all sinks is 56.1 ps at SS on release 2.1's final database, under the clock report's 60 ps, where release 2.0's tree read 76.9 ps: the tree builder takes the 63 clock gates as a tree of their own and hangs them three to eight buffers below the clock pin (a probe on run 23's databases). Nothing in the flow changed to bring it under the bound, so a later tree may miss again.
- In runs 23 and 24 the repair stage's first detailed route stopped on DRT-1231 (a pin without an access point) on a net that the repair did not touch, each time on another pin, and the make recipe routed again with that net unwired (floorplan note, routing). In runs 25 and 26 the first attempt ended with no marker, so the stop depends on the layout and may come back.
- The repair stage times the nets that it changes on placement estimates: run 24's routed repair read 13 ps worse on extraction than the repair had, and run 26's 0.3 ps better (+3.0 ps after the repair, +3.3 ps on the routed database). The threshold-swap stage after the route closes such a gap on the extraction itself, with a margin of 5 ps that is a choice, not a measured figure; in runs 25 and 26 it ran in sequence from a clean folder (87 swaps, +3.3 to +5.1 ps). Of the stage's own check, the setup part has been seen to fail (`make eco-vt-fault`); the hold and SLVT-share parts have not.
- The hand-off UPF is written for the flat netlist's names and `make check-upf` looks every name up in the netlist, but no installed tool reads a UPF and fails on an element that it cannot find: OpenROAD's `read_upf` stores the elements without looking them up and has no supply commands. The project's own check stands in for such a tool (integration notes, hand-off views).
- The hand-off models' input hold requirements are those of an ideal step at the pin, so the top level must drive the `desc_data` pins: without a driver, at FF, `desc_data[125]` into `u_intake.buffer_queue[0]` reads -13.0 ps on release 2.1's views (-8.05 ps on release 2.0's), where the sign-off run with the constraints' driving cells reads +4.8 ps (integration notes, hand-off views).
- Row S6 of the design review stands without a fix: a core reset of a die runs again on the peer the launched blocks of a range whose last block had not launched.
- Scenarios 1 and 2 of the seam model took 259 and 244 s at four threads with the S5 mend, against the `make model` limit of 300 s, so the model's default is now four threads and the margin is thin. The tracker model's two sources offer a block in every cycle, so a source that closes its grid, which the grid-end mend's rotation leaves out, never occurs in it; it was not run again for the mend.
- The case of defect 7 hits the race at one offset of its sweep, so a change of timing could move it out of the sweep without a failure.
- The command counts each SRAM at its Liberty power plus the locked 2.5 mW (4.8 to 6.9 mW), where the specification takes 2.5 mW, so its IR load is heavier than the specification's; nothing fails on it.
- Three mutants survive within the bars, the same in the draws of releases 1.1, 2.0 and 2.1 (23 of the whole draw, 92 and 102 of the control draw, the last numbered 103 in release 2.1's draw).
- At 48 cores (`BENCH_CORES=48 scripts/bench_sizes.sh`) the hold run fails with `hold in traffic: 6 blocks of the peer launched`, on release 2.1's RTL with the bench before and after commit 471c1f2; it passes at 32 (the sign-off bench), 40, 56 and 64 cores. The six blocks are the last six of a 16-block peer batch that reached the flit pins 510 core cycles before the clamps closed and was waiting in the balancer for the raster, which took it 68 cycles after they closed; its blocks launched one every five cycles, and the last six fell in the first 30 cycles of the check's 800-cycle window, which opens as `pwr_iso_en` falls. No batch that reached the pins after the clamps closed launched a block here before the hold ended. The check counts every launch of a peer block in its window, so it is stricter than the interface note (power control), under which the hold stops forwarding and taking from the seam, not the launch of a batch that crossed before the clamps closed; the block is not wrong here. At 32 and 64 cores a batch taken in the same way finished launching 72 and 16 cycles before the window opened. These figures come from runs of the hold run at 32, 48 and 64 cores on the bench of 471c1f2 with monitors of the flit pins, `pwr_iso_en` and the balancer's batch hand-off added to an uncommitted copy (verification note, remaining weaknesses).
- The fit fields are judged exactly only on settled cores with no block of the peer due, so the charge of received blocks, and fields that leave while launches or completions go on, are judged only through the capacity rule and the idle feedback.
- The grid-end mend leaves two gaps that no bench case shows: a forward plan in the commit cycle that ends a slot's walk is not seen by the rotation, so a ticket can then still die, and the incoming walker's source has no load lookahead, so a peer range that arrives as the four slots end can still leave a cycle empty. The grid-end cases run only with the peer reporting no room, start from an idle block where the slots walk in lockstep, and do not judge the cycles in which the last four grids drain. The workload run never showed the lost cycle on release 2.0's RTL (seeds 1 to 120).

## Release 2.1

Release 2.1 mends one defect of release 2.0, seen at its ports: when the grids in the four grid slots end within a few cycles of one another while more grids wait, the block launches nothing for one core cycle although a block that fits is offered and `launch_ready` is high.
It loses no block, but it breaks the sustained rate of one launch per core cycle.
The change is in the tracker's choice of a ticket (tracker note, sources and tickets), and `ID.REVISION` stays 0x03, since the register map is unchanged:

| Cause in release 2.0 | Change (commit f4e5827) |
|---|---|
| A slot's next grid reached the ticket rotation three cycles after the slot's last take, since the rotation reads a registered copy of the offers, so with the four grids ending in four consecutive cycles no source had a block for the fifth | The rasterizer drives `src_load` and `src_load_shape` in the cycle of a slot's load, and the copy takes them, so a new grid enters the rotation with its first offer |
| A source whose last block the commit was taking in the same cycle ranked ahead of a source with a ticket in the fit stage and more blocks, so its ticket died at the commit | Each source drives `src_more_after`, and the rotation leaves out the source of a live ticket in the commit stage whose offered block is its last, known from flops alone |

A descriptor into an idle block now gives its first launch one cycle earlier, at edge t+6 (interface note, launch).
The bench's latency run holds four grid-end cases (verification note, grid ends), which judge every core cycle with `launch_ready` high from a burst's first launch until its last grid starts.
On release 2.0's RTL the latency run fails at 32 and at 64 cores, the first line being `grids of 16 blocks: no launch at the edge of core cycle 5052 ... with launch_ready high and 20 grids not started`, and `+test=grid_ends` fails with 40 errors at each size.

Results of the RTL of commit f4e5827 with the bench of commit ab42149:

- `signoff run signoff/payette_cwd.toml --only lock,design,bench,coverage,mutants -j 3` passes: 12 of 12 runs (17 items), 1000 local launches per 1000 core cycles in the workload run, 481 forwarded, 5 cycles from queue head to first launch (6 on release 2.0); 98.3% of lines and 97.7% of branches covered; mutants 29 of 30 and 18 of 20, with release 2.0's three survivors, the third now numbered 103.
- `make bench-64`: 12 of 12 runs pass. `make workload-sweep` (workload seeds 1 to 24 and `grid_ends` at 32 and 64 cores): 50 of 50 runs pass.
- The workload run read 1000 with every seed tried on release 2.0's RTL as well (1 to 120 at both sizes), so only the grid-end cases show the defect.

### Bench after release 2.1

The bench of commit 471c1f2 adds a case to the fit run, which judges the four fit fields of the feedback on cores filled in four steps, with completions held, against the sum of the class fits of the cores' free resources as counted from the launch pins (verification note, reference model and scoreboard).
The check of the feedback with every core idle does not see a tracker whose class fit shifts the free warps left instead of right, since the fits of idle cores come out right with it.
With that fault the fit run fails with 15 errors at 32 cores, the first being `one 17-warp block on every core: feedback reports fit0 = 256, expected 160 from the cores' free resources`, and `make bench-fit-fault`, which CI runs, plants it and must see that line.
The RTL is unchanged, so release 2.1's layout (run 26) stands; its sign-off run and gate-level bench ran with the bench before that case.
Results with the bench of commit 471c1f2 on the RTL of commit f4e5827:

- `signoff run signoff/payette_cwd.toml --only lock,design,bench,coverage,mutants -j 4` passes: 12 of 12 runs (17 items), the same bench figures as above, 98.3% of lines and 97.7% of branches covered, mutants 29 of 30 and 18 of 20 with the same three survivors (23, 92 and 103).
- `make bench-64`: 12 of 12 runs pass.
- `signoff run signoff/payette_cwd.toml --only gatesim -D stage=placed -j 8` in a clean clone of commit 471c1f2 after `make place`: 24 of 24 items pass, every run on the synthesized and on the placed netlist from three random starts and from all ones, the fit run's new case among them. The final netlist was not built again, so the gate-level runs on it are run 26's, with the bench before that case.

## Release 2.0

Release 2.0 mends the defects that release 1.1 showed when driven from its ports with legal stimulus (interface note; flit section).
Its RTL is release 1.1's (release 1.0's sources with the patches of `eco/` applied, now folded into `rtl/`, `tb/` and `model/`) with these changes, and `ID.REVISION` reads 0x03:

| Defect of release 1.1 | Change |
|---|---|
| 1. Grid slots held by retained ranges stopped local launch while the peer could not answer, and below one launch a cycle at a 40-cycle round trip | A slot frees when its walk has ended and its offered block has left. Each retention entry keeps the descriptor fields that a returned range needs, and a batch header carries its retention entry (bits 61:58) for the match of a handed-back batch |
| 2. With every local core busy, four offered blocks held the four slots | A stale offered block of an ended walk is withdrawn from the tracker with a two-cycle notice and forwarded as a one-block range under the capacity rule |
| 3. Feedback stopped for good after 0x8000 blocks in one sequence | The transmitter's test of a count behind the last link init holds only until the count has caught up once |
| 4. A peer block taken and counted but not launched was lost at a core reset | A peer batch is counted when its last block launches, and a link init waits until every taken batch is counted |
| 5. A park that reached an idle die was never acknowledged | An idle die whose link stayed up takes park, park acknowledge and link init |
| 6. A core reset under isolation or in the hold lost the wake | The park pin register and the wake state keep their values through a core reset |
| 7. An acknowledge of the previous sequence ended the waiting of a new one | No message is taken in the cycle that queues a starting link init |
| 8. A batch could leave between the park message and the next link init | The park exchange lasts until the next re-base, and no range is planned after a park message |
| 9. Four waiting link inits aliased the feedback epoch | The epoch is 9 bits, more than the link inits that can wait untaken |
| 10. LINK_ERROR survived a core reset | The seam's error flags clear while the core domain is in reset |
| 11. A feedback count that ended inside a retained range went unreported | Such a count sets LINK_ERROR |
| 12. A park acknowledge that arrived as park fell set LINK_ERROR | A park acknowledge with no park outstanding is dropped as stale and is never an error |

The review of the change and the seam message model led to four more changes (design review, rows S1 to S8): a waiting die neither uses nor checks feedback, a re-base taken while waiting counts as the first since a core reset only if it ends the waiting, a memory test start also needs `STATUS.RETAIN_EMPTY`, and every header after a park message carries fits of 0 until the snapshot shows park low (a defect that a bench case of this release found).
After run 23, row S5 was mended too: an idle die whose link comes back, after a link drop during idle or after a park without a link, starts a sequence as at any other link up and stays idle through it, so it answers the peer's link init and acknowledges the peer's later park (flit section, Park). Run 24's layout of release 2.0 carries it (below).
The hand-off UPF is now written for the flat netlist, whose seam cells are leaf instances named `u_seam.*`, and `make check-upf` reads it with the netlist (section Open above).

The layout is a new run from the mended RTL rather than a functional ECO: the change touches the balancer, the rasterizer, the tracker, the seam and the register block, about 4,700 cells at synthesis, and release 1.1's database would first have to be rebuilt.
The scripts and patches of release 1.1's ECO and release 1.2's spare cells stay in the tree (`eco/`, `flow/payette_cwd/eco1.tcl`, `flow/payette_cwd/eco2.tcl`, `flow/eco_cones.*`, `flow/spare_*`, `flow/payette_cwd/spares.json`, `scripts/check_spares.tcl`, `signoff/payette_cwd_eco1.toml`, `signoff/payette_cwd_eco2.toml`) outside the build and CI; they run at commit 4f8f109, where `rtl/` holds release 1.0 and the Makefile builds all three releases.
Release 2.0 carries no spare cells.

Each defect has a bench case that failed on release 1.1's RTL (commit 061cf95, release 1.0's sources with the patches applied) and passes on release 2.0's:

| Defect | Run | Failing line on release 1.1 |
|---|---|---|
| 1 | `test=fit`, `test=latency` | grid slots with the peer core in reset: 8 of 8 new grids had no launch within 800 core cycles (STATUS 00000508); launch rate with a 40-cycle round trip: no launch for 69 core cycles while 12 grids waited to load |
| 2 | `test=fit` | queued grids from a full die: 164 blocks wait after 3008 core cycles, and 4 of 8 grids have no block launched or forwarded |
| 3 | `test=credits` | feedback after 0x8000 blocks: no feedback for 100 seam cycles once the block had reported 7fff blocks received since its link init |
| 4 | `test=resets` | counted peer block at a core reset: block 0 of peer grid 31 was taken here and launched on neither die |
| 5 | `test=park` | peer park after idle: the two dies were not idle together within 1500 core cycles of the peer's park |
| 6 | `test=hold` | core reset under isolation (and in the isolation hold): 0 link inits from the block within 3000 core cycles of the wake with pwr_seam_park high |
| 7 | `test=credits` | second link drop at the answer: batch before the acknowledge of a new sequence: grid 10 left the block 25 seam cycles before the acknowledge of its seq 2 reached it (also at 64 cores) |
| 8 | `test=park` | park lowered behind the park message: a batch header left 34.0 ns after the park message, before a new link init |
| 9 | `test=park` | peer core resets at an idle die: STATUS 00024b0f after link init 4 of the peer |
| 10 | `test=resets` | core reset clears LINK_ERROR: STATUS 00024502 after a core reset and link init |
| 11 | `test=resets` | feedback count inside a range: a count ending inside a retained range left LINK_ERROR at 0 |
| 12 | `test=park` | park acknowledge as park falls: STATUS 0002400f with pwr_seam_park lowered 54 seam cycles after the park message |
| fits after park | `test=park` | park at each phase of the feedback timer: a header reported room 4.0 ns after the park message |

The failing lines were read in the bench's own runs on release 1.1's RTL, the last one on commit 9937ce6's RTL, which has the mends of defects 3 to 12 but not that one.
The memory test's new start condition has its case in `test=bist`, which fails on a copy of the RTL without the `RETAIN_EMPTY` term (register 11 reads 00000041, expected 00000004: the start was accepted).

Results of release 2.0's RTL at commit 80cff30 with the bench of commit 19ba47b (`signoff run signoff/payette_cwd.toml --only lock,design,bench,coverage,mutants -j 3`, which passes):

- Bench: 12 of 12 runs pass (17 items); 1000 local launches per 1000 core cycles in the workload run, 481 forwarded, 0 blocks over the peer's capacity, 6 cycles from queue head to first launch.
- Launch rate (`scripts/launch_rate.sh`): 1000 at 32 and at 64 cores.
- Bench at 64 cores (`make bench-64`, with the S5 mend and the bench of commit 46b94a0): 12 of 12 runs pass; `make bench-64-fault` puts the idle term back into the link-up start of a sequence and its park run fails with STATUS 00004a0f, as it must.
- The four-state reset check, the isolation simulation in its isolated and hold cases, and their three faults pass as they must.
- Protocol models (`make model` at commit 80cff30, two threads beside other jobs): every run ends with no error found, the tracker model with 2.92M states in 178 s and the seam scenarios 0 to 9 with at most 3.92M states and 150 s (scenario 3); scenario 0 is cut down to stay within five minutes (seam note, protocol model). With the S5 mend the seam scenarios 0 to 10 end with no error found at four threads, the longest scenario 1 with 11.3M states in 259 s (seam note, protocol model); the tracker model was not run again, since the mend does not touch it.
- Coverage: 98.3% of lines and 97.6% of branches. Mutants: 29 of 30 of the whole draw (96.7%) and 18 of 20 of the control draw (90%), against 85% and 70%; the survivors are release 1.1's three (23, 92 and 102, verification note). A fourth survivor of an earlier draw of this release, mutant 108 in the new isolation-seen register, is caught by a case of `test=absent`. The bench's simulation took 3.9 s in all (`rtl_simulation_s`).

Release 2.0 is the design of run 24 (runs record of run 24): a new layout of the RTL that mends the port-level defects of release 1.1 and row S5 of the design review.
It was built by `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in a clean clone of commit 6e57667 with an empty build folder. Its first sign-off run failed on setup (-9.4 ps at SS on ten of the tracker's commit registers), so commit 1ba3a0f added a threshold-swap stage after the repair route (21 cells to SLVT, no wire changed), which ran in the same folder on the routed database, and `make signoff` ran again; no commit before the grid-end mend of f4e5827 changes a stage's input.

- Its sign-off run in `make signoff` (with `--record`, which renewed the `payette_cwd` rows of `runs/signoff.csv`): **SIGNOFF PASS**, 27 checks; setup +5.30 ps (SS, func and seam_off), hold +3.26 ps (FF, every mode), no routing or DRC marker (the command's DRC deck ran on 80 of the die's 400 windows, as it draws them), IR drop 1.96% (VDD), power 86.75 mW at TT.
- The release run, `signoff run signoff/payette_cwd.toml --release -j 8 --out build/signoff/release` in the same clone after the make (04:36 to 05:07, beside `make handoff`): **SIGNOFF PASS**, 28 checks passed (the record among them, 24 of 24 against `runs/signoff.csv`), lock, frozen, antenna, rebuilt, levels and faults not applicable; the lock read as not applicable in the clone, and `signoff run signoff/payette_cwd.toml --only lock` in the main checkout passed.
- Hand-off views: `make handoff` in the same clone wrote them and its faults stopped as they must, and `make check-upf` on the final netlist passed with 41,243 instances in `PD_SEAM` and 370 clamps; `make handoff-compare` reads -0.1 ps at SS (`launch_data[59]`), -0.2 ps at TT (`d2d_tx_flit[10]`) and +0.1 ps at FF (`d2d_tx_flit[84]`) against flat timing, within the 5 ps tolerance (integration notes, hand-off views), and `handoff-compare-fault` and `handoff-lib-fault` failed as they must.
- Of the project's own figures the tracker loop's distance bound (141.1 um against 60 um) and the `clk_core` skew (76.9 ps against the clock report's 60 ps) miss, so `make signoff` ended with a non-zero exit on those two checks alone (`signoff-base failed: clock-report loop-path`). Scan shift, the gate-level isolation simulation and its fault, the design figures and the launch rate pass.

Its layout carries the launch cycle lost at grid ends, which release 2.1 mends.

## Release 1.0

Release 1.0 is the design of run 17: `make signoff` in a clean clone (stages from the scripts of commit 36579f1), then `signoff run signoff/payette_cwd.toml --release -j 12` and `make handoff` in the same clone at commit 96697af, whose later commits change no stage's input.

- Verdict of the release run: **SIGNOFF PASS**, 28 checks passed (the record among them, against `runs/signoff.csv`), lock, frozen, antenna, rebuilt, levels and faults not applicable, in 1,056 s.
- Its bench's workload run: 1000 local launches per 1000 core cycles, 484 per 1000 forwarded, 0 blocks over the peer's capacity, 6 cycles from queue head to first launch.
- Delivered views (`make handoff`): the GDS, the abstract LEF, the netlist, Liberty timing models and SPEF at SS, TT and FF, the SDC of `func`, `seam_off` and `shift`, and the UPF; the integration notes (`doc/integration.rst`) describe them.
- Open in 1.0: the tracker loop bound, the densest bin, the aspect ratio, the starting utilization and the hand-off models' boundary timing, each in `signoff/pending` with its figure and cause. The hand-off models as delivered with 1.0 missed flat timing by up to 38.5 ps; `make handoff` now writes them without port drivers and with flat output tables, within 0.2 ps on the same database (integration notes, boundary comparison). The sign-off command passes, but the block is not signed off as a whole while `make signoff` fails on the loop bound.

## Release 1.1

Release 1.1 makes the block fail safe when the power controller lowers `pwr_iso_en` without a seam reset: the clamps then stay on until a qualifying seam reset has been seen and released, and `STATUS.ISO_HELD` shows it (interface note, section on power control; `ID.REVISION` 0x02).
It is a functional ECO on release 1.0's final database, built at commit 4f8f109: the RTL, model and bench changes are the patches in `eco/`, which `make` applied there to a copy of release 1.0's sources, and `flow/payette_cwd/eco1.tcl` brings the changed cones of the patched synthesis into the routed database, places and legalizes them with every other cell held, routes only their nets, and hands over to the repair and extraction stage. `signoff/payette_cwd_eco1.toml` is its sign-off configuration, with a frozen table from release 1.0's final database and goals on the ECO's size.
The change went through its own review (design review, rows R1 to R6).

Release 1.1 is the design of run 20 (runs record of run 20): `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in a clean clone with an empty build folder, started at commit cb72259 and continued, with no stage input changed, at commit ed3cfe0 from its global route and at commit b8aa549 from the ECO's routed database; then `signoff run signoff/payette_cwd_eco1.toml --release -j 12` at commit b8aa549 and `make handoff` at commit 3b16795, which changes no stage input, in the same clone.

- Verdict of the release run: **SIGNOFF PASS**, 29 checks passed (the record among them, 24 of 24 against `runs/signoff.csv`), lock, antenna, rebuilt, levels and faults not applicable, in 1,168 s.
- The ECO's sign-off run in `make signoff` (with `--record`, which wrote the `payette_cwd_eco1` rows of `runs/signoff.csv`): SIGNOFF PASS, 28 checks; setup +5.37 ps (SS, func and seam_off) and hold +1.20 ps (FF, every mode) against release 1.0's +5.23 and +1.48 ps; IR drop 1.95% (VDD), unchanged; power 86.45 mW (release 1.0: 86.44 mW).
- The frozen check against release 1.0's final database: no change in ports, pins, pin order, outline or placement beyond the 23 listed removals, 0 cells moved. The ECO's goals: 104 cells added (at most 130: the ECO's 103 and one hold buffer), 23 removed (at most 30), 15 resized (the SLVT swaps), 452 nets routed again (at most 600).
- The ECO: 15 changed cone roots (11 new registers and the data pins of `seam_iso` and of `cfg_rdata` bits 8, 9 and 18), 92 gates and 11 registers brought in, 23 cells swept; the ECO's route took 933, 165, 134, 14, 11, 11 and 0 markers, the repair stage's 75, 73, 76, 5, 5 and 0. Release 1.0's database was rebuilt byte for byte in the same run, and its own sign-off run passed as before. The picture `runs/eco1_final.png` marks the ECO's cells.
- Bench of the patched RTL: 12 of 12 runs (17 items) pass, and on the synthesized and final netlists 24 of 24; 97.6% of lines and 96.75% of branches covered; mutants 29 of 30 and 18 of 20; the workload run gives 1000 local launches per 1000 core cycles, 484 forwarded, 0 blocks over the peer's capacity and 6 cycles from queue head to first launch, as in release 1.0.
- Own scripts on the ECO's final database: clock skew and slew, scan shift, the gate-level isolation simulation in its isolated and hold cases (its two faults fail), the design figures and the launch rate (1000 at 32 and 64 cores) pass; the tracker loop misses its distance bound as in release 1.0.
- Delivered views: `make handoff` writes release 1.1's in `build/payette_cwd_eco1/handoff` (and release 1.0's in `build/payette_cwd/handoff`); `make handoff-eco1-compare` reads -0.2 ps at SS (`d2d_tx_flit[110]`), -0.1 ps at TT and -0.1 ps at FF against flat timing, within the 5 ps tolerance, and its two faults fail; the integration notes give the table.
- Open in 1.1: the tracker loop bound (107.4 um, slack +8.2 ps), the densest bin (72.6%), the aspect ratio and the starting utilization, each in `signoff/pending` with its figure and cause and unchanged by the ECO; `make signoff` still ends with a non-zero exit on the loop bound. The hand-off models' limits at the top level stand as in release 1.0, and hold into the `desc_data` pins needs at least the constraints' driver there (integration notes, timing models).

## Release 1.2

Release 1.2 put 882 spare cells and 210 tie cells into release 1.1's base layers as an ECO (`flow/payette_cwd/eco2.tcl`, the spare check `scripts/check_spares.tcl` and the patch mapping `flow/spare_map.py`), so that a later fix could be made in metal alone (floorplan note, spare cells).
It was built and signed off only in a development run (runs record of run 21: SIGNOFF PASS with 30 checks, setup +5.13 ps, hold +1.61 ps), and its release run (run 22) rebuilt release 1.0 and release 1.1's ECO route byte for byte as run 20 before it stopped (runs record of run 22).
It was never released. Its targets run at commit 4f8f109, and release 2.0, a new layout, carries no spares.

## Targets and results

| Target | Specification | Release 2.1 (run 26) | Release 2.0 (run 24) | Release 1.1 (run 20) | Release 1.0 (run 17) | Source |
|---|---|---|---|---|---|---|
| Local launch rate, workload run | 1000 per 1000 core cycles | 1000 | 1000 | 1000 | 1000 | sign-off and release runs (bench `test=workload`) |
| Forwarded work over the peer's capacity | 0 blocks | 0 | 0 | 0 | 0 | sign-off and release runs |
| Blocks forwarded in the workload run | about half | 481 per 1000 | 481 per 1000 | 484 per 1000 | 484 per 1000 | sign-off and release runs |
| Queue head to first launch | at most 10 core cycles | 5 | 6 | 6 | 6 | sign-off run (bench `test=latency`) |
| Launch rate at 32 and 64 cores | 1000 at both | 1000 at 32 and at 64 cores | 1000 at 32 and at 64 cores | 1000 at 32 and at 64 cores | 1000 at 32 and at 64 cores | `scripts/launch_rate.sh` in `make signoff` (the patched copy's for 1.1) |
| Bench runs | all pass, under 40 s together | 12 of 12 pass (17 items), with the four grid-end cases in the latency run; the sign-off run's `rtl_simulation_s` reads 4.2 s | 12 of 12 pass (17 items); the sign-off run's `rtl_simulation_s` reads 6.7 s | 12 of 12 pass (17 items); the sign-off run's `rtl_simulation_s` reads 2.2 s | 11 of 11 pass; 4.2 s of simulation in all at commit b0faa20 | sign-off run |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.7% of branches | 98.3% of lines, 97.6% of branches | 97.6% of lines, 96.75% of branches | 97.6% of lines, 96.6% of branches | sign-off run |
| Mutants | 85% of the whole draw, 70% of the control draw | 29 of 30 (96.7%), and 18 of 20 (90%) | 29 of 30 (96.7%), and 18 of 20 (90%) | 29 of 30 (96.7%), and 18 of 20 (90%) | 29 of 30 (96.7%), and 18 of 20 (90%) | sign-off run |
| Gate-level bench | every run on the synthesized and final netlist | 24 of 24 pass | 24 of 24 pass | 24 of 24 pass | 22 of 22 pass; on the final netlist the memory test passes on every macro and reports the first failing address of each planted stuck-at-1 bit (51, 71 and 90 for the three macro kinds) | sign-off run (gatesim) |
| Logic checks | pass | size, equiv, structure, crossings and rtl pass (rtl proves all but 88 of 12,351 registers' next states, which 64 random runs of 20,000 cycles find equal) | size, equiv, structure, crossings and rtl pass (rtl proves all but 88 of 12,346 registers' next states, which 64 random runs of 20,000 cycles find equal) | size, equiv (against the patched synthesis), structure, crossings and rtl pass (rtl proves all but 88 of 10,800 registers' next states, which 64 random runs of 20,000 cycles find equal) | size, equiv, structure, crossings and rtl pass (rtl proves all but 88 of 10,789 registers' next states, which 64 random runs of 20,000 cycles find equal) | sign-off run |
| Instances | about 50,000 (32 to 64 cores) | 78,219 cells at synthesis; 87,416 standard cells and 12 macros on the final database, fillers, decaps and taps left out | 78,726 cells at synthesis; 89,172 standard cells and 12 macros on the final database, fillers, decaps and taps left out | 73,934 cells at synthesis; 80,424 standard cells and 12 macros on the final database, fillers, decaps and taps left out | 73,951 cells at synthesis; 80,343 standard cells and 12 macros | `make design-figures FIGURES_STAGE=final` (for 1.1 in `make signoff-eco1`) |
| Utilization | 65% placed at most, no region above about 65% | 63.0% of the core in cells and macros; densest 10 um bin 85.2% at (221, 35) um in the balancer (missed) | 63.5% of the core in cells and macros; densest 10 um bin 79.5% at (201, 45) um in the balancer (missed) | 60.0% of the core in cells and macros; densest 10 um bin 72.6% at (311, 45) um in the seam region (missed), tracker bins at most 60.0% | the same | design figures |
| Starting utilization | 53% | 56.3% (19,159 um2 over 34,020 um2) (missed) | 56.5% (19,237 um2 over 34,020 um2) (missed) | 54.4% (18,503 um2 over 34,020 um2 of core) (missed) | the same | frozen netlist (specification, section on RTL freeze) |
| Aspect ratio | about 6:1 | 4:1 die, 4.2:1 core (missed) | 4:1 die, 4.2:1 core (missed) | 4:1 die, 4.2:1 core (missed) | the same | frozen outline; design figures |
| Die area | at most 41,000 um2 | 40,000 um2 | 40,000 um2 | 40,000 um2 | 40,000 um2 | sign-off run (goals) |
| SLVT share | at most 25% of cells | 18.0% (15,759 of 87,416) | 18.6% (16,593 of 89,172) | 20.7% (16,628 of 80,424) | 20.6% (16,580 of 80,343) | design figures |
| Setup, every clock, mode and corner | met at sign-off | +5.15 ps worst (SS, func and seam_off), after 87 threshold swaps on the routed database | +5.30 ps worst (SS, func and seam_off), after 21 threshold swaps on the routed database; -9.4 ps before them | +5.37 ps worst (SS, func and seam_off) | +5.23 ps worst (SS, func and seam_off) | sign-off run |
| Hold | met at SS and FF | +4.81 ps worst (FF, every mode) | +3.26 ps worst (FF, every mode) | +1.20 ps worst (FF, every mode) | +1.48 ps worst (FF, func and seam_off) | sign-off run |
| Global route overflow | none | 0 (the global route stage and the repair stage's incremental one) | 0 (the global route stage and the repair stage's incremental one) | 0 (the ECO's global route) | 0 | flow logs |
| Detailed route violations | none | 0 after nine passes, and 0 after the repair stage's route (five passes, its first attempt) | 0 after thirteen passes, and 0 after the repair stage's route (seven passes, its second attempt) | 0 after the ECO's route (seven passes) and the repair stage's (six) | 0 after twelve passes, and 0 after the ECO stage's route | flow logs; the sign-off's routing check finds no marker, open or short in either |
| Clock skew, all sinks (own report) | under 60 ps | at SS clk_core 56.1 ps, clk_seam 23.7 ps | at SS clk_core 76.9 ps (missed), clk_seam 22.0 ps | at SS clk_core 52.7 ps, clk_seam 32.0 ps | at SS clk_core 53.0 ps, clk_seam 32.0 ps | clock report on the final database with the sign-off run's parasitics |
| Clock slew at TT, register pins | at most 60 ps (sign-off) | 40.6 ps worst, 0 of 12,020 pins over | 39.3 ps worst, 0 of 12,015 pins over | 37.3 ps worst, 0 of 10,469 pins over | 37.3 ps worst, 0 of 10,458 pins over | sign-off run |
| Clock slew (own report) | Liberty and SDC limits | worst 125.5 ps against 320 ps (clk_core root input) | worst 136.9 ps against 320 ps (clk_core root input) | worst 140.1 ps against 320 ps (clk_core root input) | worst 140.0 ps against 320 ps | clock report |
| Tracker loop (review row B1) | slack not negative, within 60 um of the commit register | +5.1 ps; 69.6 um (missed) | +5.3 ps; 141.1 um (missed) | +8.2 ps; 107.4 um (missed) | +8.8 ps; 107.4 um (missed) | `scripts/loop_path.tcl` in `make signoff` |
| Power (estimate) | reported, SRAMs at the specification's 2.5 mW each | 86.55 mW at TT on the workload run | 86.75 mW at TT on the workload run | 86.45 mW at TT on the workload run | 86.44 mW | sign-off run; the command adds the locked 2.5 mW to each SRAM's Liberty power |
| IR drop, static (estimate) | at most 2.4% | VDD 2.05%, VSS 1.22%, VDD_SEAM 1.49% | VDD 1.96%, VSS 1.10%, VDD_SEAM 1.42% | VDD 1.95%, VSS 1.22%, VDD_SEAM 1.42% | the same | sign-off run |
| Isolation on the final netlist | no unknown at an always-on flop with the seam off | isolated and hold cases pass: 9,142 flops and 63 clock gate latches free of X with 16,461 seam nets forced to X; the fault fails | isolated and hold cases pass: 9,137 flops and 63 clock gate latches free of X with 16,461 seam nets forced to X; the fault fails | isolated and hold cases pass: 7,616 flops and 46 clock gate latches free of X with 16,540 seam nets forced to X; the clamp and hold faults fail | 7,605 flops and 46 clock gate latches free of X; the planted fault fails | `make iso-sim-gate` and its fault in `make signoff` (2.1 and 2.0), `make eco1-iso-sim-gate` and its faults (1.1), `make iso-sim-gate ISO_STAGE=final` (1.0) |
| Hand-off models against flat timing | within 5 ps | -0.3 ps at SS, -0.2 ps at TT, -0.1 ps at FF | -0.1 ps at SS, -0.2 ps at TT, +0.1 ps at FF | -0.2 ps at SS, -0.1 ps at TT, -0.1 ps at FF | the same (run 20's rebuild of release 1.0; run 17's database by hand gave the same) | `make handoff-compare` in run 26's clone (2.1) and in run 24's (2.0), `make handoff-eco1-compare` and `make handoff-compare` in run 20's clone |
| Protocol models | pass in under 5 minutes each | not run for release 2.1; the tracker model does not exercise the grid-end rotation | with the S5 mend, seam scenarios 0 to 10 pass at four threads, the longest 259 s (scenario 1, commit 9b887aa); the tracker model at commit 80cff30, 2.9M states in 178 s | tracker 2.9M states in 184 s, seam scenarios 0 to 9 at most 85 s | the same | `make model`, commit 1d243f8 |

`runs/signoff.csv` holds the figures of run 26's sign-off run for `payette_cwd` (release 2.1, the same as run 25's), of run 20's ECO sign-off run for `payette_cwd_eco1` (release 1.1) and of run 21's first sign-off run, a development run, for `payette_cwd_eco2`; the `payette_cwd_eco1` and `payette_cwd_eco2` configurations run at commit 4f8f109.

## Test command

CI runs `.ci/run`, whose test command is:

    signoff run signoff/payette_cwd.toml --only lock,design,bench,mutants

It runs beside the flow through global placement (`make place`), as do the four-state reset check, the isolation simulation and the bench at 64 cores with their planted faults, and the fit run's planted fault at 32 cores.
A dry run of commit c28e653 from a clean clone with an empty HOME ended with exit 0 after 1,736 s (29 minutes) on an otherwise idle machine, its placement taking 652 s and the scan shift simulations after it 10 minutes; one of commit eb93f60 ended with exit 0 after 1,006 s (17 minutes), one of commit 1c26fd4 after 858 s beside run 26's placement and clock tree, and one of commit 4acf73d after 1,436 s beside run 25's detailed route, whose memory left 13 GB free.
Once the placed netlist exists, the scan shift simulation and its planted fault run beside the checks on the placed database, which run side by side (`make -j 4`): `signoff run --early` (`make early`), the floorplan and scan targets check with its planted faults, the flow's four stops on bad inputs, the design figures with the SLVT fault, the bump sources with a shifted bump array, the tracker loop report with its commit registers moved away, and the UPF check on the placed netlist with its fault.

## Make targets

| Target | What it does |
|---|---|
| `synth`, `floorplan`, `place` | Yosys synthesis, floorplan with power grid and scan flops, global placement, scan stitching and repair |
| `cts`, `route`, `droute`, `final`, `gds` | clock trees (far registers moved to nearer leaves) and repair, global route and repair, detailed route and fill, the ECO stage on the routed database (extraction, SLVT swaps, slew, setup and hold repair with the changed cells legalized in place, the cells and nets at any router marker placed and routed again, and only those nets routed by the incremental router in a session of its own, which runs again with the net unwired when the router stops on a pin without an access point), the threshold-swap stage on the routed ECO (its extraction, SLVT swaps along the paths under +5 ps, made on the database as routed), and the GDS from KLayout; each saves its database in `build/payette_cwd`. `eco-vt-fault` runs the swap stage with a 50 ps target, and it must stop |
| `signoff` | everything above from a clean checkout, then the whole `signoff run` and the project's own figures on the final database. Every step runs even after one fails, and the make fails at the end with the failed steps named (`build/signoff-base.failed`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `handoff` | the views for chip integration in `build/payette_cwd/handoff` (`handoff-views`): the GDS, the abstract LEF, the netlist, a Liberty timing model and the SPEF at SS, TT and FF, one SDC file for each mode and the UPF for the netlist's flat names, each corner and mode in a session of its own (`flow/handoff.tcl`); `handoff-views-fault`, in which the `func` constraints' view comes out empty and its session must stop on its own check; and `check-upf` with its fault |
| `handoff-compare` | each corner's Liberty model read back into OpenSTA against the flat timing of the same ports on the final database, both without driving cells, within 5 ps at any port, with a `-fault` twin, and `handoff-lib-fault`, which must stop the output tables' writer on a missing figure |
| `check-upf` | the UPF and the netlist of a stage (`UPF_STAGE`, default `final`, the hand-off's pair) read together in OpenROAD, failing on any domain element, supply, isolation signal or clamp that the netlist lacks, with a `-fault` twin that gives it the UPF of the RTL and a UPF with one seam cell renamed |
| `picture` | the layout picture of a stage (`PICTURE_STAGE`, default `placed`), with the layers named in `PNG_LAYERS` |
| `floorplan-picture` | `runs/floorplan.png` from the same stage: outline, macros, seam region, isolation slice and pins by interface |
| `early` | `signoff run --early` on the placed database |
| `check-floorplan`, `check-floorplan-fault` | the floorplan and scan targets check, and its planted faults; a miss under a key of `signoff/pending` is printed with its key and does not fail the check |
| `check-flow-faults` | the flow's stops on an unconstrained endpoint, an unmatched constraint, an illegal macro and an open supply pin |
| `clock-report`, `design-figures` | skew, insertion delay and clock slew per clock, mode and corner; die, core, aspect ratio, utilization and SLVT share; each with a `-fault` twin |
| `loop-path` | the tracker's launch loop into its commit registers: worst slack and the farthest cell from the endpoint register (design review, row B1), with a `-fault` twin |
| `bump-sources` | writes `signoff/bumps.toml`, the bump feed points of the IR run, from the floorplan's grid (with a `-fault` twin) |
| `xprop-sim`, `iso-sim`, `scan-sim` | the four-state reset check, the isolation simulation and the scan shift simulation (`SCAN_STAGE`), each with a `-fault` twin, and `iso-sim-hold-fault`, in which the isolation register loses its hold and the hold case must see the seam's X |
| `iso-sim-gate` | the isolation simulation on the flat netlist of a stage (`ISO_STAGE`, default `final`), with every net of a `u_seam` cell forced to X, and its `-fault` twin |
| `bench-64` | every run of the sign-off bench with the design at 64 cores (`scripts/bench_sizes.sh`), and `bench-64-fault`, in which the balancer's idle link mend is taken out and the park run must fail; `bench-fit-fault`, in which the tracker's class fit shifts the free warps left and the fit run at 32 cores must fail on the feedback of partly filled cores |
| `workload-sweep` | the workload run with seeds 1 to 24 and the `grid_ends` run, at 32 and at 64 cores, one line per run (`scripts/workload_sweep.sh`, outside CI) |
| `model` | both Murphi models, the seam model in all eleven scenarios (outside CI) |

`build/` holds every result and is not committed.

## Tools

The project needs the `signoff` command of the machine, which is its sign-off.
It also uses Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models, with the ASAP7 platform of OpenROAD-flow-scripts where it is installed.
