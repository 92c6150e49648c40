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

The picture shows the routed block of the sixteenth run, the release 1.1 run (drawn by the routing step of `make gds` without the supply nets, before the ECO, which routed the block again, and reduced by `make picture`): histogram macros in facing pairs along the north and south edges with each channel's logic between them, the four ring macros in the middle band, the event pins on the west edge, the read-out pins on the east edge and the AXI pins on the south edge. `doc/images/placed_units.png` colours the placed flops by unit.

## Status

The limits are those of the locked limits file as it now stands: power and static drop at SS, and the die-area goal of the frozen outline.

**Release commits.** Release 1.0 is `78d2efd` (its flow and configuration are those of `2930ec1`). Release 1.1 is `53e5d8f`; its flow and configuration are those of `15602a2`, and the commits between them add only documents and run records. Later commits add run records, documents and a drawing option (`--map`) of `scripts/drc_windows.py`, which no stage or check uses. An earlier candidate, `eb0b75f`, had the same flow but no clean run. The RTL froze at `132d9f2`, and no later commit changes it. Tags do not travel with every clone, so these hashes are the reference.

**Release 1.1: `SIGNOFF PASS`, with the scan mode timing `scan_en`.** The `shift` mode now holds `test_mode` at 1 and leaves `scan_en` free, so it times shift, slow capture and `scan_en` itself at the scan clock: 30,739 timed endpoints against 21,187 before (`runs/scan_mode.rst`). A planned tree (`flow/scan_enable_tree.py`) replaces the buffer chains of placement's repair, so every SE pin is five buffers from the port. The flow's hold repair at the clock-tree stage, at global route and in the ECO also reads the scan mode's view. The sixteenth run is the release 1.1 run. `make signoff THREADS=8` in a clean checkout of `53e5d8f` with an empty build folder ran straight through in 3 hours 1 minute and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, and every own check passed (`runs/excerpts/signoff_run16.txt`, `runs/excerpts/own_checks_run16.txt`). `signoff run --release` on the same build ended `SIGNOFF PASS wetzlar_hist: 29 passed`, the lock compared (`runs/excerpts/release_run16.txt`). `signoff run --record` on the same build then renewed `runs/signoff.csv` with its figures and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, the lock compared (`runs/excerpts/record_run16.txt`). Setup at SS in `func` is +9.9 ps (1.0: +10.8 ps) and hold +4.4 ps at worst (FF; 1.0: +7.7 ps); `shift` setup is +897.3 ps and hold +4.4 ps. Power is 150.1 mW at SS and the static drop 2.11%. The scan report among the own checks: `scan_en` reaches the scan flops' SE pins 342 to 415 ps after the port at SS, a spread of 73 ps (1.0: 1,606 ps), and the worst capture hold at FF is +41.8 ps (1.0: +8.4 ps). `make views` on the release build passed every check (838 s), and `make views-selftest` saw every broken view fail (173 s). The `shift` models carry `scan_en`'s setup and hold: 399 ps and 39 ps at SS (`runs/excerpts/views_run16.txt`). The fifteenth run, whose ECO, leakage step and final step were rerun on the same build while the ECO's routing and the final names were fixed, made the earlier candidate; its figures stay in the run record.

**Release 1.0: `SIGNOFF PASS`.** The thirteenth run is the release 1.0 run. `make signoff THREADS=8` in a clean checkout of `2930ec1` with an empty build folder ran straight through to the GDS in about 2 hours 35 minutes and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, and every own check passed. `signoff run --release` on the same build ended `SIGNOFF PASS wetzlar_hist: 29 passed`. The run record is `runs/release_run.rst`.

**Flow after release 1.1 (release 1.2 candidate `9eec2ab`, no clean run yet).** The flow now closes on the final wires: the ECO repairs in rounds after the last route, each in a session of its own, takes off only the wires of the nets it changed (and of any kept wire that ends on a pin away from its access points, the cause of the DRT-1231 stop on the fifteenth run), routes those nets incrementally, and stops when its targets are met or a round gains nothing (`flow/eco.tcl`). Global route keeps 10 ps of hold margin and no longer buffers the placement-estimated scan view, the enable networks on the worst 100 setup paths are rebuilt as planned trees at global route (`flow/enable_tree.tcl`), the scan-enable tree's nets are named apart from their buffers, and every stage report fails on nets that the SPEF leaves unannotated. The figures below are still those of release 1.1 until the clean run of the candidate is recorded; the causes found are in `runs/release_1_2.rst`.

**Open, and what the runs did not cover.** The first four items describe the release 1.1 flow; the flow after it addresses them.

- The ECO's detailed routing inside its own session stopped on a pin without an access point (`g_chan[2].u_chan.u_queue.entry[69]_reg/SE`) on the fourteenth and fifteenth runs, and then held 177 violations; the cause was not found. The ECO now routes the whole block from a new global route in a session of its own, after its hold repair. On the sixteenth run that left hold at +2.1 ps at FF in the flow's view after the ECO (+4.4 ps after the leakage step and at sign-off).
- Routing the whole block again after the ECO's repair costs setup that the ECO cannot see, since it repairs with the earlier route's wires: 21.1 ps at SS on the sixteenth run (from +31.8 to +10.7 ps) and 14.4 ps on the fifteenth. No setup repair follows that route.
- The scan-enable stage names each buffer's output net after the buffer, which Verilog does not allow; the final step renames those nets. The stage itself was not changed, since that reruns every later stage. Until the final step, the flow's own reports cannot annotate those nets from the SPEF (warnings only; `func` holds `scan_en` constant).
- At global route the scan view's session estimates wires from placement. On the fifteenth and sixteenth runs it found no hold miss (worst +10.3 ps) but gave 1,236 delay buffers to 1,199 endpoints under the stage's 25 ps margin.
- Capture is timed at the scan clock only: no mode times at-speed capture with `test_mode` high, and `test_mode` is held by case analysis in both modes, so its switching is not timed.
- Setup at SS has little margin at sign-off (9.9 ps on the release 1.1 run, 10.8 ps on 1.0). The flow's own session, which loads SS and FF together, reads the port budgets from another reference register than sign-off (the register nearest the mean clock arrival depends on the corners loaded); on the twelfth run the difference reached 17 to 21 ps on `ro_ready`. The ECO therefore repairs setup to 30 ps in its own view.
- Many paths lie within a few picoseconds of the worst, since the leakage step slows paths down to the setup that the ECO left. One stage of the read-out's enable tree (a `BUFx3` driving 15 loads behind `ro_ready`) took 188 ps at SS at the fourteenth run's global route, against 158 ps on the thirteenth; better buffering of that net was not tried.
- The `rtl` check's equivalence of the RTL and the netlist is not a full proof: 14 of 32,154 compare points (in the ring writer's `head_word`) rest on 20,000 random cycles.
- DRC ran on 225 of the die's 294 windows of the release 1.1 GDS (the three full runs and twelve further seeds, all clean; `runs/excerpts/drc_seeds_run16.txt`), and on 218 of 1.0's, not on all of them. Further draws reach new windows ever more rarely: on the fifteenth run's GDS twenty-one draws reached 235 windows, and 49 of the 59 left lie in the three rows of windows along the north and south edges, over the histogram macros, which the deck reads only as their LEF pins (`runs/excerpts/drc_seeds_run15.txt`).
- The register-file macros have a typical view only, so macro timing at SS and FF and the macro power are estimates.
- Detailed routing at 8 threads does not always repeat exactly: the twelfth and thirteenth runs differed by 1.6 ps after detailed routing, and the fifteenth and sixteenth, which read the same figures line for line through global route, by 7.7 ps (-31.4 and -39.1 ps at SS before the ECO). The fourteenth and fifteenth read the same figures through detailed routing.

## Targets and results

The figures come from the sixteenth run (`build/run16`), the release 1.1 run described under Status: `make signoff THREADS=8` in a clean checkout of `53e5d8f` with an empty build folder. Its RTL is that of `132d9f2`. The sign-off figures are those of its `make signoff`, which passed every check. Where a figure of the thirteenth run (release 1.0) is given, it says so.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 943 ps, setup at SS, `func` | +9.9 ps (TT +108.4 ps, FF +153.8 ps); `shift` +897.3 ps or more (1.0: +10.8 ps) | sign-off, sixteenth run |
| Hold at every corner and mode | +4.4 ps worst (FF, both modes); SS +31.8 ps, TT +17.7 ps (1.0: +7.7 ps) | same |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, same |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,150 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.3% branches | same |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the 20th proved equivalent on the thirteenth run) | same |
| About 64,000 cells after synthesis and 78,000 routed at `QUEUE_DEPTH` 10 (plan, section Sizes) | 64,595 cells after synthesis, 79,040 placed standard cells | same |
| Utilization 52%, outline 1.5:1, die at most 27,338 um2 | die 202.50 x 135.00 um (27,338 um2) | same |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router or DRC violation | same |
| Port registers within 5% of the period of the mean clock arrival | `func`: 29.7 ps worst on `core_clk` (limit 47.2 ps), 3.0 ps on `cfg_clk` (limit 94.3 ps); `shift`: 40.0 ps over 9,542 port registers, every scan flop now one through `scan_en` (limit 500 ps) | same |
| Clock-pin slew at most 60 ps at TT | 39.4 ps | same |
| Static IR drop at most 3% per rail, at SS | 2.11% (13.3 mV of 630 mV) | same |
| Power at SS on the workload | 150.1 mW, of which 128.3 mW in the macros (1.2 mW each at full activity, an estimate) | same |
| SLVT at most 25% of cells | 1.68% of 79,040 cells | `make own-checks`, sixteenth run |
| Scan chains of at most 500 flops | 22 chains: 21 of 450 or 451 flops and the configuration domain's 73 | same |
| Every chain shifts | all 22 chains | same |
| No control output unknown after reset (four-state) | none unknown on the final netlist | same |
| Idle standard-cell power at most 15% of full load, at SS | 12.9% (2.824 mW over 21.825 mW); TT 10.6%, FF 10.6% | same |
| `cfg_clk` balanced with `core_clk` | mean insertion of `core_clk` less `cfg_clk`: +1.6 ps at SS, +0.9 ps at TT, +4.3 ps at FF | same |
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
| `make gds` | Scan stitching, the planned scan-enable tree, clock trees, routing with planned enable trees, extraction, the timing ECO in rounds (each routed incrementally in a session of its own), the leakage step, the final names and the GDS |
| `make views` | The hand-off views of a routed run (LEF, early and late Liberty for each mode and corner, netlists with and without supplies, SPEF, GDS, self-contained SDCs, pin order) and their check; `make views-selftest` breaks each view |
| `make signoff` | Everything to the GDS, then `signoff run` and the project's own checks |
| `make own-checks-selftest` | The project's own checks on bad inputs, each of which must fail |
| `make own-scan-report` | The scan mode at SS, TT and FF on the final database: `scan_en` insertion and spread at the SE pins, and the worst scan-enable, clock-gate and capture paths (one of the own checks) |
| `make model` | The two Murphi models and their fault variants (not in CI) |
| `make formal-mutants` | The SBY proofs that clear the queue mutant that no bench run can reach (not in CI) |
| `python3 scripts/timing_compare.py` | The flow's slack against a sign-off run's on the same database, by corner and mode |
| `$PYTHON_EXE scripts/drc_windows.py` | The die windows that several sign-off DRC runs (`--seed`) checked together (`--map` draws them) |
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
