Wetzlar-HIST verification
=========================

The testbench ``wetzlar_hist_tb`` drives ``wetzlar_hist`` at its ports and
checks every read-out word, register read and handshake against results
computed beforehand with the reference model. It never looks inside the
design. Only the register file model, which the design instantiates as
``fakeregfile_64x64``, reports its writes and takes bit flips, through
the package ``sram_log_pkg``.

Testbench
---------

Both clocks are built from one time base in ps: ``clk`` has the period
given by ``+period_ns``, and ``cfg_clk`` has twice that period, with its
rising edges on every other rising edge of ``clk``. The bench drives the
ports either from clocked processes, like a register, or a quarter cycle
after an edge, so that no flop of the design sees an input change at the
edge it samples.

The bench reads one case file, ``tests/cases/TEST.txt`` for ``+test=TEST``,
and carries out its commands in order:

* beats go to the event source, which offers them on ``ev_valid`` with
  random idle cycles where the case asks for them, and holds each beat
  until it is taken;
* each expected read-out is queued as the list of its nonzero bytes, and
  the read-out sink compares every word it takes with it, together with
  ``ro_last`` and the stability of the bus while ``ro_ready`` is low;
* ``WINDOW`` writes wait until the source has no beat left, so that the
  model knows which shot end uses which window;
* register reads, writes, counter checks, bit flips and resets run from
  the command stream, with random ``rready``, ``bready`` and gaps before
  a request where the case asks for them.

Counter reads (``DROPPED``, ``PARITY_ERRORS``, ``IRQ_STATUS`` and the
``irq`` pin) come after a drain, in which the source empties, every
expected read-out arrives and the block stays quiet for a number of
cycles. The values do not depend on timing then, so the model predicts
them exactly.

An AXI monitor checks the handshakes at every ``cfg_clk`` edge. The write
readies must come together and only with both write valids, ``s_axi_arready``
must stay low while a read is in progress, no second request may be taken
before the first is answered, and a response must hold until it is taken.

Timing randomness comes only from ``$urandom`` with the seed of ``+seed``.
The expected results do not depend on it. A watchdog fails the run at the
cycle limit of its case file, or after 20,000 cycles without progress.
The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``, and each fault
is printed as a line that begins with ``ERROR``.

Resets
~~~~~~

A reset falls at a random point inside a ``clk`` cycle, or at a given
eighth of the ``cfg_clk`` period, and stays low for a given number of
cycles of its own clock. The interface's minimum is 4 ``clk`` cycles for
``rst_n`` and 3 ``cfg_clk`` cycles for ``cfg_rst_n``. The runs use those
lengths, random lengths from 3 to 12, and 3 ``clk`` cycles for ``rst_n``,
one less than its minimum. From the
instant, the bench works out the edges at which the block must enter and
leave reset and checks the outputs there:

* ``ev_ready`` and ``ro_valid`` are low from the second ``clk`` edge after
  ``rst_n`` falls until 64 cycles after it is released inside, while the
  source keeps offering a beat that must not be taken;
* the AXI ready and valid outputs are low from the second ``cfg_clk`` edge
  after ``cfg_rst_n`` falls until one edge after it is released inside,
  and a transfer taken before the reset gets no response after it;
* reads taken across a reset return the value before it or the reset
  value, as the edge at which they were taken requires, and reads issued
  from the first cycle after the release return the reset values.

The AXI master of the bench is reset with the interface, as AXI4 (IHI
0022, A3.1.2) requires of a master whose ``ARESETn`` is ``cfg_rst_n``.
As ``cfg_rst_n`` falls, it drops ``s_axi_awvalid``, ``s_axi_wvalid`` and
``s_axi_arvalid`` at once and abandons any request that has not had its
handshake. An abandoned request counts as neither taken nor answered. A
new request is raised from the first ``cfg_clk`` edge after ``cfg_rst_n``
is high again. The slave can still show its readies for two edges after
the fall, so the check that ``s_axi_awready`` comes only with both write
valids is left out from the fall until the configuration has left reset.

A ``cfg_rst_n`` pulse in the middle of traffic changes ``W`` to 64 at a
point that depends on timing. The case file then lists the read-outs for
every shot end at which the switch can happen, and the bench checks that
one switch point explains all read-outs and that the timing of the reset
allows it. A shot end taken at or before the edge at which the
configuration enters reset (the second ``cfg_clk`` edge after the fall)
must use the old ``W``, and one taken more than a ``cfg_clk`` cycle after
that edge must use 64. In between, either value is accepted, because the
interface does not say whether ``WINDOW`` is forced to 64 as the reset
enters or reset at the next edge. A value of ``W`` that is neither the
old one nor 64, or that changes back, matches no alternative.

Test mode
~~~~~~~~~

The interface replaces ``cfg_clk`` by ``clk`` inside the block while
``test_mode`` is high. The bench checks this in capture, with ``scan_en``
low. It switches ``test_mode`` while ``clk`` and ``cfg_clk`` are both low,
with no AXI transfer in progress, and then runs its AXI master, monitor
and response timing on every ``clk`` edge. Meanwhile ``cfg_clk`` keeps
running, or is held low or held high, so that a block that still takes
any edge from ``cfg_clk`` answers late or not at all. Resets are not
driven in test mode.

Register file model
~~~~~~~~~~~~~~~~~~~

``tb/models/fakeregfile_64x64.sv`` has the pins of the kit macro. A read
is registered at ``rclk`` while ``ren_in`` is high and holds otherwise. A
write stores ``wdata_in`` under ``wmask_in`` at ``wclk``. A read of the
address written at the same edge returns undefined data, and so does a
word that was never written. Verilator has no X, so undefined data is
the pattern ``0x8301`` in every 16 bits, which has bad parity both as
histogram bytes and as ring entries.

Each instance registers its hierarchical name with ``sram_log_pkg``, which
derives the channel and bank (``g_chan[c]`` and ``u_bank0``/``u_bank1``) or
the ring bank (``u_ring_mem0`` to ``u_ring_mem3``) from it. While the bench
enables the log, every write is recorded with its time, address, old and
new data, which gives the edge at which a bin changed. A flip request
names an instance pattern, an address and a bit, and the bench checks
that exactly one instance took it.

Every write is also queued with its time and instance, whether or not
the log is enabled. The bench takes the queue at each ``clk`` edge and
fails a write that does not fall on a rising edge of ``clk``, because
every macro is clocked by ``clk`` or a gated copy of it.

Case files
----------

``tests/gen_cases.py`` writes every case file in ``tests/cases`` from the
reference model, except ``allocator.txt``, which
``tests/cases/gen_allocator.py`` writes. Run them again after a change to
the model or to a case, and commit their output with them:

.. code-block:: sh

   python3 tests/gen_cases.py            # every case
   python3 tests/gen_cases.py parity     # one case
   python3 tests/cases/gen_allocator.py  # allocator.txt

Each file starts with a line that says it is generated. The commands are
listed below.

================================== ==============================================
Command                            Meaning
================================== ==============================================
``B data``                         Offer a beat (64-bit hex)
``G n``, ``GR low high``           Source idle for n cycles, or a random number
``P period``                       Source waits for its next mark on a grid of
                                   this period, or goes on when late
``RO variants ...``                Expected read-out: per variant a mask of
                                   window alternatives, a count and the nonzero
                                   bytes as ``(word * 64 + byte) << 8 | value``
``WIN value``                      Write ``WINDOW`` with the source paused
``AW``, ``AR``, ``AWR``            Register write, read, or both in one cycle
``D quiet``                        Drain, then stay quiet for some cycles
``CNT dropped parity irq``         Check the counters, ``IRQ_STATUS`` and ``irq``
``CRANGE low high``                Check ``DROPPED`` after a clear in traffic
``FH c word bit``, ``FR e bit``    Flip a histogram or ring bit
``RST kind length mode arg``       Core, configuration or both resets
``ALT n`` ... ``ALTEND``           Region with n window alternatives
``KNOB name percent``              Source gaps, ``ro_ready``, AXI ready and gaps
``RB``, ``RE``, ``T``, ``TS``      Rate measurement and time stamps
``REQ name floor``                 Fail when a rate is below the floor
``TM setting``                     Test mode with ``cfg_clk`` ``run``, ``low``
                                   or ``high``, or ``off``
``CW addr data strobe e n``        Write cut by ``cfg_rst_n``, which falls e/8 of
                                   a ``cfg_clk`` cycle after the readies rise
                                   and stays low for n cycles
``CR addr e n``                    Read cut the same way
================================== ==============================================

Running the bench
-----------------

Build the bench with the design files of ``design.json``, the register
file model and functional models of the three kit cells in the clock
gate and clock mux. Sign-off supplies the cell models and takes the
register file model from its macro entry.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module wetzlar_hist_tb \
     $(design files) tb/models/sram_log_pkg.sv \
     tb/models/fakeregfile_64x64.sv tb/wetzlar_hist_tb.sv CELL_MODELS
   obj_dir/Vwetzlar_hist_tb +test=smoke +period_ns=0.943

Runs
----

All runs are listed in ``design.json``. Every run checks all read-outs
word for word, the handshake rules, the register values it reads and
the clock edge of every macro write, and fails on any ``ERROR``. The two
runs that start from a random state pass ``+verilator+rand+reset+2`` with
a fixed ``+verilator+seed``, so that a failure can be repeated.

=============== ============================================ ============================
Run             What it checks                               Pass criterion
=============== ============================================ ============================
``smoke``       Reset values, address decoding and           Every read and read-out as
                ``SLVERR``, ``WINDOW`` clamping and strobes, predicted, AXI responses
                write and read of one register in one        one ``clk`` cycle after the
                cycle, shot ends in every lane, empty lanes  request in test mode
                and the reserved bit, small windows; 150
                shots of 0 to 3 photons at W = 64; register
                accesses, evictions and clears in test mode
                with ``cfg_clk`` running, held low and held
                high
``random``      Long random traffic with shot ends, window   Every read-out, read and
                changes, clamped values, register accesses   count as predicted, bus
                beside the traffic, ``ro_ready``,            stable while stalled
                ``rready`` and ``bready`` random, counter
                clears and ``irq``
``latency``     Photons and shot ends from an idle block     Figures printed: update
                with ``ro_ready`` high: update latency at    and read-out latency, and
                the macro write log, read-out latency to     their maxima, which sign-off
                word 0                                       holds to 9 and 13 cycles
``workload``    Full beats every cycle on random channels,   In-shot rate at least 3,000
                W = 2 with shots of 689 beats (2,756         events per 1,000 cycles;
                photons) started every 1,060 cycles, so the  figures printed: in-shot
                window is full and every photon evicts one;  rate (lowest steady shot),
                then an idle period                          long-run rate, power
                                                             windows; exact read-outs
                                                             and ``DROPPED``
``one_channel`` One channel alone with random bins, with     At least 1,000 updates per
                every update on one word, on one bin and on  1,000 cycles, parity count
                two words back to back                       0
``ring_full``   Ring full at W = 64, a shot larger than the  Exact ``DROPPED``,
                ring, window shrink and growth while full,   ``IRQ_STATUS`` and ``irq``;
                clears, reads that meet a write of their     after the clear in traffic,
                register, a clear while photons are evicted; ``DROPPED`` between the
                a full window taking beats of 1 to 4         evictions after it and all
                photons from idle; a full ring at W = 2 with evictions; exact read-outs
                0 to 4 entries left to replay when a beat of
                four photons arrives; evictions across empty
                and small shots; a full ring with the head
                inside a word, idle, then a smaller window;
                long shots of partly empty beats at W = 2
``parity``      Bits flipped in histogram counts and parity  Exact ``PARITY_ERRORS`` and
                bits and in ring entries of departing shots, ``irq``
                then read-outs and updates of those words;
                then the case ``axi_reset_cut`` (below)
``idle_gap``    First beat after long idle periods, beats    Every photon counted once
                at growing spacing, bursts against a
                stalled read-out; then the case
                ``ring_idle_limit`` (below)
``core_reset``  ``rst_n`` alone in mid-traffic, at 3 cycles  No beat taken in reset, no
                and longer, from idle with counts, in each   ``ro_valid``, counts read 0,
                cycle of an AXI read and write; random start histograms cleared, no
                state                                        assertion fails
``cfg_reset``   ``cfg_rst_n`` at every eighth of the         One window switch to 64
                ``cfg_clk`` period while shot ends flow      explains the read-outs,
                with W = 3, in mid-traffic, in each cycle of AXI quiet in reset,
                an AXI read and write, and with counts and   counts unchanged
                clears pending
``both_resets`` Both resets together in mid-traffic, at the  As ``core_reset`` and
                minimum length, from idle and in each AXI    ``cfg_reset``
                cycle; random start state
``review``      Two beats back to back into the empty, gated Every photon counted once,
                FIFO during a read-out stall, a source that  ``DROPPED`` stays 0, and
                pauses with beats queued; W = 2 with         the model-checking cases
                512-photon shots, the next shot waiting for  exact (``DROPPED`` of 1,076,
                the replay; the five counterexample tests    1,084 and 1,092 in the long
                of the model-checking document (window       shot)
                shrink, stale shot start, long shot with
                eviction, forwarding three behind, barrier
                drain)
=============== ============================================ ============================

Figures
~~~~~~~

The runs print ``FIGURE name value`` lines, which sign-off reads as
``bench_name``.

====================================== ========= ================================
Figure                                 Run       Meaning
====================================== ========= ================================
``update_latency_cycles``              latency   Photon accepted to its write
``max_update_latency_cycles``          latency   Same value
``readout_latency_cycles``             latency   Shot end accepted to word 0
``max_readout_latency_cycles``         latency   Same value
``events_per_kcycle``                  workload  In-shot rate, lowest steady shot
``events_per_kcycle_mean``             workload  In-shot rate, mean
``long_run_events_per_kcycle``         workload  Over whole 1,060-cycle periods
``load_start_ns``, ``load_end_ns``     workload  Last full-load shot and read-out
``idle_start_ns``, ``idle_end_ns``     workload  1,000 idle cycles
``one_channel_updates_per_kcycle``     one_ch.   One channel, random bins
``one_word_updates_per_kcycle``        one_ch.   One channel, one word
``cycles``                             every run Cycles simulated
====================================== ========= ================================

Sign-off also records the smallest and largest value of every figure over
the runs as ``bench_min_NAME`` and ``bench_max_NAME``. For that reason both
latency names carry the largest of the uncontended samples, so that
``bench_max_update_latency_cycles`` is the same whichever name it comes
from.

The update latency is counted from the edge that accepts the beat to the
macro write edge at which the bin's count changes, from the write log. The
read-out latency is counted from the edge that accepts the shot end to the
edge at which word 0 is taken. Each sample starts from an idle block: no
update, replay or read-out in flight and ``ro_ready`` high.

The in-shot rate is the number of photons of a shot divided by the cycles
from the first cycle in which the shot can be granted to the grant of its
last beat. The shot can be granted from the later of its first offer and
the end of the read-out ahead of it. The grant of the last beat cannot be
seen at the ports, so the bench takes the edge 11 cycles before word 0 of
the shot's read-out, which is that grant when no update is left queued
(acceptance at edge 0, allocation at edge 1, word 0 at edge 12) and later
otherwise. The figure can therefore only come out lower than the
allocator's own count. The first two shots have no departing shot and are
left out, and ``events_per_kcycle`` is the lowest of the others. The
long-run rate counts every photon from the third shot on over whole
1,060-cycle periods, so it equals the offered 2,756 photons a period while
every shot fits its period and falls when shots run late.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A gate enable that misses a case changes the result only in the cycles
where a register behind the gate had to change, so sign-off's sampled
mutants rarely reach it. The shot table's gate was therefore also tried
by hand, with each enable term taken out in turn, on the bench runs of
``design.json`` (``signoff run --only bench``):

=============================================== ===========================
Enable of the shot table's gate                 Result
=============================================== ===========================
Without the eviction term                       ``review`` fails (read-out
                                                40, channel 0, bin 5)
``shots_soon`` from the marker's grant alone    ``review`` fails (read-out
(no drain or sweep, so no rule)                 38, channel 0, bin 0)
``shots_soon`` one cycle late (``state_depart`` ``review`` fails (read-out
instead of the marker's grant)                  19, channel 6, bin 4)
=============================================== ===========================

Each of the three fails the bench, and the design as committed passes it.

``make gate-compare`` checks every gate at once. It builds the design
twice, as written and with every ``clock_gate`` replaced by a wire from
``clk``, drives both copies with the same random traffic and compares
their outputs at every cycle (``ro_data`` and ``ro_last`` only with
``ro_valid``, and the AXI read data and responses only with their valids).
Any difference means that a register behind a gate missed an edge at
which it had to change. The traffic of each seed (``tb/gate_compare_tb.sv``)
mixes three phases separated by idle gaps of 100 to 900 cycles, so that
every gate closes and reopens many thousands of times:

* a window filled past 1,024 photons, then beats of one to four photons
  after 0 to 80 idle cycles, with a few shot ends;
* dense random beats and shot ends;
* random ``ro_ready`` with long low stretches, AXI reads and writes of
  every register, and resets of either domain in both copies at once.

The default is 32 seeds of 200,000 cycles (``GATE_COMPARE_SEEDS``), about
1.5 minutes at 3 threads. ``make gate-compare-selftest`` takes the arriving
beat out of the ring gate's enable in one copy of the RTL, and the
eviction term out of the shot table's in another, and expects the
compare to fail on each. Memory bit flips are not driven, so the parity
paths behind the channel gates are not compared, and both copies start
with every register at 0.

Credit check and queue mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check of the sign-off run on the clean rebuild left five
survivors. Four are in the allocator's credit check of a segment granted
beside a replay word of two entries (``segment_fits[2]``), each in one
channel and for one count of returned credits. The fifth is in the queue
of channel 6. Each was applied by hand to a copy of the RTL, and every
bench run passed on each copy.

====== ================================================ ==========================
Mutant Change                                           Effect
====== ================================================ ==========================
0      Channel 1, no credit returned: the test of three A segment with three
       or more photons inverted                         photons of channel 1 is
                                                        granted with no room for
                                                        them, and one with fewer
                                                        waits a cycle
96     Channel 5, one credit returned: the credit test  A segment with two
       of two photons held true                         photons of channel 5 is
                                                        granted one credit short
97     Channel 3, no credit returned: the test of four  A segment waits a cycle
       photons held false                               whenever the word names
                                                        channel 3 or it has
                                                        fewer than four credits
100    Channel 5, one credit returned: the credit       A photon of channel 5
       threshold of two held true beside two entries    beside two of its
       of channel 5                                     decrements is granted one
                                                        credit short
110    Queue of channel 6: entry 8 written from push    None
       slot 0 whenever it lies at or beyond the
       remaining count
====== ================================================ ==========================

Mutant 97 was reached by five runs and mutant 0 by ``random`` and
``ring_full``, but only as a segment granted one cycle late, which no run
checked. Mutants 96 and 100 need a channel that is exactly one credit
short, with one credit returned in that cycle, when a replay word of two
entries and a segment could be granted together. A credit granted too
early does not lose an update at once. The counter stops at zero and the
queue still has room, but the missing credits add up over a busy period
until the queue takes more than its 10 entries.

The case ``allocator`` reaches all four, for every channel. It runs in the
same run as ``review`` (``+then=allocator``), because the bench is limited
to twelve runs, and each of its parts starts from a core reset with W = 2.

================================ ============================================ ========================
Part                             Traffic                                      Checked
================================ ============================================ ========================
Beside the pair                  A shot of two photons of channel c at the    Read-outs, and the same
                                 start of a ring word, 1,020 photons of the   read-out latency of the
                                 other channels, then a beat of four photons  last shot end for every
                                 of channel c+4, which the full ring admits   c
                                 only beside the pair as it departs
Five updates beside the pair     The same with three photons of channel c in  As above (one cycle
                                 the beat, which must wait a cycle            more)
Evicting other channels          The ring filled with photons of the other    Read-outs and counts
                                 channels, then 150 beats of two photons of
                                 channel c, each evicting two entries
Evicting own pairs               The ring filled with pairs of channel c,     Read-outs and counts
                                 then 150 beats of one photon of channel c
                                 and one of another
================================ ============================================ ========================

Two commands serve the latency check. ``ROREF`` takes the read-out latency
of the last shot end as the reference, and ``ROSAME`` fails when the last
shot end took a different latency. The latency is counted as for the
``latency`` run, from the edge that accepts the shot end to the edge that
takes word 0.

On the hand-applied copies, the runs of ``design.json`` give these
results. Every other run passes on each copy.

====== ===================================================================
Mutant ``review`` with ``allocator``
====== ===================================================================
0      Fails: read-out latency 157 cycles against 156 beside the pair of
       channel 1, then read-out 79, channel 1, bin 0 (five updates)
96     Fails: read-out 103, channel 5, bin 12
97     Fails: read-out latency 157 cycles against 156 beside the pair of
       channel 3
100    Fails: read-out 111, channel 5, bin 0
110    Passes
====== ===================================================================

With the case in place, sign-off's mutant check catches mutants 0, 96, 97
and 100 in that run, and mutant 110 is its one survivor.

Mutant 110 cannot be reached. The stuck write lands in entry 8 only while
the remaining count is 4 or less, so entry 8 then lies beyond the new
count. The count can pass 8 only from a remaining count of 5 to 8, and the
push of that cycle writes entry 8 from the right slot. It would take five
updates in one cycle to reach entry 8 unwritten, and the allocator never
grants more than four to one queue. ``make formal-mutants`` proves both
steps with SymbiYosys:

====================================== ===================== ======= ======
Proof                                  Engine                Result  Time
====================================== ===================== ======= ======
Queue and merge stage against the      ``abc pdr``           PASS    9 s
mutant, from zeros, every output
The same from any state, the count,    ``abc pdr``           PASS    18 s
pops, credits and the data in use
At most four lanes for one channel in  ``smtbmc z3``,        PASS    36 s
the allocation register                induction depth 5
====================================== ===================== ======= ======

The queue proof assumes at most four updates a cycle. The allocator proof
assumes that the segment's photon counts and the replay counts match the
lanes that they describe, as the input stage and the replay form them. Each
proof fails as it should on a bad input: the queue proof without its
assumption or with entry 0 stuck on slot 1, and the allocator proof with
mutant 0 applied.

Idle ring at the limit
~~~~~~~~~~~~~~~~~~~~~~

The case ``ring_idle_limit`` runs after ``idle_gap`` in the same run
(``+then=ring_idle_limit``). Each of its two parts starts from both resets and
the histogram clear, with ``WINDOW`` at 64. It fills the ring with one
shot of 1,024 photons in beats of four, photon i on channel i mod 8 at bin
37i mod 1,024, followed by a beat that holds only a shot end. From then on
every photon evicts the oldest one.

======== ================================================================
Part     Traffic after the fill
======== ================================================================
Fixed    50 idle cycles and one photon (channel 0, bin 5), which evicts
         photon 0. Then 20 idle cycles and two beats taken at consecutive
         edges (channel 3 bin 700, channel 4 bin 900), which evict photons
         1 and 2, and a shot end. ``DROPPED`` must read 3.
Random   400 beats of one photon each, after 0 to 60 idle cycles, so that
         the ring clock gate closes between most of them, with a shot end
         on every 25th beat
======== ================================================================

The generator draws the idle cycles and writes them into the case file,
so the result does not depend on ``+seed``. Every read-out of both parts
is checked word for word, and the counts at the end of each part.

Transfers cut by the configuration reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case ``axi_reset_cut`` runs after ``parity`` (``+then=axi_reset_cut``)
and starts from both resets. In a cut, the master offers one request and the
slave raises its readies at a ``cfg_clk`` edge E. ``cfg_rst_n`` falls e/8
of a cycle after E and stays low for four cycles. The master drops its
valids with the reset, so no transfer takes place at E+1, although the
readies are still high there. The bench fails a cut request that is
taken, and any rise of ``irq`` from E until the slave has left reset,
because no register can have been written. Run a cut only while no new
count can set a status bit, so that ``irq`` can only fall.

============================== ========= ====================================
Request cut                    e         Checked after the reset
============================== ========= ====================================
Write of ``DROPPED``           1 to 7    ``DROPPED`` still reads 76
Write of ``PARITY_ERRORS``     2, 5      ``PARITY_ERRORS`` still reads 2
Write of 3 to ``IRQ_ENABLE``   1, 4, 6   ``irq`` stays low, ``IRQ_ENABLE``
                                         reads 0
Write of 2 to ``WINDOW``       2, 6      Twelve shot ends taken around the
                                         cut all use W = 64, ``WINDOW`` reads
                                         64
Read of ``DROPPED``            1, 3, 7   The next reads of ``WINDOW`` and
                                         ``DROPPED`` return their own values
============================== ========= ====================================

The 76 evictions come from one shot of 1,100 photons, and the two parity
errors from one histogram bit that is flipped and read out twice. The
twelve shot-end beats of a ``WINDOW`` cut are offered as the write
starts, so that some of them are taken between E+1 and the edge at which
the configuration enters reset. ``W`` is 64 before and after the cut, so
each of these shot ends must use 64.

Not covered
~~~~~~~~~~~

* Saturation of ``DROPPED`` and ``PARITY_ERRORS`` at 2^32-1, which needs
  more events than a run can afford.
* A clear of ``PARITY_ERRORS`` while parity errors are found, and exact
  counts when a clear meets an event (only the bounds above are checked).
* Bit flips while updates or a replay are in flight. The reference model
  defines flips only for an idle block.
* Scan shift. The bench holds ``scan_en`` and ``scan_in`` at 0, and uses
  ``test_mode`` only for the configuration clock in capture.
* Cycle timing under contention, apart from the segment beside a replay
  word of two entries in the case ``allocator``. The interface gives
  latencies only for an idle block and rates only as floors, so an
  allocator that grants a segment a cycle late in another rare case (for
  example beside a replay word of three entries) passes every run as long
  as the rates hold.
