Closure at SS and the release run
=================================

The locked limits gained two entries after the first sign-off: the power
and static-drop figures are taken at SS (``[power] corner``), where the
specification states every target, and the die area may not exceed the
frozen outline of 27,338 um2. The project's idle-power check was moved to
SS as well. This record covers the runs that closed the block on those
limits and the release run.

What the clean rebuild read at SS
---------------------------------

On the clean rebuild (``build/run5``, commit ``660c92e``) sign-off's
``power`` and ``ir`` checks already passed at SS: 151.8 mW in all, of
which 23.5 mW in the standard cells, and 2.11% of static drop on VSS
(13.3 mV). The idle check, judged at SS for the first time, failed::

   idle_power: SS: idle 4.528 mW over load 23.525 mW = 19.2%
   idle_power: TT: idle 3.792 mW over load 27.265 mW = 13.9%
   idle_power: FF: idle 4.922 mW over load 36.189 mW = 13.6%
   idle_power: FAIL idle 4.528 mW over load 23.525 mW = 19.2% at SS (limit 15%; TT 13.9%, FF 13.6%)

The power by unit (``runs/excerpts/idle_units_run5.txt``) showed two
causes. Leakage was 1.59 mW of the 4.53 mW at idle, about ten times its
TT value. Of the idle dynamic power, 0.94 mW went to the free-running
clock tree, and about 0.6 mW to the input unit, the allocator, their
repair buffers and the unnamed logic behind them, which should have been
still. The bench drives random data on ``ev_data`` whenever ``ev_valid``
is low, and the offer register loaded the bus at every free edge, so the
idle bus ran through the allocator's lane registers into the crossbar.

Fixes
-----

* The offer register loads only when a beat is queued or accepted (RTL
  ``e3fdfa2``, review row S5). On the placed databases at SS, idle
  standard-cell power fell from 2.872 to 2.306 mW.
* A leakage step after the ECO (``make leakage``, ``flow/leakage.tcl``)
  gives combinational cells off the clock network a slower flavour where
  setup at SS allows, SLVT to LVT and LVT to RVT, and puts back cells for
  setup, slew and hold (plan, section Leakage recovery).
* The ECO repairs hold to 5 ps with ``scan_en`` free, and repairs slew
  and capacitance with 10% margin (plan, section Routing and ECO).

Flow against sign-off
---------------------

``scripts/timing_compare.py`` runs the flow's per-corner report on the
final database in each mode, and in ``func`` with ``scan_en`` free (the
view in which the ECO repairs hold), and compares each figure with the
sign-off run on the same database. On the clean rebuild::

   Mode               Corner Setup flow  sign-off   diff  Hold flow  sign-off   diff
   func               SS           22.3      22.3    0.0        0.7       0.7    0.0
   func               TT           92.5      97.1   -4.6        3.5       3.5   -0.0
   func               FF          126.5     121.1    5.4        0.1       0.1   -0.0
   shift              SS          904.4     904.4   -0.0       11.8       0.7   11.1
   shift              TT          917.1     917.1   -0.0        6.8       3.5    3.3
   shift              FF          924.5     924.5    0.0        7.1       0.1    7.0
   func, scan_en free SS              -         -      -        0.7       0.7    0.0
   func, scan_en free TT              -         -      -        3.5       3.5   -0.0
   func, scan_en free FF              -         -      -        0.1       0.1   -0.0

The ECO's view read sign-off's worse mode exactly. On the third routed
run (``35cef76``, no ECO then) the same comparison gave::

   func, scan_en free SS              -         -      -        1.2     -12.1   13.3
   func, scan_en free TT              -         -      -        8.0     -13.2   21.2
   func, scan_en free FF              -         -      -        5.7     -11.7   17.4

There the worst hold paths ran from ``scan_in[16]`` and ``s_axi_wdata[0]``
into scan inputs and configuration registers, and the shift constraints
count their port budgets from the scan clock's mean arrival, which the
functional view does not read. The flow's own shift reading was within
4 ps of sign-off's on that run. The margin of 5 ps covers the readings
of the present flow, and not the port paths of a layout like the third
run's, whose clock trees were not yet balanced (see Open items).

Sixth run
---------

``make signoff THREADS=8`` in a clean checkout of ``62916b2`` with an
empty build folder (``build/run6``). Global-route repair ended at +1.0 ps
of setup and +6.9 ps of hold, detailed routing at +2.5 and -2.0 ps, and
the ECO added 15 hold buffers and ended at +2.5 and +5.3 ps. Sign-off
failed two checks::

   FAIL  electrical   7 of 13 items passed, 199 s
           fail slew/func/SS: 41 pins over; worst _105222_/B 0.3534 ns (at most 0.32), _105223_/A2 0.3533 ns (at most 0.32)
   FAIL  record       28 of 29 items passed, 0 s
           fail power_mw: 150.9, recorded as 155.56 (within 3.11)

The 41 pins were the far loads of one net of 50 loads, whose routed wire
took a 141 ps edge at the driver to 341 ps. The flow had not read it,
because repair at global route works on estimated wires and the ECO
repaired only timing. The ECO now runs ``repair_design`` with 10% margin
on the extracted parasitics (``22bb668``). The recorded power was that
of the fourth run at TT, before the power corner moved to SS.

The four-state check of the own checks failed: ``ev_ready``, ``ro_valid``,
``ro_last`` and ``irq`` went unknown, on the final netlist and on the
synthesis netlist alike. With the new load condition the offer register
held its power-up value until the first beat, and the gate-level logic
carried the unknown into the allocator's state. The register is now
cleared in reset (``132d9f2``); the check then passed on the new
synthesis netlist. The idle check passed at SS with 14.5% (3.287 mW over
22.618 mW; TT 10.4%, FF 10.2%).

The leakage step of that run put back its first step of 35,310 cells
whole: the worst setup path moved from +2.5 to +2.1 ps although no
swapped cell lay on it or loaded its nets, and the floor was the slack as
it stood. It then saved only 292 uW. The floor now gives up to 1 ps where
the slack is under the margin, and the step put back no step whole on the
same database (605 uW saved, setup +1.5 ps).

Seventh run
-----------

A clean checkout of ``a7951ab`` with an empty build folder
(``build/run7``) ran to detailed routing at 6 threads. The fixes of
``22bb668`` (ECO slew repair, leakage floor and slew limit) were then
pulled into the checkout, and ``make signoff THREADS=8`` redid the
stages whose inputs had changed, from the ECO on. Its RTL is that of
``e3fdfa2``, without the reset of the offer register.

=========== ========= ========= ========= ========= ========= =========
Stage       Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=========== ========= ========= ========= ========= ========= =========
Routed      -9.1      +126.1    +169.8    +0.6      +2.4      -2.9
ECO         +3.9      +126.1    +169.8    +12.0     +11.4     +5.3
Leakage     +3.5      +112.1    +166.8    +25.1     +15.4     +7.6
=========== ========= ========= ========= ========= ========= =========

These are the flow's per-corner reports in ``func`` (ps). The ECO
added 23 cells and rerouted 48 nets with no router violation. The
leakage step gave 61,121 cells a slower flavour and took the SS leakage
from 3,657.6 to 3,051.1 uW (default activity, macros included), and put
back 3 cells for slew. Sign-off passed every check but ``record``
(power 150.11 mW against the recorded 155.56 mW). Its figures were then
recorded with ``signoff run signoff/wetzlar_hist.toml --record`` on the
same build. The four-state check failed as on the sixth run.

Eighth run
----------

``make signoff THREADS=8`` in a clean checkout of ``132d9f2`` with an
empty build folder (``build/run8``), the first layout of the RTL that
clears the offer register in reset. Before its sign-off step the checkout
was moved to ``9c2192c``, which changed only ``runs/`` (the recorded
figures of the seventh run).

The clock-tree step aligned the ring's gate at -36.8 ps from the
free-running registers, four levels up with two delay buffers, and left
90.9 ps of skew at SS and a hold miss of -21.5 ps. Repair at global route
mended hold with buffers on the ``ro_ready`` input ahead of the gate that
enables the read-out's 513 output registers, and so cost the setup of
every path from ``ro_ready``::

   route: after global route, setup WNS -79.9 ps TNS -6082.4 ps, hold WNS -28.8 ps TNS -446.2 ps
   route: after repair at global route, setup WNS -64.6 ps TNS -7281.9 ps, hold WNS 15.4 ps TNS 0.0 ps
   route: after detailed route, extracted, setup WNS -56.6 ps TNS -4933.7 ps, hold WNS 3.3 ps TNS 0.0 ps

The worst path runs from ``ro_ready`` through three hold buffers
(75 ps) and the enable tree to ``u_readout.ro_data[359]_reg``. The sixth
and seventh runs, with the same flow and the earlier RTL, had +1.0 ps at
this point.

The ECO then repaired what it could on the extracted parasitics (35 cells
and 90 nets, a second routing round for a pin that lost its access
point)::

   eco: routed, extracted, setup WNS -56.6 ps TNS -4933.7 ps, hold WNS 7.1 ps TNS 0.0 ps
   eco: after the ECO, extracted, setup WNS -43.3 ps TNS -2668.6 ps, hold WNS 7.4 ps TNS 0.0 ps

Its leakage step then took the floor at that slack, as the step then
did, and let every other path slow down to it::

   leakage: after, setup WNS -42.7 ps TNS -21979.6 ps, hold WNS 6.9 ps TNS 0.0 ps
   leakage: SS leakage 3650.5 uW before, 3020.8 uW after, 62621 cells of a slower flavour

The step now swaps nothing where setup is already missed (``733d9a6``,
not yet run on a layout).

Its sign-off
read::

   FAIL  slack        35 of 36 items passed, 137 s
           fail setup/func/SS: -0.042585 ns (at least 0), u_frontend.u_allocator.lane_entry[24]_reg/QN to g_chan[7].u_chan.u_crossbar.slot_entry[21]_reg/D; 1154 of 20610 endpoints miss, by 19.92 ns in all

The run ended ``SIGNOFF FAIL``: 26 checks passed, and ``slack`` and
``record`` failed, the second on the same setup figure (-0.042585 ns
against the recorded +0.003458 ns). Power was 149.93 mW at SS, and the
static drop, DRC, LVS, the bench, the mutants and the equivalence with
the RTL all passed. The four-state check passed on its final netlist (no
unknown control output in 1,677 edges), so the reset of the offer
register holds on a layout too. Its other own checks had not run when
this record was committed. Setup at SS is missed by
43.3 ps in the flow's reading, so this run cannot sign off. The cure lies
in the clock-tree step (a gated subtree aligned to the mean instead of
37 ps early) and in hold repair that buffers the late sinks of a port
net rather than the port itself. Neither was tried.

Ninth run (stopped at global route)
-----------------------------------

``make signoff THREADS=8`` in a clean checkout of ``3480e14`` with an
empty build folder (``build/run9``). That commit marks the input ports'
nets do-not-touch during each hold repair, aligns each gated subtree by
measured delay buffers (the ring's gate went from +134.4 ps to +11.5 ps
with four levels up and four buffers, against -36.8 ps on the eighth
run), and raises the ECO's setup margin to 10 ps. A second clean run of
the same commit at 6 threads matched it line for line through repair at
global route and was stopped. The tree step now left no hold miss::

   cts: after hold repair, setup WNS 10.7 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   cts: after detailed placement, setup WNS 13.4 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps

Global route read -36.5 ps before repair (the eighth run: -79.9 ps), but
repair there made it worse::

   route: after global route, setup WNS -36.5 ps TNS -718.9 ps, hold WNS -13.1 ps TNS -13.1 ps
   route: after repair at global route, setup WNS -41.7 ps TNS -1718.9 ps, hold WNS 14.2 ps TNS 0.0 ps

The worst path again ran from ``ro_ready`` to ``u_readout.ro_data[373]_reg``,
now with one hold buffer (``hold13791``, 39.4 ps) on the input buffer's
net in front of the NOR gate that heads the read-out's enable tree. The
port's own net was left alone as intended, but the repair's check of
setup is against the design's worst slack, which was already negative,
so a hold buffer could take a path down to that slack. 9,899 hold
buffers went in at a hold margin of 25 ps. The run was stopped at the
start of detailed routing: the next commit (``132ce8e``) has each hold
repair keep a setup margin over the buffer's delay on the loads it
delays (30 ps after the tree, 20 ps at global route, the ECO's 10 ps).

Twelfth run
-----------

``make signoff THREADS=8`` in a clean checkout of ``bb2ae4e`` with an
empty build folder (``build/run12``). ``bb2ae4e`` adds to the ninth
run's flow the setup margin of each hold repair (``132ce8e``) and takes
the eighth run's two setup rows out of ``signoff/pending``, since a row
that covers nothing fails the run. An eleventh run, the same flow at 7
threads from ``132ce8e``, read the same figures line for line through
detailed routing and was stopped. The setup margin made no difference:
repair at global route again put ``hold13791`` in front of the NOR gate,
since the repair takes the best setup slack of a driver's failing loads,
and the hold-failing control registers share that driver with the enable
tree::

   route: after repair at global route, setup WNS -41.7 ps TNS -1718.9 ps, hold WNS 14.2 ps TNS 0.0 ps
   route: after detailed route, extracted, setup WNS -24.2 ps TNS -589.0 ps, hold WNS 8.3 ps TNS 0.0 ps

Before its ECO started, the checkout was moved to ``678e53c``, whose
only flow change is ``flow/eco.tcl`` (hold buffers on paths under the
setup margin taken out), so every earlier stage's inputs stayed the
same. That ECO took ``hold13791`` out, and its hold repair put one buffer
back on the NOR gate's output, ahead of 42 enable loads, and could not
mend 14 scan-enable pins that the ``scan_en`` port drives directly::

   eco: hold buffers taken out, setup WNS -6.6 ps TNS -10.1 ps, hold WNS 2.0 ps TNS 0.0 ps
   eco: after the ECO, extracted, setup WNS 5.6 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
   leakage: after, scan_en free, hold WNS -60.3 ps TNS -767.0 ps
   leakage: after, setup WNS 4.9 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps

Neither sign-off mode times the scan-enable pins, since both hold
``scan_en`` by case analysis, but the leakage step then took its hold
floor at -60.3 ps. Sign-off failed only ``slack``; ``record`` passed
against the seventh run's figures, and every own check passed (idle power
13.0% at SS)::

   FAIL  slack        35 of 36 items passed, 123 s
           fail setup/func/SS: -0.011732 ns (at least 0), ro_ready to u_readout.ro_data[241]_reg/D; 69 of 20610 endpoints miss, by 0.2614 ns in all

The flow read the run's worst setup 16.6 ps better than sign-off. One
difference was seen: the functional constraints count the ``ro_ready``
budget from the register nearest the mean clock arrival, which the flow
chooses with SS and FF loaded together and sign-off with one corner at a
time. The flow's report at global route counted it from
``u_readout.ro_data[259]_reg/CLK``, sign-off's from
``g_chan[6].u_chan.u_crossbar.slot_entry[19]_reg/CLK``. How much of the
16.6 ps this explains was not measured.
The ECO now gives each endpoint under the hold margin its own chain of
delay buffers before the general repair (``3f56455``); the checkout was
moved there and ``make signoff`` redone from the ECO. Every stage up to
routing read its inputs unchanged (``stamp: route: inputs unchanged``).
The second ECO gave 15 endpoints 112 buffers, the scan-enable pins
among them, and ended with no hold miss with ``scan_en`` free::

   eco: 15 endpoints under 5 ps of hold given 112 delay buffers
   eco: after the ECO, extracted, setup WNS 3.8 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps

Its worst path was again ``ro_ready`` to the read-out's data registers,
now without hold buffers, but with 136.5 ps on one stage of the enable
tree. Measured on the extracted parasitics, the read-out's gated subtree
lay 23.5 ps before the free-running registers at SS, and its own paths
kept 187 ps. That make was stopped in its leakage step, and a third ECO
(``d95e2e7``) added a delay buffer after each gate more than 8 ps early
(the read-out, channel 4 and the shot table). The ECO's session then read
+1.0 ps, but the flow's report at SS alone read -17.1 ps: the port
budget's reference register had moved from ``u_readout.ro_data[259]_reg``
(332.3 ps) to ``g_chan[0].u_chan.u_merge.merge_delta[11]_reg`` (376.6 ps).
Delaying the read-out had moved the reference as well. That make was
stopped after its ECO, and the fourth ECO (``127fb0e``) repairs setup to
30 ps in its own view, with the leakage step's floor at 30 ps.

Twelfth run, fourth ECO: SIGNOFF PASS
-------------------------------------

The checkout was moved to ``127fb0e`` and ``make signoff THREADS=8``
redone from the ECO; the stages up to routing again read their inputs
unchanged. The ECO repaired setup to 30 ps in its own view and routed
clean::

   eco: gate u_readout.u_clock_gate.u_icg -23.5 ps early on the free-running registers, launch slack 187.377 ps, one delay buffer added
   eco: 18 endpoints under 5 ps of hold given 130 delay buffers
   eco: endpoint hold buffers, setup WNS 31.2 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
   eco: router violations 0
   eco: after the ECO, extracted, setup WNS 19.2 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   leakage: setup floor 9.9 ps at SS
   leakage: after, scan_en free, hold WNS 7.7 ps TNS 0.0 ps
   leakage: after, setup WNS 10.9 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps
   leakage: SS leakage 3647.5 uW before, 3052.9 uW after, 61131 cells of a slower flavour

The flow's reports, one corner a session (``func``, ps):

=================== ======== ======== ======== ======== ======== ========
Stage               Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
=================== ======== ======== ======== ======== ======== ========
Routed              -24.2    +72.2    +118.6   +25.5    +21.6    +9.5
After the ECO       +10.9    +103.5   +142.8   +23.7    +12.6    +4.8
After leakage       +10.9    +103.7   +145.4   +23.7    +15.6    +7.7
=================== ======== ======== ======== ======== ======== ========

Its sign-off ended ``SIGNOFF PASS wetzlar_hist: 28 passed``, with
``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` not applicable (``lock`` had nothing to compare from the
clean checkout's folder; the release run below, from the project's own
checkout, compared it). Setup is +11.0 ps at SS in ``func``
(``u_frontend.u_ring.u_shots.passed_from[1]_reg`` to ``at_live[50]``),
+121.5 ps at TT and +162.0 ps at FF; hold is +7.7 ps at worst (FF, both
modes). Power at SS is 150.0 mW, static drop 2.11% on VSS, and DRC,
LVS, the bench, gate-level simulation, the mutants (30 of 30, and 19 of
20 in control with the twentieth proved equivalent) and the equivalence
with the RTL all passed. ``record`` passed against the seventh run's
figures.

Stage times of the twelfth run at 8 threads, from its stage logs and
stamps: synthesis to scan stitching 6 minutes, clock trees 867 s, routing
3,735 s (of which repair at global route 2,341 s), the fourth ECO 757 s
(detailed routing 510 s of it), the leakage step 612 s, the GDS about
2 minutes, sign-off about 15 minutes and the own checks about 13 minutes:
some 2 hours 20 minutes for a run straight through.

Release run on the twelfth run's build
--------------------------------------

``signoff run signoff/wetzlar_hist.toml -D build=build/run12 -j 6
--release`` from this repository at ``207f3d8``, whose flow is that of
``127fb0e`` (only documents and run records changed in between), on the
twelfth run's build, ended ``SIGNOFF PASS wetzlar_hist: 29 passed``,
with ``lock`` passing (2 of 2 items) and ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` not applicable
(``runs/excerpts/release_run12.txt``). Its figures equal those of the
``make signoff`` run: setup +0.011032 ns, hold +0.007666 ns, 150 mW.
``signoff run --record`` on the same build then renewed
``runs/signoff.csv`` in a run of its own, since the command refuses
``--release`` and ``--record`` together; it ended ``SIGNOFF PASS
wetzlar_hist: 28 passed``, with ``record`` not applicable in a recording
run.

DRC on further windows of the twelfth run
-----------------------------------------

The deck checks 59 of the die's 294 windows of 10 um a run. Three more
draws (``--only drc --seed 1``, ``2`` and ``3``, each with its own
``--out``) were run on the same GDS, and all passed. With the draw of the
two full runs, ``scripts/drc_windows.py`` counts 160 of the 294 windows
(54.4%) checked (``runs/excerpts/drc_seeds_run12.txt``). The other 134
windows were not checked by the deck.

Hand-off views of the twelfth run
---------------------------------

``make views THREADS=3`` on the twelfth run's build wrote every view and
its check ended ``views_check: every view passed`` after 680 s.
``make views-selftest THREADS=3`` then ended ``views_check: self-test:
every broken view failed`` after 138 s.

Thirteenth run: release 1.0
---------------------------

``make signoff THREADS=8`` in a clean checkout of ``2930ec1`` with an
empty build folder (``build/run13``), straight through, with no move of
the checkout. Its flow is that of ``127fb0e``. Every stage up to repair
at global route read the same figures as the twelfth run, line for line.
Detailed routing at 8 threads does not repeat exactly, and left 1.6 ps
less setup::

   route: after repair at global route, setup WNS -41.7 ps TNS -1718.9 ps, hold WNS 14.2 ps TNS 0.0 ps
   route: after detailed route, extracted, setup WNS -25.8 ps TNS -629.4 ps, hold WNS 7.5 ps TNS 0.0 ps
   eco: gate u_readout.u_clock_gate.u_icg -23.6 ps early on the free-running registers, launch slack 187.342 ps, one delay buffer added
   eco: 19 endpoints under 5 ps of hold given 130 delay buffers
   eco: router violations 0
   eco: after the ECO, extracted, setup WNS 24.1 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
   leakage: setup floor 10.3 ps at SS
   leakage: after, setup WNS 10.8 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps
   leakage: SS leakage 3647.7 uW before, 3053.2 uW after, 61018 cells of a slower flavour

The ECO also delayed the gated subtrees of channel 4 (-10.3 ps) and of
the shot table (-13.6 ps) by one buffer each. The flow's reports, one
corner a session (``func``, ps):

=================== ======== ======== ======== ======== ======== ========
Stage               Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
=================== ======== ======== ======== ======== ======== ========
Routed              -25.8    +70.4    +118.4   +26.2    +20.8    +9.8
After the ECO       +11.3    +103.3   +143.0   +23.9    +13.3    +4.5
After leakage       +10.8    +104.9   +145.5   +22.9    +14.9    +7.7
=================== ======== ======== ======== ======== ======== ========

Its sign-off ended ``SIGNOFF PASS wetzlar_hist: 28 passed``
(``runs/excerpts/signoff_run13.txt``), with ``lock`` not applicable from
the clean checkout's folder, and every own check passed
(``runs/excerpts/own_checks_run13.txt``):

======================== ========== ========== ========== ========== ========== ==========
Mode                     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======================== ========== ========== ========== ========== ========== ==========
``func``                 +10.8      +122.2     +162.0     +22.9      +14.9      +7.7
``shift``                +897.4     +913.1     +922.0     +22.9      +14.9      +7.7
======================== ========== ========== ========== ========== ========== ==========

The worst setup path at SS runs from
``g_chan[1].u_chan.u_merge.credit_return[1]_reg`` to
``u_frontend.u_allocator.credit_ge[0]_reg``, and the next ones lie within
a picosecond of it, since the leakage step slows paths down to its
floor. Power at SS is 150.0 mW (macros 128.3 mW, leakage 3.08 mW), the
static drop 2.11% on VSS (13.3 mV), and the idle power check read 13.0%
at SS (2.834 mW over 21.739 mW), 10.7% at TT and FF. SLVT is 1.82% of
77,658 cells, and the 22 scan chains shift on the final netlist.

Stage times at 8 threads, from the stage logs: synthesis to scan
stitching 5 minutes, clock trees 902 s, routing 4,632 s (of which repair
at global route 3,235 s and detailed routing 1,280 s), the ECO 841 s
(detailed routing 572 s of it), the leakage step 629 s, the GDS 2
minutes, sign-off 13 minutes and the own checks 16 minutes: 2 hours 39
minutes in all. The DRC seeds, the release run and the views ran beside
the own checks, which slowed them.

``signoff run signoff/wetzlar_hist.toml -D build=build/run13 -j 6
--release`` from this repository at ``2930ec1`` ended ``SIGNOFF PASS
wetzlar_hist: 29 passed``, with ``lock`` passing
(``runs/excerpts/release_run13.txt``). ``signoff run --record`` on the
same build then renewed ``runs/signoff.csv`` and ended ``SIGNOFF PASS wetzlar_hist:
28 passed``, with ``record`` not applicable in a recording run.

Ten further DRC draws (``--seed 1`` to ``10``, each with its own
``--out``) on the release GDS were all clean. With the draw of the full
runs, ``scripts/drc_windows.py`` counts 218 of the 294 windows (74.1%)
checked (``runs/excerpts/drc_seeds_run13.txt``). Seeds 1 to 3 draw the
same windows as on the twelfth run's GDS, and each later seed adds fewer
new windows (16 for ``--seed 4``, 2 for ``--seed 10``).

``make views THREADS=3`` on the release build wrote every view, and its
check ended ``views_check: every view passed`` after 693 s.
``make views-selftest THREADS=3`` then ended ``views_check: self-test:
every broken view failed`` after 147 s.

The clean checkout was then moved to ``a805948``, which adds the
documents and run records of this release, and ``make signoff
THREADS=8`` was run again on the same build. Every stage read its inputs
unchanged (``stamp: leakage: inputs unchanged``), sign-off ended
``SIGNOFF PASS wetzlar_hist: 28 passed`` with ``record`` passing against
the renewed ``runs/signoff.csv``, and every own check passed. A
``make test THREADS=4`` in a fresh clone of ``a805948`` with an empty
``HOME`` passed 7 of 7.

Mutants
-------

On the seventh run's sign-off, 30 of 30 sampled mutants were caught, and
19 of 20 in the control group. The twentieth is the queue mutant that
``make formal-mutants`` proves can change no output (its sign-off
reading counts it as a survivor). The four allocator mutants that had
survived the clean rebuild are caught by the case ``allocator``
(``doc/verification.rst``, section Credit check and queue mutants).

Not done
--------

* DRC covered 218 of the 294 windows, not all.
* The ECO does not read the shift constraints, whose port budgets count
  from the scan clock's mean. On the third run that difference reached
  21.2 ps of hold; on the thirteenth run sign-off's worst hold was the
  same in both modes (+7.7 ps at FF).
* Detailed routing at 8 threads gave a slightly different layout on the
  twelfth and thirteenth runs from the same inputs, so a rebuild repeats
  the figures only to within a few picoseconds.
