# wetzlar_hist scan mode: shift, capture and the scan_en transitions at the scan clock

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan mode: test_mode high, so clk clocks the configuration domain through
# the test clock mux (u_clk_mux.u_mux) and both domains share the scan clock.
# scan_en is left free, so this one mode times scan shift (scan_en high: scan
# data into SI, every root clock gate open), slow capture (scan_en low: the
# functional paths, those between the core and configuration registers
# included, as same-clock paths) and the scan_en net itself, a port on the
# scan clock with the shift budget, into every scan flop's SE pin and every
# clock gate's test-enable pin with its clock-gating check.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every port on the scan clock, cfg_clk too since the mux holds it off the tree
set clocked_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk rst_n cfg_rst_n}} {
    lappend clocked_inputs $port
  }
}
set_input_delay {*}$scan -max 4000 $clocked_inputs
set_input_delay {*}$scan -min 0 $clocked_inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Asynchronous resets
# rst_n is asynchronous to clk and enters only the first stage of its
# two-flop synchronizer; bound the wire to one core period so the edge
# reaches that stage within a cycle, and check no hold against a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock to hold against; see the bound above.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and enters only the first stage of its
# synchronizer, here clocked by clk; bound it the same way.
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
