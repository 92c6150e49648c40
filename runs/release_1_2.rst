Release 1.2: closing on the final wires
=======================================

Release 1.1 signed off on wires that no repair had seen. Its ECO repaired
setup at SS to +31.8 ps on the routed database, then took all 79,407
wires off and routed the block again, and sign-off read +9.9 ps. This
record gives the causes found behind that flow, the changes that
followed, and the release run. The RTL is the freeze commit ``132d9f2``
throughout; only the flow changed.

Causes
------

Pin without an access point (DRT-1231)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifteenth run's placed ECO database still exists, and routing it
incrementally in a session of its own (every kept wire stays, only the
117 nets without a wire are routed) stopped as the ECO had, 30% into the
first iteration::

   [ERROR DRT-1231] Pin g_chan\[2\].u_chan.u_queue.entry\[69\]_reg/SE does not have access point

The router raises this in a routing worker, not in pin access: when a
kept wire ends on a pin inside the worker's box and none of the pin's
access points lies in that box. ``scripts/pin_access_probe.tcl`` read
the same pin, the same access points (all at x ≥ 107.757 um) and the
same 16 neighbours on the routed and the placed database. The ECO moved
nothing near it, and no access point was stale. The pin's own net,
``scan_en_tree_leaf_255``, was not among the rerouted nets. The routing
stage had left its wire in two M2 pieces that meet at x = 107.730 um,
on the pin and exactly on the edge between two first-iteration workers
(7 × 7 gcells of 0.570 um). The piece in the left worker ends there with
no extension, so the router gives that worker the pin, whose access
points all lie in the right one. On the sixteenth run the same end was
one piece, and neither the ECO nor its incremental route stopped.

Taking that one net's wire off as well gave 0 violations in 1,192 s
(118 nets routed). The ECO now takes off, before each incremental route,
every kept wire that ends on one of its own pins, with no extension, at
a point that is not one of the pin's stored access points
(``flow/wire_ends.tcl``). On the fifteenth run's database that names
9 nets, ``scan_en_tree_leaf_255`` among them
(``runs/excerpts/drt1231_run15.txt``).

The 177 violations that every later round held inside the same session
come from the router's own state: a second ``detailed_route`` in one
session starts from the design that the first call built, and after the
stop that design was incomplete. A new session reached 0 from the same
database. Each ECO round therefore calls the router once, in a session
of its own.

The router's known issues on incremental pin access and repeated calls
in one session were read (OpenROAD issues 5565, 5866, 5867, 6065, 7082,
7600 and 7712). None describes this case, and the evidence points to the
kept wire, not to the router, so no test database was kept.

Routes that did not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing is repeatable. The sixteenth run's placed ECO database
routed again with the same script at ``THREADS=8`` gave a DEF and a
database byte for byte equal to the sixteenth run's; the SPEF files
differ only in their date line (``runs/excerpts/route_repeat.txt``).

The fifteenth and sixteenth runs differed before routing. Their placed,
scan-enable and tree databases (``6_cts_tree.odb``) are identical, but
the clock-tree stage's output differs in one cell: ``hold13624``, a hold
buffer at (42.39, 101.25) um, is in orientation FS on the fifteenth run
and S on the sixteenth. The guides differ from there on. Two more runs
of the stage at ``THREADS=8`` from the same input, with a DEF written
after each step, were identical to each other at every step and to the
sixteenth run. The fifteenth run's stage is therefore the one that
differed, once in four runs, and its steps were not recorded, so the
step is not known. Every later stage was repeatable wherever it was
rerun. The flow pins the thread count (``THREADS``), the router's
iteration count and every setting in ``flow/config.mk``; it does not
pin the orientation that the clock-tree stage's legalization and
mirroring give a cell.

The ECO's own view after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session that routes a round reads its new parasitics more kindly
than a new session reads the same files. On the seventeenth run (a
development run) round 1 read +5.8 ps of setup after extraction in its
own session and -10.8 ps in the next. Each round is therefore judged
in the next round's session, on a fresh reading of its database and
SPEF, and a last session only reads the final round.

Resizer stop on a kept wire (RSZ-0074)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the seventeenth run's second round, setup repair stopped at its first
move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9929/Y' and net 'net9928' at grid (169575, 45885): found route to 1 pins, expected 15

``net9928`` is a net of the read-out enable tree that no round had
changed. Its wire and its 52 guides were the same on the routed database
and after round 1, and its guides are connected and cover all 16 pins.
Running pin access first, a full global route first, or placement
estimates first did not help; repairing without an incremental global
route crashed the resizer in the global router's callback. With that
net's wire taken off after ``global_route -start_incremental``, the same
repair ran through and reached +30.9 ps. The cause inside the global
router was not found. The ECO now tries such a round again, up to six
times, each time with the named net's wire taken off as well.

Hold buffers at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 1.1 the final database held 13,480 hold buffers, 17% of its
79,040 cells. Most came from global route, where the repair kept 25 ps of
hold margin on estimated wires (found 9,362 endpoints, inserted 9,405
buffers), and where the scan view, estimated from placement, added
1,236 more to endpoints that all met hold. Global route now keeps 10 ps,
the margin of the clock-tree stage, and reads no scan view; the ECO
repairs what routing moves, in both views, on extracted wires.

Net names of the scan-enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan-enable stage named each output net after its buffer. A SPEF
reader takes ``name:node`` for an instance pin when a net and an
instance share a name, so every stage report after it warned
``pin scan_en_tree_leaf_N:N not found`` and timed 586 nets without
parasitics, up to the final step's rename. The nets are now named
``scan_en_net_*``, the stage fails on any net named like an instance,
and every stage report fails when a loaded driver has no parasitics or
only part of them (``report_parasitic_annotation``). On 1.1's ECO
database the check fails with 586 partly annotated drivers; on 1.1's
final database it passes.

Read-out enable
~~~~~~~~~~~~~~~

The worst 100 setup paths at SS after 1.1's detailed routing all ran
from ``ro_ready`` into the read-out data registers, through the tree
behind the NOR gate that placement's repair had left as a chain of four
buffers (``BUFx24`` with 48 loads and 62 ps of wire among them). The
routing stage now rebuilds the enable networks on the worst 100 paths
at global route (``flow/enable_tree.tcl``, plan section Routing and ECO).

The flow after these fixes
--------------------------

Routing
~~~~~~~

The twentieth run's routing stage read, at SS and FF together::

   route: after global route, setup WNS -67.6 ps TNS -2040.4 ps, hold WNS -3.4 ps TNS -3.7 ps
   enable tree: _017867_ loads 1025 buffers 50 (25xBUFx12f_ASAP7_75t_L 19xBUFx6f_ASAP7_75t_L 6xBUFx4f_ASAP7_75t_L, 49 removed, 0 loads on the root) worst slack -67.6 ps before, 38.2 ps after
   enable tree: _044074_ loads 105, best plan gave -40.4 ps against -22.0 ps, left alone (-21.9 ps restored)
   route: after the enable trees, setup WNS -21.9 ps TNS -46.5 ps, hold WNS -3.4 ps TNS -3.7 ps
   route: after repair at global route, setup WNS -14.1 ps TNS -42.0 ps, hold WNS 5.5 ps TNS 0.0 ps
   route: after detailed route, extracted, setup WNS 5.0 ps TNS 0.0 ps, hold WNS -11.3 ps TNS -60.3 ps

``_017867_`` is the NOR gate behind ``ro_ready``. ``_044074_`` is the
credit-return network, driven by an ``OA21x2`` through a ``BUFx10``,
which both plans made slower, so it was put back. Repair at global route
took 417 s (2,932 s on 1.1) and inserted 300 hold buffers (9,405 on
1.1). Against 1.1 the routed database started the ECO 44 ps better in
setup (+5.0 against -39.1 ps) and 13 ps worse in hold (-11.3 against
-1.6 ps with ``scan_en`` free).

ECO rounds
~~~~~~~~~~

Each row is one round; the figures before a round are the fresh reading
of its input in the ECO's view (SS and FF together, hold with
``scan_en`` free). The full lines are in ``runs/excerpts/eco_run20.txt``.

===== ========= ======== ============== ============== =========== ===========
Round Setup     Hold     Scan-view      Cells new or   Nets routed Detailed
      before    before   endpoints      resized        again       route
===== ========= ======== ============== ============== =========== ===========
1     +5.0 ps   -11.3 ps 66             203            376         695 s
2     +7.0 ps   +1.9 ps  8              19             44          606 s
3     +32.2 ps  +7.1 ps  0              targets met, nothing repaired
===== ========= ======== ============== ============== =========== ===========

Round 1 rerouted 7 nets for kept wires that ended on a pin away from its
access points, round 2 none. No round hit RSZ-0074, and the router left
0 violations in both. The stage ended on round 2's database, which no
later step routes again: the leakage step changes masters only, and the
final step renames nothing (``final: 0 nets renamed``).

The same ECO on the release 1.1 routed database (the sixteenth run's,
4 threads, ``runs/excerpts/eco_on_release_1_1.txt``) reached the targets
in two rounds as well:

===== ========= ======== ============== ===========
Round Setup     Hold     Nets routed    Detailed
      before    before   again          route
===== ========= ======== ============== ===========
1     -39.1 ps  -1.6 ps  213            1,303 s
2     +16.6 ps  +6.7 ps  21             1,282 s
3     +30.3 ps  +7.1 ps  targets met
===== ========= ======== ============== ===========

Release 1.1's own ECO left that database at +10.7 ps of setup and +2.1 ps
of hold after routing the whole block again.

Hold buffers by stage and view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.py`` counts the hold buffers of the final
database by the first stage database that holds each of them, and by the
view that its name gives (``build/layout/reports/hold_buffers.rpt``,
written with the leakage step). The 1.1 column is the same script on the
sixteenth run's databases.

============ ===================================== ========= =========
Stage        View                                  1.1       1.2
============ ===================================== ========= =========
Clock tree   ``func``, ``scan_en`` free (repair)   2,289     2,289
Clock tree   ``shift`` (endpoint chains)           119       119
Global route ``func``, ``scan_en`` free (repair)   9,828     300
Global route ``shift`` (endpoint chains)           1,236     0
ECO          ``func``, ``scan_en`` free (chains)   0         177
ECO          ``shift`` (endpoint chains)           8         27
All                                                13,480    2,912
============ ===================================== ========= =========

On 1.2 the ECO's 177 ``func`` chain buffers went in 170 in round 1 and 7
in round 2, its 27 ``shift`` chain buffers 26 and 1. The general hold
repair that follows the chains in each round found nothing left. The
script failed as it should on a missing database.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``scripts/timing_compare.py`` on the final database of the release run,
against its sign-off (flow less sign-off, in ps)::

   Mode               Corner Setup flow  sign-off   diff  Hold flow  sign-off   diff
   func               SS           30.0      30.0   -0.0       10.3      10.3    0.0
   func               TT          127.2     109.4   17.8        7.6       7.6   -0.0
   func               FF          158.7     139.5   19.2        7.1       7.1    0.0
   shift              SS          897.9     897.9    0.0       10.3      10.3    0.0
   shift              TT          913.5     913.5    0.0        7.6       7.6   -0.0
   shift              FF          922.3     922.3   -0.0        7.1       7.1    0.0
   func, scan_en free SS              -         -      -       10.3      10.3    0.0
   func, scan_en free TT              -         -      -        7.6       7.6   -0.0
   func, scan_en free FF              -         -      -        7.1       7.1    0.0

Every class but one agrees within 0.1 ps. ``func`` setup at TT and FF
reads 17.8 and 19.2 ps more in the flow's report. The worst path there
is the same in both readings, ``g_chan[0].u_chan.u_update.data_select[0]_reg``
into ``scan_out[6]``, to within 0.1 ps up to the port, but the output
budget counts from the clock arrival at a register near the mean: the
flow's session at TT takes ``g_chan[4].u_chan.u_merge.merge_delta[0]_reg``
(1,222.9 ps), sign-off ``g_chan[7].u_chan.u_merge.merge_delta[22]_reg``
(1,205.2 ps). At SS the two take the same register. The flow repairs at
SS, where its reading and sign-off's agree, so the difference moves no
repair. The ECO's own view (SS and FF loaded together) read +32.2 ps of
setup on the ECO's database, and the leakage step then slowed paths to
its floor of 30.0 ps, which is what sign-off reads at SS.

Release run
-----------

The twentieth run is the release 1.2 run. ``make signoff THREADS=8``
started in a clean checkout of ``9eec2ab`` with an empty build folder at
06:19 and went straight through to the GDS. During the ECO stage the
checkout was moved to ``92c7714``, which changes no stage input (no file
under ``flow``, ``scripts``, ``rtl``, ``tb``, ``tests`` or ``signoff``,
nor the Makefile) and renews ``runs/signoff.csv`` from the eighteenth
run, a development run of the same flow whose figures the release run
repeated to the last digit through routing. The eighteenth run's own
sign-off had failed ``record`` only, on the setup slack and cell area
that had improved beyond the tolerance of 1.1's recorded figures.

============================== ============= ==========================
Stage                          Finished      Wall time
============================== ============= ==========================
Synthesis to the scan-enable   06:26         7 min
tree
Clock trees and repair         06:47         21 min
Routing                        07:28         41 min (detailed 1,869 s)
ECO, three rounds              08:10         42 min (two routed)
Leakage step                   08:24         14 min
Final names and GDS            08:27         3 min
Sign-off                       08:46         19 min
Own checks                     09:09      23 min
============================== ============= ==========================

``make signoff`` took 10,234 s in all (2 hours 51 minutes). The machine
was shared with the development runs and the checks of this record, so
the stage times are longer than on an idle machine.

Verdicts:

* ``make signoff``: ``SIGNOFF PASS wetzlar_hist: 28 passed`` (``lock``
  not applicable in the clean checkout's folder), ``record`` passing
  against the renewed figures, and every own check passed
  (``runs/excerpts/signoff_run20.txt``, ``runs/excerpts/own_checks_run20.txt``).
* ``signoff run --release`` on the same build, from this repository at
  ``92c7714``: ``SIGNOFF PASS wetzlar_hist: 29 passed``, ``lock`` passing
  with the locked limits and the locked testbench compared
  (``runs/excerpts/release_run20.txt``).
* ``signoff run --record`` on the same build, in a checkout of
  ``92c7714``: ``SIGNOFF PASS wetzlar_hist: 27 passed``, ``record`` not compared as the option intends; the renewed ``runs/signoff.csv`` differs from ``92c7714``'s only in the wire length (426,912 against 426,910 um) and is committed (``runs/excerpts/record_run20.txt``).
* ``make views``: every view passed its check (1,119 s).
* ``make views-selftest``: 21 of the 22 broken views failed as they
  must. The truncated late model was caught, but not with the text that
  the self-test expects: half the 1.2 model ends just after
  ``capacitance :``, so the parser reports that the attribute has no
  value instead of a file ending inside a group. The self-test therefore
  counts it as missed, and the target failed (161 s). It stays a listed
  miss.
* DRC: the three full sign-off runs checked the same 59 of the die's
  294 windows, and three further seeds (1 to 3) brought the count to 160,
  all clean (``runs/excerpts/drc_seeds_run20.txt``).

Figures against release 1.1 (sign-off, ps unless stated):

=============================== ================== ==================
Figure                          Release 1.1        Release 1.2
=============================== ================== ==================
Setup ``func`` SS / TT / FF     +9.9 / +108.4 /    +30.0 / +109.4 /
                                +153.8             +139.5
Setup ``shift`` SS / TT / FF    +897.3 / +913.1 /  +897.9 / +913.5 /
                                +922.1             +922.3
Hold, both modes, SS / TT / FF  +31.8 / +17.7 /    +10.3 / +7.6 /
                                +4.4               +7.1
Standard cells                  79,040             68,472
Hold buffers                    13,480             2,912
Cell area                       10,110 um2         9,342 um2
Power at SS                     150.1 mW           149.7 mW
Idle over full load at SS       12.9%              13.1%
SLVT share                      1.68%              2.24%
Static drop                     2.11%              2.11%
``scan_en`` spread at the SE    73.0               72.3
pins, SS
Worst capture hold, FF          +41.8              +23.4
=============================== ================== ==================

Targets of the release: setup +30.0 ps against at least +25.0 ps, met;
hold +7.1 ps at worst against at least +5.0 ps, met; fewer standard
cells, met; power at most 150.1 mW, met; idle ratio at most 12.9%,
missed (13.1%; idle power fell from 2.824 to 2.804 mW, but full-load power fell from 21.83 to 21.38 mW, since 10,568 fewer hold buffers switch at full load; no change was tried); scan report, met; no stage after the timing repair takes
all wires off, met; two detailed routes from one database identical,
met. SLVT (limit 25%) and the static drop (limit 3%) are within their
limits.

Not checked
-----------

* The clock-tree stage's hold buffers were not checked endpoint by
  endpoint against routed timing.
* The step of the clock-tree stage that differed on the fifteenth run is
  not known.
* The cause of RSZ-0074 inside the global router was not found; the
  retry was exercised on the seventeenth run only.
* The wire-end rule of ``flow/wire_ends.tcl`` was run on the fifteenth
  run's database, where it names the net that stopped the router, but
  the fifteenth run's ECO was not repeated with the rule in the flow.
* The new checks were each seen to fail once on a bad input: the stage
  reports' annotation check on 1.1's ECO database, the ECO's guide check
  on the clock-tree database (68,492 nets without a wire or guides), the
  scan-enable stage's name check with the old names, and the hold-buffer
  count on a missing database.

A CI-equivalent ``.ci/run`` on a fresh clone of ``e12f282`` with an empty
HOME passed 7 of 7 steps.
