Release 1.3: two RTL defects mended
===================================

Release 1.2 carried two defects of the RTL frozen at ``132d9f2``. One lost
a histogram decrement for good after an idle ring at the 1,024-photon
limit, and the other cleared a count when ``cfg_rst_n`` cut an AXI write.
Both are mended in ``73cd6f3``. The layout was then built again from that
RTL with the flow of release 1.2, unchanged, and signed off. This record
gives the causes, the tests that show them, and the release run.

Lost decrement after an idle ring
---------------------------------

The ring's clock gate takes its enable from a register, so the ring clock
ticks one edge after ``activity`` rises. ``beat_soon`` left out a beat
arriving at the port, because the writer writes one cycle after the grant.
A beat taken straight into the offer register after an idle period was
therefore granted at an edge where the ring clock did not tick. At the
1,024-photon limit that grant also evicts the oldest entry and grants its
replay. The replay is normally held back after idle, since the tail slot
goes stale while the gate is closed. When the ring is full and the
writer's head word is the tail word, the tail slot stays ready, so the
replay was granted at that edge. ``tail`` moved on ``clk``, while
``replay_word`` and ``replay_ge`` behind the gate kept the old tail entry.
At the next grant ``alloc_hit_next`` and the replay credits named the old
entry's channel, and the evicted photon's channel never took its
decrement.

``beat_soon`` now includes the accepted beat, so the ring clock ticks at
every edge at which the allocator can grant. Every register behind the
twelve gates was read for an update that must follow a grant or a
pointer move at the first edge after an idle period: the replay's slots
and tail view, the writer's head word and pending writes, the ring
macros, the FIFO entries, the shot table's starts and flags, the channel
pipelines and the read-out's skid buffer and output register. No other
case was found.

Write committed without its valids
----------------------------------

``axi_regs`` raised its readies one edge after it saw the valids, and
committed the write (or sampled the read) at the next edge without
looking at them again. A master reset with the interface drops its
valids while the readies are still high, so a write cut by ``cfg_rst_n``
was acted on: ``DROPPED`` and ``PARITY_ERRORS`` were cleared, and a
``WINDOW`` write changed the window of the shot ends taken before the
configuration entered reset. The handshake now needs ``s_axi_awvalid``
and ``s_axi_wvalid`` (or ``s_axi_arvalid``) at that edge.

Tests
-----

Two bench cases show the defects (``doc/verification.rst``). On the RTL
of ``132d9f2`` both fail, each fails with only the other defect mended,
and both pass on ``73cd6f3`` (``runs/excerpts/bench_mend_cases.txt``)::

   ERROR [15043.208 ns, edge 15952] read-out 26 word 9 channel 2 bin 74: expected 0x00, seen 0x81
   ERROR [6448.706 ns, edge 6838] read of 0x0c: expected 0x0000004c resp 0, seen 0x00000000 resp 0

``make gate-compare`` runs the design as written and the design with
every gate open side by side on the same random traffic. It found the
ring defect on 29 of 32 seeds of the frozen RTL, and no difference on
``73cd6f3`` in seeds 1 to 200 (``runs/excerpts/gate_compare.txt``).

The AXI mend let one mutant of the sign-off draw survive (106, the read
channel's idle term without ``read_accept`` and ``read_commit``). It holds
``s_axi_arready`` high for a cycle after a handshake, which the bench's
master never used. The AXI monitor now fails ``s_axi_arready`` high while
a read is in progress, and every run fails with that mutant applied.

The interface's timing statements around the latencies and the resets
were measured with a harness of their own on ``cbbfa2a``. The read-out
latency of beats whose photons of one channel lie on 2, 3 or 4 words was
13, 14 and 15 cycles (last bin written at edge 9, 10 and 11), 7 for a
beat that holds only the shot end, and the windows and counts around
``cfg_rst_n`` and ``rst_n`` fell within the six edges that the interface
gives. ``ev_ready`` was high after the 67th edge when the first edge that
samples ``rst_n`` high is counted as 1, which is the 66th edge after it.

The interface also gained the words that these measurements and the
handshake mend settle (``cfg_rst_n`` as ARESETn, the ``WINDOW`` write at
the marker's edge, the edges around the resets, and the latency
definition), together with the rates at depths 4, 8 and 10 from the
bench built at each depth on ``73cd6f3``:

=============== ======================= ==========================
``QUEUE_DEPTH`` Workload (events per    One channel (updates per
                1,000 cycles)           1,000 cycles, spread words)
=============== ======================= ==========================
4               1,677                   573
8               2,932                   1,010
10              3,153                   1,010
=============== ======================= ==========================

The mend also moved the workload run at depth 10 from 3,149.7 to 3,153.3
events per 1,000 cycles, with every read-out of that run right before and
after. The cycle at which the two runs part was not traced.

Release run
-----------

The twenty-first run is the release 1.3 run. ``make signoff THREADS=8``
started in a clean checkout of ``73cd6f3`` with an empty build folder at
16:30 and went straight through to the GDS. After the ECO stage the
checkout was moved to ``b91c393``, which adds the bench cases, the gate
compare and documents and changes no stage input (the Makefile's test
list aside, which no stage reads). ``runs/signoff.csv`` was still release
1.2's, and ``record`` passed against it.

============================== ============= ==========================
Stage                          Finished      Wall time
============================== ============= ==========================
Synthesis to the scan-enable   16:36         6 min
tree
Clock trees and repair         16:57         21 min
Routing                        17:28         31 min
ECO, three rounds              17:56         28 min (two routed)
Leakage step                   18:06         10 min
Final names and GDS            18:09         3 min
Sign-off                       18:21         12 min
Own checks                     18:39         18 min
============================== ============= ==========================

``make signoff`` took 7,724 s in all (2 hours 9 minutes).

The stages repeated release 1.2's course. After the clock tree, setup
repair left +12.9 ps and hold repair +4.7 ps (estimated wires). Global
route read -34.6 ps and its repair +11.3 ps. Detailed routing ended
with 0 violations at +8.5 ps of setup and -6.5 ps of hold. The ECO then
ran as on 1.2::

   eco: round 1, routed, extracted, setup WNS 8.5 ps TNS 0.0 ps, hold WNS -6.5 ps TNS -30.7 ps
   eco: round 1, 164 instances new or resized, 326 nets rerouted
   eco: round 1, routed again, extracted, read in this session, setup WNS 27.9 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
   eco: round 2, routed, extracted, setup WNS 11.0 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
   eco: round 2, 30 instances new or resized, 95 nets rerouted
   eco: round 3, routed, extracted, setup WNS 31.7 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
   eco: round 3, shortfall 0.0 ps (setup 31.7 ps, hold 7.2 ps, 0 slew and capacitance violations, 0 scan-view endpoints), round before 19.21 ps: met

Round 1 rerouted 8 nets for kept wires that ended on a pin away from its
access points, and round 2 one. Neither hit RSZ-0074, and the router
left 0 violations in both.

Hold buffers of the final database by stage (``scripts/hold_buffers.py``):

============ ===================================== ========= =========
Stage        View                                  1.2       1.3
============ ===================================== ========= =========
Clock tree   ``func``, ``scan_en`` free (repair)   2,289     3,236
Clock tree   ``shift`` (endpoint chains)           119       431
Global route ``func``, ``scan_en`` free (repair)   300       590
ECO          ``func``, ``scan_en`` free            177       130
ECO          ``shift`` (endpoint chains)           27        4
All                                                2,912     4,391
============ ===================================== ========= =========

The clock-tree stage found 2,081 endpoints under its hold target on the
new placement. The extra buffers were not traced endpoint by endpoint.

``scripts/timing_compare.py`` on the final database agrees with
sign-off within 1.1 ps in every class (``runs/excerpts/timing_compare_run21.txt``).
The difference of 18 to 19 ps at TT and FF on release 1.2 came from the
output budget's reference register near the mean clock arrival, and this
layout's worst output path does not meet it.

Verdicts:

* ``make signoff``: ``SIGNOFF PASS wetzlar_hist: 28 passed`` (``lock``
  not applicable in the clean checkout's folder), and every own check
  passed (``runs/excerpts/signoff_run21.txt``,
  ``runs/excerpts/own_checks_run21.txt``).
* ``signoff run --release`` on the same build, from this repository at
  ``b91c393``: ``SIGNOFF PASS wetzlar_hist: 29 passed``, ``lock``
  passing (``runs/excerpts/release_run21.txt``).
* ``signoff run --record`` on the same build: ``SIGNOFF PASS
  wetzlar_hist: 28 passed``, ``record`` not compared as the option
  intends. The renewed ``runs/signoff.csv`` carries release 1.3's
  figures (the event rate, cell area, synthesized cells, power, slacks
  and wire length moved, each within 2%) and is committed
  (``runs/excerpts/record_run21.txt``).
* ``make views``: every view passed its check (620 s). ``make
  views-selftest``: every one of the 22 broken views failed (128 s),
  the truncated late model with "file ends inside a group" as expected
  (``runs/excerpts/views_run21.txt``).
* ``.ci/run`` on a fresh clone of ``ae537f1`` with an empty HOME: 9 of
  9 steps of ``make test`` passed in 783 s, the gate compare and its
  self-test among them.
* DRC: the three full sign-off runs checked the same 59 of the die's 294
  windows, and seven further seeds (1 to 7) brought the count to 197,
  all clean (``runs/excerpts/drc_seeds_run21.txt``).

Figures against release 1.2 (sign-off, ps unless stated):

=============================== ================== ==================
Figure                          Release 1.2        Release 1.3
=============================== ================== ==================
Setup ``func`` SS / TT / FF     +30.0 / +109.4 /   +30.0 / +126.2 /
                                +139.5             +164.4
Setup ``shift`` SS / TT / FF    +897.9 / +913.5 /  +877.6 / +899.6 /
                                +922.3             +911.6
Hold, both modes, SS / TT / FF  +10.3 / +7.6 /     +9.0 / +9.4 /
                                +7.1               +7.1
Standard cells                  68,472             69,487
Hold buffers                    2,912              4,391
Power at SS                     149.7 mW           149.9 mW
Idle over full load at SS       13.1%              13.0%
SLVT share                      2.24%              3.12%
``scan_en`` spread at SS        72.3               75.6
Static drop                     2.11%              2.11%
=============================== ================== ==================

Not done or not met:

* The idle ratio (13.0%) still misses release 1.2's own target of 12.9%,
  and the ``scan_en`` spread (75.6 ps) now misses its bound of 73 ps.
  Neither was worked on.
* The clock-tree stage's hold buffers rose by 1,259; their cause on the
  new placement was not traced.
* ``make gate-compare`` drives no memory bit flips, so the parity paths
  behind the channel gates are not compared.
