# Read-back of one mode's self-contained constraints

source $::env(KIT_TCL)
set corner $::env(CORNER)

# The kit's libraries and the hand-off netlist alone
foreach lib [concat [set KIT_LIB_${corner}_LVT] [set KIT_LIB_${corner}_SLVT] [set KIT_LIB_${corner}_RVT] $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

write_sdc -no_timestamp $::env(OUT_FILE)
puts "views: read [file tail $::env(SDC_FILE)] with [file tail $::env(NETLIST)], wrote $::env(OUT_FILE)"
