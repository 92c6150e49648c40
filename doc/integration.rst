Integration notes
=================

This note is for you if you place ``wetzlar_hist`` in the receiver. The
block is one flat hard macro with twenty register-file macros inside. The
ports and registers are described in the interface document, and the
internal structure in the plan.

Release 1.3
-----------

Release 1.3 is the layout of the twenty-first run (``build/run21``), at
commit ``b91c393``, built from the RTL of ``73cd6f3`` with the flow of
release 1.2. Two RTL defects are mended (run record of release 1.3):

* A beat arriving after an idle period now opens the ring's clock gate a
  cycle earlier. Before, a single-photon beat at the 1,024-photon limit
  could lose the decrement of the photon it evicted, and that count then
  stayed wrong in every later read-out.
* The AXI slave completes a write or read only at an edge where its
  valids are high. Before, a write that ``cfg_rst_n`` cut between the
  slave's ready and the handshake was still acted on, and could clear
  ``DROPPED`` or ``PARITY_ERRORS``. Reset your AXI master with
  ``cfg_rst_n``, which is the interface's ARESETn.

``make signoff THREADS=8`` ran in a clean checkout of ``73cd6f3`` with an
empty build folder. The checkout was moved to ``b91c393`` after the ECO
stage, before the sign-off step read anything that changed. The run
ended ``SIGNOFF PASS`` with 28 checks passed, and every own check
passed. ``signoff run --release`` on the same build, from this
repository at ``b91c393``, ended ``SIGNOFF PASS`` with 29 checks passed,
the comparison with the locked limits among them. The hand-off views
were written from that build with ``make views``, and every view passed
its check (620 s). ``make views-selftest`` saw every broken view
fail (128 s).

The ports, registers, constraints and view set are those of 1.2. The
figures moved as follows:

================================= ============ ============
Figure                            Release 1.2  Release 1.3
================================= ============ ============
Setup at SS, ``func``             +30.0 ps     +30.0 ps
Hold, worst corner (FF)           +7.1 ps      +7.1 ps
Standard cells                    68,472       69,487
Power at SS                       149.7 mW     149.9 mW
``scan_en`` setup / hold at SS    432 / 12 ps  475 / 35 ps
================================= ============ ============

Release 1.2
-----------

Release 1.2 is the layout of the twentieth run (``build/run20``). Its
RTL, constraints, views and interface are those of release 1.1; the
flow closes on the final wires. The ECO repairs in rounds after the last
route and routes only the nets it changed, global route keeps less hold
margin, and the read-out enable is a planned tree (run record of release
1.2). ``make signoff THREADS=8`` ran in a clean checkout of ``9eec2ab``
with an empty build folder. The checkout was moved to ``92c7714`` during
the ECO stage, before the sign-off step read anything that changed;
``92c7714`` changes no stage input and renews the recorded sign-off
figures. The run ended ``SIGNOFF PASS`` with 28 checks passed, and
every own check passed. ``signoff run --release`` on the same build,
from this repository at ``92c7714``, ended ``SIGNOFF PASS`` with
29 checks passed, the comparison with the locked limits and the
locked testbench among them. The hand-off views were written from that
build with ``make views``, and every view passed its check (1,119 s).
``make views-selftest`` saw 21 of its 22 broken views fail (161 s). The
truncated late model was caught as well, but with another message than
the self-test expects, so the target failed (see the run record).

For you, 1.2 differs from 1.1 in its figures only:

================================= ============ ============
Figure                            Release 1.1  Release 1.2
================================= ============ ============
Setup at SS, ``func``             +9.9 ps      +30.0 ps
Hold, worst corner (FF)           +4.4 ps      +7.1 ps
Standard cells                    79,040       68,472
Power at SS                       150.1 mW     149.7 mW
``scan_en`` setup / hold at SS    399 / 39 ps  432 / 12 ps
================================= ============ ============

Release 1.1
-----------

Release 1.1 is the layout of the sixteenth run (``build/run16``), at
commit ``53e5d8f``. It differs from 1.0 in the scan mode, which now
times ``scan_en``, in the planned scan-enable tree, and in the flow's
hold repair, which also reads the scan mode. ``make signoff THREADS=8``
in a clean checkout of ``53e5d8f`` with an empty build folder ran
straight through to the GDS and ended ``SIGNOFF PASS`` with 28 checks
passed, and every own check passed. ``signoff run --release`` on the
same build, from this repository at ``53e5d8f``, ended ``SIGNOFF PASS``
with 29 checks passed, the comparison with the locked limits among them.
Later commits change only documents, run records and the layout picture.
The hand-off views below were written from that build with ``make
views``, and every view passed its check (838 s). ``make
views-selftest`` saw every broken view fail (173 s).

Release 1.0
-----------

Release 1.0 is the layout of the thirteenth run: ``make signoff
THREADS=8`` in a clean checkout of ``2930ec1`` with an empty build
folder, straight through to the GDS. Its sign-off ended ``SIGNOFF PASS``
with 28 checks passed, and every own check passed. ``signoff run
--release`` on the same build, from this repository at ``2930ec1``,
ended ``SIGNOFF PASS`` with 29 checks passed, the comparison with the
locked limits among them. Later commits change only documents, run
records and the layout picture. Its hand-off views were written from
that build with ``make views``, and every view passed its check
(693 s). ``make views-selftest`` saw every broken view fail (147 s).

What the releases do not cover:

* The register-file macros have a typical view only. Macro timing at SS
  and FF and the macro power are estimates (see Register-file timing and
  power).
* Sign-off's DRC ran on a sample of the die's windows: on release 1.3, 197
  of 294 over ten runs (seven further seeds), all clean; on release 1.2,
  160 of 294 over six runs (three further seeds), all clean; on release 1.1,
  225 of 294 over fifteen runs (twelve further
  seeds), all clean; on 1.0, 218 of 294 over twelve runs (ten further
  seeds), all clean.
* Setup at SS has 10.8 ps of margin at sign-off, hold 7.7 ps (FF). On
  release 1.1 they are 9.9 ps and 4.4 ps, on releases 1.2 and 1.3 30.0 ps
  and 7.1 ps.

Clocks
------

Drive ``clk`` at up to 1.06 GHz (943 ps) and ``cfg_clk`` at exactly half
that frequency, divided from the same source, with the rising edges of
``cfg_clk`` on every other rising edge of ``clk`` at the block boundary.
Paths between the two domains are timed inside the block as synchronous
paths, so the two clocks must arrive at the block pins with their edges
aligned. The skew budget between them at the pins is the hold
uncertainty of the timing constraints (8 ps), because the block balances
its own two trees against each other. The mean insertion delay from each
clock pin to its registers is 364 ps at SS, 273 ps at TT and 225 ps at
FF for ``clk``, and within 13 ps of that for ``cfg_clk`` (sign-off's
clock arrival figures of the twenty-first run). The Liberty models carry these delays.

In the scan mode (shift and capture), drive ``clk`` as the scan clock
(100 MHz), hold ``test_mode`` high, and leave ``cfg_clk`` free. The block
then clocks its configuration domain from ``clk``.

Resets
------

``rst_n`` and ``cfg_rst_n`` can be asserted and released at any time.
Each is synchronized inside the block on both edges. Hold ``rst_n`` low
for at least four ``clk`` cycles and ``cfg_rst_n`` for at least three
``cfg_clk`` cycles. ``ev_ready`` rises at the 66th ``clk`` edge after the
first edge that samples ``rst_n`` high, once every histogram memory has
been cleared. Reset the AXI master with ``cfg_rst_n``, which is the
interface's ARESETn. Keep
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
                                         4 ns in the scan mode
``rst_n``, ``cfg_rst_n``  south  none    asynchronous, bounded at 943 ps
========================= ====== ======= =================================

Each input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and each
output with a 10 fF load.

Scan
----

Every flop is a scan flop except the four of the two reset
synchronizers. The flops are stitched into 22 chains, ``scan_in[0]`` to
``scan_out[0]`` through ``scan_in[21]`` to ``scan_out[21]``. Chains 0 to
20 hold the core's flops, 450 or 451 flops each, and chain 21 holds the 73 flops
of the configuration domain. The order of each chain is in the run's
``layout/scan_chains.txt``. The scan flop has only an inverted output,
which feeds the next flop's scan input, so a bit is inverted at every
flop it passes. The test program must count the inversions of each
chain from its length.

To shift, drive ``clk`` at up to 100 MHz, hold ``test_mode`` and
``scan_en`` high, and hold ``rst_n`` and ``cfg_rst_n`` high. ``test_mode``
switches the configuration domain onto ``clk`` through the test clock
mux, and ``scan_en`` opens every root clock gate and selects the scan
inputs. To capture, drop ``scan_en`` for one or more ``clk`` edges with
``test_mode`` still high. In functional use, tie ``test_mode`` and
``scan_en`` low. The scan ports have the budgets of the table above
(4 ns in the scan mode).

What the tester and the chip must meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` constraints time shift, capture and ``scan_en`` itself at
the scan clock's 10 ns period, with ``test_mode`` held high and
``scan_en`` free.

* ``scan_en`` is a synchronous input on ``clk``. Sign-off times it with
  an outside delay of 0 to 4 ns after the clock's mean arrival at the
  port registers: it may change from that edge on, and must be settled
  4 ns after it. The ``shift`` timing models give the
  requirement at the block pin against the rising edge of ``clk``
  (the worse of a rising and a falling ``scan_en``):

  ======= =============== =============== =============== ===============
  Corner  Setup, 1.3 (ps) Hold, 1.3 (ps)  Setup, 1.2 (ps) Hold, 1.2 (ps)
  ======= =============== =============== =============== ===============
  SS      475             35              432             12
  TT      349             23              314             1
  FF      274             27              248             1
  ======= =============== =============== =============== ===============

  The hold is positive because ``clk`` reaches some registers later
  through the block's clock tree than ``scan_en`` reaches their SE pins
  through its own tree. On release 1.0, whose ``scan_en`` net was built
  by placement's repair, the same models would have asked for 1,408 ps
  of setup and 190 ps of hold at SS. Add the clock uncertainty, the
  derates and your own skew at the top.
* ``scan_en`` reaches every SE pin through a planned tree of five
  buffers from the port, so the spread at the pins is small (see the
  run record of the scan mode).
* ``test_mode`` is static: high through shift and capture, low in
  functional use. Both modes hold it by case analysis, so no mode times
  its switching and the timing models have no arc for it. Change it only
  with ``clk`` and ``cfg_clk`` stopped, or with both resets asserted,
  since it moves the configuration domain from one clock to the other
  through the test clock mux, and a change while a clock runs can cut a
  pulse short in that domain.
* Capture is timed at the scan clock only. At-speed capture, with
  ``test_mode`` high and ``clk`` at the functional period, is not timed
  by any mode: ``func`` holds ``test_mode`` low.

Power and static drop
---------------------

The figures below come from the routed block with its parasitics and
the activity of the bench's workload and idle windows at the signed-off
period. The macro figure is what the register file's typical Liberty
view gives for the workload, plus the 1.2 mW for each macro at full
activity that the specification states, so it is an estimate.

=============================== ========== ==========
Figure                          SS         TT
=============================== ========== ==========
Standard cells, full load       21.60 mW   26.08 mW
Standard cells, idle            2.81 mW    2.73 mW
Idle over full load             13.0%      10.5%
Macros, full load               128.3 mW   \-
Whole block, full load          149.9 mW   \-
=============================== ========== ==========

At SS the standard cells draw 7.81 mW in the clock network, 8.55 mW in
the registers and 5.25 mW in the logic at full load. Leakage is 3.10 mW
in all, macros included. The block figures at SS are sign-off's and the
standard-cell figures the idle power check's, both on the twenty-first
run (release 1.3). On release 1.2 the standard cells drew 21.38 mW at
full load and 2.80 mW idle (13.1%), and the block 149.7 mW.

The static IR drop inside the block at SS, with the supplies fed at
every ``VDD`` and ``VSS`` pin shape on M9, is 2.11% (13.3 mV). The
specification allows 3% per rail in all, so the chip's grid must keep
its own drop to the block's M9 pins within 0.89% (5.6 mV) of the supply at
full activity. The block draws its current over the whole of its M9
straps, so feed it from bumps or straps that reach every one of them.

Register-file timing and power
------------------------------

The ``fakeregfile_64x64`` macros have a typical Liberty view only, and
that view is used at every corner. The block's constraints give the
macros a wider derate (10% against 5% for the standard cells) to cover
this, but every path through a macro, its setup and hold at SS and FF,
and the macros' power are estimates. A real register file, or a view of
it at each corner, must be timed again inside the block before tape-out.

Physical view
-------------

The block uses M1 to M7 for signals. M8 and M9 carry only the power grid,
and the supply pins ``VDD`` and ``VSS`` are on M9. The event pins are in
the middle of the west edge, the read-out pins along the east edge, and
the AXI, interrupt, clock, reset and test pins on the south edge. The pin
order is written by the floorplan step and handed over with the views.

Hand-off views
--------------

The views of a routed run are written by ``make views`` into the
``views`` folder of its build, for example ``make views BUILD=build/run13
THREADS=3`` into ``build/run13/views/``. The target reads the run's final
database, netlist, GDS, parasitics and pin order as they are and reruns
no stage, so you must run ``make gds`` first. It runs up to three
OpenROAD sessions at a time, which share the ``THREADS`` given, and
takes about ten minutes on three threads. The logs are in ``logs/`` and
the intermediate files in ``work/`` of the same folder.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - File
     - Contents
     - Corner and mode
   * - ``wetzlar_hist.gds``
     - Layout as signed off, with the twenty register files as empty
       cells (black boxes). Copy of the final GDS.
     - none
   * - ``wetzlar_hist.v``
     - Final netlist without supply pins. Copy of the final netlist.
     - none
   * - ``wetzlar_hist_pg.v``
     - Final netlist with ``VDD`` and ``VSS`` ports and a ``VDD`` and
       ``VSS`` connection on every instance, the physical cells included,
       written by ``write_verilog -include_pwr_gnd`` from the final
       database
     - none
   * - ``wetzlar_hist.lef``
     - Abstract (see below)
     - none
   * - ``wetzlar_hist_MODE_CORNER_late.lib``,
       ``wetzlar_hist_MODE_CORNER_early.lib``
     - Late and early timing models (see below)
     - ``func`` and ``shift``, each at SS, TT and FF
   * - ``wetzlar_hist.spef``
     - Extracted parasitics of the routed block, from the kit's single set
       of RC rules. Copy of the final SPEF.
     - all
   * - ``wetzlar_hist_func.sdc``, ``wetzlar_hist_shift.sdc``
     - Block constraints exactly as signed off. Copies of the committed
       files, which source the sign-off helper.
     - all
   * - ``wetzlar_hist_MODE_CORNER.sdc``
     - Self-contained constraints of one mode (see below)
     - ``func`` and ``shift``, each at SS, TT and FF
   * - ``pin_order.txt``
     - Edge, layer and centre of every signal pin, as the floorplan step
       wrote it
     - none

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 202.5 by 135 um. Its signal
pins are the placed pin shapes of the final database, on M4 at the west
and east edges and on M5 at the south edge. ``VDD`` and ``VSS`` are the
M9 straps of the grid. M1 to M7 are obstructed over the whole outline,
except for a clearance of the layer's minimum spacing (24 nm on M4 and
M5) around each signal pin, so you can reach a pin only on its own layer
from outside the edge. M8 and M9 keep the obstructions that
``write_abstract_lef`` draws over the grid straps, and so do the
threshold-voltage implant layers. A route over the block is therefore
possible only on M8 and M9 between the straps.

Timing models
~~~~~~~~~~~~~

Each mode and corner has a late and an early model of the cell
``wetzlar_hist``. Read the late one for maximum delays and the early one
for minimum delays, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -max wetzlar_hist_func_SS_late.lib
   read_liberty -min wetzlar_hist_func_SS_early.lib

``define_scene`` with ``-liberty_max`` and ``-liberty_min`` does the
same. Both models contain the following:

* the setup and the hold of every data input against its clock pin, each
  a single value for a rising and a falling input (setup is taken from
  the late model and hold from the early one);
* the clock to output of every output against the output load, as a
  table from 1.44 to 92.16 fF (late in the late model, early in the
  early one, with the output slew of the same side);
* the minimum and maximum insertion delay of ``clk`` and, in ``func``,
  ``cfg_clk`` (clock tree path arcs), for your clock tree;
* ``VDD`` and ``VSS`` as ``pg_pin`` groups with the corner's nominal
  voltage.

The block's own clock tree is already in every setup, hold and clock to
output, so time the block with propagated clocks. With an ideal clock,
OpenSTA takes the block's insertion delay out of every clock-to-output
arc, as for any register behind an ideal clock.

Each model is written by an OpenROAD session that loads the final
database, the hand-off SPEF and only its own corner's standard-cell
libraries, because with several corners loaded the model takes the slow
clock to output at every corner. The session reads the self-contained
constraints of its mode without ``set_driving_cell``, because
``write_timing_model`` would otherwise count the driver of the clock port
into every arc. The models therefore assume ideal edges at the block
pins. ``write_timing_model`` gives the arcs, the setup and hold values
and the insertion delays. Its clock-to-output tables look the load up as
if it were the driver's whole load, which leaves out the block's own
wire to the pin. A scan output that drives 53 fF inside the block came
out 45 ps too early at 10 fF at TT. Each clock-to-output table is
therefore replaced by the late or early arrival that OpenSTA finds on
the routed block with the table's load on every output, and the output
pins carry no capacitance of their own. On release 1.0 the early clock to output was up
to 248 ps (SS), 171 ps (TT) and 135 ps (FF) below the late one (not
measured again on 1.1), on
``ev_ready`` and the AXI handshake outputs, whose late path starts at the
reset synchronizer and ends in the gate that holds the output low in reset.

The ``shift`` models come from ``flow/sdc/shift.sdc`` in the same way.
In every model session, as in the sign-off timing, the clock gates'
CLK-to-GCLK arc is read without its ``when`` condition, because OpenSTA
otherwise passes no rising edge through a gate whose SE is held at 1,
and every register behind a root clock gate would be untimed in scan
shift.

The models leave out the following, so you must add them at the top:

* the derates of the block constraints (5% on cells and nets, and 10% on
  the register files, whose timing is typical at every corner because
  they have only a typical view);
* the clock uncertainty (30 ps setup on ``core_clk``, 55 ps on
  ``cfg_clk``, 8 ps hold);
* the input drivers (``BUFx4_ASAP7_75t_L``) and any dependence of setup
  and hold on the input or clock slew.

``test_mode`` has no arc, because each mode holds it constant.
``scan_en`` has a setup and a hold against ``clk`` in the ``shift``
models, and no arc in the ``func`` models, which hold it low. The unread inputs and the constant outputs have no arc either.
``rst_n`` and ``cfg_rst_n`` carry a setup check against their clock in
place of the 943 ps bound of the constraints, and no hold. Both are
asynchronous, so you can exclude them from timing. There is no
combinational path from an input to an output.

Constraints
~~~~~~~~~~~

The committed constraints source the sign-off helper, which picks the
register nearest the mean clock arrival at each corner as the reference
of the port budgets. The self-contained copies replace that call by the
register it chose, and count the clock tree as built unless
``::clock_tree_built`` is set to 0 before they are read. Otherwise they
are the committed text. They use OpenSTA's Tcl commands (``get_name``,
``all_inputs``) and need only the netlist and the kit's libraries.

===== ====== ================================================= ============================
Mode  Corner ``core_clk`` (``scan_clk`` in shift)              ``cfg_clk``
===== ====== ================================================= ============================
func  SS     ``g_chan[1].u_chan.u_update.new_data[27]_reg``    ``u_axi.irq_reg``
func  TT     ``g_chan[1].u_chan.u_merge.merge_delta[20]_reg``  ``u_axi.s_axi_rdata[28]_reg``
func  FF     ``g_chan[7].u_chan.u_update.data_addr[1]_reg``    ``u_axi.write_response_reg``
shift SS     ``u_readout.ro_data[231]_reg``                    none
shift TT     ``g_chan[3].u_chan.u_merge.merge_addr[6]_reg``    none
shift FF     ``g_chan[2].u_chan.u_update.new_data[59]_reg``    none
===== ====== ================================================= ============================

The reference registers in the table are the choices for the release 1.1
layout (``build/run16``), and they change with every layout.

How the views are checked
~~~~~~~~~~~~~~~~~~~~~~~~~

The target ends by reading every view back and fails on any error:

* The GDS, netlist, parasitics, committed constraints and pin order must
  equal their sources byte for byte. The GDS must have the top cell
  ``wetzlar_hist`` on the die outline, and each of the twenty register
  files as an empty cell. The SPEF must name the design and close its
  last net.
* The supply netlist must hold exactly the instances, masters and signal
  connections of the plain netlist, with ``VDD`` and ``VSS`` on every
  instance.
* The abstract must have the die's size, every port bit as a pin with
  the placed shapes of the database on a single edge, the edge, layer
  and point of the pin order, ``VDD`` and ``VSS`` on M9 over every M9
  strap of their net, M1 to M7 obstructed everywhere outside the pin
  clearances with no signal pin covered, and every M8 and M9 grid shape
  under an obstruction or a supply pin. OpenROAD must read it on the
  kit's technology.
* Each self-contained copy must read no file and no environment
  variable. OpenSTA reads it with the hand-off netlist and the kit's
  libraries of its corner, and must write it back exactly as it writes
  the committed constraints back when they are read as signed off,
  on the final database with the parasitics.
* Each pair of models is parsed and read into OpenSTA on a wrapper
  netlist that holds only the model. Its setup, hold and early and late
  clock to output at every port, at the constraints' 10 fF load, must
  match OpenSTA on the routed block at that corner, timed with the
  constraints of the model and without derates. Clock to output must
  agree within 2 ps, and setup and hold within 0.5 ps. Every figure of
  the routed block must have an arc and every arc a figure. No early
  clock to output may exceed the late one, and no two corners may have
  the same model.

For the release 1.1 layout (``build/run16``) the largest differences were
0.23 ps on clock to output (SS), from the interpolation between the
table loads, and 0.002 ps on setup and hold; the ``shift`` models carry
2,756 figures each, the 2,752 of 1.0 and the setup and hold of a rising
and a falling ``scan_en``. ``make views-selftest`` breaks
each view in turn (22 cases, such as a drawn register file in the GDS, a
cell without ``VDD``, a pin moved off its edge, a hole in the M3
obstruction, a slower clock to output, an early model equal to the late
one, and constraints that source a file) and fails unless the check
rejects every one.

Note that the routed-block figures come from the same OpenROAD session
that writes the model, before the model is written, and that the
clock-to-output tables are built from the same kind of figures. The
check of the clock to output therefore confirms the files and their
interpolation, while setup and hold are compared between two different
computations (``write_timing_model`` and the path ends of the routed
block).
