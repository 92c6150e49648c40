# Clock trees of wetzlar_hist

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
source [file join [file dirname [info script]] hold_repair.tcl]
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

set step_start [clock seconds]
proc step_done {name} {
  global step_start
  puts "cts: $name took [expr {[clock seconds] - $step_start}] s"
  set step_start [clock seconds]
}

proc slack_summary {title} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "cts: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title $setup \
    [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
}

# Read the slow and fast views, so that repair sees setup at SS and hold at FF
define_corners ss ff
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ss $lib
}
foreach lib [concat $KIT_LIB_FF_LVT $KIT_LIB_FF_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ff $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the functional constraints with ideal clocks
set ::clock_tree_built 0
set ::test_inputs_free 0
read_sdc $::env(SDC_FILE)

# Set the wire RC, with the clock estimated on M5 as it is routed high
source [lindex $KIT_SET_RC_TCL 0]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Repair the new scan nets and ports before the tree. scan_en is freed from its case
# analysis for the repair, since a constant net is never repaired, so that any slew or
# capacitance over the limit on the planned scan-enable tree is mended too.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
step_done "scan net repair"

# Take the macros' clock pins off their nets. The tree builder would put them on a
# macro tree of their own, clocked far ahead of the registers around them.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_name $lib_pin]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend macro_clocks [list $inst $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Take the test clock mux's clk input off the core net. The tree builder would put the
# configuration domain behind it on the core tree in shift mode, delayed to the core's
# latency before the balance buffers behind the mux add theirs again. Hung on the clk port's
# net after the tree, it sees the same arrival as the cfg_clk input in func mode.
set mux [$block findInst $::env(CTS_CONFIG_MUX)]
if {$mux eq "NULL"} {
  error "cts: no clock mux $::env(CTS_CONFIG_MUX)"
}
set clk_net [[$block findBTerm clk] getNet]
set mux_test_clock {}
foreach iterm [$mux getITerms] {
  if {[$iterm getNet] eq $clk_net} {
    lappend mux_test_clock $iterm
    $iterm disconnect
  }
}
if {[llength $mux_test_clock] != 1} {
  error "cts: [llength $mux_test_clock] pins of $::env(CTS_CONFIG_MUX) on the clk net, one expected"
}

# Build the trees
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
step_done "clock tree synthesis"

# The test clock mux's clk input back on the port's net, ahead of the root buffer
set clk_net [[$block findBTerm clk] getNet]
[lindex $mux_test_clock 0] connect $clk_net
puts "cts: $::env(CTS_CONFIG_MUX)/[[[lindex $mux_test_clock 0] getMTerm] getName] on the clk port's net [$clk_net getName]"

# Hang each macro clock pin on the register tree of its own clock net. A buffer of its own is
# driven from CTS_MACRO_LEVELS above the leaf buffer nearest to the pin, so that the macro
# is clocked ahead of the registers that drive it and its inputs need fewer hold buffers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc leaf_drivers {root} {
  set drivers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set register_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        # Dummy loads have no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        incr register_loads
      }
    }
    set driver [driver_of $net]
    if {$register_loads && $driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

set macro_buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set count 0
set report [open $report_dir/6_cts.macro_clocks.rpt w]
puts $report "# macro pin clock_net tap_net levels_above_leaf"
foreach entry $macro_clocks {
  lassign $entry inst iterm net_name
  set root [$block findNet $net_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the leaf buffer nearest to the clock pin
  set nearest NULL
  set best 1e18
  foreach leaf [leaf_drivers $root] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  # Climb from it towards the root
  set tap $root
  set levels 0
  if {$nearest ne "NULL"} {
    set tap [[$nearest findITerm A] getNet]
    set levels 1
    while {$levels < $::env(CTS_MACRO_LEVELS)} {
      set driver [driver_of $tap]
      if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set tap [[[$driver getInst] findITerm A] getNet]
      incr levels
    }
  }

  # Drive each pin from a buffer of its own, since a macro clock pin loads 25 fF
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$count]
  set net [odb::dbNet_create $block macro_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "[$inst getName] [[$iterm getMTerm] getName] $net_name [$tap getName] $levels"
  incr count
}
close $report
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: $count macro clock buffers added"
write_db $layout_dir/6_cts_tree.odb
step_done "macro clocks"

# Buffer the register clock pins whose slew is over the limit. The tree builder hangs a few
# outlying registers straight on a branch net, with a long wire.
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] is_memory]} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(CTS_SINK_SLEW_LIMIT)} {
    lappend slow_pins $pin
  }
}
set count 0
foreach pin $slow_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  insert_buffer -buffer_cell $::env(CTS_SINK_BUFFER) -load_pins [get_full_name $pin] \
    -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
    -buffer_name clock_sink_buffer_$count -net_name clock_sink_$count
  incr count
}
if {$count} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $count register clock pins over $::env(CTS_SINK_SLEW_LIMIT) ps of slew at SS got a buffer of their own"
step_done "clock pin slew"

# Propagate the clocks and read the constraints again, so that the port budgets
# count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
slack_summary "after the tree"

# Mean register latency of each clock
proc mean_latencies {corner} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners $corner]
    }
    dict set means $clock [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $means
}

proc add_delay_buffers {mux count first} {
  global dbu
  set box [$mux getBBox]
  for {set index $first} {$index < $first + $count} {incr index} {
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [[[$mux findITerm Y] getNet] getName] \
      -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name config_clock_delay_$index -net_name config_clock_delay_$index
  }
  detailed_placement
  estimate_parasitics -placement
}

proc clock_driver_inst {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
    return $inst
  }
  return NULL
}

# The net above the buffers: a gate's or the mux's output, or the port's net
proc clock_root_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set inst [clock_driver_inst $net]
    if {$inst eq "NULL"} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "cts: clock net [$net getName] does not end within 100 buffers"
}

# Align each gated subtree with the free-running registers. The tree builder balances a
# gate's branch against the free-running ones only coarsely: the read-out's registers came
# out 30 ps early, which cost that much on ro_ready, and the ring's 60 ps late, which made
# shift paths into it miss hold by more than repair could mend. A late gate's clock pin
# moves up the tree one buffer at a time, and an early gate gets delay buffers after it,
# where they stop with its clock.
proc register_groups {} {
  set groups {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies core_clk]} {
    return {}
  }
  dict for {pin corners} [dict get $latencies core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [[clock_root_of $net] getName] [sta::time_sta_ui [dict get $corners ss]]
  }
  return $groups
}

proc group_offset {gate_output} {
  global block
  set groups [register_groups]
  set free [dict get $groups [[[$block findBTerm clk] getNet] getName]]
  set gated [dict get $groups $gate_output]
  return [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - [tcl::mathop::+ {*}$free] / [llength $free]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set count 0
set step $::env(CTS_GATE_STEP)
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set output [[$gate findITerm GCLK] getNet]
  set offset [group_offset [$output getName]]
  set start $offset
  set levels 0
  while {$offset > $step / 2 && $levels < 6} {
    set driver [clock_driver_inst [$clock_pin getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    incr levels
    set offset [group_offset [$output getName]]
  }
  set buffers [expr {max(0, int(round(-$offset / $step)))}]
  set box [$gate getBBox]
  for {set index 0} {$index < $buffers} {incr index} {
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [[[$gate findITerm GCLK] getNet] getName] \
      -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name gate_clock_delay_$count -net_name gate_clock_delay_$count
    incr count
  }
  if {$buffers} {
    estimate_parasitics -placement
    set offset [group_offset [[[$gate findITerm GCLK] getNet] getName]]
  }
  # CTS_GATE_STEP is only an estimate: one balance buffer after a gate gave about 12 ps
  # on the eighth run, which left the ring's subtree 37 ps early. Go on one buffer at a
  # time, measuring, until the subtree is within CTS_GATE_TOLERANCE.
  while {$offset < -$::env(CTS_GATE_TOLERANCE) && $buffers < $::env(CTS_GATE_BUFFER_LIMIT)} {
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [[[$gate findITerm GCLK] getNet] getName] \
      -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name gate_clock_delay_$count -net_name gate_clock_delay_$count
    incr count
    incr buffers
    estimate_parasitics -placement
    set offset [group_offset [[[$gate findITerm GCLK] getNet] getName]]
  }
  puts [format "cts: gate %s from %+.1f to %+.1f ps on the free-running registers, %d levels up, %d delay buffers" \
    [$gate getName] $start $offset $levels $buffers]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d delay buffers after clock gates, core mean at SS %.1f ps" $count \
  [dict get [mean_latencies ss] core_clk]]
step_done "gate balance"

# Bring the registers on port paths to the mean arrival of their clock. Port budgets count from
# that mean, and the specification holds each such register within 5% of the period of it at
# every corner. A register further off than CTS_PORT_OFFSET at SS is moved to the clock net
# nearby, behind the same gate, whose driver arrives closest to the mean less the register's
# own wire and pin delay, if that brings it within CTS_PORT_TARGET. A tap takes at most
# CTS_PORT_TAP_LOADS such registers, so that its own arrival barely moves. Chain ends count,
# since scan_in and scan_out are ports in func.
proc rise_arrival_ss {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk ss]]
}

proc port_registers {} {
  set skipped [get_ports {test_mode scan_en rst_n cfg_rst_n clk cfg_clk}]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skipped $port] < 0} {
      lappend inputs $port
    }
  }
  set found {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[$pin instance] ne "NULL"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {[$pin instance] ne "NULL"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $found]
}

# Clock pins of the port registers on core_clk, with their SS arrival
proc port_register_pins {} {
  set pins {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies core_clk]} {
    return {}
  }
  set core [dict get $latencies core_clk]
  foreach name [port_registers] {
    set inst [get_cells $name]
    foreach pin [get_pins -of_objects $inst] {
      if {[dict exists $core $pin]} {
        dict set pins $pin [sta::time_sta_ui [dict get $core $pin ss]]
      }
    }
  }
  return $pins
}

set mean [dict get [mean_latencies ss] core_clk]
set limit $::env(CTS_PORT_OFFSET)
set target $::env(CTS_PORT_TARGET)
set added {}
set radius [expr {$::env(CTS_PORT_RADIUS) * $dbu}]

# Candidate taps: every net driven by a clock buffer, with its root and its driver's arrival
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set arrival [rise_arrival_ss [get_pins [$inst getName]/Y]]
  if {$arrival eq ""} {
    continue
  }
  lappend taps [list $net [clock_root_of $net] $arrival [$inst getLocation]]
}
puts "cts: [llength $taps] clock buffer nets as taps for the port registers"

set report [open $report_dir/6_cts.port_registers.rpt w]
puts $report "# register offset_ps_before tap_net expected_offset_ps"
set moved 0
set pins [port_register_pins]
puts [format "cts: %d port register clock pins on core_clk, mean arrival at SS %.1f ps" [dict size $pins] $mean]
dict for {pin arrival} $pins {
  set offset [expr {$arrival - $mean}]
  if {abs($offset) <= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set root [clock_root_of $net]
  set own [clock_driver_inst $net]
  if {$own eq "NULL"} {
    puts $report "[get_full_name $pin] [format %.1f $offset] none unchanged"
    continue
  }
  # Wire and pin delay from the present driver, kept at the new tap
  set wire [expr {$arrival - [rise_arrival_ss [get_pins [$own getName]/Y]]}]
  set box [[$iterm getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  set best_error $target
  foreach tap $taps {
    lassign $tap tap_net tap_root tap_arrival location
    if {$tap_root ne $root || $tap_net eq $net} {
      continue
    }
    if {[dict exists $added $tap_net] && [dict get $added $tap_net] >= $::env(CTS_PORT_TAP_LOADS)} {
      continue
    }
    lassign $location tx ty
    if {abs($tx - $x) + abs($ty - $y) > $radius} {
      continue
    }
    set error [expr {abs($tap_arrival + $wire - $mean)}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap_net
    }
  }
  # Delay an early register that no tap suits with a buffer of its own
  if {$best eq "" && $offset < 0} {
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [list [get_full_name $pin]] \
      -location $location -buffer_name port_clock_delay_$moved -net_name port_clock_delay_$moved
    puts $report "[get_full_name $pin] [format %.1f $offset] port_clock_delay_$moved buffer"
    incr moved
    continue
  }
  if {$best eq ""} {
    puts $report "[get_full_name $pin] [format %.1f $offset] none unchanged"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr added $best
  puts $report "[get_full_name $pin] [format %.1f $offset] [$best getName] [format %.1f $best_error]"
  incr moved
}
detailed_placement
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
set mean [dict get [mean_latencies ss] core_clk]
dict for {pin arrival} [port_register_pins] {
  if {abs($arrival - $mean) > abs($worst)} {
    set worst [expr {$arrival - $mean}]
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "# after: worst offset %.1f ps at %s" $worst $worst_pin]
close $report
puts [format "cts: %d port registers moved to another tap or delayed; worst offset at SS now %.1f ps at %s" $moved $worst $worst_pin]
step_done "port registers"

# Balance the configuration tree against the core tree with buffers behind the test
# clock mux, which both modes pass, so that the domains stay aligned in shift too. This
# comes last, once the core's gated subtrees and port registers have moved its mean.
set means [mean_latencies ss]
set gap [expr {[dict get $means core_clk] - [dict get $means cfg_clk]}]
puts [format "cts: mean latency at SS before balancing, core_clk %.1f ps, cfg_clk %.1f ps" \
  [dict get $means core_clk] [dict get $means cfg_clk]]

# Add two buffers one at a time and take the second one's delay, since the first also unloads
# the mux. Then add the rest short of the gap in one go, and finish one at a time.
set inserted 0
set step 0.0
while {$gap > $step / 2 && $inserted < $::env(CTS_BALANCE_LIMIT)} {
  if {$inserted == 2} {
    set count [expr {min(int(floor($gap / $step)) - 1, $::env(CTS_BALANCE_LIMIT) - $inserted)}]
  } else {
    set count 1
  }
  if {$count < 1} {
    set count 1
  }
  add_delay_buffers $mux $count $inserted
  incr inserted $count
  set before [dict get $means cfg_clk]
  set means [mean_latencies ss]
  if {$count == 1} {
    set step [expr {max([dict get $means cfg_clk] - $before, 1.0)}]
  }
  set gap [expr {[dict get $means core_clk] - [dict get $means cfg_clk]}]
  puts [format "cts: %d delay buffers, cfg_clk %.1f ps behind core_clk" $inserted $gap]
}
puts [format "cts: %d delay buffers on the configuration clock, mean latency at SS core_clk %.1f ps, cfg_clk %.1f ps" \
  $inserted [dict get $means core_clk] [dict get $means cfg_clk]]
step_done "clock balance"


# Repair setup at SS and hold at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
slack_summary "after setup repair"

# Hold repair with scan_en free and the input port nets left alone
hold_repair_off_ports -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_HOLD_SETUP_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
slack_summary "after hold repair"

# Hold in the scan mode's view, read on a copy of the database as it stands
write_db $layout_dir/6_cts_hold.odb
set shift_list [shift_view_list 6_cts $layout_dir/6_cts_hold.odb "" $::env(CTS_HOLD_MARGIN)]
shift_view_hold_buffers $shift_list $::env(CTS_HOLD_MARGIN) $::env(CTS_HOLD_SETUP_MARGIN) $::env(ECO_HOLD_CHAIN) \
  $::env(ECO_HOLD_BUFFER) $::env(ECO_HOLD_BUFFER_HOLD_DELAY) $::env(ECO_HOLD_BUFFER_DELAY) cts_shift_hold
file delete $layout_dir/6_cts_hold.odb
slack_summary "after hold repair in the scan view"
step_done "timing repair"

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
slack_summary "after detailed placement"
step_done "detailed placement"

write_db $layout_dir/6_cts.odb
write_def $layout_dir/6_cts.def
tee -file $report_dir/6_cts.area.rpt -quiet {report_design_area}
tee -file $report_dir/6_cts.area.rpt -append -quiet {report_cell_usage}
