Payette-CWD integration notes
=============================

Payette-CWD is a hard block, ``payette_cwd``, of 400 x 100 um, placed once on each die.
Its north edge abuts the command front end, its south edge faces the GPC launch network, and its east edge faces the die-to-die adapter.
It has three asynchronous clocks, a reset for each, and two power domains at the same voltage: the always-on domain on ``VDD`` and the seam domain on ``VDD_SEAM`` at the east end, which the package regulator cuts while the peer die is parked or absent.
``VSS`` is shared.
Signals route on M2 to M7 inside the block, and M8 and M9 carry its power meshes, with the supply pins on M9.

Every port is registered at the pins, so no path runs from an input to an output.
The release delivered is 2.1, built in run 26 (runs record of run 26) as a new layout of the RTL that mends a launch cycle lost where the grids of the four grid slots end together; run 25 laid out the same inputs with the same figures, but made no views.
Release 2.0, built in run 24 (runs record of run 24), mended the defects that release 1.1 showed at its ports and row S5 of the design review; run 23 laid out that release before the S5 mend.
Release 1.1 was a functional ECO (run 20) on release 1.0, the design of run 17; both are built at commit 4f8f109.
Figures name their run; where a figure of an earlier release is given beside release 2.1's, it says so.

Pins and budgets
----------------

Signal pins are on M5 on the north and south edges and on M6 on the east edge.
Each port belongs to one clock, and its budget is the share of that clock's period that the top level may use outside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 16 24

   * - Pins
     - Edge, span (um)
     - Clock
     - Budget
     - Driver and load assumed
   * - ``desc_valid``, ``desc_data[127:0]``, ``desc_ready``
     - north, 12 to 108
     - clk_core
     - 40%, 500 ps
     - BUFx2_ASAP7_75t_R, 2 fF
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``clk_cfg``, ``rst_cfg_n``, ``scan_in[6]``, ``scan_out[6]``
     - north, 112 to 160
     - clk_cfg
     - 40%, 2,000 ps
     - BUFx2_ASAP7_75t_R, 2 fF (``clk_cfg``, ``rst_cfg_n``: BUFx4_ASAP7_75t_R)
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - north, 162 to 215
     - clk_core
     - 40%, 500 ps
     - BUFx2_ASAP7_75t_R, 2 fF (``clk_core``, ``rst_core_n``: BUFx4_ASAP7_75t_R)
   * - ``pwr_seam_park``, ``pwr_iso_en``, ``pwr_seam_idle``, ``scan_out[7]``
     - north, 281 to 291
     - clk_core (``scan_out[7]`` clk_seam)
     - 40%, 500 ps (400 ps)
     - BUFx2_ASAP7_75t_R, 2 fF
   * - ``rst_seam_n``, ``scan_in[7]``
     - north, 294 to 304
     - clk_seam
     - 40%, 400 ps
     - BUFx2_ASAP7_75t_R (``rst_seam_n``: BUFx4_ASAP7_75t_R)
   * - ``cpl0_valid``, ``cpl0_slot[8:0]``, ``cpl0_ready``
     - south, 20 to 45
     - clk_core
     - 55%, 687.5 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``launch_ready``, ``launch_valid``, ``launch_data[95:0]``
     - south, 175 to 250
     - clk_core
     - 55%, 687.5 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``cpl1_valid``, ``cpl1_slot[8:0]``, ``cpl1_ready``
     - south, 258 to 282
     - clk_core
     - 55%, 687.5 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``d2d_rx_valid``, ``d2d_rx_flit[127:0]``, ``d2d_tx_credit``, ``d2d_link_up``
     - east, y = 6 to 48
     - clk_seam
     - 45%, 450 ps
     - BUFx4_ASAP7_75t_R
   * - ``clk_seam``
     - east, y = 48 to 52
     -
     -
     - BUFx4_ASAP7_75t_R
   * - ``d2d_tx_valid``, ``d2d_tx_flit[127:0]``, ``d2d_rx_credit``, ``d2d_link_ready``
     - east, y = 52 to 94
     - clk_seam
     - 45%, 450 ps
     - 3 fF

An input may arrive as late as its budget after the clock edge, and an output must be valid its budget before the next edge.
The minimum delay is zero on every port, so hold is checked at every port of the block.
The scan ports keep the 40% of their chain's clock in the functional modes.
In the ``shift`` mode all three clocks run at 10 ns, so the same shares give 4,000 ps on the north edge, 5,500 ps on the south edge and 4,500 ps on the east edge.

Note that the budgets count from the mean clock arrival at the block's registers, not from the clock pin.
The top level must balance the neighboring registers against that arrival, which the Liberty models give as a clock tree path arc on each clock pin.

The two completion channels stand 216 um apart at the two ends of the always-on part of the south edge, each close to its own launch-network taps.
The power control pins stand over the isolation slice, and ``rst_seam_n`` and ``scan_in[7]`` stand over the seam region.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 18 18 24

   * - Clock
     - Pin
     - Period
     - Setup / hold uncertainty
     - Source
     - Insertion delay at SS, min / max
   * - clk_core
     - north
     - 1.25 ns
     - 35 / 10 ps
     - top level
     - 273.4 / 326.3 ps
   * - clk_seam
     - east
     - 1.00 ns
     - 30 / 10 ps
     - die-to-die adapter
     - 151.2 / 183.2 ps
   * - clk_cfg
     - north
     - 5.00 ns
     - 150 / 10 ps
     - top level, with the register port master
     - 109.6 / 118.9 ps

The three clocks are asynchronous to each other, and every crossing between them lies inside the block (synchronizers, Gray-pointer FIFOs and qualified transfers, each bounded in the block's constraints).
At the boundary the rules are these:

- Each port is synchronous to the clock of its row in the pin table, and the top level must drive and sample it in that clock's domain, from the same clock source.
- A signal from another domain must be synchronized at the top level before it reaches the pin, because the block registers its inputs once at the pins and never through a synchronizer.
  This holds for the power control pins too: ``pwr_seam_park`` and ``pwr_iso_en`` are sampled on ``clk_core``, and ``pwr_seam_idle`` is driven on it.
- ``d2d_link_up`` and ``d2d_link_ready`` are levels on ``clk_seam``, timed like the flit channels.
- The resets are the only asynchronous inputs (next section).
- The top level must not relate the three clocks or balance them against each other.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own clock inside the block.
The minimum length of every reset is 40 ns, eight cycles of ``clk_cfg``, so that every other clock sees it through its own synchronizer.
The clocks must run for at least that length while a reset is asserted, because the crossings on both sides are flushed through those synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Reset
     - Clock
     - Minimum
     - A reset of this domain alone
   * - ``rst_core_n``
     - clk_core
     - 40 ns
     - clears the queues, grid slots, tracker counters, launch table state, balancer counts, retention table and ``STATUS.LINK_ERROR``, and flushes the core halves of every crossing and both seam queues. ``desc_ready``, ``cpl0_ready``, ``cpl1_ready``, ``launch_valid`` and ``pwr_seam_idle`` are low.
   * - ``rst_seam_n``
     - clk_seam
     - 40 ns
     - clears the seam queues, credits and link state, and flushes the always-on halves of the seam crossings. Forwarded ranges that the peer has not taken return to local launch after link init.
   * - ``rst_cfg_n``
     - clk_cfg
     - 40 ns
     - returns the registers to their reset values with ``cfg_ack`` low. A memory test in progress runs to its end, and its results are lost.

``rst_core_n`` must be asserted together with the reset of the GPCs that the block launches to.
The tracker's counters and launch table describe blocks that run on those cores, so a core reset alone would free resources that are still in use.
A completion that arrives for a slot not in use is dropped and counted in ``CPL_ERRORS``, so completions from GPCs that were not reset cannot corrupt the counters, but their resources are lost to the tracker until the next core reset.

No port accepts a transfer while the logic behind it is in reset.
``desc_ready`` is first high after the fourth rising ``clk_core`` edge that follows the release of ``rst_core_n``, and a register request can be sampled at the first ``clk_cfg`` edge after the synchronizer of ``rst_cfg_n`` releases.
In the block's constraints each reset pin is bounded to one period of its clock from the pin to the registers it releases, with no hold check.

Seam power sequence
-------------------

The seam domain (instance ``u_seam``) is cut only after the block has brought it to rest and isolated it.
Every seam output passes an AND clamp in the always-on domain, which forces it to 0 while isolation is on.
The clamps take their enable from a register that samples ``pwr_iso_en`` at every rising ``clk_core`` edge, in reset too, so they close at the first edge after ``pwr_iso_en`` rises.
They open only once the block has seen a qualifying seam reset since they closed (interface note, section on power control).
The testbench checks every east-edge output and ``scan_out[7]`` at 0 from the cycle after the clamps close.

To cut ``VDD_SEAM`` the power controller must:

1. raise ``pwr_seam_park`` and wait for ``pwr_seam_idle``, which rises when the park exchange with the peer is done, the seam holds no work and every credit is back,
2. raise ``pwr_iso_en``, with ``clk_core`` running,
3. after at least two ``clk_core`` cycles, assert ``rst_seam_n`` and then cut ``VDD_SEAM``.

To wake the seam it must:

1. restore ``VDD_SEAM`` and start ``clk_seam``,
2. hold ``rst_seam_n`` low for at least 40 ns with ``clk_seam`` running, then release it,
3. lower ``pwr_iso_en`` only after that seam reset has ended, with a short margin for the clamps to open at once (interface note, section on power control),
4. lower ``pwr_seam_park`` once ``STATUS.LINK_UP`` reads 1. Link init runs while ``pwr_seam_park`` is still high (interface note, die-to-die flits, section on wake).

A core reset drops ``pwr_seam_idle``, also while the seam is isolated or cut (interface note, die-to-die flits, section on park).
If that happens between steps 1 and 2 of the cut, the controller waits for ``pwr_seam_idle`` again before it raises ``pwr_iso_en``.
Once the seam is isolated the drop needs no action, and ``pwr_seam_idle`` stays low until the wake has brought the link up and the park exchange has run again.

Isolation must never be lowered without a seam reset that started while it was high.
Isolation flushes only the always-on halves of the crossing FIFOs, so after any message has crossed, lowering it without that reset leaves the Gray pointers of the two halves out of step.
The block keeps the clamps on in that case (the isolation hold) until a qualifying seam reset, so the seam stays out of use but the block stays defined.
The rule stands for the power controller all the same.
These hold as well:

- All three resets are asserted together at power-up.
  The block takes that overlap as a qualifying seam reset, so the clamps then follow ``pwr_iso_en``.
- ``clk_core`` runs at its 1.25 ns period through the seam reset, because the block counts the reset in ``clk_core`` cycles.
- ``pwr_iso_en`` falls only with ``VDD_SEAM`` up and ``clk_seam`` running.
  The isolation hold checks that a seam reset was seen, not that the supply is up.

The UPF (``payette_cwd.upf`` in the hand-off) expresses the same structure for the flat hand-off netlist:

- ``PD_AON`` covers the whole block on ``VDD`` and ``VSS``, and ``PD_SEAM`` covers the cells on ``VDD_SEAM`` and ``VSS``.
  The netlist has no instance ``u_seam``, so ``PD_SEAM`` lists every cell of the seam rows by its flat name: the cells named ``u_seam.*`` and the end caps, taps and buffers that the flow placed there.
  The dots in these names belong to the name (an escaped identifier in the netlist) and do not mark a hierarchy.
- The strategy ``iso_seam_outputs`` isolates every output of ``PD_SEAM`` to 0, in the parent domain, powered by ``VDD``.
  Its signal is the net that the clamps' buffered enable starts from (``iso_pass``), active low, which is the inverse of the registered isolation level (in test mode, of the ``pwr_iso_en`` pin).
  The clamps are cells of the RTL (``cwd_clamp``, flat names ``u_clamp_*``), and the strategy lists each of them with its data pin ``A`` under ``-instance``, so no tool inserts isolation cells for this strategy.
- The power state table has two states: ``run`` with both supplies on and ``seam_off`` with ``VDD_SEAM`` off.
  Both supplies are at the same voltage, so there are no level shifters.

The sequence itself, the park handshake and the reset ordering, is not in the UPF, and the controller must follow the steps above.

Bumps and IR drop
-----------------

Bumps stand at a 50 um pitch from (25, 25) um at the block's lower left, alternating power and ground, with 20 um pads over the M9 mesh.
The two columns at x = 325 and 375 um lie over the seam region and carry ``VDD_SEAM`` instead of ``VDD``.

=================  =====================================================================
Net                Bumps (x, y in um)
=================  =====================================================================
``VDD``            (25, 25), (75, 75), (125, 25), (175, 75), (225, 25), (275, 75)
``VDD_SEAM``       (325, 25), (375, 75)
``VSS``            (25, 75), (75, 25), (125, 75), (175, 25), (225, 75), (275, 25), (325, 75), (375, 25)
=================  =====================================================================

The sign-off run feeds each net only at the M9 straps under these pads (``signoff/bumps.toml``, written by ``make bump-sources`` from the floorplan's grid).
We hold the block's static IR drop to the specification's 3% at 1.25 times the peak workload on each rail.
Drop is linear in current, so this is 2.4% at the peak workload, which is the bound of the sign-off run.
It is measured from the bump pads down to the cells and covers the block's own grid only.
In a hierarchy the drops of the levels add, so whatever the package and the levels above the bumps drop comes on top of the block's share, and the chip's budget must leave the block its 3%.

=============  ==================  ===============================================
Rail           Static drop         From
=============  ==================  ===============================================
``VDD``        2.05% (14.3 mV)     release 2.1's sign-off run in run 26
``VDD_SEAM``   1.49% (10.4 mV)     release 2.1's sign-off run in run 26
``VSS``        1.22% (8.56 mV)     release 2.1's sign-off run in run 26
=============  ==================  ===============================================

Release 2.0 (run 24) read 1.96%, 1.42% and 1.10%, run 23 1.95%, 1.50% and 1.15%, and release 1.1 (run 20) and release 1.0 (run 17) 1.95% on ``VDD``, 1.42% on ``VDD_SEAM`` and 1.22% on ``VSS``, on the same grid.
These figures, like the power below, rest on the abstract SRAM models and are estimates.

Activity for power and IR
-------------------------

Power and IR take their activity from the testbench's workload run (``+test=workload``), simulated on the final netlist by the sign-off run.
That run is the peak workload of the specification:

- one local launch per core cycle (1000 per 1000 core cycles in the window),
- half of the die's own blocks forwarded to the peer model (484 per 1000 in the bench run of commit aca2dc3), with the peer returning the same share, which the incoming walker launches,
- completions at full rate, since every block runs 140 to 180 core cycles on the GPC model and returns on either channel at random, so in steady state one completion arrives per core cycle.

The sign-off configuration sets no power options of its own beyond the locked 2.5 mW for each SRAM macro.
By the sign-off command's defaults the power run is therefore the bench run named ``workload`` in the ``func`` mode at the typical corner, with ``clk_core`` at 1.25 ns, and it has no time window.
Note that without a window the activity is averaged over the whole run, which also holds the reset, link bring-up and settling before the 3,200-cycle measurement window and the drain after it.
In an RTL run of the same bench with ``NUM_CORES`` = 32 (built with Verilator as ``scripts/launch_rate.sh`` builds it, from commit 2cc01ee), the run ended at about 13 us, of which the window took 4 us, and it launched 8,224 blocks locally in about 10,400 core cycles.
That is about 0.79 launches per core cycle over the whole run against 1.0 in the window.
The power and IR figures are therefore below those of the steady peak workload, by a share that has not been measured on the netlist.
The command adds the locked 2.5 mW to the Liberty power of each SRAM, so in run 15 each SRAM counted 4.8 to 6.9 mW instead of the specification's 2.5 mW, which errs the other way.

=====================================  ==================  ===================================
Figure                                 Value               From
=====================================  ==================  ===================================
Total power, typical corner            86.55 mW            release 2.1's sign-off run in run 26
Of it, the twelve SRAM macros          68.2 mW             the same run; Liberty power and 12 x 2.5 mW
Total power, typical corner            86.75 mW            release 2.0's sign-off run in run 24
Total power, typical corner            86.45 mW            release 1.1's sign-off run in run 20
Measurement window of the workload     3,200 core cycles   activity run of run 17's sign-off run
=====================================  ==================  ===================================

Hand-off views
--------------

``make handoff`` writes the views of the final database into ``build/payette_cwd/handoff``, one corner or mode in each session (``flow/handoff.tcl``).
Release 2.1's views, the release delivered, were written so in run 26's clone from its final database, and release 2.0's in run 24's; release 1.1's were written at commit 4f8f109, where the same target wrote them into ``build/payette_cwd_eco1/handoff`` from the ECO's final database.
Each session stops when a view that it wrote is missing or empty.
``make handoff`` also runs ``make handoff-views-fault``, in which the ``func`` constraints' session writes its view into a link to the null device in a scratch folder and must stop with that check's message, and the UPF check with its fault (below).

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - View
     - Files
     - Content
     - Checked with
   * - Layout
     - ``payette_cwd.gds``
     - the final layout, merged with the kit's cell layouts by KLayout, with empty SRAM cells
     - the sign-off run's drc and lvs, which read the same file. Result: both pass on release 2.1 in run 26, as on release 2.0 in runs 23 and 24, on run 17 and on release 1.1 in run 20
   * - Abstract
     - ``payette_cwd.lef``
     - outline, pins and obstructions, written in the typical session
     - not checked
   * - Timing models
     - ``payette_cwd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one Liberty cell per corner in the ``func`` mode, with propagated clocks and extracted parasitics, its clock-to-output tables from flat timing of the outputs
     - ``make handoff-compare`` at each corner (``make handoff-eco1-compare`` for release 1.1). Result on release 2.1's final database in run 26: passes at SS, TT and FF, within 0.3 ps (below)
   * - Parasitics
     - ``payette_cwd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the kit's one extraction rule set at every corner, so the three files hold the same values
     - read back in the session that writes them, and by the comparison
   * - Netlist
     - ``payette_cwd.v``
     - the final netlist, written in the typical session
     - not read back. The sign-off run's gate-level and equivalence checks read the flow's own netlist of the same database.
   * - Constraints
     - ``payette_cwd_func.sdc``, ``_seam_off.sdc``, ``_shift.sdc``
     - each mode's constraints as read on the final database
     - read with no warning when written, not read back
   * - Power intent
     - ``payette_cwd.upf``
     - ``upf/payette_cwd.upf`` written again in the typical session for the names of the netlist above (``flow/handoff_upf.tcl``)
     - ``make check-upf`` reads it with the netlist in OpenROAD and fails on any domain element, supply, isolation signal or clamp that it cannot find, or on a ``u_seam.*`` cell outside ``PD_SEAM``. Result on release 2.1's final database in run 26: passes (below)
   * - Spare cells (release 1.2)
     - ``payette_cwd_spares.csv``
     - every spare and tie cell of release 1.2: name, kind, spare or tie, domain, cluster, lower-left corner in um and orientation, written from the final database by ``scripts/check_spares.tcl``
     - the spare check of the same run, which passes before the file is written

OpenROAD's ``read_upf`` stores a domain's elements without looking them up, and it has no supply or power state commands.
``scripts/check_upf.tcl`` therefore takes those commands itself and looks every name up in the netlist.
``make check-upf-fault`` gives it the UPF of the RTL, whose ``PD_SEAM`` is the instance ``u_seam``, and a copy of the stage's UPF with one seam cell renamed, and both must fail with the missing element named.
``UPF_STAGE`` selects the stage (default ``final``, the hand-off's pair). For another stage the netlist and the UPF are written from its database as the typical session writes them.
On release 2.1's final database in run 26, ``make handoff`` ran ``make check-upf``, which passed with 41,604 instances in ``PD_SEAM`` (16,209 of them named ``u_seam.*``) and 370 clamps, and ``make check-upf-fault``, which failed on both inputs as it must (release 2.0: 41,243 instances in run 24, 41,338 in run 23).
On a placed database built at commit 47bdff0, before release 2.0's last RTL commits, ``make check-upf UPF_STAGE=placed`` passed with 18,151 cells in ``PD_SEAM`` (16,288 of them named ``u_seam.*``, the rest end caps, taps and the buffers that placement added in the seam rows) and 363 clamps on ``iso_pass``, and ``make check-upf-fault UPF_STAGE=placed`` failed on both inputs as it must.

Names with an escaped underscore (the SRAM clock buffers and their nets) lose the backslash before extraction, because the SPEF reader stops on them.
The SPEF, the netlist and the UPF carry the plain names, and the GDS and the sign-off's own extraction carry the original ones.

The timing models need care at the top level:

- They are written with the block's on-chip variation derates set aside, so the top level must derate them itself.
  The input requirements are setup and hold constraint arcs, which a cell delay derate does not scale.
- Each output has one clock-to-output arc, made from the latest arrival.
  The timer takes that one value for hold checks too, so a hold check at the top level against an output of this block is optimistic by the spread between the earliest and the latest arrival at that pin.
  Hold at the receivers of these outputs should be timed on the netlist with its SPEF.
- The models are written from the ``func`` constraints without any port driver or load, the clock pins included, so every arc starts from an ideal edge at the pin and the top level adds its own driver once.
  A pin's capacitance is the whole port net lumped, and a Liberty table cannot hold the resistance of the net behind the pin.
  A top-level driver into a pin therefore sees the lumped load and the arc inside starts from a sharp edge, which made input setup up to 21.3 ps optimistic at SS with the constraints' drivers set on both sides (run 17's final database).
  Timing into these pins with a real top-level driver should be closed on the netlist with its SPEF.
- Each clock-to-output table is indexed by the pin's capacitance plus an external load of 0 to 92.16 fF (0, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08 and 92.16 fF), and holds the delay and the slew at the pin that flat timing gives at that load, with the extracted parasitics and every output loaded alike (``flow/handoff.tcl``, section on output loads, and ``flow/handoff_lib.py``).
  The tables therefore carry the resistance between an output buffer and its pin, which the table that ``write_timing_model`` takes from the buffer's own Liberty table does not: on run 17's final database the east-edge buffer of ``d2d_tx_flit[113]`` drives 26 fF of wire to the pin, and the delay to the pin grows by 3.5 ps per fF of external load at TT where the buffer's table gives 1.7.
  The tables are exact for a lumped load at the pin. A top-level timer that reduces its own net behind the pin to an effective capacitance indexes them by that instead, and loads above 92.16 fF are extrapolated.
- The east-edge outputs and ``scan_out[7]`` have a second clock-to-output arc from ``clk_core``, which is the isolation level through the clamps.
  Inside the block that path is bounded by one ``clk_seam`` period with no hold check, because the level moves only while the seam is parked and idle.
  The top level must set the same bound from ``clk_core`` to these pins, or the timer takes the arc as an ordinary crossing into ``clk_seam``.
- The input hold requirements are those of an ideal step at the pin. With the ``func`` budgets' minimum input delays and no driver, hold into ``u_intake.buffer_entry`` from ``desc_data`` misses by up to 2.31 ps at FF on release 1.1's final database (``desc_data[110]``, run 20, in a copy of the hand-off session's script), where the sign-off run, with the constraints' driving cells, reads no miss (+1.20 ps worst).
  On release 2.0's final database in run 24 the same reading at FF (the hand-off session's constraints and SPEF, by hand in a scratch session) misses by up to 8.05 ps, again from ``desc_data[110]`` into ``u_intake.buffer_entry[80]``, and the five worst ``clk_core`` hold endpoints are all ``buffer_entry`` bits; the sign-off run reads +3.3 ps there.
  On release 2.1's final database in run 26 the hand-off sessions themselves print the worst hold without drivers as -5.9 ps at TT and -13.0 ps at FF, and a probe by hand with the FF session's constraints and SPEF finds it from ``desc_data[125]`` into ``u_intake.buffer_queue[0]`` (-13.01 ps, a buffer and an AO21 after the pin), with the eight worst ``clk_core`` hold endpoints all ``buffer_queue`` and ``buffer_entry`` bits fed from ``desc_data``; the sign-off run reads +4.8 ps worst at FF.
  The top level must therefore give the ``desc_data`` pins a driver at least as slow as the one assumed in the section on pins and budgets or a later minimum arrival than the budget.
- The reset pins carry setup arcs made from their one-period bounds, which the comparison below leaves out.
- There is one model for ``func``, and the ``seam_off`` and ``shift`` modes have constraints but no model.

Spare cells
-----------

Release 1.2, built at commit 4f8f109 and never delivered, carried 882 spare cells in 42 clusters, 21 in each, with 210 tie cells (floorplan note, spare cells); releases 2.0 and 2.1 carry none.
The rest of this section describes those spares.
Every standard cell lies within 30 um (Manhattan) of a cluster of its own domain that holds every spare kind.
The spares are tied low, their outputs are open, and their flops are off the clock tree and the scan chains, so they take no part in the block's function, timing or test.
They draw leakage only, which the sign-off power run includes.
A fix after the base layers are made connects spares by changing metal and vias alone.
At commit 4f8f109 ``make handoff`` wrote ``build/payette_cwd_eco2/handoff/payette_cwd_spares.csv``, the inventory that such a fix starts from, and ``flow/spare_map.py`` with ``flow/spare_map.tcl`` maps a patch onto them.
A seam spare may drive an always-on cell only through a clamp, for which the isolation slice's cluster west of the slice holds AND2 spares.

Boundary comparison
-------------------

``make handoff-compare`` reads each corner's model back into OpenSTA and compares its boundary timing with the flat timing of the final database and its SPEF at the same corner (``scripts/boundary_compare.tcl``).
Both sides read the ``func`` constraints without their driving cells, so that every input switches as an ideal step on both, as it did when the model was written, and both keep the ``func`` loads on the outputs.
Both replace the port budgets by zero delays against the clock edge at the clock pin and drop the derates, because the model is written without them.
For every port it gives the input setup and hold requirements and the clock-to-output delay on each side.
It fails when a port group is missing from either side, when a port is timed on one side only, or when the difference at any one port exceeds 5 ps, half the hold uncertainty.
``make handoff-compare-fault`` scales the ``cell_rise`` table of ``launch_valid`` tenfold in a copy of the typical model, and the comparison must fail on it.

``make handoff-lib-fault`` drops the flat figures of ``d2d_tx_flit[113]`` from the typical model's output table, and ``flow/handoff_lib.py`` must stop on it rather than write a model.

On release 2.1's final database in run 26, with the views of ``make handoff`` in its clone (``make handoff-compare``; ``handoff-compare-fault`` and ``handoff-lib-fault`` on the same views failed as they must):

======  ===========================================  ======  ===============
Corner  Largest difference                           Result  Ports over 5 ps
======  ===========================================  ======  ===============
SS      -0.3 ps (``d2d_tx_flit[123]`` clock-to-out)  pass    none
TT      -0.2 ps (``d2d_tx_flit[96]`` clock-to-out)   pass    none
FF      -0.1 ps (``d2d_tx_flit[110]`` clock-to-out)  pass    none
======  ===========================================  ======  ===============

Release 2.0's views read -0.1 ps at SS, -0.2 ps at TT and +0.1 ps at FF in run 24, and -0.3 ps, +0.4 ps and -0.2 ps in run 23, before the S5 mend.

On release 1.1's final database in run 20, with the views of ``make handoff`` at commit 3b16795 (``make handoff-eco1-compare``; ``handoff-compare-fault`` and ``handoff-lib-fault`` on the same views failed as they must):

======  ===========================================  ======  ===============
Corner  Largest difference                           Result  Ports over 5 ps
======  ===========================================  ======  ===============
SS      -0.2 ps (``d2d_tx_flit[110]`` clock-to-out)  pass    none
TT      -0.1 ps (``d2d_tx_flit[108]`` clock-to-out)  pass    none
FF      -0.1 ps (``d2d_tx_flit[76]`` clock-to-out)   pass    none
======  ===========================================  ======  ===============

Release 1.0's views of the same run (``make handoff-compare``) read the same three figures at the same ports, as did run 17's final database at the commit that brought the flat output tables in (by hand on a copy of that database).
Release 1.2's views of the development run 21 (``make handoff-eco2-compare``) read -0.2 ps at SS (``d2d_tx_flit[110]``), -0.1 ps at TT (``cfg_rdata[13]``) and +0.1 ps at FF (``d2d_tx_flit[73]``), and both faults failed on them as they must.

Every input setup and hold requirement matches flat timing to 0.1 ps at each corner.
What remains at the outputs is the tables' linear interpolation between their points at 2.88 and 5.76 fF for the 3 fF of the ``func`` load: at ``d2d_tx_flit[110]`` at SS on release 1.1 the flat delay from the output buffer's input to the pin is 95.26 ps at 3 fF, where the table's points give 95.02 ps.
Earlier models on run 17's final database read as follows:

- with the clock-to-output tables as ``write_timing_model`` wrote them, from the output buffer's own Liberty table: -4.6, -5.4 and -5.9 ps at SS, TT and FF, at ``d2d_tx_flit[113]``, whose buffer (``output319``) drives 26 fF of wire to the pin. With no load at the pin that model matched flat timing exactly (262.1 ps at TT), but the 3 fF of the ``func`` load cost 10.4 ps in flat timing and 4.95 ps in its table;
- a first try of the flat tables timed with the constraints' derates, against a model written without them: +0.6, +0.5 and +0.5 ps;
- written with the constraints' drivers set: +38.5, +24.4 and +17.1 ps.

Estimates
---------

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``) have an abstract LEF and one typical Liberty view, which is used at every corner with a 10% derate instead of 5%.
The figures that rest on them are estimates:

- the timing of every path into and out of a macro, at every corner,
- the power of the twelve macros, and so the total power,
- the IR drop near the macros, which draw that power at their M4 supply pins,
- the DRC and LVS of the GDS, which see nothing inside the empty SRAM cells.

