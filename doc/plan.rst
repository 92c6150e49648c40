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

============ ============= ========= ======= ===============================
SDC clock    Port          Period    Mode    Clocks
============ ============= ========= ======= ===============================
``core_clk`` ``clk``       943 ps    func    every datapath and macro
``cfg_clk``  ``cfg_clk``   1886 ps   func    AXI4-Lite slave and registers
``scan_clk`` ``clk``       10 ns     shift   every scan flop
============ ============= ========= ======= ===============================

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
                             with the beat. While the FIFO is empty it is
                             the offer register that the allocator reads.
Input FIFO                   8 beats behind the offer register, filled
                             only while the allocator stalls. A shift
                             register with the head and the entry behind
                             it at fixed places. Gated clock.
Ring writer                  Packs photon lanes into 16-bit ring entries
                             from the allocation register and writes one
                             or two ring words a cycle.
Shot table                   Entry pointer of the start of each shot still
                             in the window, and of the current shot. The
                             64 entries are on a gated clock.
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
the design's cycle budget without contention: the block was idle before
the beat (no update in flight, no replay or read-out running, and
``ro_ready`` high), and the beat's photons need at most one memory access
in each channel. Two consecutive photons of a channel on one word share an
access, and each further access in one channel adds one cycle to both
columns.

====== ================================================ =====================
Edge   Update                                           Shot end
====== ================================================ =====================
0      Beat written into the port register              Marker accepted
1      Allocation register loaded from the offer         Later lanes held
       register (the port register or the FIFO head)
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
in the window and of the current one (64 entries, because the table shifts in the cycle after the marker is granted). A shot end of shot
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

The allocator sees the offer register and the replay word. A beat is processed in segments: each segment ends at a shot-end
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

The grant is the latest signal of the block, so it loads only the state
that the next decision needs: the allocation register, the offer
register, the credit thresholds, the ring room counters and the replay
word with its demand per channel. Every outcome of the grant is formed
before the grant is known, so the grant only selects. The rest follows
one cycle later from registered copies: the ring writer, the movement of
the FIFO, the shot-table flags of an eviction and the control state.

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
macros), of the shot table's entries and of the input FIFO's. Each enable comes straight from a
register beside its gate, computed one cycle ahead from the work that
can reach the subtree at the next edge, and is held high while the
domain's reset is low. The FIFO's enable is loaded from ``ev_valid`` at
the same edge as the port register, ORed with the FIFO's occupancy, so
the FIFO is clocked at every edge where it can store or give a beat.
The shot table's entries change only at a depart, at a rule or after an
eviction, so its enable is loaded from the control's ``shots_soon``
(a marker's grant, drain or sweep) and from any eviction in the cycle.
The port register, allocator, control, AXI slave, counters, the shot
table's lookup and live pointer, and the enable registers are left
ungated. Their registers hold their data while the block is idle. In
particular the offer register loads only when a beat is queued or
accepted, so that an idle bus, whose data is free to change, does not
toggle the allocator and the crossbar behind it.

LVT is the main flavour, and SLVT is allowed on at most 25% of the
cells. After routing, the cells with setup slack to spare take RVT, or
SLVT cells LVT, to cut leakage at SS (see Leakage recovery). Every flop but the four reset synchronizer flops is a scan flop.
The 9,540 scan flops are stitched by placement into 22 chains
(``SCAN_CHAINS``). The configuration domain's 73 flops, which are clocked
behind the test clock mux, form a chain of their own, and the core's 9,467
fill the other 21 with at most 451 each, which leaves about 10% of room under
the limit of 500.

Clock trees
-----------

The tree builder gives each clock a buffered tree of ``BUFx12``, with
the wire estimated on M5, where the clock is routed. The flow
(``flow/cts.tcl``) then reshapes it in this order:

#. The 40 macro clock pins are taken off before the tree is built and
   hung afterwards on a buffer of their own, two levels above the leaf
   buffer nearest to each pin, so that a macro is clocked ahead of the
   registers that drive it.
#. The test clock mux's ``clk`` input is hung on the port's net, so that
   the configuration domain sees the same arrival in ``shift`` as in
   ``func``.
#. Each root clock gate is aligned with the free-running registers. A
   late gate's clock pin moves up the tree one buffer at a time, and an
   early gate gets delay buffers after it, where they stop with its clock.
   The first delay buffers are counted from an estimate of 25 ps each
   (``CTS_GATE_STEP``); more are then added one at a time, each measured,
   until the subtree's mean lies within 8 ps of the free-running
   registers' (``CTS_GATE_TOLERANCE``), or eight buffers stand after the
   gate. One ``BUFx4`` after a gate gives about 12 ps at SS, so the
   estimate alone left the ring's subtree 37 ps early on the eighth run.
#. A register on a port path that lies more than 35 ps from the mean
   arrival at SS is moved to a nearby leaf net behind the same gate that
   brings it within 20 ps, or, if it is early and no net suits, given a
   delay buffer. The limit is 5% of the period (47 ps) at every corner.
#. The configuration tree is delayed behind the mux until its mean
   arrival meets the core's.

Setup and hold are then repaired with the SDC read again after
``clock_tree_built`` is set, so that the port budgets count from the
mean arrival of the built tree.

Every hold repair (after the tree, at global route and in the ECO) marks
the input ports' own nets do-not-touch (``flow/hold_repair.tcl``). The
repair walks a failing path from its start and buffers the first net
whose failing loads have setup slack to give; on an input that is the
port's net, ahead of its input buffer, so one buffer there delays every
path from the port. On the eighth run three such buffers on ``ro_ready``
mended hold into a few free-running read-out registers and took 60 ps
of setup from the 512 read-out data registers behind the same input.
With the port nets left alone, the buffers go on the input buffer's net,
in front of the failing loads only.

Timing budgets
--------------

Every port meets a register inside the block with at most one gate level
between, because the outside budgets leave little of the 943 ps period.

============= ======== ======= ====================================
Ports         Outside  Inside  Inside path
============= ======== ======= ====================================
``ev_*``      380 ps   533 ps  port register, or ``ev_ready``
                               register to pin
``ro_ready``  470 ps   443 ps  one OR gate and a buffer tree to
                               the 513 enables of the output
                               register
``ro_*`` out  470 ps   443 ps  output register to pin
``s_axi_*``   940 ps   891 ps  half-rate clock (1,886 ps)
============= ======== ======= ====================================

The inside figure is the period less the outside delay and the setup
uncertainty (30 ps on ``core_clk``, 55 ps on ``cfg_clk``). The 5% derates
and the clock skew at the port registers come out of it too. The
tightest case is ``ro_ready``, whose fanout of about 515 loads needs a
buffer tree of three levels.

Sizes
-----

At ``QUEUE_DEPTH`` 10 the block is planned at about 64,000 standard cells
after synthesis and about 78,000 after routing, besides its twenty macros.
These figures replace the specification's estimate of about 50,000 cells.
The RTL as it stands (commit ``73cd6f3``) synthesizes to 63,986 standard
cells, of which 57,267 are neither buffers nor ties, and the routed block
of release 1.3 holds 69,487. Both stay below the specification's ceiling of
100,000 cells. The depth of 10 is the smallest at which the workload
meets three events per cycle.

Cells by unit
~~~~~~~~~~~~~

The trial is the first synthesis of the complete RTL (commit
``c905f28``), and the frozen columns are those of the first frozen RTL
(commit ``96c6986``). Both were
made with ``make synth`` at ``QUEUE_DEPTH`` 10. Macros are not counted.

================================ ======= ======= ======= =======
Unit                             Trial   Frozen  Frozen, Flops,
                                                 flat    flat
================================ ======= ======= ======= =======
Input port register and FIFO     4,713   5,395   4,716   794
Shot table                       7,618   8,175   7,568   809
Ring writer, replay and pointers 5,613   7,085   7,392   707
Allocator and control            3,259   4,310   1,955   218
Channel pipelines, 8             30,589  29,433  27,289  4,264
Read-out collector               12,981  12,981  12,979  2,599
Counters and AXI slave           899     884     838     149
Reset synchronizers and mux      10      10      6       4
Scan-out buffers                 0       0       22      0
Shared by several units          \-      \-      1,396   0
Total                            65,682  68,273  64,161  9,544
================================ ======= ======= ======= =======

The trial and frozen columns are the cells-by-unit part of the synthesis
report, which maps every unit on its own before the design is flattened.
Their totals exceed the flat netlists (61,893 cells in the trial and
64,161 frozen), because the flat synthesis optimizes across the unit
boundaries. In the frozen design it also removes 49 of the 9,593
registers.

The two flat columns divide the cells of the frozen netlist. A flop,
clock gate or macro keeps the hierarchical name of its register or
instance, and so its unit. Every other cell is counted with the unit
whose registers and output ports it reaches through logic alone. A cell
that reaches several units goes to the one among them whose registers
drive it, and is counted as shared where that does not decide. Most of
the shared cells are the allocator's grant, which loads registers in the
input port, the ring, the shot table, the allocator and the channels'
gate enables.

Routed block
~~~~~~~~~~~~

Placement removes the 6,625 buffers of the synthesis and replaces its 2
tie cells with one for each constant input. The back end then adds
buffers for hold, design repair, the ports and the clock trees. The final
database of the fourth routed run holds these standard cells, counted by
instance name and master class. Tap and end cells, fill, decap and the
macros are left out.

============================================== =======
Cells                                          Count
============================================== =======
From the synthesized netlist                   57,534
Hold buffers                                   12,701
Design repair (slew, capacitance, long wires)  3,550
Clock trees (buffers, balancing loads, delay)  1,894
Tie cells                                      1,328
Port buffers                                   645
Scan-chain port buffers                        44
Timing repair (rebuffering, cloning)           24
Total                                          77,720
============================================== =======

The clean rebuild of the same RTL holds two more hold buffers (77,722).

Read-out collector
~~~~~~~~~~~~~~~~~~

The collector must keep every word that the sweep has read until the peak
detector takes it. A slot taken by a read at edge ``t`` can be reused by
a read at ``t+5`` at the earliest. The address is registered at ``t``,
the macro samples it at ``t+1``, the data is registered after the bank
select at ``t+2`` and loaded into the output register at ``t+3``, and a
transfer at ``t+4`` returns the slot through a register. One word a cycle
therefore needs five slots, the output register and four skid words, each
of 513 bits (512 data bits and ``ro_last``).

The kit's flops have no load enable, so each skid bit has a mux of two
gates in front of its flop. The output register chooses among six
sources (hold, the arriving word or one of the four skid words), which
takes eight gates a bit. Each write enable and select drives 512 bits
and needs about two buffers a bit. In the frozen netlist, with each cell
counted with the registers that it feeds, this comes to about 25 cells
for each data bit:

============================================ ======== =======
Part                                         Per bit  Cells
============================================ ======== =======
Skid words, flops                            4        2,048
Skid words, load-enable muxes                8        4,096
Output register, flops                       1        512
Output register, six-way select              8        4,096
Output inverters and port buffers            2        1,028
Fanout buffers of the enables and selects    2        1,026
``ro_last``, pointers, credits and sweep     \-       173
Total                                        25       12,979
============================================ ======== =======

Shot table
~~~~~~~~~~

The shot table holds the start of every shot that the window can keep
and of the current shot. Because the table shifts in the cycle after a
marker's grant, a window of 64 shots reads entry 63, so the table needs
64 entries. Each entry is an 11-bit ring pointer and an ``at_live`` flag,
768 flops in all. The lookup register, ``live``, the registered eviction
start and the gate enable add 41 flops.

Most of the logic is repeated for every entry:

* Each start bit has a mux of two gates that shifts, holds or clears it.
* Each flag is set when ``live`` passes its start. This takes two 9-bit
  equality compares (with the live word and the next word), a subtraction
  of the low two bits with a compare against the eviction count, and a
  compare of the entry's number with the lookup index for a move, about
  43 gates an entry.
* The lookup of the oldest start in the window is a 64-to-1 mux of 12
  bits, about 95 gates a bit.

Counted in the same way, the frozen netlist holds about 118 cells an
entry:

============================================ ========= =======
Part                                         Per entry Cells
============================================ ========= =======
Start pointers, flops                        11        704
Start pointers, shift-or-hold muxes          22        1,408
``at_live`` flags, flops                     1         64
``at_live`` flags, pass detection and update 43        2,758
Lookup of the oldest start, with register    18        1,160
Inverters, fanout buffers and shared gates   19        1,246
``live``, eviction start and clock gate      \-        122
Logic from ``live`` that the ring also reads \-        106
Total                                        118       7,568
============================================ ========= =======

Floorplan
---------

The block is a rectangle 1.5 times as wide from west to east as it is
tall. At the floorplan, the standard cells of the scan netlist and the
twenty macros take 52% of the core. The outline was computed from the
netlist until RTL freeze. On the frozen netlist (64,287 cells, of which
9,544 flops and 20 macros) it is 202.50 x 135.00 um, and it is now fixed
(``DIE_SIZE`` in ``flow/config.mk``), so a later netlist changes only the
utilization.

Die size
~~~~~~~~

=============================== ===================================
Quantity                        Value
=============================== ===================================
Standard cells (scan netlist)   8,822.8 um2 (9,540 scan flops)
Macros                          20 x 8.36 x 28.0 = 4,681.6 um2
Core area needed                (8,823 + 4,682) / 0.52 = 25,971 um2
Core margin                     2.16 um on each side
Die (fixed)                     202.50 x 135.00 um
Core                            198.18 x 130.68 um, 484 rows
Utilization at the floorplan    52.1%
=============================== ===================================

The die height ``h`` solves ``(1.5 h - 2m)(h - 2m) = A`` for the core
margin ``m`` and the core area ``A``. It is then rounded to a pair of
rows (0.54 um) and the width to a site (0.054 um). The margin is a
multiple of 2.16 um, the least common multiple of the row height and
the M4 track pitch, so that rows and tracks keep one origin.

Macro rows
~~~~~~~~~~

The histogram macros stand in two rows against the north and south edges
of the core, channels 0 to 3 in the north row and 4 to 7 in the south
row, each from west to east. Each row is cut into four channel slots of
a quarter of the core width (48.53 um). Bank 0 is placed mirrored (MY)
at the west end of its slot, so its pins face east, and bank 1 unmirrored
(R0) at the east end, with its pins facing west. The channel pipeline
sits in the 31.5 um between the two pin edges, next to both banks'
pins. Neighbouring channels stand back to back, and the outer banks
touch the west and east edges of the core. No row beside a macro is then
left narrower than the 14 um that a tap needs.

The middle band between the rows is 71.4 um tall. The four ring macros
stand in it as two facing pairs side by side (ring 0 MY with ring 1 R0,
ring 2 MY with ring 3 R0), centred on the mid height of the band and so
on the event pins. Their pin gaps are as wide as the channels', and the
backs of rings 1 and 2 touch. A strip of 16.4 um along the west edge,
14 um of rows and the halo, is left in front of ring 0 for the input port
register and the FIFO, beside the event pins. The band keeps 21.7 um of
rows above and below the ring pairs for the allocator and the crossbar
wires, and its east part for the read-out collector. A stack of the two
pairs at the west end would need two macros of 28 um, a gap for the
event pins and two channels to the histogram rows, over 80 um, so it
does not fit the band.

Every macro is placed FIRM, with its origin on a 2.16 um grid in y and a
0.432 um grid in x. Its rows then line up, every pin lies on an M4 track,
and the origin is on a site and on an M5 track.

Halos
~~~~~

Every macro has a halo of 2 um on each side, and the rows under the
halos are removed. No cell or tap comes within 2 um of a macro, which
leaves the M4 fan-out of its 208 pins free. The hold buffers that the
macro inputs need (about five an input) are placed just outside the halo,
in the channel gap.

Pins
~~~~

The pins stand on every second track of their layer (0.096 um apart).
The placement is written with each pin's edge, layer and position to
``build/place/pin_order.txt`` for the next level.

======= ====== ================================= ==================================
Edge    Layer  Ports                             Order
======= ====== ================================= ==================================
West    M4     ``ev_valid``, ``ev_data[63:0]``,  Centred on the ring pairs, from
               ``ev_ready``                      south: ``ev_ready``, ``ev_valid``,
                                                 ``ev_data[0]`` to ``[63]``
East    M4     ``ro_data[511:0]``, ``ro_valid``, Centred in the middle band, from
               ``ro_last``, ``ro_ready``         north: ``ro_data[0]`` to
                                                 ``[255]``, the handshakes, then
                                                 ``[256]`` to ``[511]``
South   M5     ``scan_in``, ``scan_en``,         Between the banks of channel 4
               ``test_mode``
South   M5     ``clk``, ``rst_n``, ``cfg_clk``,  Between the banks of channel 5
               ``cfg_rst_n``, AXI write address,
               data and response
South   M5     AXI read address and data,        Between the banks of channel 6
               ``irq``
South   M5     ``scan_out``                      Between the banks of channel 7
======= ====== ================================= ==================================

Power grid and taps
~~~~~~~~~~~~~~~~~~~

====== ========== ============================== ============================
Layer  Direction  Width and pitch (um)           Use
====== ========== ============================== ============================
M1, M2 horizontal 0.018 on every row             Cell rails
M5     vertical   0.12 pairs, pitch 5.4          Core straps
M5     vertical   0.12 pairs, pitch 2.16         Over each macro, to its M4
                                                 supply rails
M6     horizontal 0.288, pitch 5.4               Core straps
M7     vertical   0.544, pitch 10.8              Straps
M8     horizontal 1.6, pitch 21.6                Straps, no signal
M9     vertical   1.6, pitch 21.6                Straps and the supply pins,
                                                 no signal
====== ========== ============================== ============================

The vias between M6 and M7 are spaced with a cut pitch of 0.078 um and
those between M8 and M9 with 0.114 um, because the default arrays break
the cut spacing of the kit's rules. Signals are routed on M2 to M7.
``TAPCELL_ASAP7_75t_L`` stands at both ends of every row and every 25 um
along it.

Placement
~~~~~~~~~

Global placement is driven by timing at the SS corner in functional
mode, with ideal clocks, the derates and the clock uncertainty, and the
scan flops in place. Each constant input gets a tie cell of its own
first, and the synthesis buffers are removed. After it, the ports are
buffered, and slew, load and fanout are repaired with ``scan_en`` free
of its case analysis, so that its net to every scan flop is buffered
too. Setup is then repaired at SS and the cells are legalized.

``make check-floorplan`` holds the floorplan and the placed design to
the rules of this section: utilization within 0.5 points of 52% and an
aspect ratio within 0.5% of 1.5 at the floorplan, a halo of at least
2 um around every macro with no row or cell inside it, each port on its
edge, macros in R0 or MY only, signals on M1 to M7 with M8 and M9 for
the supplies alone, and scan chains of at most 500 flops. Before the
chains are stitched, it checks that the scan flops divided over the
``scan_in`` ports give at most 500 a chain.

Routing and ECO
~~~~~~~~~~~~~~~

Global routing reserves a quarter of each layer's tracks
(``ROUTE_LAYER_ADJUSTMENT`` 0.25). Right after it, the enable networks
on the worst 100 setup paths at SS are rebuilt as planned trees
(``flow/enable_tree.tcl``). A network qualifies when it has more than 8
loads below the resizer's buffers, reaches at least 8 registers' D logic
within two gates, and at least half of its loads are AND, OR, AO, OA or
clock-gate pins. Its repair buffers are taken out, the loads are cut
into clusters of at most 24 along the longer side, and each cluster gets
the smallest buffer whose input capacitance times 20 covers its load,
with at most 8 buffers on each upper level. The plan is timed on the
global route's parasitics and kept only when it gains more than 1 ps.
On the release 1.1 tree database this rebuilt the read-out enable behind
``ro_ready`` (1,025 loads, 50 buffers in place of a chain of four, about
122 ps from the NOR gate to the data registers' logic at SS against
236 ps) and left the credit-return network as it was, since both plans
made it slower.

Repair at global route then keeps 20% of the Liberty slew and
capacitance limits free, 10 ps of setup margin and 10 ps of hold margin
in ``func`` with ``scan_en`` free. The hold margin was 25 ps on releases
1.0 and 1.1, where it put 9,828 hold buffers in at global route and a
further 1,236 at the scan view on wires estimated from placement, none
of them on a failing endpoint. Hold that routing moves is now repaired
on extracted wires by the ECO, and the scan view is read there only.
Detailed routing runs with the router's default settings, once, on the
whole block.

The ECO stage (``flow/eco.tcl``) works in rounds, each in a session of
its own, on the routed database and its extracted parasitics at SS and
FF. A round first reads the scan mode's view in a separate session, and
ends at once, keeping the database as it is, when setup is at least
30 ps (``ECO_SETUP_TARGET``), hold at least 7 ps in both views
(``ECO_HOLD_MARGIN``), and no slew or capacitance limit is missed.
Otherwise it repairs, in this order:

#. delay buffers after a root clock gate whose subtree routing left more
   than 8 ps early at SS (``ECO_GATE_TOLERANCE``), one at a time and
   measured, up to three, while the paths that it launches keep 40 ps
   of setup (``ECO_GATE_SETUP_KEEP``);
#. hold buffers that stand on a path under 10 ps of setup
   (``ECO_SETUP_MARGIN``) are taken out, and the net of each such
   buffer's driver is kept free of hold buffers for the rest of the
   round;
#. slew and capacitance with 10% of the Liberty limits kept free
   (``ECO_SLEW_MARGIN``), then setup to ``ECO_SETUP_TARGET``;
#. a chain of ``BUFx2`` delay buffers in front of each endpoint under
   the hold margin, first in ``func`` with ``scan_en`` free, then at the
   endpoints that the scan view lists, one buffer for each 8 ps of the
   miss, at most ten, and only as many as the pin's setup slack covers
   at 25 ps each above the setup margin;
#. the general hold repair, with the input ports' nets left alone.

New and resized cells are then legalized with every other cell locked.
The wires of every net of a new or resized cell, and of each net that
lost a hold buffer or gained a gate delay buffer, are taken off, and
only those nets are routed again: ``global_route -start_incremental``
and ``-end_incremental`` around the edits, fill, then one
``detailed_route`` call. Every other wire stays. The round checks that
each net without a wire has guides, extracts the block again and logs
its figures. A round is kept when it cuts the shortfall against the
setup target and the hold margin by more than 0.5 ps
(``ECO_MIN_GAIN``). The stage stops after four rounds
(``ECO_ROUNDS``), at the first round that finds nothing to repair, or at
the first that gains too little, whose database is then dropped. The
last kept round's database, which no later step routes again, goes to
the leakage step.

The hold margin of 7 ps is the release's hold target of 5 ps at
sign-off with 2 ps for what the leakage step's smaller input pins take
from a driver (0.3 ps on the clean rebuild of the RTL freeze). On the
release 1.2 run the ECO's view and sign-off's worse mode read hold the
same to 0.1 ps at every corner (``scripts/timing_compare.py``).

The setup target covers the port budgets. The functional constraints
count each from the register nearest the mean clock arrival, which
depends on the corners loaded. The ECO's session loads SS and FF
together, and sign-off one corner at a time, so the two read the
``ro_ready`` paths differently (by 17 to 21 ps on the twelfth run).

Each round calls the router once. A second ``detailed_route`` in one
session starts from the router's state after the first, and after a stop
on a pin without an access point (DRT-1231) that state held 177
violations through every later call in the session on the fifteenth
run. A stop therefore ends the stage.

The ECO's hold chains keep their endpoint's own delay apart from the
other loads of its driver. Hold repair judges a driver's failing loads
together, with the best of their setup slacks, so a buffer meant for a
short path can land in front of a long one that shares the driver (on
the twelfth run, the buffer for four read-out control registers went on
the NOR gate ahead of 42 enable loads and cost ``ro_ready`` 11.7 ps at
sign-off).

Leakage recovery
~~~~~~~~~~~~~~~~

The specification states the idle limit at SS, where leakage is about
ten times that at TT. After the ECO, ``flow/leakage.tcl`` gives every
combinational cell that is off the clock network a slower flavour where
its setup slack allows: SLVT to LVT, and LVT to RVT. It works in steps
of slack at SS, from 300 ps down to 28 ps above the floor. The floor is
30 ps, for the port budgets as in the ECO, or the slack as it stands less 1 ps where that is lower
(``LEAKAGE_SETUP_GIVE``), but never below zero. Where setup is already
missed, the step swaps nothing. The 1 ps is given
because a step of some 35,000 cells moved the worst path by 0.4 ps with
no swapped cell on it or on its nets, and the step was then put back
whole. After each step, any swapped cell of the step that lies on a path
under the floor, or loads one of its nets, is put back, and a step that
still misses the floor is put back whole. Any swapped cell whose net
then has a pin over 290 ps of slew at SS is put back too
(``LEAKAGE_MAX_SLEW``, against sign-off's 320 ps).
Hold is then read with ``scan_en`` free. A cell on a path under the
hold floor, and any swapped cell that loads a net of that path, goes
back to its first flavour, because a slower flavour's smaller input pin
speeds up the driver before it. Registers, clock gates, the clock tree
and its dummy loads keep their flavour, so clock arrivals do not move.
Only masters change, so the wires and parasitics stand and no routing
is needed.

The RVT cells are used for this step alone. Synthesis and repair map
to LVT and SLVT, and fill keeps to those two flavours.
