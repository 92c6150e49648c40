# Netlist to database

source $::env(KIT_TCL)
foreach lef $KIT_LEFS {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
write_db $::env(OUT_DB)
