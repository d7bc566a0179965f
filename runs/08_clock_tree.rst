08 Clock trees
==============

Run 08 built the clock trees on the placement of run 07 (commit 9631f05, unchanged RTL) with ``make cts``: one tree per clock from its pin, macro clock pins taken out of the build and hung on the register tree afterwards, then setup and hold repair on placement estimates and legalization.
It failed twice in legalization before the stage was saved.

First attempt: macro clock pins on register leaves
--------------------------------------------------

Each macro clock pin was joined to the leaf net of the register nearest the macro's origin.
That leaf buffer had been placed for its register cluster, so the pin ended a long wire, and the macros were clocked far after the registers (fast corner)::

     44.9  215.4 ^ clkbuf_leaf_241_clk_core_regs/Y (BUFx12f_ASAP7_75t_L)
    222.6  438.0 ^ u_intake.gen_bank[2].u_mem.gen_256x128.u_mem/clk (fakeram_256x128)
    ...
   -222.5   slack (VIOLATED)

The latency of clk_core spread from 159.7 to 583.9 ps.
Hold repair found 6,205 failing endpoints, inserted 1,100 buffers and stopped at -176.5 ps (RSZ-0064), and legalization then failed on 200 cells (DPL-0036).

Fix: each macro clock pin now gets a BUFx12f of its own beside the pin, fed from the leaf whose driver lies nearest the pin among those of its former registers.
Before repair, the worst hold slack came to -89.3 ps and the total to -10.5 ns, against -222.5 ps and -77.7 ns.

Second attempt: seam tree cells outside their domain
----------------------------------------------------

Setup repair met at the estimate (+0.069 ps, 51 buffers, 292 cells resized), and hold repair met its 5 ps margin with 2,573 buffers (587 of them in the seam).
Legalization failed again on 200 cells, all clk_seam tree buffers and the tree builder's dummy loads inside the seam region.
They had no group: a leaf's dummy load had no group of its own, so the leaf's loads never all lay in the seam, and the dummy load waited for its driver.
The rule now leaves out loads that are still waiting for a domain, which gave 303 clock cells to the seam.
The stage was finished from the database saved at the failure, by the steps that follow repair in the flow (the repair steps do not read the groups).

Result
------

After legalization, on placement estimates with propagated clocks::

    clk_core worst setup slack -12.4 ps, worst hold slack -25.8 ps
    clk_seam worst setup slack -64.9 ps, worst hold slack -101.4 ps
    clk_cfg worst setup slack 191.1 ps, worst hold slack 1.9 ps
    max_delay bounds worst slack 0.1 ps

Legalization moved the seam tree's cells into the region by up to 8 um, which cost clk_seam its slack.
Both are repaired again on global-route parasitics in the route stage.
