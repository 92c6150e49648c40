# Wetzlar-HIST

Wetzlar-HIST is the sliding-window photon histogram unit of a scanning
SPAD lidar receiver. It takes four photon events a cycle from the TDC
aggregator, keeps a histogram of arrival times for eight channels over a
window of 2 to 64 shots, and streams all 128 words of the eight
histograms to the peak detector at every shot end. The block is one flat
level, `wetzlar_hist`, on ASAP7 at 1.06 GHz, with twenty
`fakeregfile_64x64` two-port macros: sixteen for the histograms and four
for the event ring.

![Placed block, flops coloured by unit](doc/images/placed_units.png)

The picture shows the placed block of commit `c905f28` (`make place`,
drawn by `scripts/unit_map.py`): histogram macros in facing pairs along
the north and south edges with each channel's logic between them, the
ring macros in the middle band, the input FIFO (orange) at the west
edge, the ring logic (red), the channels (green and cyan) and the
read-out collector (blue) at the east edge.

**Status.** The RTL, testbench, reference model, Murphi models and the
flow through placement are in place. The block is not signed off: clock
tree, routing, GDS and the full sign-off run are not built yet, and the
RTL is not frozen.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 943 ps, SS, func | WNS +9.6 ps, TNS 0 after placement, ideal clocks | `make place` at `c905f28` |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, `signoff run --only bench` at `c905f28` |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,153 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,009.7 updates per 1,000 cycles | bench `one_channel`, same |
| About 50,000 cells | 61,913 cells (55,537 without buffers and ties) | `make synth` at `c905f28` |
| Utilization 52%, outline 1.5:1 | 51.9% at the floorplan, die 200.88 x 133.92 um | `make place` at `c905f28` |
| Signals on M1 to M7, M8 and M9 for power | global route on M2 to M7, no overflow | same |
| SLVT at most 25% of cells | 6.1% | same |
| Scan chains of at most 500 flops | not stitched yet (21 chains planned, about 447 flops each) | `make synth` at `c905f28` |
| No instance of the withdrawn 128x64 macro | none in the netlist or any saved database | `make place` at `c905f28` |
| Idle standard-cell power at most 15% of full load | not measured yet | |
| Static IR drop at most 3% per rail | not measured yet | |
| Setup and hold at every corner, routed | not run yet | |

At `QUEUE_DEPTH` 8, the depth of the original plan, the workload run
gives 2,932 events per 1,000 cycles, below the three events per cycle
that the specification asks for at 8 entries. The depth was set to 10,
the smallest that meets the locked rate goal (see `runs/rate_study.rst`).
The cell count is over the planned 50,000 at every depth from 4 to 16,
mainly because of the read-out skid buffer (four 512-bit words) and the
ring's shot table.

## Using the repository

You need the installed tools `yosys`, `openroad`, `verilator`, `iverilog`,
`klayout`, the ASAP7 platform under `$FLOW_HOME`, and `signoff`, the
project's sign-off command. `rumur` (Debian package) is needed for
`make model` only.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the sign-off function checks, the flow through global placement with its stage checks, the early sign-off, and the floorplan check with its self-tests |
| `make synth` | Synthesis and the cell count by unit |
| `make place` | Scan flop swap, floorplan, power grid, placement and reports |
| `make model` | The two Murphi models and their fault variants (not in CI) |
| `python3 -m pytest model` | The reference model's tests |
| `python3 tests/gen_cases.py` | Regenerates the bench's case files from the reference model |

The test command of the project is `make test`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, for verification.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model_checking.rst`: the Murphi models and their findings.
- `doc/verification.rst`: the bench runs.
- `doc/integration.rst`: notes for the chip integration.
- `runs/`: run records and the table of runs.
