Runs
====

Each row is a run that decided something. Setup figures are at SS in
``func``, hold at FF. Placement runs use ideal clocks, so they give no
hold figure. A dash means that the stage did not produce the figure.

=============================== ========= =========== ======== ========== ====== ========= ===== ==========
Run                             Commit    Stage       WNS (ps) TNS (ps)   Hold   Overflow  DRC   Area (um2)
=============================== ========= =========== ======== ========== ====== ========= ===== ==========
First placement, depth 8        (earlier  placement   -154.0   -222,237   \-     \-        \-    13,189
                                front
                                end)
Second placement, depth 8       2d50dd7   placement   +10.9    0          \-     0         \-    13,062
Placement, depth 10             c905f28   placement   +9.6     0          \-     0         \-    13,413
Placement, registered grant     98eb51d   placement   +41.0    0          \-     0         \-    13,597
Placement, CI run               14903f5   placement   +33.7    0          \-     0         \-    13,670
First routed run                0a91767   routing     -8.9     -43.6      -12.0  0         0     14,197
                                and
                                14903f5
Second routed run               14903f5   routing     +27.7    0          +3.8   0         0     \-
                                with 3
                                settings
Third routed run                35cef76   routing     -23.8    -82.7      +5.7   0         0     \-
Fourth routed run               c5d89c5   routing     +19.5    0          +1.6   0         0     14,911
Fourth routed run, sign-off     c5d89c5   sign-off    +19.5    0          +1.6   0         0     \-
Clean rebuild with ECO,         660c92e   sign-off    +22.3    0          +0.1   0         0     \-
sign-off
Sixth run, sign-off             62916b2   sign-off    +2.7     0          +0.5   0         0     \-
Seventh run, sign-off           a7951ab   sign-off    +3.5     0          +5.2   0         0     \-
                                and
                                22bb668
Eighth run, after the ECO       132d9f2   routing     -43.3    -2,668.6   +7.4   0         0     \-
Ninth run, global route         3480e14   global      -41.7    -1,718.9   +14.2  0         \-    \-
                                          route
Twelfth run, first sign-off     bb2ae4e   sign-off    -11.7    -261.4     +6.7   0         0     \-
                                and
                                678e53c
Twelfth run, sign-off           bb2ae4e   sign-off    +11.0    0          +7.7   0         0     \-
                                and
                                127fb0e
Thirteenth run, sign-off        2930ec1   sign-off    +10.8    0          +7.7   0         0     \-
(release 1.0)
Fourteenth run, routed          158844c   routing     -31.4    -764.6     +9.3   0         0     \-
(ECO failed)
Fifteenth run, sign-off         ced9508,  sign-off    +17.6    0          +2.9   0         0     \-
(candidate, rerun from the      e5b65be
ECO)                            and
                                15602a2
Sixteenth run, sign-off         53e5d8f   sign-off    +9.9     0          +4.4   0         0     \-
(release 1.1, clean run)
Seventeenth run, routed         2a006ab   routing     -19.2    -133.2     -5.7   0         0     \-
(development, no enable tree)
Eighteenth run, sign-off        d73aac5   sign-off    +30.0    0          +7.1   0         0     \-
(development)
Twentieth run, routed           9eec2ab   routing     +5.0     0          -5.6   0         0     \-
Twentieth run, sign-off         9eec2ab   sign-off    +30.0    0          +7.1   0         0     \-
(release 1.2, clean run)        and
                                92c7714
Twenty-first run, routed        73cd6f3   routing     +8.5     0          -6.5   0         0     \-
Twenty-first run, sign-off      73cd6f3   sign-off    +30.0    0          +7.1   0         0     \-
(release 1.3, clean run)        and
                                b91c393
=============================== ========= =========== ======== ========== ====== ========= ===== ==========

The area is the placed cell and macro area that OpenROAD reports. The
records:

* ``rate_study.rst``: the update rate at queue depths 4 to 16, and the
  choice of returning credits in the cycle of their pop.
* ``trial_placement.rst``: the first placements, the front end's logic
  depth and its fix.
* ``first_route.rst``: the first clock tree and routing, with its setup
  and hold misses and their causes.
* ``second_route.rst``: the second routed run, with the hold and setup
  margins and the macro clock level that met setup and hold.
* ``first_signoff.rst``: the first whole sign-off runs, from the seven
  failing checks of the second routed run to ``SIGNOFF PASS`` on the
  fourth.
* ``release_run.rst``: the closure at the limits taken at SS (idle power,
  leakage step, ECO margins), the sixth to twelfth runs, and the
  thirteenth run, which is release 1.0.
* ``scan_mode.rst``: the scan mode with ``scan_en`` free, the 1.0 layout
  read in it, the scan-enable tree, and the fourteenth to sixteenth
  runs: the fifteenth made the first release 1.1 candidate, and the
  sixteenth, a clean run at the release commit, is release 1.1.
* ``release_1_2.rst``: the causes behind release 1.1's ECO and routes
  (the DRT-1231 stop, the routes that did not repeat, the routing
  session's own reading, RSZ-0074, the hold margin at global route, the
  scan-enable net names, the read-out enable), the ECO in rounds, and
  the twentieth run, which is release 1.2. The nineteenth run was
  stopped in its clock-tree stage when the ECO changed.
* ``release_1_3.rst``: the two RTL defects mended in ``73cd6f3`` (a
  decrement lost after an idle ring at the 1,024-photon limit, and an
  AXI write acted on without its valids), their bench cases, the
  clock-gate compare, and the twenty-first run, which is release 1.3.

The DRC column counts the router's own violations, and on the sign-off
row the deck's. Routed rows take the flow's per-corner reports (one
corner a session, with the routed parasitics), and the sign-off row the
command's own extraction. The area of the fourth run is that of the
routed database's area report.
