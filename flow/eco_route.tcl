# Routing of the ECO's placed database, in a session of its own
#
# The ECO session (flow/eco.tcl) repairs, legalizes and fills, and writes
# ECO_PLACED_DB. On the fourteenth and fifteenth runs, detailed routing inside that
# session stopped on a pin without an access point, and every later round there, even
# after all wires were taken off and the block was routed again from a new global route,
# ended with the same 177 violations. A new session routes that database cleanly, so the
# ECO's routing runs here: every signal and clock wire off, a new global route with the
# routing stage's settings, detailed routing, then extraction and the slack report.

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
set step_start [clock seconds]
proc step_done {name} {
  global step_start
  puts "eco: $name took [expr {[clock seconds] - $step_start}] s"
  set step_start [clock seconds]
}

define_corners ss ff
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ss $lib
}
foreach lib [concat $KIT_LIB_FF_LVT $KIT_LIB_FF_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_PLACED_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 0
read_sdc $::env(SDC_FILE)
source [lindex $KIT_SET_RC_TCL 0]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

set count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco: $count wires taken off"
if {[catch {global_route -congestion_report_file $report_dir/8_eco.congestion.rpt} message]} {
  puts "eco: error: global routing left overflow ($message); see $report_dir/8_eco.congestion.rpt"
  exit 1
}
step_done "global route"

set report $report_dir/8_eco.drc.rpt
file delete -force $report
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $report -verbose 1
step_done "detailed route"
set violations 0
if {[file exists $report]} {
  set handle [open $report]
  foreach text [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $text]]} {
      incr violations
    }
  }
  close $handle
}
puts "eco: router violations $violations"

global_connect
write_db $layout_dir/8_eco.odb
write_def $layout_dir/8_eco.def
write_verilog $layout_dir/8_eco.v

# Extract again and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [lindex $KIT_RCX_RULES 0]
write_spef $layout_dir/8_eco.spef
read_spef -corner ss $layout_dir/8_eco.spef
read_spef -corner ff $layout_dir/8_eco.spef
puts [format "eco: after the ECO, extracted, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
step_done "extraction"
if {$violations} {
  puts "eco: error: $violations violations are left after detailed routing; see $report"
  exit 1
}
