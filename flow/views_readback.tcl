# Read-back of the early and late timing models of one mode and corner

source [file join [file dirname [info script]] views_common.tcl]

# The late model for maximum delays and checks of setup, the early one for minimum delays and hold
read_liberty -max $::env(LATE_LIB)
read_liberty -min $::env(EARLY_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# Clocks, loads and port delays as in the figures of the routed block
set first ""
set in [open $::env(FIGURES_FILE)]
while {[gets $in line] >= 0} {
  set words [split $line \t]
  switch [lindex $words 0] {
    clock {
      lassign $words kind name port period rise fall
      create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $port]
      if {$first eq ""} {
        set first $name
      }
    }
    load {
      set_load [lindex $words 2] [get_ports [lindex $words 1]]
    }
  }
}
close $in
set_propagated_clock [all_clocks]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $first $data_inputs
set_output_delay 0 -clock $first [all_outputs]

set count [write_boundary_figures $::env(OUT_FILE)]
puts "views: [file tail $::env(EARLY_LIB)] and [file tail $::env(LATE_LIB)] give $count figures"
