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

The picture shows the routed block of the twentieth run, the release 1.2 run (drawn by the routing step of `make gds` without the supply nets, before the ECO's rounds, which reroute only the nets they change, and reduced by `make picture`): histogram macros in facing pairs along the north and south edges with each channel's logic between them, the four ring macros in the middle band, the event pins on the west edge, the read-out pins on the east edge and the AXI pins on the south edge. `doc/images/placed_units.png` colours the placed flops by unit.

## Status

The limits are those of the locked limits file as it now stands: power and static drop at SS, and the die-area goal of the frozen outline.

**Release commits.** Release 1.0 is `78d2efd` (its flow and configuration are those of `2930ec1`). Release 1.1 is `53e5d8f` (flow and configuration of `15602a2`). Release 1.2 is `92c7714`; its flow and configuration are those of `9eec2ab`, and `92c7714` adds only documents, run records and the recorded sign-off figures. Later commits add run records, documents and the release run's recorded figures. The RTL froze at `132d9f2`, and no later commit changes it. Tags do not travel with every clone, so these hashes are the reference.

**Release 1.2: `SIGNOFF PASS`, closed on the final wires.** The RTL stays at the freeze; only the flow changed (`runs/release_1_2.rst`). The ECO now repairs in rounds after the last route, each in a session of its own, takes off only the wires of the nets it changed, and routes those incrementally; no stage after the repair takes all wires off. The DRT-1231 stop that had forced 1.1's whole-block reroute came from a kept wire that the routing stage had split on the pin, exactly at the edge between two of the router's workers, and the ECO now takes off every kept wire that ends on a pin away from its access points (`flow/wire_ends.tcl`). Detailed routing repeats byte for byte from one database; the fifteenth and sixteenth runs had differed since the clock-tree stage oriented one hold buffer differently once. Global route keeps 10 ps of hold margin instead of 25 and reads no scan view, the read-out enable behind `ro_ready` is a planned tree (`flow/enable_tree.tcl`), and the scan-enable tree's nets are named apart from their buffers, so every stage report annotates every net (and fails otherwise). The twentieth run is the release 1.2 run: `make signoff THREADS=8` from a clean checkout of `9eec2ab` with an empty build folder, the checkout moved to `92c7714` during the ECO stage (no stage input changes), ran straight through and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, and every own check passed (`runs/excerpts/signoff_run20.txt`, `runs/excerpts/own_checks_run20.txt`). `signoff run --release` on the same build ended `SIGNOFF PASS wetzlar_hist: 29 passed`, the lock and the locked testbench compared (`runs/excerpts/release_run20.txt`). Setup at SS in `func` is +30.0 ps (1.1: +9.9 ps) and hold +7.1 ps at worst (FF; 1.1: +4.4 ps). The ECO's two routed rounds rerouted 376 and 44 nets. The block has 68,472 standard cells (1.1: 79,040), of which 2,912 are hold buffers (1.1: 13,480). Power is 149.7 mW at SS and the static drop 2.11%. `make views` passed every check (1,119 s); `make views-selftest` failed on one of its 22 cases, whose broken view the check caught with another message than the self-test expects (see the open items).

**Release 1.1: `SIGNOFF PASS`, with the scan mode timing `scan_en`.** The `shift` mode now holds `test_mode` at 1 and leaves `scan_en` free, so it times shift, slow capture and `scan_en` itself at the scan clock: 30,739 timed endpoints against 21,187 before (`runs/scan_mode.rst`). A planned tree (`flow/scan_enable_tree.py`) replaces the buffer chains of placement's repair, so every SE pin is five buffers from the port. The flow's hold repair at the clock-tree stage, at global route and in the ECO also reads the scan mode's view. The sixteenth run is the release 1.1 run. `make signoff THREADS=8` in a clean checkout of `53e5d8f` with an empty build folder ran straight through in 3 hours 1 minute and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, and every own check passed (`runs/excerpts/signoff_run16.txt`, `runs/excerpts/own_checks_run16.txt`). `signoff run --release` on the same build ended `SIGNOFF PASS wetzlar_hist: 29 passed`, the lock compared (`runs/excerpts/release_run16.txt`). `signoff run --record` on the same build then renewed `runs/signoff.csv` with its figures and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, the lock compared (`runs/excerpts/record_run16.txt`). Setup at SS in `func` is +9.9 ps (1.0: +10.8 ps) and hold +4.4 ps at worst (FF; 1.0: +7.7 ps); `shift` setup is +897.3 ps and hold +4.4 ps. Power is 150.1 mW at SS and the static drop 2.11%. The scan report among the own checks: `scan_en` reaches the scan flops' SE pins 342 to 415 ps after the port at SS, a spread of 73 ps (1.0: 1,606 ps), and the worst capture hold at FF is +41.8 ps (1.0: +8.4 ps). `make views` on the release build passed every check (838 s), and `make views-selftest` saw every broken view fail (173 s). The `shift` models carry `scan_en`'s setup and hold: 399 ps and 39 ps at SS (`runs/excerpts/views_run16.txt`). The fifteenth run, whose ECO, leakage step and final step were rerun on the same build while the ECO's routing and the final names were fixed, made the earlier candidate; its figures stay in the run record.

**Release 1.0: `SIGNOFF PASS`.** The thirteenth run is the release 1.0 run. `make signoff THREADS=8` in a clean checkout of `2930ec1` with an empty build folder ran straight through to the GDS in about 2 hours 35 minutes and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, and every own check passed. `signoff run --release` on the same build ended `SIGNOFF PASS wetzlar_hist: 29 passed`. The run record is `runs/release_run.rst`.

**Open, and what the runs did not cover.**

- Idle standard-cell power is 13.1% of full load at SS on the release 1.2 run, against 12.9% on 1.1 (the specification allows 15%). Idle power itself fell slightly (2.804 against 2.824 mW), but full-load power fell more (21.38 against 21.83 mW), because 10,568 fewer hold buffers switch at full load. No change was tried for it.
- The ECO's repair estimates the nets it changes, and routing them gives less: on the release run round 1 repaired setup to +32.0 ps in its own view, and the routed result read +7.0 ps in the next session, so a second round was needed. Each round costs about 17 minutes at 8 threads, most of it detailed routing.
- Setup repair in an ECO round can stop with RSZ-0074 when the global router gives the resizer no route tree for a kept wire. The round is then tried again with that net's wire taken off, which cleared it on the seventeenth run (a development run), but the cause inside the global router was not found. The release run did not hit it.
- The clock-tree stage's hold repair (2,289 buffers in `func` with `scan_en` free and 119 in the scan view on the release run) still reads wires estimated from placement; its endpoints were not checked one by one against routed timing.
- The clock-tree stage gave one hold buffer another orientation once in four runs from identical inputs (the fifteenth run), which is why the fifteenth and sixteenth runs routed differently. The step that differed is not known, since that run kept no per-step databases. Detailed routing itself repeats byte for byte (`runs/excerpts/route_repeat.txt`).
- The credit-return network (`ev_valid` through an `OA21x2` and a `BUFx10` with 58 loads) was left as repair built it, since both planned trees were slower. It held the worst setup path after the ECO's first round.
- The flow's own report reads `func` setup at TT and FF about 18 to 19 ps more kindly than sign-off: on the worst path, into `scan_out[6]`, it counts the output budget from another register near the mean clock arrival. SS, hold and `shift` agree to 0.1 ps (`runs/release_1_2.rst`).
- `make views-selftest` fails on the release 1.2 build: 21 of its 22 broken views fail as they must, and the truncated late model is caught by the check, but with "attribute capacitance has no value", because half of the 1.2 model ends just after `capacitance :`, not with the "file ends inside" that the self-test expects. The self-test counts that case as missed; it was left as it is.
- Capture is timed at the scan clock only: no mode times at-speed capture with `test_mode` high, and `test_mode` is held by case analysis in both modes, so its switching is not timed.
- Many paths lie at the setup floor of the leakage step (30 ps at SS), since that step slows paths down to it.
- The `rtl` check's equivalence of the RTL and the netlist is not a full proof: 14 of 32,154 compare points (in the ring writer's `head_word`) rest on 20,000 random cycles.
- DRC ran on 160 of the die's 294 windows of the release 1.2 GDS: the three full sign-off runs, which draw the same 59, and three further seeds, all clean (`runs/excerpts/drc_seeds_run20.txt`). On release 1.1 fifteen draws covered 225 windows (`runs/excerpts/drc_seeds_run16.txt`). Further draws reach new windows ever more rarely: on the fifteenth run's GDS twenty-one draws reached 235 windows, and 49 of the 59 left lie over the histogram macros along the north and south edges, which the deck reads only as their LEF pins (`runs/excerpts/drc_seeds_run15.txt`).
- The register-file macros have a typical view only, so macro timing at SS and FF and the macro power are estimates.

## Targets and results

The figures come from the twentieth run (`build/run20`), the release 1.2 run described under Status: `make signoff THREADS=8` from a clean checkout of `9eec2ab` with an empty build folder, the checkout moved to `92c7714` before the sign-off step. Its RTL is that of `132d9f2`. The sign-off figures are those of its `make signoff`, which passed every check. Where a figure of release 1.1 (the sixteenth run) is given, it says so.

| Target (specification, or release 1.2's) | Measured | Run |
|---|---|---|
| Core clock 943 ps, setup at SS, `func`; release 1.2: at least +25.0 ps | +30.0 ps (TT +109.4 ps, FF +139.5 ps); `shift` +897.9 ps or more (1.1: +9.9 ps) | sign-off, twentieth run |
| Hold at every corner and mode; release 1.2: at least +5.0 ps | +7.1 ps worst (FF, both modes); SS +10.3 ps, TT +7.6 ps (1.1: +4.4 ps) | same |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, same |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,150 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.3% branches | same |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the 20th proved equivalent on the thirteenth run) | same |
| About 64,000 cells after synthesis and 78,000 routed at `QUEUE_DEPTH` 10 (plan, section Sizes); release 1.2: fewer standard cells than 1.1 | 64,595 cells after synthesis, 68,472 placed standard cells (1.1: 79,040), of which 2,912 hold buffers (1.1: 13,480) | same |
| Utilization 52%, outline 1.5:1, die at most 27,338 um2 | die 202.50 x 135.00 um (27,338 um2) | same |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router or DRC violation | same |
| Port registers within 5% of the period of the mean clock arrival | `func`: 26.0 ps worst on `core_clk` (limit 47.2 ps), 2.2 ps on `cfg_clk` (limit 94.3 ps); `shift`: 45.5 ps over 9,542 port registers (limit 500 ps) | same |
| Clock-pin slew at most 60 ps at TT | 38.4 ps | same |
| Static IR drop at most 3% per rail, at SS | 2.11% (13.3 mV of 630 mV) | same |
| Power at SS on the workload; release 1.2: at most 1.1's 150.1 mW | 149.7 mW, of which 128.3 mW in the macros (1.2 mW each at full activity, an estimate); 1.1: 150.1 mW | same |
| SLVT at most 25% of cells | 2.24% of 68,472 cells | `make own-checks`, twentieth run |
| Scan chains of at most 500 flops | 22 chains: 21 of 450 or 451 flops and the configuration domain's 73 | same |
| Every chain shifts | all 22 chains | same |
| No control output unknown after reset (four-state) | none unknown on the final netlist | same |
| Idle standard-cell power at most 15% of full load, at SS; release 1.2: at most 1.1's 12.9% | 13.1% (2.804 mW over 21.381 mW); TT 10.8%, FF 10.7%. Release 1.2's own target of at most 12.9% (1.1) is missed: see the open items | same |
| `cfg_clk` balanced with `core_clk` | mean insertion of `core_clk` less `cfg_clk`: -4.7 ps at SS, -4.8 ps at TT, -1.5 ps at FF | same |
| `scan_en` spread at the SE pins at SS at most 1.1's 73 ps, every scan-enable, clock-gate and capture slack positive | `scan_en` reaches the scan flops' SE pins 366.5 to 438.8 ps after the port at SS, a spread of 72.3 ps (1.1: 73.0 ps); worst slacks at SS / TT / FF: flop SE hold +227.6 / +182.3 / +155.0 ps, gate SE hold +472.3 / +352.3 / +277.3 ps, gate ENA hold +212.0 / +145.5 / +109.4 ps, capture core to configuration hold +62.3 / +36.2 / +23.4 ps (1.1: +100.6 / +61.6 / +41.8 ps), configuration to core +80.3 / +52.9 / +30.7 ps | `make own-scan-report`, same |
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
| `make test` | What CI runs: the sign-off function checks, the clock-gate compare and its self-test, the flow through global placement with its stage checks, the early sign-off, and the floorplan check with its self-tests |
| `make synth` | Synthesis and the cell count by unit |
| `make place` | Scan flop swap, floorplan, power grid, placement and reports |
| `make gds` | Scan stitching, the planned scan-enable tree, clock trees, routing with planned enable trees, extraction, the timing ECO in rounds (each routed incrementally in a session of its own), the leakage step, the final names and the GDS |
| `make views` | The hand-off views of a routed run (LEF, early and late Liberty for each mode and corner, netlists with and without supplies, SPEF, GDS, self-contained SDCs, pin order) and their check; `make views-selftest` breaks each view |
| `make signoff` | Everything to the GDS, then `signoff run` and the project's own checks |
| `make gate-compare` | The design as written against the same design with every clock gate open, on the same random traffic, output by output at every cycle (32 seeds); `make gate-compare-selftest` breaks two gate enables and expects a difference |
| `make own-checks-selftest` | The project's own checks on bad inputs, each of which must fail |
| `make own-scan-report` | The scan mode at SS, TT and FF on the final database: `scan_en` insertion and spread at the SE pins, and the worst scan-enable, clock-gate and capture paths (one of the own checks) |
| `make model` | The two Murphi models and their fault variants (not in CI) |
| `make formal-mutants` | The SBY proofs that clear the queue mutant that no bench run can reach (not in CI) |
| `openroad -exit scripts/pin_access_probe.tcl` (with `DB` and `PIN` set) | A pin's shapes, stored access points, neighbours, tracks and the wires over it |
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
