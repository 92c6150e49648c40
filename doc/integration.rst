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

The views of a routed run are written by ``make views`` into
``build/views/``. The target reads the run's final database, netlist,
GDS and parasitics as they are and reruns no stage, so you must run
``make gds`` first. To take the views of another run, name its folder,
for example ``make views BUILD=build/run2``. The target takes about
three minutes on two threads, and its logs are in ``build/views/logs/``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 34 12

   * - File
     - Contents
     - Made by
     - Corner
   * - ``wetzlar_hist.lef``
     - LEF abstract with the signal pins, ``VDD`` and ``VSS`` on M9, and
       obstructions on M1 to M9
     - ``write_abstract_lef`` on the final database
     - none
   * - ``wetzlar_hist_SS.lib``, ``wetzlar_hist_TT.lib``,
       ``wetzlar_hist_FF.lib``
     - Liberty timing model: setup and hold at the inputs, clock to
       output against the output load, and the insertion delay of ``clk``
       and ``cfg_clk``
     - ``write_timing_model`` with the routed parasitics and the
       functional constraints, one OpenROAD run for each corner
     - SS, TT, FF (the register-file macro at typical in each)
   * - ``wetzlar_hist.v``
     - Final netlist
     - Copy of ``build/final/wetzlar_hist.v``
     - none
   * - ``wetzlar_hist.spef``
     - Extracted parasitics of the routed block
     - Copy of ``build/layout/7_routed.spef``, extracted with the kit's
       single set of RC rules
     - all
   * - ``wetzlar_hist.gds``
     - Layout
     - Copy of ``build/final/wetzlar_hist.gds``
     - none
   * - ``wetzlar_hist_func.sdc``, ``wetzlar_hist_shift.sdc``
     - Block constraints of the functional and the scan shift mode
     - Copies of the committed constraints
     - all
   * - ``pin_order.txt``
     - Edge, layer and centre of every signal pin
     - Copy of ``build/place/pin_order.txt``, written only if the
       floorplan step wrote one
     - none

Each timing model is written by an OpenROAD run that loads only its own
corner's standard-cell libraries, because with several corners loaded
the model takes the slow clock to output at every corner and hides
hold at the top. The run reads the functional constraints from a
copy without ``set_driving_cell`` (``build/views/work/func_model.sdc``,
generated at run time), because ``write_timing_model`` would otherwise
count the driver of the clock port, about 25 ps, into every arc. The
models therefore assume ideal edges at the block pins, and your drivers
are timed at the top. The supply ports, which ``write_timing_model``
writes as plain input pins, are turned into ``pg_pin`` groups with a
voltage map at the corner's nominal voltage.

Note the following limits of the models when you time the block at the
top:

- The derates of the block constraints and the clock uncertainty are
  left out, so you must apply your own.
- Clock to output is the late value only, so a hold check at the
  receiver of a block output is optimistic.
- Setup and hold are single values, independent of the input and clock
  slew.
- ``test_mode`` and ``scan_en`` have no arc, because the functional mode
  holds them low. The unread inputs and the constant outputs have no
  arc either.
- ``rst_n`` and ``cfg_rst_n`` carry a setup check against their clock
  in place of the 943 ps bound of the constraints. Both are
  asynchronous, so you can exclude them from timing.
- There is no model of scan shift.

The target ends by reading the abstract and each model back into
OpenROAD and by checking every view. The netlist, parasitics, GDS,
constraints and pin order must equal their sources. The abstract must
contain a pin for every port bit of the netlist, each on the layer and
at the point of the pin order, and ``VDD`` and ``VSS`` on M9. Each model
must contain the cell ``wetzlar_hist`` with exactly the netlist's ports,
the two supplies, the two clocks, and setup, hold and clock-to-output
arcs, and no two corners may have the same model. ``make views-selftest``
breaks each view in turn and fails unless the check rejects every one.
