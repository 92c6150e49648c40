# Constraints of one mode as signed off

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set start [clock seconds]

# Read as the sign-off timing does: one corner, parasitics first, then the committed constraints with the tree built
read_corner_libraries $corner $::env(GATE_LIB_DIR)
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "views: $mode $corner read the constraints after [expr {[clock seconds] - $start}] s"

# Record the register that each port budget counts from, as the sign-off helper chose it at this corner
set out [open $::env(REFERENCE_FILE) w]
foreach name $::env(BUDGET_VARIABLES) {
  set words [set ::$name]
  if {![dict exists $words -reference_pin]} {
    error "views: $name is '$words', with no reference pin"
  }
  set pin [get_full_name [dict get $words -reference_pin]]
  puts $out [join [list $name [dict get $words -clock] $pin] \t]
  puts "views: $mode $corner $name counts from $pin"
}
close $out

write_sdc -no_timestamp $::env(OUT_SDC)
puts "views: $mode $corner wrote $::env(OUT_SDC)"
