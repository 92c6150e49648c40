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

The picture shows the routed block of the seventh routed run (`make gds`, drawn by the routing step without the supply nets and reduced by `make picture`): histogram macros in facing pairs along the north and south edges with each channel's logic between them, the four ring macros in the middle band, the event pins on the west edge, the read-out pins on the east edge and the AXI pins on the south edge. `doc/images/placed_units.png` colours the placed flops by unit.

## Status

The limits are those of the locked limits file as it now stands: power and static drop at SS, and the die-area goal of the frozen outline.

**Not signed off.** No run has yet given `SIGNOFF PASS` on the limits as they now stand. The nearest is the seventh routed run: its `make signoff` passed every sign-off check in both modes except `record`, whose figures were still those of the fourth run at TT. `signoff run --record` on the same build from this checkout then renewed `runs/signoff.csv`, and failed only `rtl`, because this checkout's RTL already clears the offer register in reset. On that run setup is +3.5 ps at SS and hold +5.2 ps at worst (FF, `shift`), static drop is 2.11% at SS, and the idle power check passed at SS with 12.7% (2.772 mW over 21.830 mW), against 19.2% on the clean rebuild before the fixes. Every own check passed but the four-state check. The run record is `runs/release_run.rst`, with `runs/excerpts/idle_units_run7.txt` and `runs/excerpts/own_checks_run7.txt`. `signoff/pending` lists the eighth run's setup miss with its figure.

**Open.**

- The seventh run's RTL (`e3fdfa2`) fails the four-state check: the offer register held its power-up value until the first beat, and `ev_ready`, `ro_valid`, `ro_last` and `irq` went unknown in gate-level simulation. Commit `132d9f2` clears the register in reset, and the check passes on its synthesis netlist. The eighth run, a clean `make signoff` at `132d9f2`, missed setup at SS: -56.6 ps after detailed routing and -43.3 ps after the ECO. Its clock-tree step left the ring's gated subtree 37 ps early, and repair at global route mended the hold misses that followed with buffers on the `ro_ready` input, in front of the read-out's enable tree. Its sign-off read -42.6 ps at SS on 1,154 of 20,610 endpoints, after its leakage step had let other paths slow down to the missed slack (the step now swaps nothing in that case). The four-state check passed on its final netlist. The block at `132d9f2` is therefore not signed off.
- Release 1.0 is not made: no clean `make signoff` at one commit has passed every sign-off and own check, so `signoff run --release` was not run, and the DRC deck has not been run with further seeds on a release build.
- Setup at SS has little margin (+3.5 ps on the seventh run), because the leakage step uses setup slack down to its floor.
- The ECO's hold margin of 5 ps covers the flow's readings on the present flow; on the third run, whose clock trees were not yet balanced, sign-off read up to 21.2 ps less hold on port paths than the ECO's view.
- Sign-off still counts the queue mutant that the SBY proof clears as a survivor (19 of 20 in control).
- The register-file macros have a typical view only, so macro timing at SS and FF and the macro power are estimates.
- Detailed routing does not repeat exactly between runs, and the CTS gate alignment can leave a gated subtree 30 to 40 ps off the mean (see the eighth run in the run record).

## Targets and results

The figures come from the seventh routed run (`build/run7`): a clean checkout of `a7951ab` with an empty build folder, taken to detailed routing at 6 threads, after which the fixes of `22bb668` (ECO slew repair, leakage floor) were pulled in and `make signoff THREADS=8` redid the ECO, the leakage step, the GDS, sign-off and the own checks. Its RTL is that of `e3fdfa2`. The sign-off figures are those of its `make signoff`, which passed every check but `record`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 943 ps, setup at SS, `func` | +3.5 ps (TT +122.2 ps, FF +172.5 ps); `shift` +898.5 ps or more | sign-off, seventh run |
| Hold at every corner and mode | +5.2 ps worst (FF); SS +18.8 ps, TT +11.7 ps, FF +5.2 ps | same |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, same |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,150 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.3% branches | same |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the 20th is proved to change no output) | same |
| About 64,000 cells after synthesis and 78,000 routed at `QUEUE_DEPTH` 10 (plan, section Sizes) | 64,624 cells after synthesis, 77,380 placed standard cells | same |
| Utilization 52%, outline 1.5:1, die at most 27,338 um2 | die 202.50 x 135.00 um (27,338 um2) | same |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router or DRC violation | same |
| Port registers within 5% of the period of the mean clock arrival | 38.4 ps worst in `shift`, 24.8 ps in `func` (limit 47 ps) | same |
| Clock-pin slew at most 60 ps at TT | 37.3 ps | same |
| Static IR drop at most 3% per rail, at SS | 2.11% (13.3 mV of 630 mV) | same |
| Power at SS on the workload | 150.1 mW, of which 128.3 mW in the macros (1.2 mW each at full activity, an estimate) | same |
| SLVT at most 25% of cells | 1.83% of 77,380 cells (LVT 20.2%, RVT 77.9%) | `make own-checks`, seventh run |
| Scan chains of at most 500 flops | 22 chains: 21 of 450 or 451 flops and the configuration domain's 73 | same |
| Every chain shifts | all 22 chains | same |
| No control output unknown after reset (four-state) | fails on this run's RTL: `ev_ready`, `ro_valid`, `ro_last` and `irq` unknown; passes on the synthesis netlist of `132d9f2` | same |
| Idle standard-cell power at most 15% of full load, at SS | 12.7% (2.772 mW over 21.830 mW); TT 10.3%, FF 10.3% | same |
| `cfg_clk` balanced with `core_clk` | mean insertion of `core_clk` less `cfg_clk`: +2.7 ps at SS, +2.1 ps at TT, +5.4 ps at FF | same |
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
