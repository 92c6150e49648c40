First routed run
================

This run took the netlist of commit ``0a91767`` (``QUEUE_DEPTH`` 10, 22
scan chains) through the back-end stages of commit ``14903f5``:
``make gds BUILD=build/backend/flow THREADS=6``, from synthesis to the
GDS in 49 minutes. It is the first run with a clock tree and routing. No
sign-off check was run on it, and the GDS went through neither DRC nor
LVS.

What the run gave
-----------------

The stage lines of the routing step read::

   route: after global route, setup WNS -49.1 ps TNS -1285.2 ps, hold WNS -9.0 ps TNS -157.7 ps
   route: after repair at global route, setup WNS -11.2 ps TNS -42.9 ps, hold WNS -5.5 ps TNS -38.7 ps
   route: detailed route took 1783 s
   route: router violations 0
   route: after detailed route, extracted, setup WNS -8.9 ps TNS -43.6 ps, hold WNS -7.1 ps TNS -59.1 ps

Each corner was then timed in a session of its own, with the extracted
parasitics:

======================== ============== ============== ==============
Figure                   SS             TT             FF
======================== ============== ============== ==============
Setup WNS / TNS (ps)     -8.9 / -43.6   +100.3 / 0     +143.3 / 0
Hold WNS (ps)            -9.2           +6.3           -12.0
``core_clk`` latency     302 ps         226 ps         182 ps
``core_clk`` skew        75 ps          63 ps          57 ps
``cfg_clk`` less core    -0.5 ps        -2.7 ps        -5.9 ps
Worst port register      31.1 ps        28.2 ps        27.1 ps
off the mean
Worst clock-pin slew     41.8 ps        35.5 ps        32.8 ps
======================== ============== ============== ==============

Global routing had no overflow (20.9% of the resources used, 41% on M2),
the router ended with no violation after 64 iterations, and the cell area
grew from 13,597 um2 at placement to 14,197 um2, with 784 hold buffers.
The 22 chains are 433 to 451 flops long, and the 73 configuration flops
form a chain of their own.

Run times at 6 threads:

=========================== ==========
Stage                       Time
=========================== ==========
Scan stitching              15 s
Clock trees and repair      about 10 min
Global route                32 s
Repair at global route      118 s
Detailed route              1,783 s
Extraction                  57 s
GDS stream                  about 2 min
=========================== ==========

Causes
------

The setup misses run from the allocator to the crossbar registers of
channels 4, 5 and 7. The clock tree put three delay buffers on the
allocator's branch, so the launch is about 64 ps later than the capture
on those paths. The hold misses at FF are from ``scan_in`` ports to the
first flop of a chain and from the ring writer to the ring macros. The
hold margin of 5 ps at global route was too small for the extracted
parasitics. Nine pins at SS are over the 320 ps slew limit, among them
the driver of a ``scan_out`` port with a long wire. The macro clock pins
lie from 54 ps before to 47 ps after the mean register latency at SS, so
not every macro is clocked ahead of the registers that drive it.

Next run
--------

The next run needs a larger hold margin at global route (about 15 ps), a
setup margin there, a slew margin in the design repair, and the macro
clock pins one level higher in the tree (``CTS_MACRO_LEVELS`` of 2), then
an ECO on the routed database for what remains. None of these has been
tried yet.
