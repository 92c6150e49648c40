Wetzlar-HIST interface
======================

This document describes what you see at the ports and registers of
``wetzlar_hist``. It is complete enough to verify the block from. The
internal structure that explains it is in the plan.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
``clk``        in    Core clock, 1.06 GHz (943 ps). In scan shift it is the
                     scan clock and clocks every scan flop.
``cfg_clk``    in    Configuration clock, ``clk`` divided by two upstream.
                     Its rising edges coincide with every other rising edge
                     of ``clk`` at the boundary.
``rst_n``      in    Core reset, active low, asynchronous to the block.
``cfg_rst_n``  in    Configuration reset, active low, asynchronous.
============== ===== ========================================================

Event stream (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ====================================================
Port              Dir   Description
================= ===== ====================================================
``ev_valid``      in    A beat of four event lanes is offered.
``ev_data[63:0]`` in    Lane ``i`` in bits ``16i+15:16i``, lane 0 first in
                        time.
``ev_ready``      out   The block takes the beat at a rising edge of ``clk``
                        where ``ev_valid`` and ``ev_ready`` are both high.
================= ===== ====================================================

Once ``ev_valid`` is high, hold it and ``ev_data`` until the beat is taken.

A lane has the following fields.

====== ==================================================================
Bits   Field
====== ==================================================================
15     Photon. The lane carries a photon on the channel and bin below.
14     Shot end. The current shot ends after this lane.
13     Reserved. Ignored.
12:10  Channel, 0 to 7.
9:0    Bin, 0 to 1,023, in units of 1 ns.
====== ==================================================================

A lane may carry a shot end without a photon. A lane with neither bit
set is empty. In a lane without the photon bit, bits 12:0 are ignored. Lanes after a shot end in the same beat belong to the next
shot, so one beat can end several shots.

Read-out bus (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===================================================
Port               Dir   Description
================== ===== ===================================================
``ro_valid``       out   A read-out word is offered.
``ro_last``        out   The word offered is word 127, the last of the
                         read-out.
``ro_data[511:0]`` out   Word ``i`` of all eight channels. Channel ``c`` is
                         in bits ``64c+63:64c``.
``ro_ready``       in    The peak detector takes the word at a rising edge
                         where ``ro_valid`` and ``ro_ready`` are both high.
================== ===== ===================================================

Channel word ``i`` holds bins ``8i`` to ``8i+7``. Bin ``8i+k`` is in byte
``k`` (bits ``8k+7:8k`` of the channel word), with the 7-bit count in
bits 6:0 and the even parity of those bits in bit 7. A byte whose parity
is bad is sent as it is stored. Counts wrap modulo 128.

``ro_valid``, ``ro_last`` and ``ro_data`` hold their values while
``ro_valid`` is high and ``ro_ready`` is low. ``ro_ready`` may be high or
low in any cycle, including while ``ro_valid`` is low.

AXI4-Lite slave and interrupt (south edge, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ==========================================
Port                    Dir   Description
======================= ===== ==========================================
``s_axi_awaddr[7:0]``   in    Write address. Bits 1:0 are ignored.
``s_axi_awvalid``       in
``s_axi_awready``       out
``s_axi_wdata[31:0]``   in
``s_axi_wstrb[3:0]``    in
``s_axi_wvalid``        in
``s_axi_wready``        out
``s_axi_bresp[1:0]``    out   ``OKAY`` (0) or ``SLVERR`` (2).
``s_axi_bvalid``        out
``s_axi_bready``        in
``s_axi_araddr[7:0]``   in    Read address. Bits 1:0 are ignored.
``s_axi_arvalid``       in
``s_axi_arready``       out
``s_axi_rdata[31:0]``   out
``s_axi_rresp[1:0]``    out   ``OKAY`` (0) or ``SLVERR`` (2).
``s_axi_rvalid``        out
``s_axi_rready``        in
``irq``                 out   High while an enabled status bit is set.
======================= ===== ==========================================

The protection signals (``AxPROT``) are not present. The slave has one
write and one read in progress at most. A write is taken only when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and the slave then
raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. The
register is written at that edge. ``s_axi_bvalid`` rises at the next edge
and stays high until ``s_axi_bready`` is seen high. A read is taken at
the edge where ``s_axi_arvalid`` and ``s_axi_arready`` are both high, and
the register is sampled at that edge. ``s_axi_rvalid`` rises at the next
edge and stays high until ``s_axi_rready`` is seen high. The master may
hold ``bready`` and ``rready`` high or drive them at random.

``cfg_rst_n`` is the reset of the AXI interface (ARESETn). Reset the
master with it. A request whose valids fall before the edge that would
take it, as a master in reset drives them, is not taken.

Test
~~~~

======================== ===== ==========================================
Port                     Dir   Description
======================== ===== ==========================================
``test_mode``            in    0 in functional mode. 1 in scan shift and
                               capture: ``cfg_clk`` is then replaced by
                               ``clk`` inside the block.
``scan_en``              in    Scan shift enable. Also opens every root
                               clock gate.
``scan_in[N-1:0]``       in    Scan chain inputs.
``scan_out[N-1:0]``      out   Scan chain outputs. The chains invert.
======================== ===== ==========================================

Hold ``test_mode`` and ``scan_en`` low in functional mode. The number of
chains ``N`` and their lengths are given in the plan.

Registers
---------

All registers are 32 bits wide at word addresses. Unused bits read as 0.

======= ================= ====== ======== ================================
Offset  Name              Access Reset    Description
======= ================= ====== ======== ================================
0x00    ``WINDOW``        RW     64       Bits 6:0: window length ``W`` in
                                          shots. A written value below 2
                                          is stored as 2, above 64 as 64.
0x04    ``IRQ_ENABLE``    RW     0        Bit 0: dropped events. Bit 1:
                                          parity errors.
0x08    ``IRQ_STATUS``    RO     0        Bit 0: ``DROPPED`` is not zero.
                                          Bit 1: ``PARITY_ERRORS`` is not
                                          zero.
0x0C    ``DROPPED``       RO, WC 0        Events evicted from the window.
                                          Saturates at 2^32-1. Any write
                                          clears it.
0x10    ``PARITY_ERRORS`` RO, WC 0        Bytes read with bad parity.
                                          Saturates at 2^32-1. Any write
                                          clears it.
======= ================= ====== ======== ================================

``WINDOW`` and ``IRQ_ENABLE`` take byte 0 of the data when ``wstrb[0]``
is set, and are unchanged otherwise. ``WINDOW`` stores byte 0, read as a
number from 0 to 255, clamped to 2 to 64 (0x80 stores 64). A write to
``IRQ_STATUS`` is answered with ``OKAY`` and changes nothing. A write to ``DROPPED`` or
``PARITY_ERRORS`` clears it whatever the strobes. An access to any other
offset is answered with ``SLVERR``, a read then returns 0, and a write
changes nothing.

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered in the ``cfg_clk``
domain. It falls once the cause is cleared, so clear the count that set
it.

Behaviour
---------

Histogram
~~~~~~~~~

Every photon lane that the block accepts adds one to the count of its
channel and bin. When its shot leaves the window, the same count is
decremented. At every shot end the block streams out all 128 words of
the eight histograms, one read-out of 128 words for each shot end, in
order of the shot ends.

The read-out of shot ``n`` (shots are counted from 0 after a core reset)
holds the photons of shots ``n-W+1`` to ``n`` that are still in the
window, cut to the last 1,024 of those photons. ``W`` is the value of
``WINDOW`` at the ``clk`` edge that accepted the beat holding the
shot-end marker of shot ``n``. After that read-out, shot ``n-W+1`` leaves
the window too, so that the next read-out can again hold ``W`` shots. A
shot that has left the window never returns, so after ``W`` grows the
read-outs hold fewer than ``W`` shots until new shots fill the window.

The block keeps at most 1,024 photons in the window. When a photon
arrives and 1,024 photons of shots still in the window are kept, the
oldest of them is evicted and ``DROPPED`` grows by one. Photons of shots
that have left the window are never counted as dropped, however late
their decrements are made.

The reference model in ``model/`` gives every read-out word and
``DROPPED`` from the accepted beats, the ``WINDOW`` value at each shot end
and the bits that the bench flips in the memories.

Latencies without contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the edge where the beat is accepted (edge 0).
Without contention means that the block was idle before the beat (no
update in flight, no replay or read-out running, and ``ro_ready`` high)
and that the beat's photons need at most one memory access in each
channel. Two consecutive photons of a channel on one word share an
access. Each further access in one channel adds one cycle to both
latencies.

============================================== =========================== =======
Latency                                        Design                      Bound
============================================== =========================== =======
Photon accepted to the write of its bin        8                           9
Shot end accepted to word 0 transferred        12 (7 for a beat that holds 13
                                               only the shot end)
============================================== =========================== =======

The update latency is measured at the memory write edge. The read-out
latency is measured at the edge where word 0 is taken with ``ro_ready``
high.

Throughput
~~~~~~~~~~

At the default ``QUEUE_DEPTH`` of 10, the block sustains three events per
cycle with their decrements, on channels spread evenly. The bench's
workload run gives 3,153 events per 1,000 cycles. With ``QUEUE_DEPTH`` at
8 the same run gives 2,932, which misses the requirement of three events
per cycle. From a depth of 8 up, one channel alone retires at least one
update per cycle, also with every update on one word. At a depth of 4 a
channel retires about 0.6 updates per cycle on spread words. The rates
are measured as the plan states.

Resets
~~~~~~

Each reset is synchronized inside the block on both edges, so the logic
enters and leaves reset at a clock edge of its own domain, two edges
after the port changes.

===================== ========================= ===========================
Reset                 Minimum low time          What it does
===================== ========================= ===========================
``rst_n`` alone       4 ``clk`` cycles          Clears the FIFO, the ring,
                                                the update pipelines, the
                                                read-out, the counts and
                                                the shot count. Clears
                                                both histograms of every
                                                channel in 64 cycles after
                                                release. ``ev_ready`` and
                                                ``ro_valid`` are low from
                                                the second ``clk`` edge
                                                after ``rst_n`` falls until
                                                the clear ends.
                                                ``ev_ready`` rises at the
                                                66th ``clk`` edge after the
                                                first edge that samples
                                                ``rst_n`` high. The AXI
                                                slave keeps answering.
``cfg_rst_n`` alone   3 ``cfg_clk`` cycles      Returns ``WINDOW`` and
                                                ``IRQ_ENABLE`` to their
                                                defaults, keeps the counts
                                                and drops any
                                                AXI transfer in progress.
                                                The AXI ready and valid
                                                outputs are low from the
                                                second ``cfg_clk`` edge
                                                after ``cfg_rst_n`` falls
                                                until one edge after it is
                                                released inside. Events
                                                keep flowing. A shot end
                                                accepted at the first six
                                                ``clk`` edges after
                                                ``cfg_rst_n`` falls may use
                                                the old ``W`` or 64. Later
                                                ones, until the release,
                                                use 64.
Both                  3 ``cfg_clk`` cycles      Both of the above.
===================== ========================= ===========================

A beat or AXI transfer that was accepted before its domain entered reset
is dropped without a response. A read-out in progress when ``rst_n``
falls ends without ``ro_last``. ``DROPPED`` and ``PARITY_ERRORS`` read as
0 while the core is in reset and after it. A read of ``DROPPED`` or
``PARITY_ERRORS`` sampled at the first six ``clk`` edges after ``rst_n``
falls may still return the old count.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one
address or resource.

================================================ ===========================
Case                                             Outcome
================================================ ===========================
Increment and decrement of one bin in one cycle  Both apply, in free order.
                                                 The count changes by their
                                                 sum.
Updates to one word in back-to-back cycles       Each sees the word with
                                                 every earlier update
                                                 applied. No stall.
Read-out against updates                         Each read-out is an exact
                                                 snapshot at its shot end.
                                                 Updates of later lanes
                                                 wait for the sweep.
Ring write against replay and eviction           Order free. New photons
                                                 wait for ring space that
                                                 a replay frees, and only
                                                 an eviction of a photon
                                                 still in the window is
                                                 counted.
Counter event against its clear                  The clear takes effect at
                                                 one ``clk`` edge. Events
                                                 counted at that edge are
                                                 counted after the clear.
AXI write and read of one register in one cycle  The read returns the value
                                                 before the write.
``WINDOW`` write against a running replay        The replay goes on with
                                                 the window that started
                                                 it. The new value applies
                                                 from the next shot end.
``WINDOW`` write against a shot end              The value held before the
                                                 edge that accepts the
                                                 marker applies. A write
                                                 taken at that edge applies
                                                 from the next shot end.
================================================ ===========================
