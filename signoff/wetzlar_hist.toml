# wetzlar_hist sign-off configuration

include = "signoff/wetzlar_hist.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wetzlar_hist.synth.v"
odb = "build/final/wetzlar_hist.odb"
gds = "build/final/wetzlar_hist.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Register file macro, with the testbench's model
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/sram_log_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to the block and passes a two-flop synchronizer on clk (u_core_rst_sync) before any other logic"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "cfg_rst_n is asynchronous to the block and passes a two-flop synchronizer on the configuration clock (u_cfg_rst_sync) before any other logic"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift both synchronizers stay in place, on clk through the test clock mux, and are left out of the chains"

# Scan
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after synthesis, so the RTL and the synthesised netlist leave scan_in unread and scan_out tied low"

# Power over the load window of the bench's workload run
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
