Design review
=============

The plan was reviewed before design work against the requirements alone.
Each row below is a fault shown with a failing case, the fix that the
plan now carries, and the test or run that covers it. Rows R1 to R10 come
from the first review, rows S1 to S3 from a second reading of the plan,
row S4 from the same reading of the change that the idle power
estimate of the placed trial netlist called for, row S5 from the
idle power of the routed block at SS, rows S6 and S7 from a reading
of the scan constraints of release 1.0 against the scan use that the
integration notes give the tester, rows S8 to S14 from the causes
found behind release 1.1's ECO and routing (run record of release 1.2),
and rows S15 and S16 from two defects of the RTL frozen at ``132d9f2``
(run record of release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With one increment and one decrement taken per channel per cycle,
       a four-photon beat on random channels takes 1.65 cycles, so the
       block is capped near 2.4 events per cycle whatever the queue depth.
     - High
     - Each channel queue takes up to four updates a cycle from any of the
       eight request lanes. The allocator grants a whole beat segment or
       replay word against credits that count updates in flight.
     - Rate study in the run records; bench run ``workload``
       (``FIGURE events_per_kcycle``).
   * - R2
     - With ``ro_ready`` acting through a register, word 5 is lost or
       taken twice when ``ro_ready`` falls. AXI ``bready`` and ``rready``
       repeat responses the same way.
     - High
     - A ready input steers its output register directly. Its registered
       copy only throttles the sweep, and a skid buffer takes the words
       already read.
     - Bench run ``random`` (``ro_ready``, ``rready`` and ``bready``
       random, every word once and in order).
   * - R3
     - At W = 2, shots of 512 events back to back take 128 cycles of
       updates and 128 of read-out, so the long-run rate is at most two
       events per cycle.
     - High as found
     - No change. A shot lasts at least 1,060 cycles at 1 MHz and holds at
       most 512 events at W = 2, so the laser sets the long-run rate. The
       sustained rate is defined over the cycles in which a shot's events
       are offered.
     - Bench run ``workload`` (in-shot and long-run rate).
   * - R4
     - 40 evictions in 10 core cycles, held as a level into ``cfg_clk``,
       count as 1 to 6. A read-out cycle can bring 64 bad bytes.
     - Medium
     - Both counts are kept and saturated in the core domain and read by
       the AXI slave over the timed synchronous path.
     - Bench runs ``ring_full`` and ``parity``.
   * - R5
     - The read sampled at the edge of a write to the same word returns
       undefined data, which the parity check counts and which reaches
       ``irq`` as X.
     - Medium
     - That read is suppressed and its data forwarded. Parity is checked
       only on data that is used and on read-out reads.
     - Bench run ``one_channel`` (parity count 0), macro model returning X.
   * - R6
     - A beat accepted at edge t gets no FIFO clock because the enable for
       t was loaded at t-1. Keeping the gate open while ``ev_ready`` is
       high keeps 520 flops clocked at idle.
     - High
     - An ungated port register is the acceptance register. The gated
       FIFO behind it fills only while the allocator stalls.
     - Bench run ``idle_gap``; idle power figure.
   * - R7
     - A full ring that drops new photons freezes the window for 60 shots
       at W = 64.
     - Medium
     - The oldest photon still in the window is evicted and counted, so
       each read-out covers the last W shots cut to the last 1,024 photons.
     - Bench run ``ring_full``.
   * - R8
     - A registered ready stays high for one cycle after a reset starts,
       so a beat or AXI write completes into a clearing block.
     - Medium
     - Each handshake output is ANDed after its register with the
       synchronized reset, so it falls at the edge at which the logic
       enters reset.
     - Bench runs ``core_reset``, ``cfg_reset`` and ``both_resets``.
   * - R9
     - M5 and M7 run north in this kit, so over a macro row only M6 runs
       east for the read-out bus.
     - Medium
     - The read-out bits and the crossbar broadcast run east on M4 and M6
       in the middle band, with short drops on M5 and M7.
     - Global-route congestion map of the first routed run.
   * - R10
     - A west column of four ring macros needs 112 um of the 123 um core
       height and leaves 3.5 um halos.
     - Medium
     - The ring macros stand as two facing pairs at the west end of the
       middle band.
     - Floorplan check in CI (keep-outs, orientation, pin sides).
   * - S1
     - ``cfg_rst_n`` falls near a ``cfg_clk`` edge. The asynchronously
       cleared synchronizer output changes the window register inside its
       setup window, so the core can see W = 0 for two cycles. ``rst_n``
       drops ``ev_ready`` and ``ro_valid`` at any point in the
       neighbour's cycle.
     - High
     - Both edges of each reset pass through its two-flop synchronizer,
       and only its output reaches the flops and the handshake gating.
       The minimum reset length includes the two synchronizer edges.
     - Bench runs ``cfg_reset`` (every phase of ``cfg_rst_n``) and
       ``core_reset``.
   * - S2
     - The FIFO clock enable, registered from the port register's valid
       bit, comes one edge late, so the first beat stored while the
       allocator stalls is lost. With the source paused the clock stops
       with beats queued, and it is off during reset.
     - High
     - The enable is loaded from ``ev_valid`` at the same edge as the port
       register, ORed with the FIFO occupancy, and every root gate is
       held open while its reset is low.
     - Bench run ``review`` (two beats back to back into an empty, gated
       FIFO during a read-out stall, then a paused source).
   * - S3
     - At W = 2 with a full ring, the replay of a departing shot races the
       next shot's first beat, and photons that leave the window anyway
       are counted as dropped.
     - Medium
     - Only photons of shots still in the window are counted. New photons
       wait for entries that the replay frees.
     - Bench run ``review`` (``DROPPED`` stays 0); reference model test.
   * - S4
     - The shot table's 64 entry pointers and flags (832 registers) run on
       the free-running clock and draw 1.10 mW of the 3.08 mW at idle in
       the placement estimate, an idle ratio of 20.3% against 15%. Gated
       with an enable registered from the depart itself, the entries miss
       the shift at the depart, and gated without evictions, a start that
       an eviction passes is not set to live.
     - High
     - A root gate for the entries, whose enable register is loaded from
       the control's ``shots_soon`` (a marker's grant, drain or sweep: one
       cycle ahead of every depart and rule) and from any eviction in the
       cycle (a pass count at the next edge), and held high in reset.
     - Bench runs ``workload``, ``ring_full`` and ``review``; the idle
       power check; the two gate-enable mutants listed in the verification
       record.
   * - S5
     - The offer register in the input unit took the event bus at every
       edge where it was free, so random data on an idle bus toggled it,
       the allocator's lane registers and the crossbar behind them. With
       the leakage at SS, which is about ten times that at TT, the idle
       ratio of the routed block was 19.2% at SS against 15%.
     - High
     - The offer register loads only when a beat is queued or accepted,
       and is cleared in reset, since it would otherwise hold its
       power-up value until the first beat. After the ECO, combinational cells with setup slack take a slower
       flavour (SLVT to LVT, LVT to RVT), which cuts leakage at SS.
     - The idle power check, judged at SS; the four-state check; every
       bench run, since the bench drives random data on the bus whenever
       ``ev_valid`` is low.
   * - S6
     - Neither mode times ``scan_en`` switching: ``func`` holds it at 0 and
       ``shift`` at 1, so the ``scan_en`` net into the 9,540 scan flops'
       SE pins and the 12 clock gates' test-enable pins, with the gates'
       checks on those pins, is timed nowhere, and the tester gets no
       setup or hold figure for it. On release 1.0 placement's design
       repair had built the net as chains up to 24 buffers deep, reaching
       the pins 130 to 1,762 ps after the port at SS.
     - High
     - The ``shift`` mode keeps ``test_mode`` at 1 and leaves ``scan_en``
       free, as an input on the scan clock with the 4 ns shift budget, so
       it times shift, slow capture and the ``scan_en`` transitions. A
       planned tree from the port replaces the repair's chains (every SE
       pin five buffers from the port), and the shift Liberty views carry
       ``scan_en``'s setup and hold.
     - Sign-off ``slack`` in ``shift`` at every corner on the release 1.1
       run (the sixteenth run); ``make own-scan-report`` (insertion and spread at the SE
       pins); the views' check. See the run record of the scan mode.
   * - S7
     - In capture (``test_mode`` high, ``scan_en`` low) the configuration
       registers run on ``clk`` through the test clock mux, so the paths
       between them and the core registers are same-clock paths whose
       hold depends on the mux's insertion, and the flow's hold repair
       read only ``func``.
     - Medium
     - The flow's hold repair at the clock-tree stage, at global route and
       in the ECO also reads the scan mode's view, in a session of its own,
       and chains the listed endpoints as far as their functional setup
       slack allows. On release 1.0 the worst such path had +8.4 ps at FF;
       the timer had already timed it in the 1.0 ``shift`` mode, since it
       applies the scan flop's D-pin checks whatever SE is.
     - Sign-off ``slack`` in ``shift`` at FF on the release 1.1 run (the
       sixteenth run: +4.4 ps at worst, capture core to config +41.8 ps);
       ``make own-scan-report`` (capture classes).
   * - S8
     - The scan-enable stage named each tree buffer's output net after the
       buffer. A SPEF reader takes ``name:node`` for an instance pin when
       a net and an instance share a name, so every stage report from the
       routing stage on timed the tree's 586 nets without parasitics, up
       to the final step's rename.
     - Medium
     - The nets are named ``scan_en_net_*``, and the stage fails on any net
       named like an instance. Each stage report fails when a driver with
       loads has no parasitics or only part of them.
     - The stage reports of the release 1.2 run (``spef_*`` lines); the
       check failed on release 1.1's ECO database (586 partly annotated
       drivers) and passed on its final database.
   * - S9
     - Repair at global route kept 25 ps of hold margin on estimated wires
       and buffered the scan view, estimated from placement, to the same
       margin. On release 1.1 that put in 10,641 buffers at endpoints that
       met hold (9,405 and 1,236), and the final database held 13,480 hold
       buffers among 79,040 cells.
     - Medium
     - Global route keeps the clock-tree stage's 10 ps and reads no scan
       view. The ECO repairs hold in both views on extracted wires.
     - ``build/layout/reports/hold_buffers.rpt`` (hold buffers by stage and
       view), sign-off hold at every corner on the release 1.2 run.
   * - S10
     - The ECO routed the whole block again after its repair, which cost
       14 to 21 ps of setup that nothing repaired, because routing inside
       its session had stopped on a pin without an access point
       (DRT-1231) and then held 177 violations. The stop came from a kept
       wire that the routing stage had split, on the pin, exactly at the
       edge between two of the router's workers; the 177 from a second
       router call in the session, which starts from the first call's
       state.
     - High
     - The ECO repairs in rounds after the last route, each in a session
       of its own with one router call. A round takes off the wires of
       the nets it changed and of every kept wire that ends on a pin away
       from the pin's access points, and routes only those.
     - The ECO's round figures on the release 1.2 run; the fifteenth
       run's ECO database routed with the split wire taken off (0
       violations).
   * - S11
     - The session that routes an ECO round read its new parasitics
       16.6 ps of setup more kindly than a new session read the same files
       (seventeenth run), so the stage would judge a round on figures that
       sign-off does not see.
     - Medium
     - Each round is judged in the next round's new session, and a last
       session only reads the final round.
     - The ECO's round figures on the release 1.2 run.
   * - S12
     - Setup repair in an ECO round can stop with RSZ-0074 when the global
       router gives it no route tree for a kept wire (``net9928`` on the
       seventeenth run), which would end the stage.
     - Medium
     - The round is tried again with that net's wire taken off after the
       incremental global route starts. The cause inside the global
       router is not known.
     - The ECO's logs on the release 1.2 run.
   * - S13
     - Placement's repair left the read-out enable behind ``ro_ready`` as a
       chain of four buffers, so the worst 100 paths at SS after routing
       all ran from ``ro_ready`` into the read-out data registers
       (-39.1 ps on release 1.1 before the ECO).
     - Medium
     - At global route, the enable networks on the worst 100 setup paths
       are rebuilt as trees planned from their load count and placement,
       and a plan is kept only where it gains.
     - The routing stage's log on the release 1.2 run.
   * - S14
     - The fifteenth and sixteenth runs routed differently from the same
       stage inputs. Detailed routing repeats byte for byte from one
       database; the clock-tree stage gave one hold buffer another
       orientation on the fifteenth run, once in four runs from an
       identical input.
     - Low
     - None in the flow. The run record gives the evidence and what the
       flow pins.
     - ``runs/excerpts/route_repeat.txt``.
   * - S15
     - After an idle period, a beat taken straight into the offer
       register was granted at the first edge where the ring clock did
       not yet tick. At the 1,024-photon limit, with the writer's head
       word on the tail word, the replay of the evicted entry was granted
       at that edge, ``replay_word`` and ``replay_ge`` behind the gate kept
       the old tail entry, and one decrement was lost for good.
     - High
     - The ring gate's enable also counts a beat arriving at the port,
       so the ring clock ticks at every edge where a grant can occur.
       Every gated register was read for the same hazard.
     - Bench case ``ring_idle_limit`` (after ``idle_gap``);
       ``make gate-compare`` and its self-test.
   * - S16
     - The AXI slave committed a write, or sampled a read, at the edge
       after raising its readies without looking at the valids there. A
       master reset with ``cfg_rst_n`` drops its valids while the readies
       are still high, so a cut write to ``DROPPED`` or ``PARITY_ERRORS``
       cleared the count.
     - Medium
     - The handshake needs the valids at that edge.
     - Bench case ``axi_reset_cut`` (after ``parity``), with the bench's
       master reset with ``cfg_rst_n``; the AXI monitor's check that
       ``s_axi_arready`` stays low while a read is in progress.
