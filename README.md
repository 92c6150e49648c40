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

The picture shows the routed block of the thirteenth run (drawn by the routing step of `make gds` without the supply nets, before the ECO, and reduced by `make picture`): histogram macros in facing pairs along the north and south edges with each channel's logic between them, the four ring macros in the middle band, the event pins on the west edge, the read-out pins on the east edge and the AXI pins on the south edge. `doc/images/placed_units.png` colours the placed flops by unit.

## Status

The limits are those of the locked limits file as it now stands: power and static drop at SS, and the die-area goal of the frozen outline.

**Release 1.0: `SIGNOFF PASS`.** The thirteenth run is the release run. `make signoff THREADS=8` in a clean checkout of `2930ec1` with an empty build folder ran straight through to the GDS in about 2 hours 35 minutes and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, and every own check passed. Setup is +10.8 ps at SS in `func`, hold +7.7 ps at worst (FF), static drop 2.11% at SS, power 150.0 mW at SS, and the idle power check passed at SS with 13.0% (2.834 mW over 21.739 mW). `signoff run --release` on the same build, from this repository at `2930ec1`, ended `SIGNOFF PASS wetzlar_hist: 29 passed`, with `lock` compared, and `signoff run --record` renewed `runs/signoff.csv` from it. Later commits change only documents, run records and the layout picture. At `a805948`, `make signoff` on the same build read every stage's inputs unchanged and again ended `SIGNOFF PASS wetzlar_hist: 28 passed`, with every own check passing. The release is tagged `v1.0`. The run record is `runs/release_run.rst`, with `runs/excerpts/signoff_run13.txt`, `runs/excerpts/release_run13.txt` and `runs/excerpts/own_checks_run13.txt`. `signoff/pending` lists no open item.

DRC with ten further seeds on the release GDS was clean in every run, and with the draw of the full runs covered 218 of the die's 294 windows (`scripts/drc_windows.py`, `runs/excerpts/drc_seeds_run13.txt`). `make views` on the release build wrote every hand-off view and each passed its check (693 s), and `make views-selftest` saw every broken view fail (147 s). The release notes are in `doc/integration.rst`.

**Open, and what the run did not cover.**

- Setup at SS has 10.8 ps of margin at sign-off. The flow's own session, which loads SS and FF together, reads the port budgets from another reference register than sign-off (the register nearest the mean clock arrival depends on the corners loaded); on the twelfth run the difference reached 17 to 21 ps on `ro_ready`. The ECO therefore repairs setup to 30 ps in its own view.
- Many paths lie within a few picoseconds of the worst, since the leakage step slows paths down to the setup that the ECO left (its floor was 10.3 ps at SS). On the twelfth run one stage of the read-out's enable tree took 136 ps at SS (a `BUFx12f` with a long wire) on the paths from `ro_ready`. Better buffering of that net was not tried.
- The `scan_en` port drives 14 scan-enable pins in channel 4 directly. Neither sign-off mode times them (both hold `scan_en` by case analysis); in the flow's view with `scan_en` free the ECO gives each a chain of delay buffers.
- DRC ran on 218 of the die's 294 windows, not on all of them.
- The register-file macros have a typical view only, so macro timing at SS and FF and the macro power are estimates.
- Detailed routing at 8 threads does not repeat exactly. The thirteenth run read every stage up to global-route repair the same as the twelfth, line for line, and 1.6 ps less setup after detailed routing (-25.8 against -24.2 ps).

## Targets and results

The figures come from the thirteenth run (`build/run13`): `make signoff THREADS=8` in a clean checkout of `2930ec1` with an empty build folder, straight through. Its RTL is that of `132d9f2`. The sign-off figures are those of its `make signoff`, which ended `SIGNOFF PASS`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 943 ps, setup at SS, `func` | +10.8 ps (TT +122.2 ps, FF +162.0 ps); `shift` +897.4 ps or more | sign-off, thirteenth run |
| Hold at every corner and mode | +7.7 ps worst (FF); SS +22.9 ps, TT +14.9 ps, FF +7.7 ps | same |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, same |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,150 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.3% branches | same |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the 20th proved equivalent) | same |
| About 64,000 cells after synthesis and 78,000 routed at `QUEUE_DEPTH` 10 (plan, section Sizes) | 64,595 cells after synthesis, 77,658 placed standard cells | same |
| Utilization 52%, outline 1.5:1, die at most 27,338 um2 | die 202.50 x 135.00 um (27,338 um2) | same |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router or DRC violation | same |
| Port registers within 5% of the period of the mean clock arrival | `func`: 27.3 ps worst on `core_clk` (limit 47.2 ps), 2.3 ps on `cfg_clk` (limit 94.3 ps); `shift`: 46.4 ps (limit 500 ps) | same |
| Clock-pin slew at most 60 ps at TT | 39.1 ps | same |
| Static IR drop at most 3% per rail, at SS | 2.11% (13.3 mV of 630 mV) | same |
| Power at SS on the workload | 150.0 mW, of which 128.3 mW in the macros (1.2 mW each at full activity, an estimate) | same |
| SLVT at most 25% of cells | 1.82% of 77,658 cells (LVT 20.4%, RVT 77.8%) | `make own-checks`, thirteenth run |
| Scan chains of at most 500 flops | 22 chains: 21 of 450 or 451 flops and the configuration domain's 73 | same |
| Every chain shifts | all 22 chains | same |
| No control output unknown after reset (four-state) | none unknown on the final netlist | same |
| Idle standard-cell power at most 15% of full load, at SS | 13.0% (2.834 mW over 21.739 mW); TT 10.7%, FF 10.7% | same |
| `cfg_clk` balanced with `core_clk` | mean insertion of `core_clk` less `cfg_clk`: -4.9 ps at SS, -5.1 ps at TT, -1.9 ps at FF | same |
| No instance of the withdrawn 128x64 macro | none in the netlist or any saved database | CI |

At `QUEUE_DEPTH` 8, the depth of the original plan, the workload run gives 2,932 events per 1,000 cycles, below the three events per cycle that the specification asks for at 8 entries. The depth was set to 10, the smallest that meets the locked rate goal (see `runs/rate_study.rst`). The planned size of the plan replaces the specification's estimate of about 50,000 cells. About a third of the synthesized cells are the read-out collector, with its skid buffer of four 513-bit words, and the ring's shot table of 64 start pointers.

## Using the repository

You need the installed tools `yosys`, `openroad`, `verilator`, `iverilog`,
`klayout`, `sby` (for `make formal-mutants`), ImageMagick's `convert` (for `make picture` only), the ASAP7
platform under `$FLOW_HOME`, and `signoff`, the project's sign-off
command. `rumur` (Debian package) is needed for
`make model` only.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the sign-off function checks, the flow through global placement with its stage checks, the early sign-off, and the floorplan check with its self-tests |
| `make synth` | Synthesis and the cell count by unit |
| `make place` | Scan flop swap, floorplan, power grid, placement and reports |
| `make gds` | Scan stitching, clock trees, routing, extraction, the timing ECO stage, the leakage step and the GDS |
| `make views` | The hand-off views of a routed run (LEF, early and late Liberty for each mode and corner, netlists with and without supplies, SPEF, GDS, self-contained SDCs, pin order) and their check; `make views-selftest` breaks each view |
| `make signoff` | Everything to the GDS, then `signoff run` and the project's own checks |
| `make own-checks-selftest` | The project's own checks on bad inputs, each of which must fail |
| `make model` | The two Murphi models and their fault variants (not in CI) |
| `make formal-mutants` | The SBY proofs that clear the queue mutant that no bench run can reach (not in CI) |
| `python3 scripts/timing_compare.py` | The flow's slack against a sign-off run's on the same database, by corner and mode |
| `$PYTHON_EXE scripts/drc_windows.py` | The die windows that several sign-off DRC runs (`--seed`) checked together |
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
