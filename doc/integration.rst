Integration notes
=================

This note is for you if you place ``wetzlar_hist`` in the receiver. The
block is one flat hard macro with twenty register-file macros inside. The
ports and registers are described in the interface document, and the
internal structure in the plan.

Clocks
------

Drive ``clk`` at up to 1.06 GHz (943 ps) and ``cfg_clk`` at exactly half
that frequency, divided from the same source, with the rising edges of
``cfg_clk`` on every other rising edge of ``clk`` at the block boundary.
Paths between the two domains are timed inside the block as synchronous
paths, so the two clocks must arrive at the block pins with their edges
aligned. The skew budget between them at the pins is the hold
uncertainty of the timing constraints (8 ps), because the block balances
its own two trees against each other.

In scan shift, drive ``clk`` as the scan clock (100 MHz), hold
``test_mode`` and ``scan_en`` high, and leave ``cfg_clk`` free. The block
then clocks its configuration domain from ``clk``.

Resets
------

``rst_n`` and ``cfg_rst_n`` can be asserted and released at any time.
Each is synchronized inside the block on both edges. Hold ``rst_n`` low
for at least four ``clk`` cycles and ``cfg_rst_n`` for at least three
``cfg_clk`` cycles. After ``rst_n`` is released, ``ev_ready`` rises about
66 cycles later, once every histogram memory has been cleared. Keep
``test_mode`` and ``scan_en`` low whenever you use the block.

Timing budgets at the ports
---------------------------

The budgets count from the mean clock arrival at the block's port
registers. Every input enters a register and every output leaves one,
with at most one gate level between.

========================= ====== ======= =================================
Ports                     Edge   Clock   Outside delay (in / out)
========================= ====== ======= =================================
``ev_*``                  west   clk     380 ps / 380 ps
``ro_*``                  east   clk     470 ps / 470 ps
``s_axi_*``, ``irq``      south  cfg_clk 940 ps / 940 ps
``test_mode``, ``scan_*`` south  clk     470 ps in functional mode,
                                         4 ns in scan shift
``rst_n``, ``cfg_rst_n``  south  none    asynchronous, bounded at 943 ps
========================= ====== ======= =================================

Each input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and each
output with a 10 fF load.

Physical view
-------------

The block uses M1 to M7 for signals. M8 and M9 carry only the power grid,
and the supply pins ``VDD`` and ``VSS`` are on M9. The event pins are in
the middle of the west edge, the read-out pins along the east edge, and
the AXI, interrupt, clock, reset and test pins on the south edge. The pin
order is written by the floorplan step and handed over with the views.

Hand-off views
--------------

The hand-off views are the GDS, the final netlist, a LEF abstract, a
Liberty timing model for each corner, the extracted parasitics, the SDC
of each mode and the pin order. ``make gds`` writes the GDS, the routed
database and the final netlist under ``build/final/``, the parasitics
(``build/layout/7_routed.spef``) and the pin order
(``build/place/pin_order.txt``). The LEF abstract and the Liberty models
are not written yet, and the routed design does not yet meet timing, so
no view is released.
