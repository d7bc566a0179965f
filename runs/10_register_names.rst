10 Register names kept
======================

Run 10 made the netlist again with register names and shapes kept, and took it through global routing in a build folder of its own (``make BUILD=build/trial THREADS=6 floorplan place cts route`` at commit 0a4955a).
The RTL is that of the freeze (9631f05); only the synthesis script changed.

Why
---

On the netlist of runs 08 and 09 the sign-off's ``rtl`` check left 3,787 registers unproved (``signoff run -D stage=cts``, the ``payette_cwd:rtl`` row of ``signoff/pending``).
Its ``points.txt`` showed three ways in which synthesis had renamed registers:

- state machines recoded: ``u_balancer.engine_q`` had three bits in the RTL and six in the netlist;
- register arrays widened: the two 128-bit words of ``u_seam.u_in_queue.buffer_q`` became one 256-bit word ``buffer_q[0]``, and likewise ``u_seam.u_rx.buffer_q``, ``u_balancer.u_out_fifo.mem_q``, ``u_tracker.core_q`` and ``u_balancer.held_ranges_q``;
- registers pulled into memory read ports and made again under other names (``u_seam.u_rx.read_ptr_q``, ``u_balancer.head_q``).

The check could not pair those registers, and what they feed then differed (513 registers, all on the seam's incoming path).
The synthesis script now writes out Yosys's coarse steps without ``fsm``, with ``memory -nomap -nordff -nowiden``, and keeps the ``splitnets`` and ``rename -wire`` that name each flop after its output.

Logic checks
------------

On the new netlist, at the floorplan and again after global routing (``signoff run -D build=build/trial -D stage=grouted --only size,equiv,rtl,structure,crossings,gatesim``), every check passes::

    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  crossings    23 of 23 items passed, 152 s
    PASS  gatesim      22 of 22 items passed, 437 s
    FAIL  rtl          7 of 8 items passed, 844 s
            fail pending/*: nothing fails under the pending row payette_cwd:rtl: remove the row
            note: not a full proof: 88 of 33700 compare points rest on 20000 random cycles

The one failing item of ``rtl`` is the pending row itself, which stays until the signed-off database comes from this netlist.
The 88 points that rest on random cycles are words of ``u_balancer.u_out_fifo.mem_q``.

Flow figures
------------

The synthesized area is unchanged (18,500.8 um2 against 18,502.6 um2), with 73,951 cells.

===================================  ========================  ========================
Figure                               Run 07 to 09              Run 10
===================================  ========================  ========================
Placement, clk_core worst / TNS      -48.7 ps / -269 ps        -6.0 ps / -23 ps
Clock trees, stage time              32 min                    16 min
Clock trees, hold buffers            2,573                     2,421
Clock trees, worst setup             -64.9 ps (seam)           -0.5 ps (core)
Clock trees, worst hold              -101.4 ps                 +2.5 ps
Global route, stage time             48 min                    30 min
Global route, hold buffers           1,297                     540
Global route, clk_core / seam / cfg  0.0 / +33.2 / +201.9 ps   0.0 / +12.2 / +229.9 ps
Global route, bounds / hold          +1.1 / +10.0 ps           +0.8 / +10.0 ps
Overflow, usage                      0, 23.68%                 0, 23.43%
Standard cells, SLVT share           80,713, 18.7%             80,664, 19.4%
===================================  ========================  ========================

The run 08 column is the clock-tree stage that was finished by hand from its failed legalization, so the stage times are not strictly comparable.
The placed density by unit after global routing (``make design-figures``) gives the tracker 55 bins at a mean of 49.4% and at most 61.1%, and no bin over 61.6%.

The own clock report on its clock-tree database (``scripts/clock_report.tcl``, SS, func) found skew of 77.0 ps on clk_core and 82.3 ps on clk_seam, and the worst clock slew, 211.5 ps, at the input of a seam leaf buffer.
Run 11 answers both.
