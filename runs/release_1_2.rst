Release 1.2: closing on the final wires
=======================================

Release 1.1 signed off on wires that no repair had seen. Its ECO repaired
setup at SS to +31.8 ps on the routed database, then took all 79,407
wires off and routed the block again, and sign-off read +9.9 ps. This
record gives the causes found behind that flow, the changes that
followed, and the release run. The RTL is the freeze commit ``132d9f2``
throughout; only the flow changed.

Causes
------

Pin without an access point (DRT-1231)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifteenth run's placed ECO database still exists, and routing it
incrementally in a session of its own (every kept wire stays, only the
117 nets without a wire are routed) stopped as the ECO had, 30% into the
first iteration::

   [ERROR DRT-1231] Pin g_chan\[2\].u_chan.u_queue.entry\[69\]_reg/SE does not have access point

The router raises this in a routing worker, not in pin access: when a
kept wire ends on a pin inside the worker's box and none of the pin's
access points lies in that box. ``scripts/pin_access_probe.tcl`` read
the same pin, the same access points (all at x ≥ 107.757 um) and the
same 16 neighbours on the routed and the placed database. The ECO moved
nothing near it, and no access point was stale. The pin's own net,
``scan_en_tree_leaf_255``, was not among the rerouted nets. The routing
stage had left its wire in two M2 pieces that meet at x = 107.730 um,
on the pin and exactly on the edge between two first-iteration workers
(7 × 7 gcells of 0.570 um). The piece in the left worker ends there with
no extension, so the router gives that worker the pin, whose access
points all lie in the right one. On the sixteenth run the same end was
one piece, and neither the ECO nor its incremental route stopped.

Taking that one net's wire off as well gave 0 violations in 1,192 s
(118 nets routed). The ECO now takes off, before each incremental route,
every kept wire that ends on one of its own pins, with no extension, at
a point that is not one of the pin's stored access points
(``flow/wire_ends.tcl``). On the fifteenth run's database that names
9 nets, ``scan_en_tree_leaf_255`` among them
(``runs/excerpts/drt1231_run15.txt``).

The 177 violations that every later round held inside the same session
come from the router's own state: a second ``detailed_route`` in one
session starts from the design that the first call built, and after the
stop that design was incomplete. A new session reached 0 from the same
database. Each ECO round therefore calls the router once, in a session
of its own.

The router's known issues on incremental pin access and repeated calls
in one session were read (OpenROAD issues 5565, 5866, 5867, 6065, 7082,
7600 and 7712). None describes this case, and the evidence points to the
kept wire, not to the router, so no test database was kept.

Routes that did not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing is repeatable. The sixteenth run's placed ECO database
routed again with the same script at ``THREADS=8`` gave a DEF and a
database byte for byte equal to the sixteenth run's; the SPEF files
differ only in their date line (``runs/excerpts/route_repeat.txt``).

The fifteenth and sixteenth runs differed before routing. Their placed,
scan-enable and tree databases (``6_cts_tree.odb``) are identical, but
the clock-tree stage's output differs in one cell: ``hold13624``, a hold
buffer at (42.39, 101.25) um, is in orientation FS on the fifteenth run
and S on the sixteenth. The guides differ from there on. Two more runs
of the stage at ``THREADS=8`` from the same input, with a DEF written
after each step, were identical to each other at every step and to the
sixteenth run. The fifteenth run's stage is therefore the one that
differed, once in four runs, and its steps were not recorded, so the
step is not known. Every later stage was repeatable wherever it was
rerun. The flow pins the thread count (``THREADS``), the router's
iteration count and every setting in ``flow/config.mk``; it does not
pin the orientation that the clock-tree stage's legalization and
mirroring give a cell.

The ECO's own view after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session that routes a round reads its new parasitics more kindly
than a new session reads the same files. On the seventeenth run (a
development run) round 1 read +5.8 ps of setup after extraction in its
own session and -10.8 ps in the next. Each round is therefore judged
in the next round's session, on a fresh reading of its database and
SPEF, and a last session only reads the final round.

Resizer stop on a kept wire (RSZ-0074)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the seventeenth run's second round, setup repair stopped at its first
move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9929/Y' and net 'net9928' at grid (169575, 45885): found route to 1 pins, expected 15

``net9928`` is a net of the read-out enable tree that no round had
changed. Its wire and its 52 guides were the same on the routed database
and after round 1, and its guides are connected and cover all 16 pins.
Running pin access first, a full global route first, or placement
estimates first did not help; repairing without an incremental global
route crashed the resizer in the global router's callback. With that
net's wire taken off after ``global_route -start_incremental``, the same
repair ran through and reached +30.9 ps. The cause inside the global
router was not found. The ECO now tries such a round again, up to six
times, each time with the named net's wire taken off as well.

Hold buffers at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 1.1 the final database held 13,480 hold buffers, 17% of its
79,040 cells. Most came from global route, where the repair kept 25 ps of
hold margin on estimated wires (found 9,362 endpoints, inserted 9,405
buffers), and where the scan view, estimated from placement, added
1,236 more to endpoints that all met hold. Global route now keeps 10 ps,
the margin of the clock-tree stage, and reads no scan view; the ECO
repairs what routing moves, in both views, on extracted wires.

Net names of the scan-enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan-enable stage named each output net after its buffer. A SPEF
reader takes ``name:node`` for an instance pin when a net and an
instance share a name, so every stage report after it warned
``pin scan_en_tree_leaf_N:N not found`` and timed 586 nets without
parasitics, up to the final step's rename. The nets are now named
``scan_en_net_*``, the stage fails on any net named like an instance,
and every stage report fails when a loaded driver has no parasitics or
only part of them (``report_parasitic_annotation``). On 1.1's ECO
database the check fails with 586 partly annotated drivers; on 1.1's
final database it passes.

Read-out enable
~~~~~~~~~~~~~~~

The worst 100 setup paths at SS after 1.1's detailed routing all ran
from ``ro_ready`` into the read-out data registers, through the tree
behind the NOR gate that placement's repair had left as a chain of four
buffers (``BUFx24`` with 48 loads and 62 ps of wire among them). The
routing stage now rebuilds the enable networks on the worst 100 paths
at global route (``flow/enable_tree.tcl``, plan section Routing and ECO).
