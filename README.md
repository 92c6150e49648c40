# Wetzlar-HIST

Wetzlar-HIST is the sliding-window photon histogram unit of a scanning
SPAD lidar receiver. It takes four photon events a cycle from the TDC
aggregator, keeps a histogram of arrival times for eight channels over a
window of 2 to 64 shots, and streams all 128 words of the eight
histograms to the peak detector at every shot end. The block is one flat
level, `wetzlar_hist`, on ASAP7 at 1.06 GHz, with twenty
`fakeregfile_64x64` two-port macros: sixteen for the histograms and four
for the event ring.

![Routed block](doc/images/routed.png)

The picture shows the routed block of the fourth routed run (commit
`c5d89c5`, `make gds`, drawn by the routing step without the supply nets
and reduced by `make picture`): histogram macros in facing pairs along
the north and south edges with each channel's logic between them, the
four ring macros in the middle band, the event pins on the west edge, the
read-out pins on the east edge and the AXI pins on the south edge.
`doc/images/placed_units.png` colours the placed flops by unit.

**Status.** The block is signed off on the fourth routed run:
`signoff run signoff/wetzlar_hist.toml` gave `SIGNOFF PASS` in both modes
(`runs/excerpts/signoff_run4.txt`), and every own check of `make
own-checks` passed (`runs/excerpts/own_checks_run4.txt`). `signoff/pending`
is empty. The run record is `runs/first_signoff.rst`. A clean rebuild
with `make signoff` at commit `660c92e`, in which the ECO stage mended a
2.6 ps hold miss, also gave `SIGNOFF PASS` (setup +22.3 ps at SS, hold
+0.1 ps at FF, `runs/excerpts/signoff_run5.txt`). Hold is met by a thin
margin in both runs. The own checks of the rebuild passed as well (idle ratio 13.9%).

**RTL freeze.** The RTL is frozen at commit `96c6986` (the shot table's
clock gate, the last change that a run called for). From there on an RTL
change needs a reason from a report, a review or a failing test. The die
outline is fixed at 202.50 x 135.00 um (`DIE_SIZE`).

## Targets and results

The routed and sign-off figures come from the fourth routed run, made
with `make gds BUILD=build/run4 THREADS=8` at commit `c5d89c5` (RTL of
`96c6986`), and its sign-off run. The later commits fixed the die outline
to the one that run computed and added the ECO stage, which finds nothing
to repair on that database. The function figures are those of the same
sign-off run.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 943 ps, setup at SS, `func` | +19.5 ps (TT +99.2 ps, FF +121.6 ps) | sign-off, fourth run |
| Hold at every corner and mode | +1.6 ps worst (FF), +1.9 ps at SS, +4.9 ps at TT | same |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, same |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,150 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.3% branches | same |
| Mutants: 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | same |
| About 50,000 cells | 64,161 cells (57,534 without buffers and ties) | same |
| Utilization 52%, outline 1.5:1 | 52.1% at the floorplan, die 202.50 x 135.00 um | fourth run |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no overflow, no router or DRC violation | sign-off, fourth run |
| Port registers within 5% of the period of the mean clock arrival | 33.5 ps worst (limit 47 ps) | same |
| Clock-pin slew at most 60 ps at TT | 26.6 ps | same |
| Static IR drop at most 3% per rail | 1.71% (12.0 mV) | same |
| SLVT at most 25% of cells | 6.36% of 77,720 cells | `make own-checks`, fourth run |
| Scan chains of at most 500 flops | 22 chains, 73 to 451 flops | same |
| Every chain shifts | all 22 chains | same |
| No control output unknown after reset (four-state) | none unknown | same |
| Idle standard-cell power at most 15% of full load | 13.9% (3.794 mW over 27.267 mW at TT) | same |
| `cfg_clk` balanced with `core_clk` | mean insertion of `core_clk` less `cfg_clk`: -7.0 ps at SS, -5.2 ps at TT | same |
| No instance of the withdrawn 128x64 macro | none in the netlist or any saved database | CI |

At `QUEUE_DEPTH` 8, the depth of the original plan, the workload run
gives 2,932 events per 1,000 cycles, below the three events per cycle
that the specification asks for at 8 entries. The depth was set to 10,
the smallest that meets the locked rate goal (see `runs/rate_study.rst`).
The cell count is over the planned 50,000 at every depth from 4 to 16,
mainly because of the read-out skid buffer (four 512-bit words) and the
ring's shot table.

## Using the repository

You need the installed tools `yosys`, `openroad`, `verilator`, `iverilog`,
`klayout`, ImageMagick's `convert` (for `make picture` only), the ASAP7
platform under `$FLOW_HOME`, and `signoff`, the project's sign-off
command. `rumur` (Debian package) is needed for
`make model` only.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the sign-off function checks, the flow through global placement with its stage checks, the early sign-off, and the floorplan check with its self-tests |
| `make synth` | Synthesis and the cell count by unit |
| `make place` | Scan flop swap, floorplan, power grid, placement and reports |
| `make gds` | Scan stitching, clock trees, routing, extraction, the timing ECO stage and the GDS |
| `make views` | The hand-off views of a routed run (LEF, Liberty for each corner, netlist, SPEF, GDS, SDC) |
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
