Units and their connections
===========================

The block is one flat level, ``payette_cwd``, built from the units below.
Types and sizes come from ``cwd_pkg``.
Every unit on ``clk_core`` uses the synchronous active-low reset ``rst_n`` that ``cwd_reset_sync`` gives for that clock.
Each unit registers its own top-level ports, and only the unit named for a port touches it.

=================  ============  ========  =========================================================================================
Instance           Module        Supply    Top-level ports
=================  ============  ========  =========================================================================================
``u_intake``       cwd_intake    VDD       ``desc_*``
``u_raster``       cwd_raster    VDD
``u_tracker``      cwd_tracker   VDD       ``launch_*``, ``cpl0_*``, ``cpl1_*``
``u_balancer``     cwd_balancer  VDD       ``pwr_*``
``u_cfg``          cwd_cfg       VDD       ``cfg_*``
``u_bist_core``    cwd_bist      VDD
``u_clamp_*``      cwd_clamp     VDD       ``d2d_tx_valid``, ``d2d_tx_flit``, ``d2d_rx_credit``, ``d2d_link_ready``, ``scan_out[7]``
``u_seam``         cwd_seam      VDD_SEAM  ``d2d_*`` inputs; holds ``u_bist_seam``
=================  ============  ========  =========================================================================================

Intake to rasterizer
--------------------

==================  =====  ===================================================================
Signal              Dir    Meaning
==================  =====  ===================================================================
``grid_valid``      I→R    a descriptor (``desc_t``) from the head of the winning queue
``grid_desc``       I→R    that descriptor
``grid_take``       R→I    the rasterizer loaded it into a free grid slot this cycle
==================  =====  ===================================================================

Rasterizer to tracker
---------------------

There are five sources: grid slots 0 to 3 and the incoming walker (source 4).
A source that raises ``src_valid`` holds it and its data until ``src_take``, and presents its next block in the cycle after a take.
The one exception is a grid slot's offered block that the balancer withdraws to forward it, which it announces on ``offer_hold`` one cycle ahead.
``src_take`` is driven in the commit cycle from tracker registers alone, because whether the ticket's source still offers the ticket's shape is decided one cycle earlier, from ``src_more`` when the source is taken in that cycle and from ``src_valid`` and ``src_shape`` otherwise.
The rasterizer uses ``src_take`` only as a register enable.

=====================  =====  =====================================================================================================
Signal                 Dir    Meaning
=====================  =====  =====================================================================================================
``src_valid[k]``       R→T    source k offers one block
``src_shape[k]``       R→T    the block's resources (``shape_t``), the same for every block of a grid
``src_block[k]``       R→T    block position (``block_t``)
``src_more[k]``        R→T    a take in this cycle leaves a block of the same shape offered in the next cycle
``src_more_after[k]``  R→T    a take in this cycle leaves a block offered whose own ``src_more`` is high
``src_load[k]``        R→T    grid slot k loads a grid in this cycle and offers its first block in the next (low for source 4)
``src_load_shape``     R→T    the loading grid's resources (``grid_desc``)
``src_grid_id[k]``     R→T    grid tag
``src_kernel[k]``      R→T    kernel handle
``src_remote[k]``      R→T    block of a peer grid (only source 4 sets it)
``src_take[k]``        T→R    one-hot: source k's block was committed this cycle
``in_end_count``       R→T    the block offered by source 4 is the last of a peer range of this many blocks (0 for any other block)
=====================  =====  =====================================================================================================

Rasterizer and balancer
-----------------------

The balancer chooses at most one forward range a cycle, one cycle ahead.

======================  =====  ===============================================================
Signal                  Dir    Meaning
======================  =====  ===============================================================
``slot_active[g]``      R→B    registered, one cycle behind: grid slot g holds a grid with blocks not yet walked
``slot_class[g]``       R→B    registered: size class of grid g (``shape_class``), 0 for an empty slot
``slot_left[g]``        R→B    registered: blocks that one range from grid g's walk position may take (bound below), capped at 16
``slot_stale[g]``       R→B    registered: grid g's walk has ended and its offered block has waited untaken for 8 cycles
``fwd_plan_valid``      B→R    registered: forward from ``fwd_plan_slot`` in this cycle
``fwd_plan_slot``       B→R    grid slot to forward from
``fwd_plan_count``      B→R    blocks to forward, 1 to 16
``fwd_plan_offer``      B→R    registered: forward the slot's offered block alone (count 1) if the slot is still stale
``fwd_valid``           R→B    the range below was emitted this cycle (taken at once)
``fwd_range``           R→B    ``range_t``: grid slot, first block, count
``fwd_desc``            R→B    that grid's descriptor
``ret_valid``           B→R    a forwarded range returns to local launch
``ret_range``           B→R    ``range_t`` of it (grid slot unused)
``ret_desc``            B→R    its descriptor as kept in the retention table (grid tag, ``dim_x_m1``, ``dim_y_m1``, shape, kernel; other fields 0)
``ret_class``           B→R    its size class
``ret_take``            R→B    the incoming walker took it
``slot_hold[g]``        B→R    a plan or an emitted range of grid slot g is in flight; the slot may not be freed
``in_valid``            B→R    an incoming batch from the peer, at the head of the incoming queue
``in_desc``             B→R    its descriptor
``in_range``            B→R    its first block and count (grid slot unused)
``in_take``             R→B    the incoming walker took the batch
``pending_charge[c]``   R→B    for each class c (FIT_W bits, saturating, rising no later than the cycle after the take that it counts), the charge of blocks received or returned but not yet launched
======================  =====  ===============================================================

The rasterizer emits the smallest of ``fwd_plan_count``, the blocks still left, and the rest of the walk position's x row plus all but the last block of the next row.
The last bound binds only in grids with rows of 16 blocks or fewer, and it keeps the walk's advance within one cycle.
``fwd_range.count`` is the number that counts.
A plan for a slot with no blocks behind its offered block emits nothing, and ``fwd_valid`` stays low, unless it is a withdrawal plan (``fwd_plan_offer``) for a stale slot.
A forwarded range is emitted in the same cycle as the grid's offered block, or alone while the offered block waits for room.
A returned range is walked by the incoming walker with ``src_remote`` low and the descriptor from its retention entry.

Tracker and balancer
--------------------

=====================  =====  ================================================================
Signal                 Dir    Meaning
=====================  =====  ================================================================
``fit_count[c]``       T→B    registered: how many blocks of class c's largest shape fit the local cores now
``peer_launched``      T→B    the last block of a peer range of this many blocks left on ``launch_data`` in the last cycle, which counts the range as received
``offer_hold[g]``      B→T    registered: grid slot g's offered block is being withdrawn; the tracker commits no new take of it (``src_hold[g]``)
=====================  =====  ================================================================

Class c covers blocks of at most 8·2^c warps, 32·2^c register blocks and 16·2^c shared-memory blocks.
On one core the fit for class c is the least of the free block slots, free warps / (8·2^c), free register blocks / (32·2^c) and free shared-memory blocks / (16·2^c).
``fit_count[c]`` is the sum over the cores.
``fit_count`` in cycle t describes the counters of cycle t-2: every launch whose ``src_take`` was in cycle t-3 or earlier, and every completion applied by t-3.
The rasterizer therefore keeps a taken block's charge in ``pending_charge`` until cycle t+3.

Status and control
------------------

==========================  ========  =======================================================================================
Signal                      From      Meaning
==========================  ========  =======================================================================================
``intake_empty``            intake    every queue and the intake register are empty
``desc_error_count[15:0]``  intake    descriptors dropped for impossible resources, saturating
``raster_idle``             raster    no grid slot in use and the incoming walker empty
``tracker_idle``            tracker   no launch table entry in use and no launch in flight
``launch_count[31:0]``      tracker   blocks launched, wrapping
``cpl_error_count[15:0]``   tracker   completions dropped, saturating
``fwd_count[31:0]``         balancer  blocks forwarded to the peer, wrapping
``recv_count[31:0]``        balancer  blocks of peer ranges whose every block has launched, wrapping
``seam_status[7:0]``        balancer  link and park state (register map)
``seam_error``              balancer  protocol error on the flit channels, held until core reset (``STATUS.LINK_ERROR``)
``fwd_enable``              cfg       forwarding allowed (synchronized to clk_core)
``bist_busy``               top       ``u_cfg`` hold or ``u_bist_core.busy``: a memory test runs, so ``desc_ready`` stays low
==========================  ========  =======================================================================================

Balancer and seam
-----------------

Every output of ``u_seam`` passes a ``u_clamp_*`` whose pass level is the inverse of ``seam_iso`` (in test mode, the inverse of ``pwr_iso_en``), 397 bits in all.

===================================  =====  ============================================================
Signal                               Dir    Meaning
===================================  =====  ============================================================
``core_active``                      B→S    the core domain is out of reset
``out_write_gray[2:0]``              B→S    outgoing crossing FIFO write pointer, Gray code
``out_read_data[127:0]``             B→S    outgoing FIFO word at the seam's read address (storage on clk_core)
``in_read_gray[2:0]``                B→S    incoming crossing FIFO read pointer, Gray code
``in_read_addr[1:0]``                B→S    incoming FIFO read address
``local_held[56:0]``                 B→S    local feedback and received count, held for a qualified transfer
``local_request``                    B→S    toggle that marks a new ``local_held``
``status_acknowledge``               B→S    toggle that acknowledges ``status_held``
``seam_active``                      S→B    the seam domain is out of reset
``seam_link_up``                     S→B    the link is up as the seam sees it
``out_read_gray[2:0]``               S→B    outgoing FIFO read pointer, Gray code
``out_read_addr[1:0]``               S→B    outgoing FIFO read address
``in_write_gray[2:0]``               S→B    incoming FIFO write pointer, Gray code
``in_read_data[127:0]``              S→B    incoming FIFO word at the core's read address (storage on clk_seam)
``local_acknowledge``                S→B    toggle that acknowledges ``local_held``
``status_held[87:0]``                S→B    peer feedback, link and park events, held for a qualified transfer
``status_request``                   S→B    toggle that marks a new ``status_held``
``seam_iso``                         B→top  registered ``pwr_iso_en`` (in 1.1 held until a seam reset), the enable of every seam clamp
``bist_start_toggle``                cfg→S  seam memory test start
``bist_result_toggle``               S→cfg  seam memory test end, with ``bist_pass[3:0]`` and ``bist_fail_addr[31:0]``
===================================  =====  ============================================================

Memory test access
------------------

Each unit that holds macros has one ``bist_req_t`` input and one ``bist_fail`` output per macro, wired to ``cwd_sram_1p`` or ``cwd_sram_2p``.
The core engine drives the four intake macros (index 0 to 3) and the four launch-table banks (index 4 to 7).
The seam engine inside ``u_seam`` drives the four seam macros (index 8 to 11).
