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

Fourteenth run
--------------

``make signoff THREADS=8`` in a clean checkout of ``158844c`` with an
empty build folder. The scan-enable stage took out the 344 buffers of
placement's repair and put in 586 (``layout/reports/5_scan_enable.rpt``):

===== ======= ================= ============== ================
Level Buffers Master            Fanout         Half-perimeter,
                                               mean / max (um)
===== ======= ================= ============== ================
port  1       BUFx6f            1              139.6
root  1       BUFx16f           8              219.3
1     8       BUFx12f           8              79.7 / 101.4
2     64      BUFx6f            8              27.3 / 52.4
leaf  512     BUFx4f            18 or 19       10.9 / 38.8
===== ======= ================= ============== ================

The flow's figures, ``func`` at SS in the stage's own view unless
stated:

* Clock-tree stage: the scan view listed 58 endpoints under the 10 ps
  margin (worst -7.1 ps, wires estimated from placement), 57 of them D
  pins of the AXI registers: capture from the core into the configuration
  domain, whose clock passes the test clock mux. All 58 took a chain
  (119 buffers). Setup after the stage +13.5 ps, against +13.4 ps on the
  thirteenth run.
* Global route: setup -67.6 ps before repair, against -36.5 ps on the
  thirteenth run. The worst path is the one from ``ro_ready`` into the
  read-out data registers; the stage of the enable tree at ``place9929``
  (a ``BUFx3`` driving 15 loads) took 188.0 ps against 157.8 ps, with the
  same load capacitance, so on different wires. After repair -37.5 ps
  (thirteenth run -41.7 ps). The scan view, with wires estimated from
  placement, found no miss (worst +10.3 ps) but listed 1,200 endpoints
  under the stage's 25 ps margin (542 D pins, 630 SI pins and 28 macro
  pins), and 1,199 of them took 1,236 buffers. These buffers are margin,
  not repair; the stage's own repair had met the margin with the global
  route's wires. A session that reads the global route's wires would
  list fewer.
* Detailed routing: setup -31.4 ps (TNS -764.6 ps), hold +6.3 ps, against
  -25.8 ps on the thirteenth run.
* ECO: the scan view on the extracted routed block listed 8 SE pins of
  the AXI registers under the 5 ps margin (worst +4.3 ps): ``scan_en``
  against the configuration domain's later clock. Each took one buffer.
  Detailed routing inside the ECO session then stopped on
  ``g_chan[2].u_chan.u_queue.entry[69]_reg/SE`` (no access point, DRT-1231),
  a pin that routed cleanly in the routing stage, and the three rounds
  after it held 177 violations. The stage failed. The cause of the lost
  access point was not found.

Fifteenth run
-------------

``make signoff THREADS=8`` in a clean checkout of ``ced9508``, whose
stage inputs differ from ``158844c`` only in a comment of the
scan-enable stage's script, with an empty build folder. Every stage
through detailed routing read the same figures as the fourteenth run,
line for line. Its ECO would have repeated the fourteenth run's, so it
was stopped, and the checkout moved to ``f060f71``, which reroutes the
whole block from a new global route inside the ECO session after such a
stop. ``make signoff`` there read every stage through routing unchanged
and reran the ECO: the same pin stopped the router, and the whole-block
route ended at the same 177 violations.

The fourteenth run's ECO database, routed from a new global route in a
session of its own with the same settings, reached 0 violations after
four iterations. The checkout was therefore moved to ``e5b65be``, where
the ECO session writes its placed database and ``flow/eco_route.tcl``
routes it in a session of its own. ``make signoff`` there read every
stage through routing unchanged and reran the ECO and the stages after
it.

The ECO at ``e5b65be``: the same repair as on the fourteenth run (8 SE
pins chained in the scan view, setup +32.7 ps in its own view), then
``flow/eco_route.tcl`` took the 79,466 wires off and routed the block
again: global route 33 s, detailed route 1,244 s, 0 violations. The
flow's reports, one corner a session (``func``, ps):

=================== ======== ======== ======== ======== ======== ========
Stage               Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
=================== ======== ======== ======== ======== ======== ========
Routed              -31.4    +78.0    +124.2   +20.3    +23.2    +9.3
After the ECO       +18.3    +126.0   +158.4   +17.3    +12.1    +0.5
After leakage       +17.6    +114.5   +154.9   +31.7    +16.5    +2.9
=================== ======== ======== ======== ======== ======== ========

Routing the whole block again after the ECO's hold repair left hold at
+0.5 ps at FF, under the ECO's 5 ps margin; the leakage step, which only
slows cells, brought it to +2.9 ps. The leakage step cut the leakage at
SS from 3,618.6 to 3,046.1 uW with 62,649 cells of a slower flavour, down
to a setup floor of 17.3 ps.

At ``15602a2`` the final step renamed the 586 output nets of the
scan-enable tree, which carried their buffers' names: at ``e5b65be`` the
final netlist could not be read by the sign-off checks that load it
(``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``,
``gatesim``), and ``parasitics`` found those 586 nets without
parasitics. Sign-off at ``15602a2`` then passed every check except
``record`` (``runs/excerpts/signoff_run15.txt``):

======================== ========== ========== ========== ========== ========== ==========
Mode                     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======================== ========== ========== ========== ========== ========== ==========
``func``                 +17.6      +119.0     +165.3     +28.8      +16.5      +2.9
``shift``                +897.0     +913.0     +922.0     +28.7      +16.5      +2.9
======================== ========== ========== ========== ========== ========== ==========

``record`` failed on the two figures that the new scan mode changes:
51,926 timed endpoints against 42,374 recorded, and 11 exceptions against
12. Setup at SS in ``func`` is 6.8 ps better than 1.0's +10.8 ps; the
leakage step slows paths down to the floor that the ECO leaves, which was
17.3 ps here against 10.3 ps. Hold at FF is 4.8 ps worse than 1.0's
+7.7 ps, for the reason above. Power at SS is 150.1 mW (macros 128.3 mW,
clock 7.78 mW, registers 8.56 mW, logic 5.51 mW, leakage 3.07 mW), the
static drop 2.11% (13.3 mV), and the clock-pin slew 48.2 ps at TT.

Stage times at 8 threads, from the stage logs: clock trees about 15
minutes, routing about 80 minutes (repair at global route 3,436 s,
detailed routing 1,302 s), the ECO's repair 258 s and its routing 1,337
s, the leakage step about 9 minutes, sign-off 11 minutes.

The scan report on the candidate's final database (``runs/excerpts/scan_mode_run15.txt``;
slack in ps, insertion from ``scan_en``'s arrival at the port):

================================= ========= ========= =========
Class                             SS        TT        FF
================================= ========= ========= =========
``scan_en`` to flop SE, setup     +5,455.8  +5,581.0  +5,656.0
``scan_en`` to flop SE, hold      +203.8    +157.7    +127.9
``scan_en`` to gate SE, setup     +5,177.8  +5,392.9  +5,514.9
``scan_en`` to gate SE, hold      +448.7    +330.9    +254.2
Gate enable (ENA), hold           +200.0    +138.2    +103.4
Capture core to config, hold      +96.4     +59.1     +39.7
Capture config to core, hold      +125.6    +81.9     +51.5
Insertion at flop SE, late        339 - 405 249 - 293 193 - 230
Spread at flop SE, late           66.4      44.1      37.1
Spread at gate SE, late           43.0      26.0      29.6
================================= ========= ========= =========

Against 1.0 the spread of ``scan_en`` at the SE pins fell from 1,606 ps
to 66 ps at SS, and the worst capture hold at FF rose from +8.4 to
+39.7 ps, after the clock-tree stage's 58 chains on the AXI registers'
D pins. The worst ``scan_en`` hold is now at the configuration domain's
registers (``u_axi.s_axi_rdata[11]_reg/SE`` at SS and TT), whose clock
passes the mux. Setup of every class is several nanoseconds. The shift
models ask the tester for 398 ps of setup and 47 ps of hold on
``scan_en`` at SS (1.0's layout in the same models: 1,408 ps and 190 ps).


``signoff run --record`` on the same build, from this repository, renewed
``runs/signoff.csv`` and ended ``SIGNOFF PASS wetzlar_hist: 28 passed``,
with the lock compared (``runs/excerpts/record_run15.txt``). ``signoff
run --release`` then ended ``SIGNOFF PASS wetzlar_hist: 29 passed``
(``runs/excerpts/release_run15.txt``). Every own check passed
(``runs/excerpts/own_checks_run15.txt``): SLVT 1.76% of 79,037 cells,
idle power 13.0% at SS, 22 chains that shift, ``core_clk`` less
``cfg_clk`` insertion +5.1, +1.7 and +3.7 ps. ``make views THREADS=3``
wrote every view and its check passed in 652 s, and ``make
views-selftest`` saw every broken view fail in 122 s
(``runs/excerpts/views_run15.txt``). A CI-equivalent ``make test
THREADS=4`` in a fresh clone of ``ee43f6b`` with an empty HOME passed 7
of 7.

Four further DRC draws (``--seed 1`` to ``4``, each with its own
``--out``) on this GDS were all clean. With the draw of the full runs,
``scripts/drc_windows.py`` counts 178 of the 294 windows (60.5%) checked.
Fourteen more (``--seed 5`` to ``18``), run beside the sixteenth run,
were all clean too and brought the count to 235 (79.9%)
(``runs/excerpts/drc_seeds_run15.txt``).

The build was not made in one clean run at its release commit, so it
made only a candidate for release 1.1 (``eb0b75f``): the
stages through detailed routing come from the clean checkout of
``ced9508``, and the ECO, the leakage step and the final step from
``e5b65be`` and ``15602a2``, with every earlier stage's inputs unchanged
by content.


Sixteenth run: the release 1.1 run
----------------------------------

``make signoff THREADS=8`` in a clean checkout of ``53e5d8f``, whose flow
and configuration are those of ``15602a2``, with an empty build folder,
ran straight through to the GDS, the sign-off run and the own checks in
3 hours 1 minute (``/usr/bin/time``: 37,468 s of user time, largest
resident set 14.7 GB) and ended ``SIGNOFF PASS wetzlar_hist: 28 passed``
with every own check passed (``runs/excerpts/signoff_run16.txt``,
``runs/excerpts/own_checks_run16.txt``). ``record`` passed against the
figures that the fifteenth run had recorded.

Every stage through global route read the same figures as the fifteenth
run, line for line. Detailed routing did not: it left setup at SS at
-39.1 ps (fifteenth run: -31.4 ps), and the layout differs from there on.
The scan view's hold repair added the same cells as on the fifteenth run:
119 delay buffers on 58 endpoints at the clock-tree stage, 1,236 on 1,199
endpoints at global route (none of them under hold, worst +10.3 ps, all
under the 25 ps margin), and 8 on 8 SE pins in the ECO
(``runs/excerpts/eco_run16.txt``).

The ECO found 17 slew and capacitance misses and setup at -39.1 ps,
repaired them to +31.8 ps in its own view with 70 new or resized cells
on 168 nets, and ``flow/eco_route.tcl`` then routed the whole block again
from a new global route in a session of its own: 79,407 wires off, global
route 33 s, detailed route 1,523 s, 0 violations. The flow's reports, one
corner a session (``func``, ps):

=================== ======== ======== ======== ======== ======== ========
Stage               Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
=================== ======== ======== ======== ======== ======== ========
Routed              -39.1    +74.4    +132.9   +22.3    +23.2    +9.9
After the ECO       +10.7    +113.0   +145.0   +32.2    +13.4    +2.1
After leakage       +9.9     +104.2   +142.0   +31.8    +17.7    +4.4
=================== ======== ======== ======== ======== ======== ========

Routing the block again cost 21.1 ps of the ECO's setup at SS (14.4 ps on
the fifteenth run). The worst path after it runs from channel 7's credit
return (``g_chan[7].u_chan.u_merge.credit_return[1]_reg``) across the die
to the input stage (``u_frontend.u_input.offer_beat[57]_reg/D``), where
one ``BUFx2`` of placement's repair (``place7329``) takes 128 ps on its
new wire. The ECO repairs with the wires of the earlier route and cannot
see the new ones. The leakage step cut the leakage at SS from 3,619.2 to
3,042.5 uW with 62,702 cells of a slower flavour, down to a setup floor
of 9.7 ps.

Sign-off (``runs/excerpts/signoff_run16.txt``), slack in ps:

======================== ========== ========== ========== ========== ========== ==========
Mode                     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======================== ========== ========== ========== ========== ========== ==========
``func``                 +9.9       +108.4     +153.8     +31.8      +17.7      +4.4
``shift``                +897.3     +913.1     +922.1     +31.8      +17.7      +4.4
======================== ========== ========== ========== ========== ========== ==========

Setup at SS in ``func`` is 0.9 ps worse than 1.0's +10.8 ps and 7.7 ps
worse than the fifteenth run's. The worst path runs from
``u_frontend.u_control.state_run_reg`` to
``u_frontend.u_allocator.credit_ge[34]_reg/D``: 870 ps from the launch clock pin to D, with the
launch register's clock leaf 38 ps later than the capture register's. It
is one of many paths within a picosecond or two of the worst (the next
four are at +10.6 to +11.0 ps), since the leakage step slows paths down
to the floor that the ECO leaves, and that floor follows the ECO's second
route (9.7 ps here, 17.3 ps on the fifteenth run, 10.3 ps on 1.0). Hold at
FF is +4.4 ps (1.0: +7.7 ps): routing the whole block again after the
ECO's hold repair left it at +2.1 ps, under the ECO's 5 ps margin, and the
leakage step brought it to +4.4 ps. Power at SS is 150.1 mW and the
static drop 2.11% (13.3 mV at a histogram macro of channel 1). The
clock-pin slew is 39.4 ps at TT and the core clock's port skew 29.7 ps at
SS (limit 47.2 ps).

The scan report on the release database (``make own-scan-report``, in
``runs/excerpts/own_checks_run16.txt``; slack in ps, insertion from
``scan_en``'s arrival at the port):

================================= ========= ========= =========
Class                             SS        TT        FF
================================= ========= ========= =========
``scan_en`` to flop SE, setup     +5,450.0  +5,578.8  +5,653.8
``scan_en`` to flop SE, hold      +215.5    +168.3    +131.5
``scan_en`` to gate SE, setup     +5,176.0  +5,390.2  +5,511.7
``scan_en`` to gate SE, hold      +452.7    +333.8    +256.7
Gate enable (ENA), hold           +197.9    +134.2    +99.0
Capture core to config, hold      +100.6    +61.6     +41.8
Capture config to core, hold      +118.1    +75.1     +45.2
Insertion at flop SE, late        342 - 415 250 - 301 194 - 238
Spread at flop SE, late           73.0      50.8      44.2
Spread at gate SE, late           47.0      29.3      31.0
================================= ========= ========= =========

Every own check passed: SLVT 1.68% of 79,040 cells, idle power 12.9% at
SS (2.824 of 21.825 mW), 22 chains that shift, ``core_clk`` less
``cfg_clk`` insertion +1.6, +0.9 and +4.3 ps at SS, TT and FF.

Stage times at 8 threads, from the stage logs: the clock-tree stage's
steps 807 s (gate balance 568 s), repair at global route 2,932 s, detailed
routing 1,425 s, the ECO's repair 295 s and its routing 1,556 s, the
leakage step 721 s, sign-off 790 s.

``signoff run --release -j 6`` on the same build, from this repository at
``53e5d8f`` (whose ``runs/signoff.csv`` held the fifteenth run's
figures), ended ``SIGNOFF PASS wetzlar_hist: 29 passed``, the lock
compared (``runs/excerpts/release_run16.txt``). ``signoff run --record
-j 6`` on the same build then renewed ``runs/signoff.csv`` with this
run's figures and ended ``SIGNOFF PASS wetzlar_hist: 28 passed``
(``runs/excerpts/record_run16.txt``).

``make views THREADS=3`` wrote every view and its check passed in 838 s,
and ``make views-selftest`` saw all 22 broken views fail in 173 s
(``runs/excerpts/views_run16.txt``; both ran beside other runs, hence
the longer times than on the fifteenth run). The largest differences
between the models and the routed block were 0.23 ps on clock to output
(SS) and 0.002 ps on setup and hold. The ``shift`` models ask the tester
for ``scan_en`` setup of 399, 283 and 217 ps and hold of 39, 30 and
29 ps at SS, TT and FF, the worse of a rising and a falling ``scan_en``
(fifteenth run: 398 and 47 ps at SS).

Twelve further DRC draws (``--seed 1`` to ``12``, each with its own
``--out``) on the release GDS were all clean. With the draws of the
sign-off, release and record runs, ``scripts/drc_windows.py`` counts 225
of the 294 windows (76.5%) checked (``runs/excerpts/drc_seeds_run16.txt``,
with a map of the windows); the other 69 were not checked. The draws
reach new windows ever more rarely: on the fifteenth run's GDS, eighteen
further draws reached 235 windows (``runs/excerpts/drc_seeds_run15.txt``),
and 49 of the 59 left lay in the three rows of windows along the north
and south edges, over the histogram macros.

A CI-equivalent run, ``.ci/run`` in a fresh clone of ``e7f9bdd`` (the
release's run records and documents) with an empty HOME, passed 7 of 7
in 13 minutes.
