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

The picture shows the routed block of the twenty-first run, the release 1.3 run (drawn by the routing step of `make gds` without the supply nets, before the ECO's rounds, which reroute only the nets they change, and reduced by `make picture`): histogram macros in facing pairs along the north and south edges with each channel's logic between them, the four ring macros in the middle band, the event pins on the west edge, the read-out pins on the east edge and the AXI pins on the south edge. `doc/images/placed_units.png` colours the placed flops by unit.

## Status

The limits are those of the locked limits file as it now stands: power and static drop at SS, and the die-area goal of the frozen outline.

**Release commits.** Release 1.3 is `b91c393`. Its RTL is that of `73cd6f3`, and its flow scripts and settings are those of release 1.2 (`9eec2ab`). Later commits add run records, documents and the release run's recorded figures. Release 1.2 is `92c7714` (flow and configuration of `9eec2ab`), release 1.1 is `53e5d8f` (of `15602a2`) and release 1.0 is `78d2efd` (of `2930ec1`); all three carry the RTL frozen at `132d9f2`. Tags do not travel with every clone, so these hashes are the reference.

**Release 1.3: `SIGNOFF PASS`, with two RTL defects mended.** The ring's clock gate now opens for a beat arriving at the port, so the replay's tail word and channel counts behind the gate follow a grant at the first edge after an idle period. Before, a single-photon beat at the 1,024-photon limit after an idle gap could lose a decrement for good. The AXI slave now completes a transfer only on its valids at the handshake edge, so a write or read cut by `cfg_rst_n` is dropped instead of clearing a count or changing the window. Each defect has a bench case that fails on `132d9f2` and passes on `73cd6f3`, and `make gate-compare` checks every clock gate against an always-open copy of the design (`runs/release_1_3.rst`). No scripted ECO or metal change was made: the layout was built again from the mended RTL with the unchanged flow. The interface document now also defines latency without contention by memory accesses per channel, gives the rates at depths 4, 8 and 10, and places the edges around the resets, the `WINDOW` write at a shot end and the AXI reset. The twenty-first run is the release 1.3 run. `make signoff THREADS=8` ran in a clean checkout of `73cd6f3` with an empty build folder, and the checkout was moved to `b91c393` after the ECO stage, before the sign-off step (no stage input changes). It ran straight through in 7,724 s and ended `SIGNOFF PASS wetzlar_hist: 28 passed`, with `record` passing against release 1.2's figures, and every own check passed (`runs/excerpts/signoff_run21.txt`, `runs/excerpts/own_checks_run21.txt`). `signoff run --release` on the same build ended `SIGNOFF PASS wetzlar_hist: 29 passed`, the lock compared (`runs/excerpts/release_run21.txt`). Setup at SS in `func` is +30.0 ps and hold +7.1 ps at worst (FF), as on 1.2. The block has 69,487 standard cells (1.2: 68,472), of which 4,391 are hold buffers (1.2: 2,912). Power is 149.9 mW at SS and the static drop 2.11%. `make views` passed every check (620 s), and `make views-selftest` saw every broken view fail (128 s; `runs/excerpts/views_run21.txt`).

**Earlier releases.** Release 1.2 closed on the final wires: the ECO repairs in rounds after the last route and routes only the nets it changed, and global route keeps 10 ps of hold margin (`runs/release_1_2.rst`). Release 1.1 made the scan mode time `scan_en` through a planned scan-enable tree (`runs/scan_mode.rst`). Release 1.0 was the first sign-off (`runs/release_run.rst`). Each ended `SIGNOFF PASS` in `make signoff` and `signoff run --release` on a clean build.

**Open, and what the runs did not cover.**

- Idle standard-cell power is 13.0% of full load at SS on the release 1.3 run (1.2: 13.1%, 1.1: 12.9%; the specification allows 15%). Release 1.2's own target of at most 1.1's 12.9% is still missed. No change was tried for it.
- `scan_en` reaches the scan flops' SE pins with a spread of 75.6 ps at SS on the release 1.3 run, over release 1.2's own bound of 1.1's 73.0 ps (1.2: 72.3 ps). The tree is planned as on 1.2, from a placement that moved with the RTL change; the cause of the wider spread was not traced. Every scan-enable, clock-gate and capture slack stays positive.
- The clock-tree stage's hold repair added 3,236 buffers in `func` with `scan_en` free and 431 in the scan view on the release 1.3 run (1.2: 2,289 and 119), still on wires estimated from placement; its endpoints were not checked one by one against routed timing.
- The ECO's repair estimates the nets it changes, and routing them gives less: on the release 1.3 run round 1 read +27.9 ps of setup in its own session after routing and +11.0 ps in the next session, so a second round was needed. Each round costs about 15 minutes at 8 threads, most of it detailed routing.
- Setup repair in an ECO round can stop with RSZ-0074 when the global router gives the resizer no route tree for a kept wire. The round is then tried again with that net's wire taken off, which cleared it on the seventeenth run (a development run), but the cause inside the global router was not found. The release runs of 1.2 and 1.3 did not hit it.
- The clock-tree stage gave one hold buffer another orientation once in four runs from identical inputs (the fifteenth run). The step that differed is not known. Detailed routing itself repeats byte for byte (`runs/excerpts/route_repeat.txt`).
- The credit-return network (`ev_valid` through an `OA21x2` and a `BUFx10` with 58 loads) was left as repair built it, since both planned trees were slower.
- The views self-test cuts the late model at half its length, so the message with which the check rejects it depends on where that cut falls. On the release 1.2 model it fell just after `capacitance :`, the check reported an attribute without a value instead of a file ending inside a group, and the self-test counted the case as missed. On the release 1.3 model the case passes. The self-test was left as it is.
- `make gate-compare` drives no memory bit flips, so the parity paths behind the channel gates are not compared, and both copies start with every register at 0.
- Capture is timed at the scan clock only: no mode times at-speed capture with `test_mode` high, and `test_mode` is held by case analysis in both modes, so its switching is not timed.
- Many paths lie at the setup floor of the leakage step (30 ps at SS), since that step slows paths down to it.
- The `rtl` check's equivalence of the RTL and the netlist is not a full proof: 14 of 32,154 compare points (in the ring writer's `head_word`) rest on 20,000 random cycles.
- DRC ran on 197 of the die's 294 windows of the release 1.3 GDS: the three full sign-off runs, which draw the same 59, and seven further seeds, all clean (`runs/excerpts/drc_seeds_run21.txt`). On release 1.2 six draws covered 160 windows and on 1.1 fifteen draws 225. Further draws reach new windows ever more rarely, and most of the windows left lie over the histogram macros along the north and south edges, which the deck reads only as their LEF pins (`runs/excerpts/drc_seeds_run15.txt`).
- The register-file macros have a typical view only, so macro timing at SS and FF and the macro power are estimates.

## Targets and results

The figures come from the twenty-first run (`build/run21`), the release 1.3 run described under Status: `make signoff THREADS=8` from a clean checkout of `73cd6f3` with an empty build folder, the checkout moved to `b91c393` before the sign-off step. Its RTL is that of `73cd6f3`. The sign-off figures are those of its `make signoff`, which passed every check. Where a figure of release 1.2 (the twentieth run) is given, it says so.

| Target (specification, or an earlier release's) | Measured | Run |
|---|---|---|
| Core clock 943 ps, setup at SS, `func`; release 1.2: at least +25.0 ps | +30.0 ps (TT +126.2 ps, FF +164.4 ps); `shift` +877.6 ps or more (1.2: +30.0 ps) | sign-off, twenty-first run |
| Hold at every corner and mode; release 1.2: at least +5.0 ps | +7.1 ps worst (FF, both modes); SS +9.0 ps, TT +9.4 ps (1.2: +7.1 ps) | same |
| Update latency at most 9 cycles | 8 cycles | bench `latency`, same |
| First read-out word at most 13 cycles after the shot end | 12 cycles | same |
| Three events per cycle sustained | 3,153 events per 1,000 cycles (`QUEUE_DEPTH` 10) | bench `workload`, same |
| One channel alone retires one update per cycle | 1,010 updates per 1,000 cycles | bench `one_channel`, same |
| Coverage 90% of lines and branches | 100% lines, 99.3% branches | same |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the 20th proved equivalent on the thirteenth run) | same |
| About 64,000 cells after synthesis and 78,000 routed at `QUEUE_DEPTH` 10 (plan, section Sizes); release 1.2: fewer standard cells than 1.1 | 63,986 standard cells after synthesis, 69,487 placed standard cells (1.2: 68,472; 1.1: 79,040), of which 4,391 hold buffers (1.2: 2,912) | same |
| Utilization 52%, outline 1.5:1, die at most 27,338 um2 | die 202.50 x 135.00 um (27,338 um2) | same |
| Signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router or DRC violation | same |
| Port registers within 5% of the period of the mean clock arrival | `func`: 38.6 ps worst on `core_clk` (limit 47.2 ps), 3.0 ps on `cfg_clk` (limit 94.3 ps); `shift`: 66.3 ps over 9,542 port registers (limit 500 ps) | same |
| Clock-pin slew at most 60 ps at TT | 43.8 ps | same |
| Static IR drop at most 3% per rail, at SS | 2.11% (13.3 mV of 630 mV) | same |
| Power at SS on the workload; release 1.2: at most 1.1's 150.1 mW | 149.9 mW, of which 128.3 mW in the macros (1.2 mW each at full activity, an estimate); 1.2: 149.7 mW | same |
| SLVT at most 25% of cells | 3.12% of 69,487 cells | `make own-checks`, twenty-first run |
| Scan chains of at most 500 flops | 22 chains: 21 of 450 or 451 flops and the configuration domain's 73 | same |
| Every chain shifts | all 22 chains | same |
| No control output unknown after reset (four-state) | none unknown on the final netlist | same |
| Idle standard-cell power at most 15% of full load, at SS; release 1.2: at most 1.1's 12.9% | 13.0% (2.806 mW over 21.597 mW); TT 10.5%, FF 10.5%. Release 1.2's own target of at most 12.9% is missed: see the open items | same |
| `cfg_clk` balanced with `core_clk` | mean insertion of `core_clk` less `cfg_clk`: -0.4 ps at SS, +3.9 ps at TT, +12.2 ps at FF | same |
| `scan_en` spread at the SE pins at SS at most 1.1's 73 ps, every scan-enable, clock-gate and capture slack positive | `scan_en` reaches the scan flops' SE pins 378.6 to 454.2 ps after the port at SS, a spread of 75.6 ps (1.2: 72.3 ps), which misses the bound (see the open items); worst slacks at SS / TT / FF: flop SE hold +196.2 / +160.9 / +128.9 ps, gate SE hold +455.7 / +341.5 / +266.8 ps, gate ENA hold +201.9 / +130.9 / +88.7 ps, capture core to configuration hold +77.3 / +46.4 / +31.9 ps, configuration to core +138.7 / +95.5 / +63.1 ps | `make own-scan-report`, same |
| No instance of the withdrawn 128x64 macro | none in the netlist or any saved database | CI |

At `QUEUE_DEPTH` 8, the depth of the original plan, the workload run gives 2,932 events per 1,000 cycles on the RTL of `73cd6f3`, below the three events per cycle that the specification asks for at 8 entries. The depth was set to 10, the smallest that meets the locked rate goal (see `runs/rate_study.rst`). The planned size of the plan replaces the specification's estimate of about 50,000 cells. About a third of the synthesized cells are the read-out collector, with its skid buffer of four 513-bit words, and the ring's shot table of 64 start pointers.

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
