# Liberty timing model of one mode at one corner

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set start [clock seconds]

# Load this corner alone, since with several corners the model takes the worst of them on every arc
read_corner_libraries $corner $::env(GATE_LIB_DIR)
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "views: $mode $corner read the database, parasitics and constraints after [expr {[clock seconds] - $start}] s"
puts [format "views: %s %s worst slack without input drivers, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Figures to check the model against, without the derates that the model leaves out
unset_timing_derate
set count [write_boundary_figures $::env(FIGURES_FILE)]
puts "views: $mode $corner wrote $count figures at the constraints' output load after [expr {[clock seconds] - $start}] s"

# write_timing_model looks its clock-to-output tables up at the load on the output alone, and so leaves out the
# block's own wire to the pin. Time every output at each load of the tables instead. The parasitics keep a load
# that changes after they were read, so read them again each time.
set loads $::env(LOADS)
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(SPEF_FILE)
  set count [write_boundary_figures $::env(SWEEP_PREFIX).$load 0]
  puts "views: $mode $corner wrote $count clock-to-output figures at $load fF after [expr {[clock seconds] - $start}] s"
}

# Arcs, checks and clock insertion, whose clock-to-output tables are then replaced by the figures above
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_TOP) $::env(OUT_FILE)
puts "views: $mode $corner wrote $::env(OUT_FILE) after [expr {[clock seconds] - $start}] s"
