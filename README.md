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

The picture shows the routed block of the fifteenth run (drawn by the routing step of `make gds` without the supply nets, before the ECO, which routed the block again, and reduced by `make picture`): histogram macros in facing pairs along the north and south edges with each channel's logic between them, the four ring macros in the middle band, the event pins on the west edge, the read-out pins on the east edge and the AXI pins on the south edge. `doc/images/placed_units.png` colours the placed flops by unit.

## Status

The limits are those of the locked limits file as it now stands: power and static drop at SS, and the die-area goal of the frozen outline.

**Release commits.** Release 1.0 is `78d2efd` (its flow and configuration are those of `2930ec1`). Release 1.1 is `eb0b75f`; its flow and configuration are those of `15602a2`, and the commits between add only documents and run records. The RTL froze at `132d9f2`; no later commit changes it. Tags do not travel with every clone, so these hashes are the reference.

**Release 1.1: the scan mode times `scan_en`.** The `shift` mode now holds `test_mode` at 1 and leaves `scan_en` free, so it times shift, slow capture and `scan_en` itself at the scan clock: 30,739 timed endpoints against 21,187 before (`runs/scan_mode.rst`). A planned tree (`flow/scan_enable_tree.py`) replaces the buffer chains of placement's repair, so every SE pin is five buffers from the port, and the flow's hold repair at the clock-tree stage, at global route and in the ECO also reads the scan mode's view. The fifteenth run is the release 1.1 run. It started as `make signoff THREADS=8` in a clean checkout of `ced9508` with an empty build folder; its stages through detailed routing read the same figures as the fourteenth run's, line for line. The ECO's detailed routing failed inside its own session on both runs (a pin without an access point, then 177 violations that no round changed), so the checkout moved to `e5b65be`, where the ECO's routing runs in a session of its own, and then to `15602a2`, where the final step renames the scan-enable tree's output nets, which carried their buffers' names and kept the final netlist from loading. Each time `make signoff` reran only the stages whose inputs had changed. At `15602a2` sign-off passed every check except `record` (`SIGNOFF FAIL wetzlar_hist: 27 passed; failed: record`), which failed only on the timed endpoints (51,926 against 42,374 recorded) and exceptions (11 against 12) that the new scan mode changes. `signoff run --record` on the same build, from this repository, then renewed `runs/signoff.csv` (`SIGNOFF PASS wetzlar_hist: 28 passed`, the lock compared), and `signoff run --release` on it ended `SIGNOFF PASS wetzlar_hist: 29 passed` (`runs/excerpts/release_run15.txt`). Setup at SS in `func` is +17.6 ps (1.0: +10.8 ps), hold +2.9 ps at worst (FF; 1.0: +7.7 ps); `shift` setup +897.0 ps and hold +2.9 ps. Power is 150.1 mW at SS and the static drop 2.11%. Every own check passed (`runs/excerpts/own_checks_run15.txt`), among them the new scan report: `scan_en` reaches the scan flops' SE pins 339 to 405 ps after the port at SS, a spread of 66 ps (1.0: 1,606 ps), and the worst capture hold at FF is +39.7 ps (1.0: +8.4 ps). `make views` on the release build passed every check (652 s); the `shift` models now carry `scan_en`'s setup and hold (398 ps and 47 ps at SS). A clean run of the release commit from an empty build folder was not made.

**Release 1.0: `SIGNOFF PASS`.** The thirteenth run is the release 1.0 run. `make signoff THREADS=8` in a clean checkout of `2930ec1` with an empty build folder ran straight through to the GDS in about 2 hours 35 minutes and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, and every own check passed. `signoff run --release` on the same build ended `SIGNOFF PASS wetzlar_hist: 29 passed`. The run record is `runs/release_run.rst`.

**Open, and what the runs did not cover.**

- Release 1.1 was not built in one clean run at its release commit. Its build ran from a clean checkout of `ced9508` through detailed routing, and its ECO, leakage step and final step were rerun at `e5b65be` and `15602a2` on the same build, each time with every earlier stage's inputs unchanged by content.
- The ECO's detailed routing inside its own session stopped on a pin without an access point (`g_chan[2].u_chan.u_queue.entry[69]_reg/SE`) on the fourteenth and fifteenth runs, and then held 177 violations; the cause was not found. The ECO now routes the whole block from a new global route in a session of its own, after its hold repair, which left hold at +0.5 ps at FF in the flow's view after the ECO (+2.9 ps after the leakage step and at sign-off).
- The scan-enable stage names each buffer's output net after the buffer, which Verilog does not allow; the final step renames those nets. The stage itself was not changed, since that reruns every later stage.
- At global route the scan view's session estimates wires from placement. On the fifteenth run it found no hold miss (worst +10.3 ps) but gave 1,236 delay buffers to 1,199 endpoints under the stage's 25 ps margin.
- Capture is timed at the scan clock only: no mode times at-speed capture with `test_mode` high, and `test_mode` is held by case analysis in both modes, so its switching is not timed.
- Setup at SS has little margin at sign-off (17.6 ps on the release 1.1 run, 10.8 ps on 1.0). The flow's own session, which loads SS and FF together, reads the port budgets from another reference register than sign-off (the register nearest the mean clock arrival depends on the corners loaded); on the twelfth run the difference reached 17 to 21 ps on `ro_ready`. The ECO therefore repairs setup to 30 ps in its own view.
- Many paths lie within a few picoseconds of the worst, since the leakage step slows paths down to the setup that the ECO left. One stage of the read-out's enable tree (a `BUFx3` driving 15 loads behind `ro_ready`) took 188 ps at SS at the fourteenth run's global route, against 158 ps on the thirteenth; better buffering of that net was not tried.
- The `rtl` check's equivalence of the RTL and the netlist is not a full proof: 14 of 32,154 compare points (in the ring writer's `head_word`) rest on 20,000 random cycles.
- DRC ran on 178 of the die's 294 windows of the release 1.1 GDS (four further seeds, all clean; `runs/excerpts/drc_seeds_run15.txt`), and on 218 of 1.0's, not on all of them.
- The register-file macros have a typical view only, so macro timing at SS and FF and the macro power are estimates.
- Detailed routing at 8 threads does not always repeat exactly: the twelfth and thirteenth runs differed by 1.6 ps after detailed routing, while the fourteenth and fifteenth read the same figures through detailed routing.

## Targets and results

The figures come from the fifteenth run (`build/run15`), the release 1.1 build described under Status, at `15602a2`. Its RTL is that of `132d9f2`. The sign-off figures are those of its `make signoff`, which passed every check but `record` (the recorded figures were those of 1.0, before the scan mode changed). Where a figure of the thirteenth run (release 1.0) is given, it says so.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 943 ps, setup at SS, `func` | +17.6 ps (TT +119.0 ps, FF +165.3 ps); `shift` +897.0 ps or more (1.0: +10.8 ps) | sign-off, fifteenth run |
| Hold at every corner and mode | +2.9 ps worst (FF, both modes); SS +28.7 ps, TT +16.5 ps (1.0: +7.7 ps) | same |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, same |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,150 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.3% branches | same |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the 20th proved equivalent on the thirteenth run) | same |
| About 64,000 cells after synthesis and 78,000 routed at `QUEUE_DEPTH` 10 (plan, section Sizes) | 64,595 cells after synthesis, 79,037 placed standard cells | same |
| Utilization 52%, outline 1.5:1, die at most 27,338 um2 | die 202.50 x 135.00 um (27,338 um2) | same |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router or DRC violation | same |
| Port registers within 5% of the period of the mean clock arrival | `func`: 30.9 ps worst on `core_clk` (limit 47.2 ps), 2.2 ps on `cfg_clk` (limit 94.3 ps); `shift`: 42.1 ps over 9,542 port registers, every scan flop now one through `scan_en` (limit 500 ps) | same |
| Clock-pin slew at most 60 ps at TT | 48.2 ps | same |
| Static IR drop at most 3% per rail, at SS | 2.11% (13.3 mV of 630 mV) | same |
| Power at SS on the workload | 150.1 mW, of which 128.3 mW in the macros (1.2 mW each at full activity, an estimate) | same |
| SLVT at most 25% of cells | 1.76% of 79,037 cells | `make own-checks`, fifteenth run |
| Scan chains of at most 500 flops | 22 chains: 21 of 450 or 451 flops and the configuration domain's 73 | same |
| Every chain shifts | all 22 chains | same |
| No control output unknown after reset (four-state) | none unknown on the final netlist | same |
| Idle standard-cell power at most 15% of full load, at SS | 13.0% (2.832 mW over 21.831 mW); TT 10.6%, FF 10.6% | same |
| `cfg_clk` balanced with `core_clk` | mean insertion of `core_clk` less `cfg_clk`: +5.1 ps at SS, +1.7 ps at TT, +3.7 ps at FF | same |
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
| `make gds` | Scan stitching, the planned scan-enable tree, clock trees, routing, extraction, the timing ECO stage (routed in a session of its own), the leakage step, the final names and the GDS |
| `make views` | The hand-off views of a routed run (LEF, early and late Liberty for each mode and corner, netlists with and without supplies, SPEF, GDS, self-contained SDCs, pin order) and their check; `make views-selftest` breaks each view |
| `make signoff` | Everything to the GDS, then `signoff run` and the project's own checks |
| `make own-checks-selftest` | The project's own checks on bad inputs, each of which must fail |
| `make own-scan-report` | The scan mode at SS, TT and FF on the final database: `scan_en` insertion and spread at the SE pins, and the worst scan-enable, clock-gate and capture paths (one of the own checks) |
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
