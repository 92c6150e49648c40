# Liberty timing model of one corner

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
set corner $::env(CORNER)
set start [clock seconds]

# Load this corner alone, since with several corners the model takes the worst of them on every arc
foreach lib [concat [set KIT_LIB_${corner}_LVT] [set KIT_LIB_${corner}_SLVT] $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(IN_DB)
puts "views: $corner read [file tail $::env(IN_DB)] after [expr {[clock seconds] - $start}] s"

# Routed parasitics, then the functional constraints with the tree built
read_spef $::env(SPEF_FILE)
puts "views: $corner read [file tail $::env(SPEF_FILE)] after [expr {[clock seconds] - $start}] s"
set ::clock_tree_built 1
set ::test_inputs_free 0
read_sdc $::env(SDC_FILE)

# Record the slack these constraints give, which differs from sign-off's for want of the input drivers
puts [format "views: %s worst slack without input drivers, setup %.1f ps, hold %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $::env(OUT_FILE)
puts "views: $corner wrote $::env(OUT_FILE) after [expr {[clock seconds] - $start}] s"
