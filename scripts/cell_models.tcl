# Simulation models of the kit cells

yosys -import

set out_file $::env(MODEL_FILE)
source $::env(KIT_TCL)

# Read every standard cell of the typical corner with its function. The
# clock gates have a statetable that Yosys cannot read, so they are
# skipped here and modelled by hand.
set libs [concat $KIT_LIB_TT_LVT $KIT_LIB_TT_SLVT $KIT_LIB_TT_RVT]
foreach lib $libs {
  puts "cell_models: reading $lib"
  read_liberty -ignore_miss_func -overwrite $lib
}

# Check that every flop and clock gate is covered
set modules [yosys tee -q -s result.string ls]
foreach cell {DFFHQNx1_ASAP7_75t_L DFFHQx4_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL} {
  if {[string first $cell $modules] < 0} {
    error "cell_models: no model for $cell"
  }
}
if {[string first ICG $modules] >= 0} {
  error "cell_models: a clock gate was read from Liberty"
}

file mkdir [file dirname $out_file]
write_verilog -noattr $out_file
regexp {(\d+) modules} $modules -> count
puts "cell_models: wrote $count models to $out_file"
