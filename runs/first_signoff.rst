First sign-off runs
===================

The second routed run was the first layout that went through a whole
``signoff run`` in both modes. It failed seven checks. Two more routed
runs fixed them, and the fourth run gives ``SIGNOFF PASS`` with every own
check passing. The short reports are in ``runs/excerpts/``
(``signoff_run2.txt``, ``signoff_run4.txt``, ``own_checks_run4.txt`` and
``fourth_route.txt``).

Second routed run: what failed
------------------------------

``signoff run signoff/wetzlar_hist.toml -D build=build/run2 -j 8`` on the
layout of ``14903f5`` read::

   FAIL  structure    4 of 6 items passed
   FAIL  electrical   11 of 13 items passed
   FAIL  slack        33 of 36 items passed
   FAIL  clocks       11 of 13 items passed
   FAIL  ir           1 of 2 items passed
   FAIL  rtl          3 of 6 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL wetzlar_hist (not signed off): 22 passed; failed: rtl, structure, ir, slack, clocks, electrical, record

=============== ============================================ ==========================================
Check           Finding                                      Cause and fix
=============== ============================================ ==========================================
structure       35 unread inputs, 2 constant outputs         All fixed by the interface (reserved
                                                             event bit, word addresses, byte-0
                                                             registers, OKAY/SLVERR). Listed under
                                                             ``[[allow]]`` with their reasons.
electrical      ``scan_out_buffer_7/Y`` slew 346 ps (limit   A ``BUFx2`` drove the long wire to a scan
                320 ps) at SS                                port. Scan port buffers are ``BUFx4``, and
                                                             global-route repair keeps 20% of the slew
                                                             and capacitance limits free.
slack           Hold in ``shift`` -464 ps at SS, 59          The tree builder put the configuration
                endpoints, core to configuration domain      domain behind 15 delay buffers on the
                                                             test clock input of the clock mux. That
                                                             input is now taken off before the tree and
                                                             hung on the ``clk`` port's net after it.
clocks          Port register 67.4 ps from the mean at SS    The tree's gated branches were off the
                (limit 47 ps), 7 of 733 over                 free-running registers by -30 to +120 ps.
                                                             Each gate is now aligned (see below), and
                                                             outlying port registers move to a
                                                             nearby tap.
ir              3.38% ground drop at a corner histogram      M8 and M9 straps at 10.8 um instead of
                macro (limit 3%)                             21.6 um.
rtl             7,124 of 9,447 registers differ from the     The last synchronizer stage was stored
                RTL                                          inverted on the QN-only flop, which the
                                                             check could not pair, so every register
                                                             behind the synchronized reset differed.
                                                             The four synchronizer flops are now
                                                             ``DFFHQx4``, which has a true Q.
record          no row in ``runs/signoff.csv``               The passing run was made with
                                                             ``--record``.
=============== ============================================ ==========================================

The idle power check read 20.6% on the same layout (limit 15%). The
shot table's 832 entry registers ran on the free-running clock. They now
sit behind a root clock gate (RTL commit ``96c6986``, review row S4).

Third routed run
----------------

The third run (``make gds BUILD=build/run3``, flow of ``35cef76``) had the
shot table's gate, the test clock fix, the denser grid and the slew
margins. Sign-off of its structure, electrical, clocks, IR and power
checks passed (IR drop 1.72%). Slack failed by small amounts:

============================== ========== ===========================================
Item                           Slack      Path
============================== ========== ===========================================
setup, ``func``, SS            -3.5 ps    ``ro_ready`` to ``u_readout.ro_data[262]``
hold, ``func``, SS             -12.1 ps   ``scan_in[16]`` to a channel register's SI
hold, ``shift``, TT            -13.2 ps   ``s_axi_wdata[0]`` to ``u_axi.write_byte[0]``
============================== ========== ===========================================

The tree still spread the registers' arrivals over 170 ps at SS. The
read-out's gated subtree was 30 ps early, which cost that much on
``ro_ready``, and the ring's was 120 ps late. The configuration domain
ended 22.6 ps behind the core's mean, because the port-register moves
shifted that mean after the two had been balanced. Its synthesis still had
the inverted synchronizer, so ``rtl`` was not run.

The clock-tree step then gained two parts. Each root clock gate is
aligned with the free-running registers: a late gate's clock pin moves up
the tree one buffer at a time, and an early gate gets delay buffers after
it. The configuration balance comes last. Global-route repair keeps
25 ps of hold margin instead of 15.

Fourth routed run
-----------------

``make gds BUILD=build/run4 THREADS=8`` at ``c5d89c5``, from synthesis to
the GDS. The gate alignment read (excerpt)::

   cts: gate g_chan\[6\].u_chan.u_clock_gate.u_icg from +86.6 to -34.8 ps on the free-running registers, 3 levels up, 1 delay buffers
   cts: gate u_frontend.u_ring.u_ring_clock_gate.u_icg from +81.7 to +7.9 ps on the free-running registers, 2 levels up, 0 delay buffers
   cts: gate u_readout.u_clock_gate.u_icg from +31.0 to +8.2 ps on the free-running registers, 1 levels up, 1 delay buffers
   cts: 2 port registers moved to another tap or delayed; worst offset at SS now 25.9 ps at g_chan[3].u_chan.u_update.new_data[60]_reg/CLK
   cts: 9 delay buffers on the configuration clock, mean latency at SS core_clk 329.7 ps, cfg_clk 329.1 ps
   route: after repair at global route, setup WNS 2.5 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
   route: router violations 0
   route: after detailed route, extracted, setup WNS 19.5 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps

``signoff run ... -D build=build/run4 -j 8 --record`` gave ``SIGNOFF PASS
wetzlar_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. Its timing, by mode and corner:

========================= ========== ========== ==========
Sign-off figure           SS         TT         FF
========================= ========== ========== ==========
Setup slack, ``func``     +19.5 ps   +99.2 ps   +121.6 ps
Hold slack, ``func``      +1.9 ps    +4.9 ps    +1.6 ps
Setup slack, ``shift``    +904.6 ps  +917.2 ps  +924.5 ps
Hold slack, ``shift``     +1.9 ps    +4.9 ps    +1.6 ps
Core clock mean arrival   316.4 ps   233.5 ps   187.4 ps
========================= ========== ========== ==========

The other sign-off figures were: clock skew 83.5 ps, worst port register
33.5 ps from the mean (limit 47 ps), clock-pin slew 26.6 ps at TT
(limit 60 ps), IR drop 1.71% (12.0 mV), no router or DRC violation, and
power 155.6 mW, of which 128.2 mW is the macros' own Liberty and
``power.macro_mw`` figure.

The project's own checks (``make own-checks BUILD=build/run4``) all
passed:

===================================== ====================================
Check                                 Result
===================================== ====================================
Four-state simulation after reset     no control output unknown
Chains                                22 chains, 73 to 451 flops
Scan shift through every chain        all 22 pass
SLVT share                            6.36% of 77,720 cells
Idle ratio at TT                      3.794 mW over 27.267 mW = 13.9%
Clock insertion and skew              ``cfg_clk`` -7.0 ps from
                                      ``core_clk`` at SS, -5.2 at TT
===================================== ====================================

The 22nd chain holds only the configuration domain's 73 flops, which
are clocked behind the test clock mux.

Run time of each stage at 8 threads (synthesis on 8 ABC threads, the
other stages from their logs):

========================================= ==========
Stage                                     Time
========================================= ==========
Synthesis                                 133 s
Scan swap, floorplan and grid             7 s
Global placement                          118 s
Repair and detailed placement             40 s
Scan stitching                            41 s
Clock trees and repair                    735 s
Global route and repair                   2,582 s
Detailed route                            1,288 s
Extraction, database and reports          about 3 min
GDS                                       about 3 min
Sign-off run (``-j 8``)                   784 s
========================================= ==========

Of the clock-tree step, the gate alignment took 444 s, since it times
every register again after each move. Repair at global route took 42
minutes against 11 in the third run, mostly in setup repair.

Clean rebuild
-------------

``make signoff BUILD=build/run5 THREADS=8`` then rebuilt everything from
an empty build folder with the fixed die and the ECO stage (commit
``660c92e``; the run started at ``1a972a4`` and its ECO stage ran the file
that ``660c92e`` commits). Its figures equal the fourth run's through
repair at global route (setup +2.5 ps, hold +4.5 ps), but detailed
routing came out differently: setup +22.3 ps and hold -2.6 ps in the
flow's reading. The ECO stage then added two cells, rerouted four nets
with no router violation, and ended at hold +0.1 ps::

   eco: routed, extracted, setup WNS 22.3 ps TNS 0.0 ps, hold WNS -2.6 ps TNS -3.6 ps
   eco: 2 instances new or resized
   eco: router violations 0
   eco: after the ECO, extracted, setup WNS 22.3 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

Sign-off of that build gave ``SIGNOFF PASS wetzlar_hist: 29 passed``, the
record check included (every figure within 2% of the fourth run's):

========================= ========== ========== ==========
Sign-off figure           SS         TT         FF
========================= ========== ========== ==========
Setup slack, ``func``     +22.3 ps   +97.1 ps   +121.1 ps
Hold slack, both modes    +0.7 ps    +3.5 ps    +0.1 ps
========================= ========== ========== ==========

Port registers lay 34.6 ps from the mean at worst, the clock skew was
86.7 ps and the IR drop 1.71%. The own checks of that build all passed,
with an idle ratio of 13.9% (3.792 mW over 27.265 mW) and ``core_clk``
7.2 ps ahead of ``cfg_clk`` at SS, so ``make signoff`` passed as a whole
(``runs/excerpts/signoff_run5.txt``).

What was not run or is left
---------------------------

* The fourth run was made before the die outline was fixed in the flow
  settings. The floorplan computed then is the fixed one (same DEF and pin
  order, checked by running the floorplan with the fixed die).
* The ECO stage came after the fourth run. On its routed database it
  finds nothing to repair and writes the same netlist and DEF. Its repair
  path was tried on the third run's routed database, whose setup missed
  by 32.6 ps in the flow's own reading. The repair (430 new or resized
  cells) brought setup to -1.4 ps and hold to +11.2 ps, but left 77
  router violations against fixed wires. Ripping up the nets that the
  router's report names and routing again cleared all 77 in a separate
  trial, and the stage now does so. The full stage with that loop had not
  finished on the third run's database when this record was written.
* Detailed routing does not repeat exactly between runs at the same
  thread count: the clean rebuild matched the fourth run up to global
  route and differed after it.
* Hold is met by a thin margin, +0.1 ps at FF in the clean rebuild.
* The fakeregfile macros have only a typical timing view, so paths
  through them are estimates at SS and FF, and their power is the
  Liberty's.
* Sign-off's DRC ran on 59 of the die's 294 windows, as the command draws
  them.
