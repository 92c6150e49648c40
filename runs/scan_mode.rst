Scan mode with ``scan_en`` free
================================

Release 1.0 held ``scan_en`` at 1 in the ``shift`` mode and at 0 in
``func``, so no mode timed the ``scan_en`` net itself, its arrival at the
scan flops' SE pins and at the clock gates' test-enable (SE) pins, or a
capture edge with ``scan_en`` low. This record covers the change of the
``shift`` mode, the reading of the 1.0 layout in the new mode, the
changes to the flow, and the runs that closed it.

Constraints
-----------

``flow/sdc/shift.sdc`` now holds ``test_mode`` at 1 and leaves ``scan_en``
free. ``scan_en`` is then an input on ``scan_clk`` with the shift budget
of every port (4 ns, minimum 0), so the one mode times shift (``scan_en``
high), slow capture (``scan_en`` low, both domains on ``clk``) and the
``scan_en`` transitions. ``func`` is unchanged.

``signoff run --only sdc,constrained,exceptions,clocks`` on the 1.0
routed database (the thirteenth run's build), each run with its own
``--out``, passed every item before and after the change
(``runs/excerpts/scan_constraints_1_0.txt``). The endpoints that the
timing audit counts at SS:

============ ====================== ======================
Mode         Timed endpoints before Timed endpoints after
============ ====================== ======================
``func``     21,187                 21,187
``shift``    21,187                 30,739
============ ====================== ======================

The 9,552 new endpoints in ``shift`` are the SE pins of the 9,540 scan
flops and the SE pins of the 12 clock gates. All of them fall in the one
path group of the mode, ``scan_clk``; the classes within it are:

* ``scan_en`` to a scan flop's SE pin: the flop's setup and hold checks
  on SE against its clock;
* ``scan_en`` to a clock gate's SE pin: the integrated gate's setup and
  hold checks on its test enable against its clock, which are the
  clock-gating checks of that pin (the timer infers no other gating
  check: its gated-clock path group holds no path in this mode on the
  1.0 layout at FF);
* capture between the two domains: D-pin checks on paths between the
  core registers and the 75 registers clocked through the test clock
  mux, now on one clock.

The capture paths were not new endpoints. The timer that sign-off and
the flow use applies the scan flop's D-pin checks whatever SE is (the
kit's checks carry conditions on SE that it does not apply), so the 1.0
``shift`` mode already timed them: read with the 1.0 constraints, the
worst capture hold at FF is the same +8.4 ps on the same path as with
``scan_en`` free (``runs/excerpts/scan_mode_1_0.txt``). The new mode times
them because its constraints describe capture, not through that
behaviour of the timer.

Release 1.0 in the new mode
---------------------------

``flow/scan_report.tcl`` (run by ``make own-scan-report``) read the 1.0
database and SPEF in the new mode at each corner in a session of its
own. Nothing fails at any corner. Slack in ps:

================================= ========= ========= =========
Class                             SS        TT        FF
================================= ========= ========= =========
Mode, setup                       +897.4    +913.1    +922.0
Mode, hold                        +22.9     +14.9     +7.7
``scan_en`` to flop SE, setup     +4,087.8  +4,521.8  +4,766.7
``scan_en`` to flop SE, hold      +92.4     +62.5     +44.9
``scan_en`` to gate SE, setup     +4,187.7  +4,617.8  +4,857.6
``scan_en`` to gate SE, hold      +599.3    +455.3    +370.5
Gate enable (ENA), setup          +9,453.2  +9,601.6  +9,686.1
Gate enable (ENA), hold           +205.3    +140.8    +105.7
Capture core to config, setup     +9,579.1  +9,704.2  +9,772.6
Capture core to config, hold      +28.3     +14.9     +8.4
Capture config to core, setup     +9,412.4  +9,595.4  +9,699.2
Capture config to core, hold      +123.3    +80.8     +51.0
================================= ========= ========= =========

The mode's worst setup is the reset bound (943 ps less the wire), its
worst hold the same path as in ``func``. Causes of the worst path of each
class:

* **Scan-enable setup** (``g_chan[3].u_chan.u_update.older_data[49]_reg/SE``
  at every corner): the buffers that placement's design repair put on
  ``scan_en``. They form chains up to 24 buffers deep (344 buffers at
  stitching, 482 in the final database with the hold buffers added
  later), and the last pins are reached 1,762 ps after the port at SS.
  With 4 ns of budget in a 10 ns period the margin is wide, but the
  arrival spreads over 1,606 ps at SS (130 to 1,762 ps, late), so the
  setup that the tester sees is set by the longest chain.
* **Scan-enable hold** (``g_chan[5].u_chan.u_update.new_data[14]_reg/SE``
  at SS and TT, ``g_chan[4].u_chan.u_update.read_word[11]_reg/SE`` at FF):
  the shortest branches, 130 ps after the port at SS and 72 ps at FF,
  against the clock's insertion at those flops. The pins in channel 4
  that the port reached through hold buffers alone are among them.
* **Clock gate test enable** (``g_chan[3]`` and ``g_chan[6]`` gates): the
  same chains, 428 to 1,462 ps after the port at SS.
* **Capture hold, core to config** (``u_counters.parity_count[22]_reg`` to
  ``u_axi.s_axi_rdata[22]_reg/D`` at SS and FF): the configuration
  domain's clock passes the test clock mux and the ten balance buffers
  behind it and reaches the read-data register 51 ps after the counter
  register at FF; the data path takes 73 ps with one hold buffer.
* **Capture hold, config to core**: the count-clear toggles into the
  counters, with 51 ps or more.

Fixes
-----

**Scan-enable tree.** ``flow/scan_enable_tree.py``, the new stage
``make scan-enable`` between scan stitching and the clock trees, takes
out the buffers of placement's repair and puts in a planned tree: a
buffer at the port, a root at the middle of the loads, then levels that
each cut their region into eight equal parts across the longer side,
down to leaf buffers that each drive 18 or 19 neighbouring SE pins.
Every SE pin is then five buffers from the port. The stage traces the
tree from the port and fails if a pin is missing, reached twice or at
another depth. Its report is ``layout/reports/5_scan_enable.rpt``.

The tree is rebuilt at stitching, not by an ECO on the routed database:
the scan report above and the tree's structure at stitching show that
the cause is placement's repair, and a new tree changes the net of every
one of the 9,552 SE pins across the whole die, which is not a local
change that the ECO's incremental legalization and routing are made for.

**Hold in the scan mode's view.** A session holds one set of constraints,
and a port budget counted from a reference register can be neither unset
nor replaced, so the flow reads the scan mode's view in a session of its
own (``flow/shift_hold_list.tcl``) on a copy of the database as it stands.
That session lists the endpoints under the stage's hold margin, and the
stage's own session gives each a chain of delay buffers straight in front
of its pin, as far as the pin's setup slack in ``func`` allows
(``flow/hold_repair.tcl``). This runs after the existing repair with
``scan_en`` free:

* at the clock-tree stage, with wires estimated from placement;
* at global route, with wires estimated from placement, since the copy
  holds no global route;
* in the ECO, on the routed database and its extracted parasitics, read
  before any change; a routed database with a listed endpoint is not
  passed through unchanged.

**Report.** ``make own-scan-report`` (one of the own checks) writes the
report above for a run's final database at SS, TT and FF. It fails where
it cannot read a class; the slack itself is judged by sign-off.
``make own-checks-selftest`` runs it on the functional constraints and
expects it to fail.
