# wetzlar_hist functional mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {![info exists ::test_inputs_free]} {
  set ::test_inputs_free 0
}

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Configuration clock, divided by two upstream with its rising edges on those of clk
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 55 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: test_mode low, so cfg_clk alone passes the test clock mux
# (u_clk_mux.u_mux) to the configuration domain and no clock is created on
# the mux pin.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en low, so every root clock gate follows its enable.
# A flow that also repairs hold on shift paths sets ::test_inputs_free.
if {!$::test_inputs_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Event stream, west edge
set_input_delay {*}$core -max 380 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max 380 [get_ports ev_ready]
set_output_delay {*}$core -min 0 [get_ports ev_ready]

# Read-out bus, east edge
set_input_delay {*}$core -max 470 [get_ports ro_ready]
set_input_delay {*}$core -min 0 [get_ports ro_ready]
set_output_delay {*}$core -max 470 [get_ports {ro_valid ro_last ro_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ro_valid ro_last ro_data[*]}]

# AXI4-Lite slave and interrupt, south edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$cfg -max 940 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 940 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# Test ports
set_input_delay {*}$core -max 470 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n is asynchronous to clk and enters only the first stage of its
# two-flop synchronizer; bound the wire to one core period so the edge
# reaches that stage within a cycle, and check no hold against a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock to hold against; see the bound above.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous to cfg_clk and enters only the first stage of
# its synchronizer; bound the wire to one core period for the same reason.
set_max_delay 943 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no clock to hold against; see the bound above.
set_false_path -hold -from [get_ports cfg_rst_n]

# Derates, with a wider one on the macro that has only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
