# Wetzlar-HIST histogram unit: targets of the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static drop at the slow corner of the targets
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.2

[timing]
max_delay_ns = 0.943

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Event stream, west edge
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Read-out bus, east edge
[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite and interrupt, south edge, on the config clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Test ports in functional mode, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained event rate of the workload run, events per 1,000 cycles
[[goal]]
figure = "bench_events_per_kcycle"
min = 3000

# Latencies without contention, in core cycles
[[goal]]
figure = "bench_max_update_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_readout_latency_cycles"
max = 13

# Outline fixed at RTL freeze: 202.50 x 135.00 um, 1.5:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 27338
