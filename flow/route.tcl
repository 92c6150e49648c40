# Routing of wetzlar_hist

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

set step_start [clock seconds]
proc step_done {name} {
  global step_start
  puts "route: $name took [expr {[clock seconds] - $step_start}] s"
  set step_start [clock seconds]
}

proc slack_summary {title} {
  puts [format "route: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Read the slow and fast views and the database after the tree
define_corners ss ff
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ss $lib
}
foreach lib [concat $KIT_LIB_FF_LVT $KIT_LIB_FF_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ff $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 0
read_sdc $::env(SDC_FILE)

# Route signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry only the grid
source [lindex $KIT_SET_RC_TCL 0]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

# Route globally, and stop on any overflow
set congestion_report $report_dir/7_global_route.congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  puts "route: error: global routing left overflow ($message); see $congestion_report"
  write_db $layout_dir/7_global_route_failed.odb
  exit 1
}
step_done "global route"

# Repair with the global route's parasitics
estimate_parasitics -global_routing
slack_summary "after global route"
global_route -start_incremental

# Rebuild the enable networks on the worst paths as planned trees. Placement's repair left
# the read-out enable behind ro_ready as a chain of four buffers, about 236 ps from the NOR
# gate to the data registers' logic at SS, where a tree sized by load takes about 122 ps.
plan_enable_trees -scene ss -paths 100 -fanout 8 -loads 24 -branches 8 -gain 20 -window 20 \
  -buffer_cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
slack_summary "after the enable trees"

# Margins on the Liberty slew and capacitance limits, since extraction after detailed routing
# reads longer wires than the global route's estimate (scan_out buffers over 320 ps before)
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
hold_repair_off_ports -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_HOLD_SETUP_MARGIN)
# The scan mode's view is repaired by the ECO, on the extracted wires
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_global_route.repair.congestion.rpt
estimate_parasitics -global_routing
slack_summary "after repair at global route"
step_done "repair at global route"

# Stop ahead of detailed routing when setup is far from met
set setup_wns [sta::worst_slack -max]
if {$setup_wns < $::env(ROUTE_STOP_WNS)} {
  puts [format "route: error: setup WNS %.1f ps at global route is below %s ps, so detailed routing is not started" \
    $setup_wns $::env(ROUTE_STOP_WNS)]
  write_db $layout_dir/7_global_route.odb
  exit 1
}
write_guides $layout_dir/7_route.guide
tee -file $report_dir/7_global_route.timing.rpt -quiet {report_checks -path_delay max -group_path_count 5 \
  -format full_clock_expanded -digits 1}

# Fill every row ahead of detailed routing, so that no decap comes close to a wire afterwards
filler_placement $KIT_FILL_CELLS
check_placement -verbose
global_connect
step_done "filler placement"

# Route in detail
# The layers are those of set_routing_layers above
detailed_route -output_drc $report_dir/7_route.drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
step_done "detailed route"

# Count the router's remaining violations
set violations 0
if {[file exists $report_dir/7_route.drc.rpt]} {
  set handle [open $report_dir/7_route.drc.rpt]
  foreach text [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $text]]} {
      incr violations
    }
  }
  close $handle
}
puts "route: router violations $violations"

# Check antennas; the kit's technology LEF has no antenna rules, so nothing is repaired
check_antennas -report_file $report_dir/7_route.antenna.rpt

global_connect
write_db $layout_dir/7_routed.odb
write_def $layout_dir/7_routed.def
write_verilog $layout_dir/7_routed.v
step_done "database"

# Extract parasitics and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [lindex $KIT_RCX_RULES 0]
write_spef $layout_dir/7_routed.spef
read_spef $layout_dir/7_routed.spef
slack_summary "after detailed route, extracted"
tee -file $report_dir/7_routed.area.rpt -quiet {report_design_area}
tee -file $report_dir/7_routed.area.rpt -append -quiet {report_cell_usage}
step_done "extraction"

# Draw the routed layout without the supply nets
save_image -resolution 0.08 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $layout_dir/7_routed.png
if {$violations} {
  file copy -force $layout_dir/7_routed.odb $layout_dir/7_routed_violations.odb
  puts "route: error: $violations violations are left after detailed routing; see $report_dir/7_route.drc.rpt"
  exit 1
}
