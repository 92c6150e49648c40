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

The picture shows the placed block of commit `14903f5` (`make place`,
drawn by `scripts/unit_map.py`): histogram macros in facing pairs along
the north and south edges with each channel's logic between them, the
ring macros in the middle band, the input FIFO (orange) at the west
edge, the ring logic (red), the channels (green and cyan) and the
read-out collector (blue) at the east edge.

**Status.** The RTL, testbench, reference model, Murphi models and the
flow are in place, and the flow reaches a routed GDS that meets setup
and hold at SS, TT and FF in the flow's own reports. The block is not
signed off: no full sign-off run has been made yet, the port registers
are up to 67 ps off the mean clock arrival, the idle power ratio
estimated at placement is over its limit, and the RTL is not frozen.
Open items stand in `signoff/pending`.

## Targets and results

The function and placement figures come from the CI run (`make test`,
8 threads) on commit `14903f5`. The routed figures come from the second
routed run (`runs/second_route.rst`), made on the same commit with the
settings that are now the defaults.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 943 ps, SS, func | WNS +33.7 ps, TNS 0 after placement (ideal clocks); +27.7 ps, TNS 0 after routing | CI at `14903f5`; second routed run |
| Hold at FF, 8 ps uncertainty | +3.8 ps after routing (+2.1 ps at SS) | second routed run |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, CI at `14903f5` |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,150 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.2% branches | CI at `14903f5` |
| Mutants: 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | same |
| About 50,000 cells | 64,233 cells (57,626 without buffers and ties) | CI at `14903f5` |
| Utilization 52%, outline 1.5:1 | 52.2% at the floorplan, die 202.50 x 135.00 um | CI at `14903f5` |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no overflow, no router violation | second routed run |
| SLVT at most 25% of cells | 6.7% of placed cells | CI at `14903f5` (placement area report) |
| Scan chains of at most 500 flops | 22 chains, 433 to 451 flops | first routed run |
| Port registers within 5% of the period of the mean clock arrival | 67.4 ps at SS (limit 47 ps) | second routed run |
| No instance of the withdrawn 128x64 macro | none in the netlist or any saved database | CI at `14903f5` |
| No control output unknown after reset (four-state) | none unknown | `make own-xcheck` on the netlist of `00a1f23` |
| Idle standard-cell power at most 15% of full load | 20.3%, estimated at placement with ideal clocks | `make own-idle-power` on the placed database of `0a91767` |
| Static IR drop at most 3% per rail | not measured yet | |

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
| `make gds` | Scan stitching, clock trees, routing, extraction and the GDS |
| `make signoff` | Everything to the GDS, then `signoff run` and the project's own checks |
| `make own-checks-selftest` | The project's own checks on bad inputs, each of which must fail |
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
