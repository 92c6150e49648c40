Update rate study
=================

The update path of ``wetzlar_hist`` takes four increments a cycle from the
event stream and four decrements a cycle from the ring replay, and spreads
them over eight channel queues that each retire one update a cycle, or two
when the head and the entry behind it address one word. This record gives
the rate that the cycle model of that path reaches for ``QUEUE_DEPTH`` of 4,
8 and 16, measured as the Wetzlar-HIST plan defines it in section Rate.

Model
-----

The model in ``model/rate_model.py`` steps the allocator, the crossbar and
the eight queues one clock at a time with these rules:

* A granted update reaches its queue three edges after the decision (the
  allocation register, then the crossbar register, then the queue), and a
  queued update can be popped at the next edge.
* The credit of a popped entry is seen by the allocator one cycle after the
  pop, because the credit return is registered. A credit therefore comes
  back five cycles after its grant at the earliest.
* The replay word is granted first, and only whole. The beat is granted
  whole with the credits that are left, and no queue takes more than four
  updates in a cycle.
* Every cycle offers a full beat on uniformly random channels and bins. The
  last beat of a shot carries the shot end in lane 3.
* At the shot end the allocator waits until every update and every pending
  decrement is written, then the 128-word sweep runs and updates resume
  128 cycles after the last write. The shot that leaves the window
  (``WINDOW`` = 2) is then replayed, one word of four entries a cycle when it
  fits, alongside the next shot, so every shot has an equal departing shot.

The in-shot rate is the number of increments granted divided by the cycles
from the first cycle that a shot may be granted to the grant of its last
beat. Each shot holds 689 beats (2,756 events, about 919 cycles at three
events a cycle). The first two shots have no departing shot and are left
out. The error is the standard error over the shots.

The long-run rate is found by a search for the largest shot, in beats,
whose mean period over 40 back-to-back shots fits the 1,060-cycle laser
period. It is that shot's events divided by 1,060.

Runs
----

Each run took under 30 seconds. The commands were run from the repository
root:

.. code-block:: sh

   python3 model/rate_model.py --depth 4 --cycles 400000 --seed 1
   python3 model/rate_model.py --depth 8 --cycles 400000 --seed 1
   python3 model/rate_model.py --depth 16 --cycles 400000 --seed 1
   python3 model/rate_model.py --depth 8 --cycles 400000 --seed 2
   python3 model/rate_model.py --depth 12 --cycles 400000 --seed 1
   python3 model/rate_model.py --depth 8 --cycles 400000 --seed 1 --sweep 133
   python3 model/rate_model.py --depth 8 --cycles 400000 --seed 1 --credit-delay 0
   python3 model/rate_model.py --depth 8 --pattern channel --shot-beats 200 --cycles 100000 --seed 1
   python3 model/rate_model.py --depth 8 --pattern word --shot-beats 200 --cycles 100000 --seed 1
   python3 model/rate_model.py --depth 8 --ring --replay-latency 0 --cycles 200000 --seed 1 --no-search
   python3 model/rate_model.py --depth 8 --ring --replay-latency 1 --cycles 200000 --seed 1 --no-search
   python3 model/rate_model.py --depth 8 --ring --replay-latency 2 --cycles 200000 --seed 1 --no-search

The depth 8 run ends with these lines::

   in-shot: 2.771 +- 0.003 events/cycle, 5.541 updates/cycle over 352 shots
   back-to-back shots: period 1130.9 cycles, pause 136.1 (max 138), 2.437 events/cycle, replay backlog at shot end 0 entries, dropped 0
   long-run: 2552 events a shot fit 1060 cycles (period 1058.0, pause 136.0), 2.408 events/cycle

Results
-------

=============== ============== ============== ============== ==============
``QUEUE_DEPTH`` In-shot        Period of a    Largest shot   Long-run
                (events/cycle) 2,756-event    in 1,060       (events/cycle)
                               shot (cycles)  cycles
=============== ============== ============== ============== ==============
4               1.572 ± 0.001  1,889          1,452          1.37
8               2.771 ± 0.003  1,131          2,552          2.41
12              3.214 ± 0.003  994            2,976          2.81
16              3.438 ± 0.004  938            3,176          3.00
=============== ============== ============== ============== ==============

With seed 2 the depth 8 run gives 2.769 ± 0.003 in-shot and 2.42 long-run,
so both figures hold to two digits. The pause from the grant of the last
beat to the next grant is 136 cycles in every run. When you lengthen it to
141 cycles (``--sweep 133``), the long-run rate at depth 8 falls from 2.41
to 2.40.

With 8 entries the model does not sustain three events per cycle. It gives
2.8 events per cycle while a shot's events are offered and 2.4 over the
laser period. The interface document (section Throughput) asks for at least
three, which the model reaches in-shot between 8 and 12 entries and over
the laser period only at 16. Two effects
cost the rate. Whole-beat allocation holds a beat back whenever one of its
channels is short of credit, and the five-cycle credit loop leaves only
three of the eight entries to absorb the uneven spread. When the allocator
sees a credit in the cycle of its pop (``--credit-delay 0``), depth 8 gives
2.91 in-shot and 2.53 long-run, which is still short of three.

The pause costs about 13% of the period, since the long-run rate is the
in-shot rate times (1,060 - 136) / 1,060. The claim in the plan that the
pause does not limit the long-run rate holds only while the source offers
fewer events than the block can take in the remaining 924 cycles. A shot
that a window of two keeps whole holds at most 512 events, which is 0.48
events per cycle over the laser period, so for such shots the laser and
not the pause sets the long-run rate at every depth.

Shots of 512 events
~~~~~~~~~~~~~~~~~~~

Short shots give the same in-shot rate. With 128 beats a shot
(``--shot-beats 128 --cycles 200000 --seed 1 --no-search``) the window of
two never fills, and ``--ring`` adds the wait for ring space that the
departing shot's replay frees.

=============== ============== ==============
``QUEUE_DEPTH`` In-shot        In-shot with
                (events/cycle) ring
=============== ============== ==============
4               1.575          1.556
8               2.782          2.744
16              3.564          3.507
=============== ============== ==============

One channel alone
~~~~~~~~~~~~~~~~~

With every update on channel 0, depth 8 retires 1.00 update per cycle
(0.50 events and 0.50 decrements) on random words and 1.34 updates per cycle
with every update on one word, where the merge stage pops two. The
interface figure of one update per cycle is met, with no margin on random
words.

Full window
~~~~~~~~~~~

A 2,756-event shot is far more than the 1,024 photons that the window
keeps, so in operation at these rates every beat evicts four photons. A
beat must then wait until the replay has freed the ring entries that its
own eviction made, because the ring holds exactly 1,024 entries. With
``--ring`` the model adds the ring pointers, the eviction and that wait.
The replay latency is the number of cycles from an entry leaving the window
to the earliest grant of its replay word.

============== ==============
Replay latency In-shot
(cycles)       (events/cycle)
============== ==============
0              2.825
1              1.974
2              1.328
============== ==============

A latency of 2, which a ring read with its address registered at one edge
and its data at the next gives, limits the block to one beat in three
cycles, 1.33 events per cycle. Depth 16 gives the same 1.328
(``--depth 16 --ring --replay-latency 2 --cycles 100000``). The plan gives the ring no slack over the window and no
look-ahead for eviction, so this loop, not the queues, sets the rate once
the window is full.

What the model leaves out
-------------------------

* The input port register, the 8-beat FIFO and ``ev_ready``. A beat is
  always waiting at the allocator.
* The ring, unless ``--ring`` is given. Without it the replay word is always
  ready and ring space never holds a beat back.
* Shot ends inside a beat. Every beat is one segment.
* Back-pressure on the read-out (``ro_ready`` is always high) and the skid
  buffer.
* The read-modify-write loop itself. The plan's forwarding lets it accept
  one word a cycle, and the model takes that as given.
* Changes of ``WINDOW``, resets, the clear sweep after reset and the AXI
  slave.

Credit seen in the cycle of its pop
-----------------------------------

Because of the result above, the allocator was changed to add the credits
returned by the merge stage in the same cycle as its grant decision. The
credit return stays a register output of the channel, so the change adds a
small adder ahead of the credit compare and no new path from a port. These
runs (100,000 cycles each, seed 1) give the figures for the chosen rule:

.. code-block:: sh

   python3 model/rate_model.py --depth D --cycles 100000 --seed 1 --credit-delay 0

=============== ============== ==============
``QUEUE_DEPTH`` In-shot        Long-run
                (events/cycle) (events/cycle)
=============== ============== ==============
8               2.909 ± 0.006  2.53
10              3.131 ± 0.007  2.74
12              3.290 ± 0.007  2.88
16              3.484 ± 0.007  3.03
=============== ============== ==============

With this rule, three events per cycle while a shot is offered needs at
least 10 entries. At 8 entries the rate stays about 3% short. The depth is
set at trial synthesis within the accepted range of 4 to 16, from these
figures and the cell count.
