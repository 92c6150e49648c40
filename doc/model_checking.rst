Model checking
==============

Two Murphi models check the protocol rules of the plan before the RTL is
written. The ring protocol model covers the event ring, the shot table,
the allocator's ring conditions, the drain barrier and the window rule. The
channel pipeline model covers one channel cycle by cycle, from the
allocation register to the macro write and the read-out reads. Both are
checked with Rumur.

Running the models
------------------

You run both models, and the fault variants described below, with::

    make -f murphi/model.mk model

The target generates each verifier under ``build/murphi/``, compiles it
with ``cc -O2 -mcx16 -lpthread`` and runs it under ``timeout 300``. It
fails when a model reports an error, runs out of time or does not print
``No error found``. It then builds four variants that contain a known
fault and fails unless each is caught with its expected message.
``MODEL_THREADS`` sets the verifier threads (4 by default).

=================== ============ ============= ======== ======= ==========
Model               States       Rules fired   Time     Threads Result
=================== ============ ============= ======== ======= ==========
ring protocol       4,158,498    9,420,396     64 s     4       no error
channel pipeline    4,827,136    11,011,328    74 s     4       no error
=================== ============ ============= ======== ======= ==========

The whole target took 2 min 35 s.

Ring protocol model
-------------------

The model has a ring of 4 entries with 3-bit pointers (2 bits and a wrap
bit), 2 bins on one channel, windows of 2 and 3 shots and a shot table of
4 entries. A segment holds 0 to 2 photons on any bins and may end with a
marker that carries its own ``WINDOW`` value, so the window can change at
every shot end. At most 2 updates are in flight between the allocator and
the histogram. They are written in any order, and the allocator can stall
at any point. The replay issues one entry a step.

A photon is granted with the three steps of the plan (evict, wait for
replay space, write and move ``head``). The marker shifts the shot table,
and the barrier waits for ``tail`` equal to ``live`` and for no update in
flight. The sweep compares every bin with a reference, then applies the
window rule. The reference is an independent list of the photons that the
window keeps, oldest first. It takes each new photon, drops its oldest
photon when more than 4 are kept, and drops the shots that leave at each
shot end.

============================== ===========================================
Check                          Meaning
============================== ===========================================
pointers in order              ``tail`` to ``live`` to ``head`` spans at
                               most 4 entries
each entry has one owner       each entry is free, live or departing, as
                               its pointers say
ring write, live move, replay  asserted on a free, live and departing
                               entry
shot starts in order           every shot-table entry lies between
                               ``live`` and ``head``, oldest first
read-out                       each bin equals the reference count of
                               the window shots
``DROPPED``                    equals the photons that the reference
                               drops
no update in the sweep         a write while the sweep runs is an error
every barrier ends             liveness, a read-out can always finish
the replay catches up          liveness, ``tail`` can always reach
                               ``live``
============================== ===========================================

Deadlock detection is on in both models.

Channel pipeline model
----------------------

The model has 2 words in 2 banks (the word address is the bank select),
2 bytes a word, counts modulo 4, a queue depth of 2 and up to 2 grants a
cycle. One rule is one clock edge. Its parameters are the grants of that
edge, a shot end and a read-out stall. The stages are the allocation
register, the crossbar register, the queue, the merge register, the read
stage, the read data register after the bank select, the new word register
and the two written-word registers. Credits are returned one edge after
the pop, as the credit return is registered.

A read sampled at the edge where the macro writes the same word returns a
poison value. The forwarding select is computed at the edge where the
update enters the read data register, from the read data, new word and
written registers, youngest first. Read-out starts when the allocation
register is empty and the registered ``busy`` is low. The first read-out
read is loaded at the next edge, which is the write edge of the last
update.

============================== ===========================================
Check                          Meaning
============================== ===========================================
conservation                   the youngest copy of each word plus every
                               delta still in flight equals the applied
                               updates, modulo 4
no poison used                 poison data never reaches the new word
credits                        credits plus queue, crossbar, allocation
                               and credit return equal the queue depth
queue overflow                 asserted at every queue write
read port                      an update read and a read-out read never
                               meet
read-out                       never sampled at a write edge, and equal
                               to the applied updates
barrier bound                  the sweep starts at most 7 cycles after
                               the shot end
============================== ===========================================

The bound of 7 cycles is tight for these sizes, because 6 fails. With
``QUEUE_DEPTH`` of 8 and four lanes the RTL bound is longer.

What the models leave out
-------------------------

* Both models use tiny sizes. The pointers wrap at 8 and not at 2,048.
* The ring model has one channel. It does not model the ring word packing,
  the writer's head word register, the FIFO, parity or the clear after
  reset.
* The ring model writes a segment's photons and its increments in one step.
  The RTL must keep an increment granted no later than the ring write.
* The channel model has increments only. A decrement is the same delta
  modulo 4, so forwarding and merging are covered, but the sign logic of
  the RTL is not.
* The channel model checks no parity and does not model the skid buffer.
  The read-out stall stands in for ``ro_ready``.
* The channel model has no liveness property, because Rumur's liveness
  pass alone took more than five minutes. The barrier bound takes its
  place.
* Window values of 1 are not modelled, because ``WINDOW`` stores them
  as 2.

Decisions left open by the plan
-------------------------------

A growing window does not bring back departed shots.
   When ``W`` grows, shots that left at an earlier read-out stay out.
   Read-out ``n`` holds the shots from the later of ``n-W+1`` and the
   oldest shot still in the window after read-out ``n-1``. The reference
   model must use the same rule. The interface's "shots ``n-W+1`` to
   ``n`` (those that exist)" must be read this way.

Eviction is checked against the window of the last shot end.
   A photon counts as still in the window when its shot had not left at
   the last read-out. A photon evicted from a shot that a smaller window
   later removes is still counted in ``DROPPED``.

Start of a later shot.
   "Later" is measured as the distance from ``live``. A shot start
   ahead of ``live`` by 1 to 1,024 entries is later.

Barrier in the channel.
   The sweep may start when the allocation register is empty and ``busy``
   is low. An update in the new word register is written at the edge
   where the first read-out read is loaded.

Parity check gating.
   The parity check of a read must be gated by the forwarding select,
   not only by the read enable. A suppressed read returns undefined data,
   and checking it would count false parity errors.

Counterexamples
---------------

Window shrink against the window rule
   The plan applies the window rule after the read-out of shot ``n`` with
   that shot's ``W``. When ``WINDOW`` is smaller at the next shot end,
   read-out ``n+1`` still holds the shots that left under the new window.
   The trace is:

   1. shot 0 holds one photon on bin 0 and ends with ``W`` = 2;
   2. shot 1 is empty and ends with ``W`` = 3, read-out 1 holds the photon;
   3. shot 2 is empty and ends with ``W`` = 2, read-out 2 must hold shots
      1 and 2 only, but bin 0 reads 1.

   The amended rule keeps the plan's rule and adds one step. When a shot
   end of shot ``n`` is accepted with ``W``, ``live`` becomes the later of
   its current value and the start of shot ``n-W+1``. The barrier already
   waits for ``tail`` equal to ``live``, so the replay of the removed
   shots finishes before the sweep. With an unchanged window this step
   moves nothing, so the latency is unchanged. The plan's rule fails and
   the amended rule passes.

Stale shot-table entries
   A shot-table entry can fall 1,024 or more entries behind ``live``, for
   example when its shot left the window or its photons were evicted. An
   11-bit pointer comparison then takes it as later than ``live``, and
   ``live`` jumps back over freed entries. The trace, with the amended
   window rule and a ring of 4 entries, is:

   1. shot 0 holds 4 photons on bin 0 and ends with ``W`` = 2;
   2. shot 1 is empty and ends with ``W`` = 2, ``live`` moves to 4 and
      shot 0 is replayed;
   3. shot 2 is empty and ends with ``W`` = 3, the start of shot 0 (0) is
      4 entries behind ``live`` and is taken as later, so ``live`` moves
      over entries that are no longer live.

   The smallest fix is a clamp. Whenever ``live`` moves, every shot-table
   entry that it passes is set to the new ``live``. Each entry then lies
   between ``live`` and ``head`` and every comparison is exact. The
   unclamped table fails and the clamped table passes. With the plan's
   window rule alone and a constant window, the same fault follows from
   eviction. In the long shot test below, the start of shot 0 is 1,084
   entries behind ``live`` at read-out 1, so ``live`` would move back to
   it. The model's window of at most 3 shots cannot show this case, which
   was found by hand. The clamp is needed in both cases.

Third forwarding register
   This is a check of the model, not a fault of the plan. With only two
   written-word registers the model fails. An update whose read is sampled
   at the write edge of an update three places ahead on the same word
   takes the undefined read data into its new word.

Bench tests
-----------

The tests below come from the counterexamples. Each one runs from reset
with ``ro_ready`` high unless stated.

============================ ============================================ ========================================
Test                         Stimulus                                     Expected outcome
============================ ============================================ ========================================
window shrink                ``WINDOW`` = 2, one photon on channel 0 bin  Read-outs 0 and 1 show count 1 at bin
                             0 with a shot end in its beat. Set           0. Read-out 2 is all zero.
                             ``WINDOW`` = 3, send a beat with a shot end  ``DROPPED`` stays 0.
                             only. Set ``WINDOW`` = 2, send a beat with
                             a shot end only.
stale shot start             ``WINDOW`` = 2. Send 1,024 photons on        Read-out 0 shows the 1,024 photons.
                             channel 0 in shot 0, then a shot end. Send   Read-outs 1 and 2 are all zero. The
                             a shot end only (shot 1). Set ``WINDOW`` =   next photons and their read-outs are
                             3 and send a shot end only (shot 2). Then    exact and ``DROPPED`` stays 0.
                             send 8 photons and a shot end.
long shot with eviction      ``WINDOW`` = 3. Send 2,100 photons on        Each read-out holds the last 1,024
                             spread bins in shot 0 and end it. Send two   photons of its window. ``DROPPED``
                             more shots of 8 photons, each with its       reads 1,076, 1,084 and 1,092 after
                             shot end.                                    read-outs 0, 1 and 2.
forwarding three behind      Send a photon on channel 0 bin 0, three      Every read-out bin 0 count equals the
                             empty beats, a second photon on bin 0, then  photons sent, and ``PARITY_ERRORS``
                             a shot end. Repeat with gaps of 0 to 4       stays 0.
                             beats.
barrier drain                Fill channel 0's queue with photons on two   Read-out word 0 equals every photon
                             words of one bank and send a shot end in     sent, and no photon after the marker
                             the last beat. Hold ``ro_ready`` low for     is in it.
                             the first 10 cycles of the read-out.
============================ ============================================ ========================================
