# Power of one activity window at one corner

source $::env(KIT_TCL)
set corner $::env(POWER_CORNER)
foreach lib [concat [set KIT_LIB_${corner}_LVT] [set KIT_LIB_${corner}_SLVT] [set KIT_LIB_${corner}_RVT] $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
set ::test_inputs_free 0
read_sdc $::env(POWER_SDC)

# Extracted parasitics when there are any, else the placement estimate
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "idle_power: parasitics from $::env(POWER_SPEF)"
} else {
  source [lindex $KIT_SET_RC_TCL 0]
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from placement"
}

# Activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

tee -file $::env(POWER_REPORT) -quiet {report_power -digits 6}
puts "idle_power: wrote $::env(POWER_REPORT)"

# Each instance's power, for the figures by unit
if {$::env(POWER_INSTANCES) ne ""} {
  set scene [sta::cmd_scene]
  set out [open $::env(POWER_INSTANCES) w]
  foreach inst [get_cells *] {
    puts $out "[get_full_name $inst] [get_property $inst ref_name] [sta::instance_power $inst $scene]"
  }
  close $out
  puts "idle_power: wrote $::env(POWER_INSTANCES)"
}
