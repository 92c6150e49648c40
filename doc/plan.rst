Wetzlar-HIST plan
=================

Wetzlar-HIST keeps a sliding-window histogram of photon arrival times for
eight SPAD channels of a scanning lidar receiver. Events enter on the
west edge, four lanes a cycle. Each photon is written into an event ring
and, through an allocator and a crossbar, added to its channel's
histogram. When a shot leaves the window, the ring replays that shot's
photons as decrements. At every shot end the whole histogram is streamed
out on the east edge to the peak detector. An AXI4-Lite slave on the
south edge sets the window length and reports dropped events and parity
errors. The ports and registers are in the interface document.

The block is one flat level, ``wetzlar_hist``, on ASAP7 at 1.06 GHz. It
holds twenty ``fakeregfile_64x64`` two-port macros: sixteen for the
histograms and four for the event ring. The withdrawn 128x64 shape is
never read by the build.

Clocks, resets and modes
------------------------

============ ======== ========= ======= ==================================
SDC clock    Port     Period    Mode    Clocks
============ ======== ========= ======= ==================================
``core_clk`` ``clk``  943 ps    func    every datapath and macro
``cfg_clk``  ``cfg_clk`` 1886 ps func   AXI4-Lite slave and registers
``scan_clk`` ``clk``  10 ns     shift   every scan flop
============ ======== ========= ======= ==================================

``cfg_clk`` is ``clk`` divided by two upstream, with rising edges aligned
at the boundary. It is a generated clock of ``core_clk`` in the SDC, so
every path between the two domains is timed and no synchronizer stands
between them. The two trees are balanced to within the port-register
skew limit. A status that the core signals to the configuration domain
is a level that lasts at least two core cycles (a count that is not
zero). A request from the configuration domain to the core (clearing a
count) is a toggle, which the core turns into a pulse of one cycle.

In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1. A clock mux then
clocks the configuration domain from ``clk``, and every root clock gate
is held open by its test enable.

Each reset passes through a two-flop synchronizer of its own domain on
both edges. Only the synchronizer output reaches the logic and the port
handshakes, so the logic enters and leaves reset at a clock edge and no
register sees a reset change inside its setup window. Every other flop
takes the synchronized reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. Each handshake output (``ev_ready``,
``ro_valid`` and the AXI ready and valid outputs) is ANDed after its port
register with the synchronized reset, so it falls at the same edge at
which the logic behind it enters reset, and no transfer completes at the
edge where that logic is cleared.

The minimum low time of a reset follows from what it must clear:

* the synchronizer takes two edges to pass the falling edge, and a pulse
  must cover one edge with margin for a metastable first stage (two
  cycles);
* a root clock gate that was closed opens only after its enable register
  has seen the reset at one edge, and the flops behind it clear at the
  next (two cycles in the core domain, one in the configuration domain,
  which has no gated subtree).

This gives four ``clk`` cycles for ``rst_n`` and three ``cfg_clk`` cycles
for ``cfg_rst_n``. The core then clears both histogram macros of every
channel in 64 cycles before ``ev_ready`` rises, because the macros have no
reset. The ring needs no clear, since its pointers define which entries
hold photons.

Data flow and pipeline
----------------------

Units
~~~~~

============================ ===============================================
Unit                         Function
============================ ===============================================
Input port register          The acceptance register for one beat, on the
                             free-running clock. It samples ``WINDOW``
                             with the beat. It feeds the allocator directly
                             while the FIFO is empty.
Input FIFO                   8 beats behind the port register, filled only
                             while the allocator stalls. Gated clock.
Ring writer                  Packs photon lanes into 16-bit ring entries
                             and writes one or two ring words a cycle.
Shot table                   Entry pointer of the start of each shot still
                             in the window, and of the current shot.
Ring replay                  Reads one ring word a cycle from the oldest
                             entry and issues its departing or evicted
                             entries as decrements.
Allocator and crossbar       Eight request lanes (four increments, four
                             decrements) to eight channel queues.
Channel pipeline (8)         Queue, merge stage, read-modify-write with
                             forwarding over two macros and a bank select.
Read-out                     128-word sweep of all channels, skid buffer
                             and output register at the east edge.
Control                      Shot sequencing, drain barrier, window
                             bookkeeping, clear sweep after reset.
Counters                     Dropped events and parity errors, kept in the
                             core domain and saturating.
AXI4-Lite slave              Registers, read access to the counts.
============================ ===============================================

Update latency
~~~~~~~~~~~~~~

Edge numbers count from the edge where the beat is accepted. The table is
the design's cycle budget without contention.

====== ================================================ =====================
Edge   Update                                           Shot end
====== ================================================ =====================
0      Beat written into the port register              Marker accepted
1      Allocation register loaded from the port          Later lanes held
       register or the FIFO head
2      Crossbar register at the channel (up to four
       updates)
3      Queue entry (the head is visible in the next
       cycle when the queue was empty)
4      Merge register, which drives the read address
5      Macro samples the read address
6      Read data registered after the bank select
7      New word registered, which drives the write
8      Macro write edge: the bin has changed            Last earlier update
                                                        written
9                                                       Read-out address
                                                        sampled
10                                                      Read data registered
                                                        after bank select
11                                                      Output register at
                                                        the east edge,
                                                        ``ro_valid`` high
12                                                      Word 0 transferred
====== ================================================ =====================

Both bounds of the specification (9 and 13 cycles) are met with one cycle
in hand. No stage can be added to the read path.

Channel pipeline
~~~~~~~~~~~~~~~~

An update is a bin (word address 7 bits, byte 3 bits) and a sign. The
queue holds ``QUEUE_DEPTH`` updates and takes up to four a cycle, from
any of the eight request lanes. Bit 6 of the word address selects one of
the channel's two macros (bank) and bits 5:0 address it. Both macros of a
pair take the same address, read and write enables are decoded from bit
6, and ``wmask_in`` is tied high because every write is a whole word.

The merge stage looks at the queue head and the entry behind it. When
both address one word, it pops both and applies the two deltas in one
access. The merged update carries a signed delta of -2 to +2 for each of
the eight bytes.

The read-modify-write loop works on one word a cycle:

* the merge register drives the read address of both macros;
* the read data of the selected macro is registered right after the
  two-way bank select;
* the new word is computed in one cycle from that data, or from a newer
  copy still in flight, and registered;
* the new word register drives the write port.

A word written at edge ``t`` reads correctly from edge ``t+1``. An update
whose read was sampled at or before the write edge of an earlier update
to the same word takes that word from the pipeline. Three registers hold
the last three words written or about to be written (new word, written,
written one cycle ago) with their addresses. The forwarding select is
computed one cycle ahead and registered, so the loop holds a four-way
mux, the byte adders and the parity, well inside one cycle. The youngest
match wins. A read whose address is written at the same edge is
suppressed, because the macro returns undefined data there, and its data
is forwarded from the pipeline.

Each byte's new count is ``(count + delta) mod 128`` and its bit 7 is the
even parity of the new count. Parity is checked on every read whose data
is used (not forwarded) and on every read-out read. A bad byte adds one
to ``PARITY_ERRORS`` and its count is used as read.

Event ring
~~~~~~~~~~

The ring holds 1,024 entries in four macros, 256 words of four 16-bit
entries. Word ``a`` is in macro ``a[1:0]`` at address ``a[7:2]``, so that
two consecutive words lie in different macros and can be written in one
cycle. An entry holds the bin in bits 9:0, the channel in bits 12:10,
the even parity of bits 12:0 in bit 13 and zeros in bits 15:14.

Three entry pointers, each of 11 bits (10 bits and a wrap bit), describe
the ring:

* ``head``, the next entry to write;
* ``live``, the oldest entry whose shot is still in the window;
* ``tail``, the oldest entry not yet replayed.

Entries from ``tail`` to ``live`` belong to shots that have left the
window or were evicted, and are being replayed. Entries from ``live`` to
``head`` are in the histogram's window. The ring writer keeps the word at
``head`` in a register and writes it to its macro each time entries are
added, so a partial word is never lost. The replay never reads the
macro word that is being written in the same cycle: it takes the head
word from the writer's register instead.

When a beat is allocated with ``p`` photons:

1. if ``head - live + p`` exceeds 1,024, ``live`` moves forward by the
   excess, and ``DROPPED`` grows by the excess (eviction of photons still
   in the window);
2. the beat waits until ``head - tail + p`` is at most 1,024, so new
   photons only reuse entries that the replay has freed;
3. the photons are written and ``head`` moves forward by ``p``.

Entries that have left the window are never counted as dropped. The
count depends only on the photons and the window at each shot end, so
the reference model predicts it exactly.

The shot table keeps the ``head`` value at the start of each shot still
in the window and of the current one (65 entries). A shot end of shot
``n`` accepted with window ``W`` moves ``live`` twice: to the later of
itself and the start of shot ``n-W+1`` before the barrier (so a smaller
window is replayed before the sweep), and to the later of itself and the
start of shot ``n-W+2`` after the sweep. "Later" is measured as the
distance ahead of ``live``. Whenever ``live`` moves, every shot-table
entry that it passes is set to the new ``live``, because a start that
falls 1,024 or more entries behind would otherwise compare as ahead. The
replay then issues every entry from ``tail`` to ``live`` as a decrement,
one ring word a cycle.

Allocator and crossbar
~~~~~~~~~~~~~~~~~~~~~~

The allocator sees the port register (or the FIFO head) and the replay
word. A beat is processed in segments: each segment ends at a shot-end
marker or at the end of the beat. It grants a whole segment, or a whole
replay word, only when every channel it names has room in its queue,
counting the updates already in flight to it, and when no queue would
take more than four updates in the cycle. The replay word goes first,
and the segment takes what is left. Per channel, a credit counter holds
``QUEUE_DEPTH`` minus the entries in the queue and in flight. The merge
stage returns one or two credits a cycle from a register, and the
allocator adds them to the counter in the same cycle in which it decides,
because a credit that waits one more cycle costs about 0.15 events a cycle
at any depth (rate study).

The crossbar register at each channel holds up to four updates, in lane
order.

Shot end and read-out
~~~~~~~~~~~~~~~~~~~~~

A shot end is a barrier. The lanes after the marker wait until every
earlier increment and every pending decrement (``tail`` equal to
``live``) has been written. The read-out sweep then reads word 0 to 127
of every channel, one word a cycle, and updates pause until the sweep
has read the last word. The first sweep address is loaded at the edge
at which the last update is written, so the macro samples it one edge
later and never reads a word in its write cycle.

Each channel registers its read data after the bank select. The east
collector holds the 512-bit output register and a skid buffer.
``ro_ready`` steers the output register directly (advance when
``ro_valid`` is low or ``ro_ready`` is high). Its registered copy throttles
the sweep, which issues a word only while the skid buffer has room for
every word already in flight. No word is lost or repeated.

After the sweep, the window rule is applied and the held lanes go on.
With this rule every read-out is an exact snapshot.

A beat that carries a shot end ends its shot after the marker's lane.
Where a beat holds several markers, each gets its own barrier and
read-out.

Rate
~~~~

The sustained rate is the rate while the source offers a shot's events,
with full beats every cycle on uniformly random channels and an equal
departing shot replayed alongside. At the laser's highest rate of 1 MHz
a shot lasts at least 1,060 cycles, of which the barrier and read-out take
about 141, so the pause does not limit the long-run rate. The rate study
on the reference model is in the run records.

Power, Vt and scan
------------------

Root clock gates stand at the head of each channel pipeline's subtree
(with its two macros), of the read-out's, of the ring's (with its four
macros) and of the input FIFO's. Each enable comes straight from a
register beside its gate, computed one cycle ahead from the work that
can reach the subtree at the next edge, and is held high while the
domain's reset is low. The FIFO's enable is loaded from ``ev_valid`` at
the same edge as the port register, ORed with the FIFO's occupancy, so
the FIFO is clocked at every edge where it can store or give a beat.
The port register, allocator, control, AXI slave, counters and the
enable registers are left ungated.

LVT is the main flavour, and SLVT is allowed on at most 25% of the
cells. Every flop but the reset synchronizers is a scan flop. The chains
are stitched by placement, at most 500 flops each.
