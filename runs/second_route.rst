Second routed run
=================

The first routed run missed setup at SS by 8.9 ps and hold at FF by
12.0 ps, and some macro clock pins were clocked after the registers that
drive them. This run kept the RTL and scripts of commit ``14903f5`` and
changed three settings, each for a cause found in that run:

================================ ====== ====== ==================================
Setting                          Before After  Cause
================================ ====== ====== ==================================
``ROUTE_HOLD_MARGIN`` (ps)       5      15     hold misses at FF after extraction
``ROUTE_SETUP_MARGIN`` (ps)      0      10     setup loss from global route to
                                               the routed, extracted design
``CTS_MACRO_LEVELS``             1      2      macro clock pins up to 47 ps after
                                               the register mean
================================ ====== ====== ==================================

The command was ``make gds BUILD=build/run2 ROUTE_HOLD_MARGIN=15
ROUTE_SETUP_MARGIN=10 CTS_MACRO_LEVELS=2 THREADS=8``, from synthesis to
the GDS. The settings are now the defaults in the flow settings.

Results
-------

The routing step read::

   route: after global route, setup WNS -35.6 ps TNS -1007.3 ps, hold WNS -20.6 ps TNS -87.8 ps
   route: after repair at global route, setup WNS -2.4 ps TNS -13.7 ps, hold WNS 8.0 ps TNS 0.0 ps
   route: router violations 0
   route: after detailed route, extracted, setup WNS 27.7 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps

Each corner timed in a session of its own, with the extracted
parasitics:

================================= =========== =========== ===========
Figure                            SS          TT          FF
================================= =========== =========== ===========
Setup WNS (ps)                    +27.7       +126.4      +163.6
Hold WNS (ps)                     +2.1        +6.2        +3.8
``core_clk`` latency, mean        326.5 ps    240.2 ps    191.7 ps
``core_clk`` skew                 128.1 ps    93.1 ps     74.6 ps
``cfg_clk`` less ``core_clk``     -6.7 ps     -3.7 ps     -4.7 ps
Worst port register off the mean  67.4 ps     49.0 ps     39.3 ps
Macro clock pins off the mean     -64.7 to    -49.7 to    -42.0 to
                                  +8.2 ps     0.0 ps      -3.8 ps
Worst clock-pin slew              52.2 ps     40.3 ps     35.0 ps
================================= =========== =========== ===========

============================ ============ ============
Figure                       First run    Second run
============================ ============ ============
Setup WNS at SS (ps)         -8.9         +27.7
Setup TNS at SS (ps)         -43.6        0
Hold WNS at FF (ps)          -12.0        +3.8
Router violations            0            0
============================ ============ ============

What is still open
------------------

Setup and hold are met at every corner in the flow's own reports. The
port registers are now up to 67.4 ps off the mean clock arrival at SS
(``u_frontend.u_ring.u_replay.slot[223]_reg``), over the sign-off limit of
5% of the period, because the second macro level moved the ring's
registers. The clock tree skew of ``core_clk`` grew to 128 ps at SS. The
macro clock pins now lie at or before the register mean, except one at
+8.2 ps at SS. No sign-off run, DRC, LVS or IR-drop analysis has been made
on this layout, and the slew of the signal pins was not read.
