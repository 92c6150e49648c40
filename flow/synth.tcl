# wetzlar_hist synthesis

yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [env_or DESIGN_TOP wetzlar_hist]
set out_dir [env_or SYNTH_DIR build/synth]
set report_dir $out_dir/reports
set netlist $out_dir/$top.synth.v
file mkdir $report_dir
source [env_or KIT_TCL build/kit/kit.tcl]

# Abc runs as a child process and needs both
set ::env(TMPDIR) /tmp
set ::env(TERM) xterm

# The first flavour gives the flops (LVT); SLVT is allowed in the logic
set flavours [env_or SYNTH_FLAVOURS {LVT SLVT}]
set map_libs {}
foreach flavour $flavours {
  lappend map_libs {*}[set KIT_LIB_SS_$flavour]
}
set flop_lib [lindex [set KIT_SEQ_LIB_SS_[lindex $flavours 0]] 0]
set stat_args {}
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  lappend stat_args -liberty $lib
}

# Keep every flop on a cell with a scan twin (DFFHQNx1 to x3), and map no latch
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read the kit cells and the macro as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$KIT_LIB_SS_LVT {*}$KIT_LIB_SS_SLVT {*}$KIT_MACRO_LIB

# Read the RTL
set queue_depth [env_or QUEUE_DEPTH 8]
set scan_chains [env_or SCAN_CHAINS 20]
set slang_args [list --top $top -G QUEUE_DEPTH=$queue_depth -G SCAN_CHAINS=$scan_chains \
  --keep-hierarchy --ignore-assertions --threads [env_or SYNTH_THREADS 8]]
foreach dir [env_or SYNTH_INCLUDE_DIRS {}] {
  lappend slang_args -I $dir
}
foreach define [env_or SYNTH_DEFINES {}] {
  lappend slang_args -D $define
}
if {[env_or SYNTH_FILES {}] eq ""} {
  error "SYNTH_FILES is empty: pass the design's RTL list"
}
puts "synth: $top with QUEUE_DEPTH=$queue_depth SCAN_CHAINS=$scan_chains"
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the kit cells and macros that the RTL instantiates
setattr -set keep 1 t:*_ASAP7_75t_* t:fakeregfile_64x64
select -assert-none t:fakeregfile_128x64

# Coarse synthesis with the hierarchy kept
synth -top $top -run :fine
design -save coarse

# ABC maps for delay, with the flow's speed script or a plain map
set abc_script [expr {[env_or SYNTH_ABC_SCRIPT speed] eq "speed" ?
  "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c" :
  "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"}]
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set fine_args [list -top $top -run fine:check -extra-map +/choices/kogge-stone.v]
if {[env_or SYNTH_NOABC 1]} {
  lappend fine_args -noabc
}

proc map_to_cells {} {
  global flop_lib dont_use_args abc_script map_libs out_dir
  opt -purge
  if {[env_or SYNTH_ADDER_MAP {}] ne ""} {
    extract_fa
    techmap -map $::env(SYNTH_ADDER_MAP)
    techmap
    opt -fast -purge
  }
  dfflibmap -liberty $flop_lib {*}$dont_use_args
  opt
  setundef -zero
  set lib_args {}
  foreach lib $map_libs {
    lappend lib_args -liberty $lib
  }
  abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $out_dir/abc.constr
  opt_clean -purge
}

# Count cells by unit on a hierarchical mapping
synth {*}$fine_args
map_to_cells
tee -q -o $report_dir/units.stat.json stat -json -top $top {*}$stat_args
tee -q -o $report_dir/units.stat.rpt stat -top $top {*}$stat_args

# Flatten, and name each flop after the register it holds
design -load coarse
flatten -noscopeinfo
synth {*}$fine_args
chformal -remove
delete t:\$print
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map the synchronizer stages to the kit's flop with a true Q output, ahead of the
# other flops. With a QN-only flop the inverter falls between the stages, or the last
# stage is stored inverted, which no register-by-register comparison with the RTL pairs.
set sync_regs [env_or SYNTH_SYNC_REGS {u_core_rst_sync.stage1_n u_core_rst_sync.stage2_n
  u_cfg_rst_sync.stage1_n u_cfg_rst_sync.stage2_n}]
foreach wire $sync_regs {
  select -assert-count 1 w:$wire %ci1:+\$_DFF_P_\[Q\] t:\$_DFF_P_ %i
  setattr -set synchronizer 1 w:$wire %ci1:+\$_DFF_P_\[Q\] t:\$_DFF_P_ %i
}
dfflibmap -liberty $flop_lib -dont_use DFFHQN* -dont_use SDF* -dont_use ASYNC* -dont_use DFFL* \
  -dont_use DHL* -dont_use DLL* -dont_use ICG* a:synchronizer
select -assert-count [llength $sync_regs] t:DFFHQx4*
select -assert-none a:synchronizer t:\$_DFF_P_ %i
map_to_cells
splitnets
opt_clean -purge

# Check the mapping
select -assert-none t:\$*
select -assert-none t:*DHL* t:*DLL* t:*dlatch*
select -assert-count [llength $sync_regs] t:DFFHQx4*
select -assert-none t:DFFLQ* t:DFFASRHQN* t:SDF*
select -assert-none t:fakeregfile_128x64

# Tie cells and port buffers
hilomap -singleton -hicell {*}$KIT_TIEHI_CELL_AND_PORT -locell {*}$KIT_TIELO_CELL_AND_PORT
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
tee -o $report_dir/synth.check.rpt check -mapped
tee -q -o $report_dir/synth.stat.json stat -json -top $top {*}$stat_args
tee -o $report_dir/synth.stat.rpt stat -top $top {*}$stat_args
check -assert -mapped

# Write the netlist, and keep it only if it holds no withdrawn shape
set unchecked $out_dir/$top.unchecked.v
write_verilog -noexpr -noattr -nohex -nodec $unchecked
if {[catch {exec python3 scripts/check_withdrawn.py $unchecked} message]} {
  puts $message
  error "synth: $unchecked holds the withdrawn shape or cannot be read"
}
puts $message
file rename -force $unchecked $netlist
puts "synth: wrote $netlist"

# Count cells
puts [exec python3 flow/cell_count.py --top $top --flat $report_dir/synth.stat.json \
  --units $report_dir/units.stat.json --out $report_dir/cell_count.rpt]
