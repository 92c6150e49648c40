# Final database, netlist and parasitics, with no net named like an instance
#
# A Verilog module cannot declare a wire and a cell under one name. The scan-enable
# stage (flow/scan_enable_tree.py) names each buffer's output net after the buffer, and
# on the fifteenth run the netlist that sign-off reads failed to load for that reason.
# This step renames each such net with a suffix, writes the final database and netlist,
# and extracts the parasitics again so that the SPEF carries the same names.

source $::env(KIT_TCL)
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_LIB_SS_RVT $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  for {set index 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr index} {
    set new ${name}_net$index
  }
  if {![$net rename $new]} {
    puts "final: error: net $name could not be renamed to $new"
    exit 1
  }
  incr renamed
}
puts "final: $renamed nets renamed apart from the instances of the same name"
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "final: error: net [$net getName] still has an instance's name"
    exit 1
  }
}
write_db $::env(OUT_DB)
write_verilog $::env(OUT_NETLIST)
source [lindex $KIT_SET_RC_TCL 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [lindex $KIT_RCX_RULES 0]
write_spef $::env(OUT_SPEF)
puts "final: wrote $::env(OUT_DB), $::env(OUT_NETLIST) and $::env(OUT_SPEF)"
