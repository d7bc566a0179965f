Payette-CWD interface
=====================

This note gives what is seen at the ports and registers of ``payette_cwd``, fully enough to verify the block from.
Every port is registered at the boundary, so no combinational path runs from an input to an output.
A transfer on a valid/ready link happens at each rising clock edge where both ``valid`` and ``ready`` are high.
The sender holds ``valid`` and its data until the transfer.

Parameters
----------

=============  =======  ===========================================================
Parameter      Default  Meaning
=============  =======  ===========================================================
``NUM_CORES``  32       local cores tracked, 32 to 64
=============  =======  ===========================================================

Each core holds 64 warps, 256 register blocks, 128 shared-memory blocks and 8 block slots.

Ports
-----

=====================  ===  =====  =========  ==============================================
Port                   Dir  Width  Clock      Function
=====================  ===  =====  =========  ==============================================
``clk_core``           in   1                 core clock, 800 MHz
``clk_seam``           in   1                 seam clock from the adapter, 1.0 GHz
``clk_cfg``            in   1                 register port clock, 200 MHz
``rst_core_n``         in   1      async      core domain reset, active low
``rst_seam_n``         in   1      async      seam domain reset, active low
``rst_cfg_n``          in   1      async      register port reset, active low
``desc_valid``         in   1      clk_core   grid descriptor valid
``desc_ready``         out  1      clk_core   grid descriptor accepted
``desc_data``          in   128    clk_core   grid descriptor
``launch_valid``       out  1      clk_core   block launch valid
``launch_ready``       in   1      clk_core   launch network accepts
``launch_data``        out  96     clk_core   block launch payload
``cpl0_valid``         in   1      clk_core   completion, channel 0
``cpl0_ready``         out  1      clk_core   completion accepted, channel 0
``cpl0_slot``          in   9      clk_core   launch table index ``{core, slot}`` of the finished block
``cpl1_valid``         in   1      clk_core   completion, channel 1
``cpl1_ready``         out  1      clk_core   completion accepted, channel 1
``cpl1_slot``          in   9      clk_core   as ``cpl0_slot``
``cfg_req``            in   1      clk_cfg    register request
``cfg_ack``            out  1      clk_cfg    register acknowledge
``cfg_write``          in   1      clk_cfg    1 for a write
``cfg_addr``           in   8      clk_cfg    register word address
``cfg_wdata``          in   32     clk_cfg    write data
``cfg_rdata``          out  32     clk_cfg    read data, valid with ``cfg_ack``
``pwr_seam_park``      in   1      clk_core   request to park the seam
``pwr_seam_idle``      out  1      clk_core   seam parked and idle, safe to isolate
``pwr_iso_en``         in   1      clk_core   clamp every seam output
``d2d_tx_valid``       out  1      clk_seam   outgoing flit valid
``d2d_tx_flit``        out  128    clk_seam   outgoing flit
``d2d_tx_credit``      in   1      clk_seam   one credit returned by the peer's receive buffer
``d2d_rx_valid``       in   1      clk_seam   incoming flit valid
``d2d_rx_flit``        in   128    clk_seam   incoming flit
``d2d_rx_credit``      out  1      clk_seam   one credit returned to the peer
``d2d_link_up``        in   1      clk_seam   adapter and peer out of reset, link up
``d2d_link_ready``     out  1      clk_seam   seam out of reset, receive buffer empty
``scan_en``            in   1      shift      scan shift enable
``scan_mode``          in   1      shift      test mode
``scan_in``            in   8      shift      scan chain inputs
``scan_out``           out  8      shift      scan chain outputs
=====================  ===  =====  =========  ==============================================

``launch_ready`` goes straight into a flop, and ``launch_valid`` and ``launch_data`` come from a two-entry buffer through a 2:1 mux whose select is driven by flops alone, so no path runs from an input to an output.

The flit channels have no ``ready``.
A flit is sent only with a credit, and the receiver always takes it.

Grid descriptor
---------------

``desc_data`` carries one grid.
Dimensions and the warp count are stored less one, so that every code is a legal size.

==========  ===========  ==================================================================
Bits        Field        Meaning
==========  ===========  ==================================================================
127:125     queue_id     hardware queue 0 to 7; queue 0 has the highest priority
124:117     grid_id      software tag, returned in every launch of the grid
116:105     dim_x_m1     blocks in x, less one
104:93      dim_y_m1     blocks in y, less one
92:85       dim_z_m1     blocks in z, less one
84:79       warps_m1     warps per block, less one (1 to 64)
78:70       regs         register blocks per block (0 to 256)
69:62       smem         shared-memory blocks per block (0 to 128)
61:30       kernel       kernel handle, returned in every launch
29:0        reserved     ignored
==========  ===========  ==================================================================

A descriptor with ``regs`` above 256 or ``smem`` above 128 can never fit a core.
It is accepted, dropped, and counted in the descriptor error counter.

Blocks of a grid are walked with x fastest, then y, then z.
Each block is launched exactly once, on this die or on the peer, except after a core reset: the blocks of a peer batch that the reset die had launched in part, or that the peer's last feedback before the link init did not cover, are launched again on the peer (flit section, link init).

Descriptor intake
-----------------

A descriptor is stored in the queue that its ``queue`` field names.
Each queue holds 128 descriptors.
A descriptor whose queue is full is taken into the intake register and held there until its queue has room, and ``desc_ready`` stays low meanwhile, so the descriptors behind it wait too.
``desc_ready`` also stays low while a held or arriving descriptor is for a queue holding 127 or more descriptors.
``desc_ready`` is low while ``rst_core_n`` is asserted and for the whole of a memory test, and it is first high after the fourth rising ``clk_core`` edge that follows the release of ``rst_core_n``.

When a grid slot is free, the arbiter loads the head of the highest-priority non-empty queue into it.
Within one queue descriptors leave in arrival order.
Up to four grids are active at once.

Launch
------

``launch_data`` is one block on one core.

==========  ===========  ==================================================================
Bits        Field        Meaning
==========  ===========  ==================================================================
95:90       core         core that runs the block
89:87       slot         block slot on that core
86          remote       1 for a block of the peer die's grid
85:78       grid_id      grid tag from the descriptor
77:66       x            block index in x
65:54       y            block index in y
53:46       z            block index in z
45:14       kernel       kernel handle from the descriptor
13:8        warps_m1     warps per block, less one
7:0         smem         shared-memory blocks per block
==========  ===========  ==================================================================

``{core, slot}`` is the launch table index that the completion of this block returns.
A launch reserves the block's warps, register blocks, shared-memory blocks and one block slot on its core, and never oversubscribes any of them.
The core is the least-loaded core that fits the block.
Load is the number of occupied block slots at the cycle of the commit, counting every launch committed and every completion applied before that cycle, and ties go to the lowest core number.
The block takes the lowest free slot of its core.
A block that fits no core waits, and its source keeps offering it while other sources go on.

A block can be starved by a stream of smaller blocks that always take the room that completions free.
Once blocks have waited 64 consecutive cycles with no core set aside, the longest-waiting block gets the least-loaded core set aside within 69 cycles, unless it is launched or withdrawn to the peer first.
No other block is launched on a core that is set aside.
Once that core fits the block, the block is committed within 3 cycles while ``launch_ready`` is high.
Waiting blocks get set-aside cores one at a time, in the order in which they first failed to fit.

A descriptor that transfers at edge t into an empty queue, while a grid slot is free and no other work waits, gives its first ``launch_valid`` at the pins from edge t+5, so its first launch transfers at edge t+6 with ``launch_ready`` high.
The block sustains one launch per core cycle while ``launch_ready`` is high and blocks fit.

Completions
-----------

A completion on either channel returns the resources of the block in ``{core, slot}``.
Each channel has its own ``ready``, and both channels may complete in the same cycle.
Completions are retired one per cycle, so with both channels busy each is served at half rate.
A completion for a slot that is not in use, or for a core at or above ``NUM_CORES``, is taken, dropped and counted in the completion error counter, and changes no counter.
A completion taken at the pins in cycle t is applied in cycle t+5 at the earliest and in cycle t+9 at the latest.
Each channel keeps its order, and the channels alternate when both wait.
A completion is valid if its slot is in use in its apply cycle.
A launch committed in the apply cycle of a completion on the same core is checked against the resources before the completion, and takes the lowest slot that was free before it.
Later launches see the returned resources.

Power control
-------------

``pwr_seam_park`` asks the block to stop forwarding in both directions and bring the seam to rest.
``pwr_seam_idle`` rises when the seam holds no work and no credit is out, so that the controller may raise ``pwr_iso_en``, hold ``rst_seam_n`` low and cut ``VDD_SEAM``.
The seam clamps close in the cycle after ``pwr_iso_en`` rises.
While they are on, every seam output reads 0 in the always-on domain, so the balancer sees no remote capacity and no incoming work.
The east-edge outputs and ``scan_out[7]`` are clamped too.
``FWD_COUNT`` is held at 0, the always-on halves of both crossing FIFOs are held flushed, and the seam memory test results are void.
Wake-up is the reverse: supply up, ``clk_seam`` running, ``rst_seam_n`` released, ``pwr_iso_en`` low, link bring-up and link init, and then ``pwr_seam_park`` low once ``STATUS.LINK_UP`` reads 1.
``pwr_iso_en`` must fall only after a seam reset that started while it was high.
With the adapter's link up, it must also fall within 60 ``clk_seam`` cycles of the release of ``rst_seam_n``, because ``d2d_link_ready`` rises 64 cycles after the release and the peer's initial credits would otherwise arrive while the clamps are still on and be lost.
Isolation flushes the always-on halves of both crossing FIFOs but not the seam halves, so lowering it without that reset leaves the Gray pointers of the two halves out of step once any message has crossed.
The block keeps the clamps on when that rule is broken, as described below.

The clamps open only once the block has recorded a qualifying seam reset while they were on, and has seen that reset released.
If ``pwr_iso_en`` falls without one, the clamps stay on, and we call this the isolation hold.
Everything listed above for isolation stays in force during the hold.
``STATUS.ISOLATED`` and ``STATUS.ISO_HELD`` read 1, and ``pwr_seam_idle`` does not fall with ``pwr_iso_en``, because the balancer sees a wake only when the clamps open.
The hold ends in the cycle after the block sees the qualifying seam reset released, with ``pwr_iso_en`` low, and the clamps open as at a wake.
Link bring-up and link init then run, and traffic resumes.

The block samples ``rst_seam_n`` on ``clk_core`` through a two-stage synchronizer of its own, so it sees each edge of a seam reset two to three cycles late.
A seam reset qualifies once it has been seen asserted for 30 consecutive ``clk_core`` cycles, or at once if it is seen asserted at an edge where the core domain is in reset.
At 800 MHz a seam reset of 38.75 ns or longer always qualifies, so its minimum length of 40 ns does, and one shorter than 36.25 ns never does.
The threshold is a count of ``clk_core`` cycles, so these lengths hold at the 1.25 ns period only, and ``clk_core`` must run through the seam reset.
The record is kept while the clamps are on and is dropped in the cycle after they open.
A seam reset that started while the clamps were open also counts if it has qualified and is still seen asserted when they close.
A core reset and a seam reset overlap in this sense only if both are seen asserted at one ``clk_core`` edge, which needs about two cycles of overlap at the pins.

The synchronizer sets the timing of the wake:

* The clamps open in the cycle after ``pwr_iso_en`` falls if it falls four ``clk_core`` cycles (5 ns) or more after ``rst_seam_n`` is released.
  If it falls sooner, or while ``rst_seam_n`` is still low, the clamps open up to three cycles after the release instead, with ``ISO_HELD`` at 1 until then.
* A supply cut under a held seam reset cannot end the hold, since the clamps wait for the release.
  ``VDD_SEAM`` must be up and ``clk_seam`` running before ``rst_seam_n`` is released, as in the wake sequence.

``STATUS`` comes from a snapshot up to 50 ns old, so a read whose transfer edge lies at least 55 ns after ``pwr_iso_en`` falls shows whether the hold has ended.
``STATUS.SEAM_RESET`` comes from the clamped seam level and reads 1 for the whole of isolation and the hold, so software cannot see from it that a seam reset has been applied.
The rule that ``pwr_iso_en`` must fall only after a seam reset binds the power controller, and the hold is the block's safe response to a controller that breaks it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - park, isolation, seam reset of at least its minimum length, wake
     - clamps open in the cycle after ``pwr_iso_en`` falls
   * - ``pwr_iso_en`` lowered in mid-traffic with no seam reset since it rose
     - hold, so nothing is forwarded or taken from the seam until a qualifying seam reset ends it
   * - a seam reset shorter than its minimum (20 ns, say) during isolation or the hold
     - at 35 ns or shorter it does not qualify, so the hold continues, or begins when ``pwr_iso_en`` falls
   * - ``rst_core_n`` alone during the hold
     - the hold continues, because the clamp register, the record and the synchronizer have no core reset
   * - ``rst_core_n`` and ``rst_seam_n`` seen asserted together at one ``clk_core`` edge
     - a qualifying seam reset, however short the seam reset is, and the hold ends at once
   * - ``pwr_iso_en`` raised again during the hold
     - ordinary isolation, so ``ISO_HELD`` falls and ``ISOLATED`` stays 1, and lowering ``pwr_iso_en`` again still needs a qualifying seam reset
   * - power-up with every reset asserted
     - the overlap of the resets qualifies, so the clamps follow ``pwr_iso_en`` from the fourth ``clk_core`` edge
   * - power-up without a seam reset
     - the hold state is unknown until the first qualifying seam reset
   * - ``scan_mode`` high
     - clamps follow the ``pwr_iso_en`` pin, while ``seam_iso`` and with it ``ISOLATED``, the count clear and the wake logic still follow the hold, whose registers are on no scan chain

During a core reset in the hold, ``STATUS`` reads 0 in bits 18, 17 and 15:0 like every core-domain value, and ``ISO_HELD`` reads 1 again once snapshots resume.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own clock.
The minimum length of each reset is 40 ns, so that every other clock sees it through its own synchronizer and every pipeline and handshake that it clears is emptied.

============  ==========  =================================================================================
Reset         Min length  A reset of this domain alone
============  ==========  =================================================================================
rst_core_n    40 ns       clears the queues, grid slots, tracker counters, launch table state, balancer counts, retention table and ``STATUS.LINK_ERROR``; the core halves of every crossing and both seam queues are flushed; ``desc_ready``, ``cpl0_ready``, ``cpl1_ready``, ``launch_valid`` and ``pwr_seam_idle`` are low
rst_seam_n    40 ns       clears the seam queues, credits and link state; the always-on halves of the seam crossings are flushed; forwarded ranges that the peer has not taken return to local launch after link init
rst_cfg_n     40 ns       returns the registers to their reset values; ``cfg_ack`` is low; a memory test in progress runs to its end, and its results are lost
============  ==========  =================================================================================

All three resets must be asserted together at power-up.
A seam reset also ends the isolation hold once it qualifies, and a core reset alone never ends it (section on power control).

``rst_core_n`` must be asserted together with the reset of the GPCs that the block launches to, because the tracker's counters and launch table describe blocks that run on those cores.
No port accepts a transfer while the logic behind it is in reset, and the first transfer after a reset ends may come in the first cycle that ``ready`` (or ``cfg_ack`` for the register port) allows it.

.. include:: interface/registers.rst

.. include:: interface/flits.rst
