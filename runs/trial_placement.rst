Trial placement
===============

The first placements of the full netlist were made at SS in ``func`` with
ideal clocks, scan flops, clock gates, 5% derates and the 30 ps setup
uncertainty in. The target for this stage is a WNS no worse than -47 ps,
about 5% of the 943 ps period.

First placement: the front end misses by 154 ps
-----------------------------------------------

The first run placed the netlist of an earlier version of the front end
(allocator, input FIFO and ring), at ``QUEUE_DEPTH`` 8. The report after
repair and legalization read::

   place: after placement, SS, func, ideal clocks, WNS -154.0 ps, TNS -222237.1 ps

All 1,832 endpoints below -47 ps were in the front end. Grouped by unit
with a session of OpenSTA on the placed database:

================================= =========
Unit                              Endpoints
================================= =========
``u_frontend.u_ring.u_shots``     714
``u_frontend.u_input.u_fifo``     540
``u_frontend.u_ring.u_replay``    256
``u_frontend.u_ring.u_writer``    178
``u_frontend.u_allocator``        134
``u_frontend.u_control``          8
``g_chan[*].u_chan`` gate enable  1
================================= =========

The worst path ran from ``u_frontend.u_input.u_fifo.count[0]_reg`` to
``u_frontend.u_ring.u_replay.slot[180]_reg``, 41 cells deep over 54 um.
The paths were short, so the floorplan was not the cause. The grant of
the allocator was computed from the FIFO head behind a mux indexed by the
FIFO count, and the grant then steered the FIFO, the shot table and the
replay slots in the same cycle.

Fix
---

The front end was rewritten before it was committed. Each beat is
decoded into its segment (photon lanes, photon count, demand per channel)
before the port register and when the FIFO head loads, the replay keeps
the words from the tail on in registers, the distances between the ring
pointers are held in registers, and the grant chooses between results
worked out for each photon count from 0 to 4.

Second placement
----------------

The same flow on the committed front end (commit ``2d50dd7`` with
``QUEUE_DEPTH`` 8, in a clean copy of the tree) gave::

   place: after placement, SS, func, ideal clocks, WNS 10.9 ps, TNS 0.0 ps

============================ =============== ===============
Figure                       First placement Second placement
============================ =============== ===============
WNS (ps)                     -154.0          +10.9
TNS (ps)                     -222,237        0
Worst path depth (cells)     41              20
Utilization after placement  54%             53%
Global-route overflow        not run         0
============================ =============== ===============

The worst remaining paths run from ``u_frontend.u_ring`` to the FIFO head
and the ring pointers, 19 to 22 cells deep, with 11 to 30 ps of slack.
Hold was not checked at this stage, because the clocks are ideal.
