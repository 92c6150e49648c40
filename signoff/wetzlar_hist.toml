# wetzlar_hist sign-off configuration

include = "signoff/wetzlar_hist.limits.toml"
design = "design.json"

# The build folder of the run to judge: make passes its BUILD (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/synth/wetzlar_hist.synth.v"
odb = "$build/final/wetzlar_hist.odb"
gds = "$build/final/wetzlar_hist.gds"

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
reason = "in the scan mode (shift and capture) both synchronizers stay in place, on clk through the test clock mux, and are left out of the chains"

# Scan
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after synthesis, so the RTL and the synthesised netlist leave scan_in unread and scan_out tied low"

# Inputs that the interface specification leaves unread, and outputs that it fixes
[[allow]]
what = "unread_input"
names = ["ev_data[13]", "ev_data[29]", "ev_data[45]", "ev_data[61]"]
reason = "bit 13 of each 16-bit event lane is reserved and ignored (Wetzlar-HIST interface, Event stream)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word addresses, and address bits 1:0 are ignored (Wetzlar-HIST interface, AXI4-Lite slave and interrupt)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "WINDOW and IRQ_ENABLE take byte 0 when wstrb[0] is set, and a write that clears a count takes no data; the upper bytes and their strobes are ignored (Wetzlar-HIST interface, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), so bit 0 of each response is always 0 (Wetzlar-HIST interface, AXI4-Lite slave and interrupt)"

# Power over the load window of the bench's workload run
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
