Register port
-------------

The register port runs on ``clk_cfg``.
A transfer happens at each rising edge of ``clk_cfg`` where ``cfg_req`` and ``cfg_ack`` are both high.
The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and holds all of them until that edge.
After the transfer it may lower ``cfg_req`` or present the next request at once.

``cfg_ack`` is a registered output, high for exactly one cycle per request.
The block samples a request at a rising edge where ``cfg_req`` is high and ``cfg_ack`` is low, and raises ``cfg_ack`` at that edge, so the transfer takes place at the next edge.
The latency is therefore fixed at one cycle from the sampling edge to the transfer edge, and a requester that keeps ``cfg_req`` high completes one transfer every second cycle.
``cfg_rdata`` carries the read data while ``cfg_ack`` is high and is 0 in every other cycle and with the acknowledge of a write.
A write takes effect at the edge that samples it, one cycle before the transfer edge.

While ``rst_cfg_n`` is asserted and until its synchronizer releases, ``cfg_ack`` is low and no request is sampled.
A request may be sampled at the first edge after the release.

Addresses are word addresses.
Every access completes with an acknowledge, whatever the address:

* A read of an unmapped address returns 0, and a write to it is ignored.
* A write to a read-only register, or to a bit that is not defined, is ignored.
* Undefined bits read as 0.

Register map
~~~~~~~~~~~~

===========  ==================  ======  =========================================================
Address      Name                Access  Contents
===========  ==================  ======  =========================================================
0x00         ``ID``              RO      block code, revision and ``NUM_CORES``
0x01         ``CTRL``            RW      forwarding enable
0x02         ``STATUS``          RO      idle, link, park, isolation and reset state
0x04         ``DESC_ERRORS``     RO      descriptors dropped for impossible resources
0x05         ``CPL_ERRORS``      RO      completions dropped
0x06         ``LAUNCH_COUNT``    RO      blocks launched on local cores
0x07         ``FWD_COUNT``       RO      blocks forwarded to the peer
0x08         ``RECV_COUNT``      RO      blocks of the peer's batches launched here
0x10         ``BIST_CTRL``       WO      memory test start
0x11         ``BIST_STATUS``     RO      memory test state and pass bits
0x20 - 0x2B  ``BIST_FAIL0``      RO      first failing address of macro 0 to 11
             to ``BIST_FAIL11``
===========  ==================  ======  =========================================================

Every other address is unmapped.

ID (0x00)
~~~~~~~~~

=======  ==============  ===========  ===============================================
Bits     Field           Value        Meaning
=======  ==============  ===========  ===============================================
31:16    ``CODE``        0x4357       block code
15:8     ``REVISION``    0x03         register map revision of release 2.0
7:0      ``NUM_CORES``   param        number of local cores tracked
=======  ==============  ===========  ===============================================

CTRL (0x01)
~~~~~~~~~~~

=======  ==========  =====  ==============================================================
Bits     Field       Reset  Meaning
=======  ==========  =====  ==============================================================
0        ``FWD_EN``  1      the balancer may forward ranges to the peer
=======  ==========  =====  ==============================================================

``FWD_EN`` reaches the balancer within 4 ``clk_core`` cycles after the transfer.
A range that the balancer planned before then is still forwarded.
Clearing ``FWD_EN`` stops new ranges only, so incoming batches, feedback, park and link init carry on.

STATUS (0x02)
~~~~~~~~~~~~~

Bits 15:8 are the balancer's ``seam_status[7:0]``.

=====  ====================  ===============================================================
Bit    Field                 1 means
=====  ====================  ===============================================================
0      ``CORE_IDLE``         bits 1, 2 and 3 are all 1
1      ``INTAKE_EMPTY``      every descriptor queue and the intake register are empty
2      ``RASTER_IDLE``       no grid slot in use and the incoming walker empty (retained ranges keep no slot in use)
3      ``TRACKER_IDLE``      no launch table entry in use and no launch in flight
8      ``LINK_UP``           the link is up and link init has been exchanged
9      ``SEAM_IDLE``         ``pwr_seam_idle`` is high
10     ``SEAM_EMPTY``        no flit in the receive buffer, the seam queues or their crossings, as seen from ``clk_core`` (any flit clears it, feedback included), or the seam isolated or in reset
11     ``PARK_REQ``          ``pwr_seam_park`` is high
12     ``ISOLATED``          the seam clamps are on (``pwr_iso_en`` high, or the isolation hold)
13     ``SEAM_RESET``        the seam domain is in reset, as seen from ``clk_core``
14     ``RETAIN_EMPTY``      the retention table holds no forwarded range
15     ``PEER_PARKED``       the peer has parked, so nothing is forwarded to it
16     ``CORE_RESET``        the core domain is in reset
17     ``LINK_ERROR``        a protocol error was seen on the flit channels since the core domain left reset
18     ``ISO_HELD``          the clamps are on only because of the isolation hold
=====  ====================  ===============================================================

Error and traffic counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  =========  =================================================
Register            Bits    Overflow   Counts
==================  ======  =========  =================================================
``DESC_ERRORS``     15:0    saturates  descriptors dropped for ``regs`` or ``smem`` out of range
``CPL_ERRORS``      15:0    saturates  completions for a slot not in use or a core at or above ``NUM_CORES``
``LAUNCH_COUNT``    31:0    wraps      blocks launched on ``launch_data``, local and remote
``FWD_COUNT``       31:0    wraps      blocks forwarded to the peer
``RECV_COUNT``      31:0    wraps      blocks of the peer's batches, each batch once its last block has left on ``launch_data``
==================  ======  =========  =================================================

The counters live in the core domain and are cleared by ``rst_core_n`` alone.
``FWD_COUNT`` is the balancer's forwarded count, less the blocks of batches that the seam discarded before they left.
Every re-base on a link init sets it to that link init's ``recv_count``, with bits 31:16 at 0, and it reads 0 while the seam clamps are on (``pwr_iso_en`` high, or the isolation hold).
``RECV_COUNT`` counts every block of the peer's batches launched here since the last core reset, and neither link init nor isolation changes it.
It moves by whole batches, like the ``recv_count`` that the die sends to the peer (its low 16 bits), so a batch taken but not wholly launched is not in it.

Core-domain values
~~~~~~~~~~~~~~~~~~

``STATUS`` bits 18, 17 and 15:0 and the five counters are read from one snapshot of the core domain, which the register block refreshes continuously.
All fields of one read come from the same ``clk_core`` cycle, and that cycle lies at most 50 ns before the transfer edge.
Two reads may come from different snapshots.

While the core domain is in reset, ``STATUS.CORE_RESET`` reads 1, and ``STATUS`` bits 18, 17 and 15:0 and the five counters read 0.
``CORE_RESET`` is set asynchronously, so every read sampled after ``rst_core_n`` falls shows it at 1.
A read sampled at the first ``clk_cfg`` edge after the fall may still show the other fields of the last snapshot beside it.
It falls, and snapshots resume, within 100 ns of ``rst_core_n`` rising.
Between the fall of ``CORE_RESET`` and the first snapshot the other fields read 0.
The same values read 0 for up to 100 ns after ``rst_cfg_n`` is released, until the first snapshot arrives.

Memory test registers
~~~~~~~~~~~~~~~~~~~~~

Macros are numbered as follows.

=======  ================================  ======  ======
Macro    Instance                          Words   Engine
=======  ================================  ======  ======
0 to 3   descriptor queue SRAMs 0 to 3     256     core
4 to 7   launch table banks 0 to 3         128     core
8 to 11  seam queue SRAMs 0 to 3           256     seam
=======  ================================  ======  ======

``BIST_CTRL`` (0x10) is written to start a test and reads 0.

=====  ================  =============================================================
Bit    Field             Write 1 to
=====  ================  =============================================================
0      ``START_CORE``    start the core engine on macros 0 to 7
1      ``START_SEAM``    start the seam engine on macros 8 to 11
=====  ================  =============================================================

``BIST_STATUS`` (0x11) resets to 0.

=======  ==================  ===========================================================
Bits     Field               1 means
=======  ==================  ===========================================================
0        ``CORE_BUSY``       a core test was accepted and has not ended
1        ``CORE_DONE``       the last accepted core test ended, and its results stand
2        ``CORE_REFUSED``    the last core start was refused
4        ``SEAM_BUSY``       a seam test was accepted and has not ended
5        ``SEAM_DONE``       the last accepted seam test ended, and its results stand
6        ``SEAM_REFUSED``    the last seam start was refused
7        ``SEAM_NOT_RUN``    the seam clamps are on, so the seam results are void
19:8     ``PASS[11:0]``      macro k passed (bit 8 + k), valid while its engine's DONE is 1
=======  ==================  ===========================================================

``BIST_FAIL0`` to ``BIST_FAIL11`` (0x20 to 0x2B) give one macro each and reset to 0.

=====  ===============  ===============================================================
Bits   Field            Meaning
=====  ===============  ===============================================================
31     ``FAILED``       the macro failed in the last test that ended
7:0    ``FIRST_ADDR``   the address of the first read that failed, in test order
=====  ===============  ===============================================================

A passing macro, or one whose engine has not finished, reads 0 in both fields.
A launch table bank has 128 words, so its ``FIRST_ADDR`` is below 128.

Starting a memory test
~~~~~~~~~~~~~~~~~~~~~~

A start of the core engine is accepted only if all of these hold at the sampling edge:

* ``CORE_BUSY`` is 0.
* ``STATUS.CORE_RESET`` is 0.
* ``STATUS`` bits ``INTAKE_EMPTY``, ``RASTER_IDLE``, ``TRACKER_IDLE``, ``SEAM_EMPTY`` and ``RETAIN_EMPTY`` are 1, since a re-base can return a retained range to local launch.

A start of the seam engine is accepted only if, in addition to the last two conditions:

* ``SEAM_BUSY`` is 0.
* The seam clamps are off (``pwr_iso_en`` low and no isolation hold), ``STATUS.SEAM_IDLE`` is 1 and the seam domain is out of reset.

Any other start is refused at once.
With the link up, every flit that the peer sends passes the receive buffer and clears ``SEAM_EMPTY`` for a moment, feedback included, so a start on an idle block can be refused and must then be written again.
A refused start sets the engine's REFUSED bit, leaves a run in progress untouched and changes nothing else.
An accepted start clears that engine's REFUSED and DONE bits, its PASS bits and its ``BIST_FAIL`` registers, and sets BUSY.
The two bits of one write are judged separately, so both engines can run at once.

The core engine checks the block again in the core domain before it touches a macro.
It first holds ``desc_ready`` low for 8 ``clk_core`` cycles, so that a descriptor accepted while the start crossed is seen.
If the block is no longer idle then, the run is dropped, BUSY falls and REFUSED is set, without DONE.
Otherwise the run starts, and ``desc_ready`` stays low until it ends.
Incoming batches from the peer wait in the seam queue during a core run.

When a run ends, BUSY falls, DONE rises, and the PASS bits and ``BIST_FAIL`` registers of that engine take its results, all at one edge.
A start sampled at the edge at which a result arrives is refused, and the result is recorded.

Writes during a run behave as at any other time.
``CTRL`` is written as usual, and a start of the engine that runs is refused.

Resets and isolation during a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``rst_cfg_n`` lets a run finish in its own domain, and its results are lost, so DONE stays 0.
A core reset during a core run, or a seam reset during a seam run, ends that run at once, and its BUSY falls without DONE.
While the seam clamps are on, ``SEAM_NOT_RUN`` reads 1, the seam BUSY, DONE and PASS bits and ``BIST_FAIL8`` to ``BIST_FAIL11`` read 0, and a stored seam result is cleared.
The power controller must keep ``pwr_seam_park`` high and ``pwr_iso_en`` low for the whole of a seam run.

Crossings of the register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block ``u_cfg`` holds its registers on ``clk_cfg`` and a small core half, ``u_cfg.u_core``, on ``clk_core``.
Every value that changes clock goes through one of the crossings below.

===================================  ====================  ======================================================================================
Instance                             Scheme                Reason
===================================  ====================  ======================================================================================
``u_cfg.u_core.u_fwd_en_sync``       ``cwd_sync``, level   ``FWD_EN`` to the balancer
``u_cfg.u_core.u_start_sync``        ``cwd_sync``, toggle  core test start from ``clk_cfg``
``u_cfg.u_core.u_snap_ack_sync``     ``cwd_sync``, toggle  snapshot acknowledge, which frees the core-side hold register
``u_cfg.u_snap_req_sync``            qualified transfer    ``STATUS`` and counters, held in ``u_cfg.u_core.snap_data_q`` (141 bits, ``ISO_HELD`` among them)
``u_cfg.u_core_done_sync``           qualified transfer    core test results and the late refusal, stable from the end of the run
``u_cfg.u_seam_done_sync``           qualified transfer    seam test results from ``u_seam`` through their clamps, stable from the end of the run
``u_cfg.u_iso_sync``                 ``cwd_sync``, level   isolation, which voids the seam results
``u_cfg.u_core_rst_view``            ``cwd_reset_sync``    core domain reset seen in ``clk_cfg``, asserted at once
``u_cfg.u_seam_rst_view``            ``cwd_reset_sync``    seam reset pin seen in ``clk_cfg``, asserted at once
``u_bist_core.u_start_sync``         ``cwd_sync``, toggle  start from the core half, on the same clock
``u_seam.u_bist_seam.u_start_sync``  ``cwd_sync``, toggle  seam test start from ``clk_cfg``
===================================  ====================  ======================================================================================

The data of the qualified transfers is captured on ``clk_cfg`` in ``u_cfg.shadow_q``, ``u_cfg.pass_q``, ``u_cfg.failed_q``, ``u_cfg.first_addr_q``, ``u_cfg.core_finished_q`` and ``u_cfg.core_refused_q``.
Its toggle passes two synchronizer stages, and the done toggles two more, before a capture, so the data paths into these registers need only a bound of one ``clk_cfg`` period, with no hold check.

A toggle is not read while its sender or its receiver is in reset, or for 8 receiver cycles after either reset ends.
The receiver copies it then instead, so a reset never reads as a start or as the end of a run.
The reset views assert before any toggle that the same reset moves can arrive, and the done toggles are delayed two cycles behind the isolation level, whose clamps move them at the same time.
