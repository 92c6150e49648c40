# Timing ECO round on the routed database

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] wire_ends.tcl]
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir
set round $::env(ECO_ROUND)
set out_name 8_eco_r$round

set step_start [clock seconds]
proc step_done {name} {
  global step_start round
  puts "eco: round $round, $name took [expr {[clock seconds] - $step_start}] s"
  set step_start [clock seconds]
}

proc slack_summary {title} {
  global round
  puts [format "eco: round %s, %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $round $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Read both corners, the routed database and its extracted parasitics
define_corners ss ff
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ss $lib
}
foreach lib [concat $KIT_LIB_FF_LVT $KIT_LIB_FF_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ff $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 0
read_sdc $::env(SDC_FILE)
source [lindex $KIT_SET_RC_TCL 0]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner ss $::env(SPEF_FILE)
read_spef -corner ff $::env(SPEF_FILE)
slack_summary "routed, extracted"

# Hold in the scan mode's view, read in a session of its own on the routed database and
# its extracted parasitics
set shift_list [shift_view_list $out_name $::env(IN_DB) $::env(SPEF_FILE) $::env(ECO_HOLD_MARGIN)]
set handle [open $shift_list]
set shift_misses [expr {[llength [split [string trim [read $handle]] "\n"]] - 1}]
close $handle

# Read the database as it stands, with hold read with scan_en free as it is repaired below
set setup_wns [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold_wns [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
# Stop when both targets are met in both views with no slew or capacitance miss. Otherwise
# judge the round before on this fresh reading of its database, since the session that routed
# it reads its own parasitics more kindly (round 1 of the seventeenth run read +5.8 ps of setup
# there and -10.8 ps here). A round is kept when it cut the shortfall against the setup target
# and the hold margin by more than ECO_MIN_GAIN.
set shortfall [expr {max(0.0, $::env(ECO_SETUP_TARGET) - $setup_wns) + max(0.0, $::env(ECO_HOLD_MARGIN) - $hold_wns)}]
set met [expr {$setup_wns >= $::env(ECO_SETUP_TARGET) && $hold_wns >= $::env(ECO_HOLD_MARGIN) && $electrical == 0
               && $shift_misses == 0}]
set verdict repaired
if {$met} {
  set verdict met
} elseif {$::env(ECO_PREVIOUS_SHORTFALL) ne "" && $::env(ECO_PREVIOUS_SHORTFALL) - $shortfall <= $::env(ECO_MIN_GAIN)} {
  set verdict no-gain
} elseif {$::env(ECO_CHECK_ONLY)} {
  set verdict checked
}
puts [format "eco: round %s, shortfall %.1f ps (setup %.1f ps, hold %.1f ps, %d slew and capacitance violations, %d scan-view endpoints), round before %s ps: %s" \
  $round $shortfall $setup_wns $hold_wns $electrical $shift_misses \
  [expr {$::env(ECO_PREVIOUS_SHORTFALL) eq "" ? "none" : $::env(ECO_PREVIOUS_SHORTFALL)}] $verdict]
set status_file $layout_dir/$out_name.status
set handle [open $status_file w]
puts $handle [format "%s %.3f" $verdict $shortfall]
close $handle
if {$verdict ne "repaired"} {
  exit 0
}
file delete -force $status_file

set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Note every instance and its master, so that the changed ones can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics, with the wires in place. The resizer can stop when the
# global router gives it no route tree for a kept wire (RSZ-0074 on net9928 in the seventeenth
# run's second round). The round is then tried again with that wire taken off (see the Makefile).
if {[catch {
  remove_fillers
  global_route -start_incremental

  # Take off the wires of the nets whose route the resizer could not rebuild in an earlier try
  # of this round, so that the global router routes them again
  set taken_off {}
  foreach name [split [string trim $::env(ECO_TAKE_OFF_NETS)]] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "eco: error: no wire on net $name to take off"
      exit 1
    }
    odb::dbWire_destroy [$net getWire]
    dict set taken_off [$net getName] $net
  }
  puts "eco: round $round, [dict size $taken_off] wires taken off for the resizer"

  # Gated subtrees that routing left early. The tree stage aligns each root clock gate's
  # subtree with the free-running registers on estimated wires; on the twelfth run the
  # extracted read-out subtree came out 23.5 ps early at SS, which the ro_ready paths into
  # its 512 data registers paid for, while the paths that it launched kept 187 ps. A subtree whose
  # mean arrival at SS lies more than ECO_GATE_TOLERANCE before the free-running registers'
  # gets delay buffers after its gate, one at a time, measured, up to ECO_GATE_BUFFER_LIMIT,
  # as long as the paths that it launches keep ECO_GATE_SETUP_KEEP of setup.
  proc eco_driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc eco_clock_root_of {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
      set driver [eco_driver_of $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    error "eco: clock net [$net getName] does not end within 100 buffers"
  }

  # Register clock pins of core_clk by the net at the top of their buffers, with their SS arrival
  proc eco_register_groups {} {
    set groups {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies core_clk]} {
      return {}
    }
    dict for {pin corners} [dict get $latencies core_clk] {
      if {[get_property [$pin instance] is_memory]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      dict lappend groups [[eco_clock_root_of $net] getName] [list $pin [sta::time_sta_ui [dict get $corners ss]]]
    }
    return $groups
  }

  proc eco_mean {entries} {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    return [expr {$sum / [llength $entries]}]
  }

  # Worst setup slack of the paths that a group's registers launch, from the report's end format
  proc eco_launch_slack {pins} {
    utl::teeStringBegin
    report_checks -path_delay max -from $pins -group_path_count 1 -endpoint_path_count 1 -format end -digits 3
    set text [utl::teeStringEnd]
    set worst ""
    foreach line [split $text "\n"] {
      if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  set gate_buffers 0
  set gate_nets {}
  set free_net [[[$block findBTerm clk] getNet] getName]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    for {set added 0} {$added < $::env(ECO_GATE_BUFFER_LIMIT)} {incr added} {
      set groups [eco_register_groups]
      set output [[[$gate findITerm GCLK] getNet] getName]
      if {![dict exists $groups $output] || ![dict exists $groups $free_net]} {
        break
      }
      set offset [expr {[eco_mean [dict get $groups $output]] - [eco_mean [dict get $groups $free_net]]}]
      if {$offset >= -$::env(ECO_GATE_TOLERANCE)} {
        break
      }
      set pins {}
      foreach entry [dict get $groups $output] {
        lappend pins [lindex $entry 0]
      }
      set launch [eco_launch_slack $pins]
      if {$launch ne "" && $launch < $::env(ECO_GATE_SETUP_KEEP)} {
        puts [format "eco: gate %s %.1f ps early, but its paths keep only %s ps of setup" [$gate getName] $offset $launch]
        break
      }
      set box [$gate getBBox]
      insert_buffer -buffer_cell $::env(ECO_GATE_BUFFER) -net $output \
        -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
        -buffer_name eco_gate_delay_$gate_buffers -net_name eco_gate_delay_$gate_buffers
      incr gate_buffers
      # Both nets of the new buffer are routed again below
      set gate_net [[$gate findITerm GCLK] getNet]
      dict set gate_nets [$gate_net getName] $gate_net
      foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          dict set gate_nets [$out getName] $out
        }
      }
      puts [format "eco: gate %s %.1f ps early on the free-running registers, launch slack %s ps, one delay buffer added" \
        [$gate getName] $offset $launch]
    }
  }
  dict for {name net} $gate_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $gate_buffers delay buffers after clock gates"

  # Hold buffers on paths under the setup margin come out first. Hold repair judges a driver's
  # failing loads together and takes the best of their setup slacks, so a buffer meant for a
  # short path can land in front of a long one that shares the driver. On the ninth run one
  # such buffer stood on ro_ready's input buffer net, ahead of the read-out's enable tree,
  # for a hold margin on four control registers, and cost the 512 data registers 39 ps of
  # setup. The driver's net of each buffer taken out is kept free of hold buffers while hold
  # is repaired below, so that the new ones go further along, where the short paths part
  # from the long ones.
  proc hold_buffers_on_failing_paths {margin} {
    global block
    set found {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                        -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          dict set found [$inst getName] 1
        }
      }
    }
    return [dict keys $found]
  }

  set hold_buffers [hold_buffers_on_failing_paths $::env(ECO_SETUP_MARGIN)]
  set kept_nets {}
  set merged_nets {}
  if {[llength $hold_buffers]} {
    # The driver of each buffer's input, to find the merged net afterwards
    set drivers {}
    foreach name $hold_buffers {
      set net [[[$block findInst $name] findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $hold_buffers [[$iterm getInst] getName]] < 0} {
          lappend drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend drivers [list "" [$bterm getName]]
        }
      }
    }
    if {[llength [get_cells $hold_buffers]] != [llength $hold_buffers]} {
      puts "eco: error: [llength $hold_buffers] hold buffers named, [llength [get_cells $hold_buffers]] found"
      exit 1
    }
    set count_before [llength [$block getInsts]]
    remove_buffers {*}$hold_buffers
    set removed [expr {$count_before - [llength [$block getInsts]]}]
    if {$removed > [llength $hold_buffers]} {
      puts "eco: error: remove_buffers took $removed instances for [llength $hold_buffers] hold buffers"
      exit 1
    }
    foreach driver $drivers {
      lassign $driver inst_name pin_name
      if {$inst_name eq ""} {
        set net [[$block findBTerm $pin_name] getNet]
      } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          continue
        }
        set net [[$inst findITerm $pin_name] getNet]
      }
      if {$net eq "NULL" || [dict exists $merged_nets [$net getName]]} {
        continue
      }
      # Its wire reached only the buffer taken out: route it again with the rest
      dict set merged_nets [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {![$net isDoNotTouch]} {
        lappend kept_nets $net
      }
    }
  }
  puts "eco: [llength $hold_buffers] hold buffers on paths under $::env(ECO_SETUP_MARGIN) ps of setup taken out, [dict size $merged_nets] nets joined, [llength $kept_nets] of them kept free of hold buffers"
  slack_summary "hold buffers taken out"

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  # Setup to ECO_SETUP_TARGET, above the setup margin. This session loads SS and FF together,
  # and the functional constraints count each port budget from the register nearest the mean
  # clock arrival, which sign-off chooses with one corner loaded. On the twelfth run that
  # choice read the ro_ready paths 17 to 21 ps worse at SS alone than this session did.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -repair_tns 100
  # Hold at the failing endpoints themselves, with scan_en free: a chain of delay buffers
  # straight in front of each endpoint pin under the hold margin, one buffer for each
  # ECO_HOLD_BUFFER_HOLD_DELAY of the miss, as far as that pin's setup slack covers their
  # delay (ECO_HOLD_BUFFER_DELAY each at SS) and the setup margin. Such a chain delays that
  # endpoint alone. On the twelfth run the repair below had put the buffer for the
  # read-out's control registers on the NOR gate's output, again in front of 42 enable
  # loads. Every endpoint is read before the first buffer goes in, in one search, since a new
  # buffer leaves the paths found before it invalid.
  proc endpoint_hold_buffers {hold_margin setup_margin limit} {
    global block dbu
    # The endpoints from the report's end format, since reading the properties of the paths
    # that find_timing_paths returns crashed OpenROAD at this point
    utl::teeStringBegin
    report_checks -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1 \
      -format end -digits 3
    set text [utl::teeStringEnd]
    set ends {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line \
              -> name cell required actual hold]} {
        continue
      }
      if {$cell in {input output}} {
        continue
      }
      set pin [get_pins $name]
      if {[llength $pin] != 1 || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
        puts "eco: error: no single pin $name in the hold report"
        exit 1
      }
      set buffers [expr {min($limit, int(ceil(($hold_margin - $hold) / $::env(ECO_HOLD_BUFFER_HOLD_DELAY))))}]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup]} {
        set buffers [expr {min($buffers, int(floor(($setup - $setup_margin) / $::env(ECO_HOLD_BUFFER_DELAY))))}]
      }
      if {$buffers < 1} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend ends [list $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $buffers]
    }
    set count 0
    foreach end $ends {
      lassign $end name x y buffers
      for {set index 0} {$index < $buffers} {incr index} {
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $name] -location [list $x $y] \
          -buffer_name eco_hold_$count -net_name eco_hold_$count
        incr count
      }
    }
    puts "eco: [llength $ends] endpoints under $hold_margin ps of hold given $count delay buffers"
    return $count
  }
  unset_case_analysis [get_ports scan_en]
  endpoint_hold_buffers $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_CHAIN)
  set_case_analysis 0 [get_ports scan_en]
  slack_summary "endpoint hold buffers"
  # The same at the endpoints that the scan mode's view lists
  shift_view_hold_buffers $shift_list $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_CHAIN) \
    $::env(ECO_HOLD_BUFFER) $::env(ECO_HOLD_BUFFER_HOLD_DELAY) $::env(ECO_HOLD_BUFFER_DELAY) eco_shift_hold
  slack_summary "endpoint hold buffers in the scan view"

  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  hold_repair_off_ports -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
} message]} {
  puts "eco: round $round, repair stopped ($message); the stage ends on this round's input database"
  set handle [open $status_file w]
  puts $handle [format "stopped %.3f" $shortfall]
  close $handle
  exit 0
}

# Keep the untouched cells where they are while the new and resized ones are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] instances new or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the nets of every changed instance, and the nets that lost a hold buffer
set rerouted {}
dict for {name net} $merged_nets {
  dict set rerouted $name $net
}
dict for {name net} $gate_nets {
  dict set rerouted $name $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $taken_off {
  dict set rerouted $name $net
}

# Take off too each kept wire that ends on a pin away from the pin's access points
set off_access [wire_ends_off_access $block]
foreach net $off_access {
  dict set rerouted [$net getName] $net
}
puts "eco: round $round, [llength $off_access] nets with a wire end on a pin away from its access points routed again"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: round $round, [llength $changed] instances new or resized, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/$out_name.congestion.rpt
step_done "repair"

filler_placement $KIT_FILL_CELLS
global_connect
check_placement -verbose

# Route the nets taken off, and keep every other wire
proc count_violations {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach text [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $text]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}
# Check that every net to route has the incremental global route's guides
set kept 0
set open 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr kept
  } elseif {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  } else {
    incr open
  }
}
puts "eco: round $round, $kept wires kept, $open nets to route"
if {[llength $unguided]} {
  puts "eco: error: [llength $unguided] nets have neither a wire nor guides, the first [lrange $unguided 0 4]"
  exit 1
}

# Route in detail, once in this session. A second detailed_route in one session starts
# from the router's state after the first, which after a stop on a pin without access
# (DRT-1231) held 177 violations through every later call on the fifteenth run.
set report $report_dir/$out_name.drc.rpt
file delete -force $report
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $report -verbose 1
set violations [count_violations $report]
puts "eco: round $round, router violations $violations"
step_done "detailed route"

global_connect
write_db $layout_dir/$out_name.odb
write_def $layout_dir/$out_name.def
write_verilog $layout_dir/$out_name.v

# Extract again and read the round's result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [lindex $KIT_RCX_RULES 0]
write_spef $layout_dir/$out_name.spef
read_spef -corner ss $layout_dir/$out_name.spef
read_spef -corner ff $layout_dir/$out_name.spef
slack_summary "routed again, extracted, read in this session"
step_done "extraction"
if {$violations} {
  puts "eco: error: $violations violations are left after detailed routing; see $report"
  exit 1
}

set handle [open $status_file w]
puts $handle [format "repaired %.3f" $shortfall]
close $handle
