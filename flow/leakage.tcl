# Leakage recovery on the routed database

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
set layout_dir $::env(LAYOUT_DIR)

set step_start [clock seconds]
proc step_done {name} {
  global step_start
  puts "leakage: $name took [expr {[clock seconds] - $step_start}] s"
  set step_start [clock seconds]
}

proc slack_summary {title} {
  puts [format "leakage: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Read both corners with every flavour, the ECO's database and its parasitics
define_corners ss ff
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_LIB_SS_RVT $KIT_MACRO_LIB] {
  read_liberty -corner ss $lib
}
foreach lib [concat $KIT_LIB_FF_LVT $KIT_LIB_FF_SLVT $KIT_LIB_FF_RVT $KIT_MACRO_LIB] {
  read_liberty -corner ff $lib
}
read_db $::env(IN_DB)
foreach lef $KIT_SC_LEFS {
  if {[string match *_28_R_* $lef]} {
    read_lef -library $lef
  }
}
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 0
read_sdc $::env(SDC_FILE)
read_spef -corner ss $::env(SPEF_FILE)
read_spef -corner ff $::env(SPEF_FILE)
slack_summary "before"

# Setup floor: the margin, or the slack as it stands less LEAKAGE_SETUP_GIVE if
# that is less, but never under zero. A large step can move the worst path by a
# few tenths of a picosecond without a swapped cell on it or on its nets, so a
# floor of exactly the slack as it stands would put such a step back whole.
set margin $::env(LEAKAGE_SETUP_MARGIN)
set wns [sta::worst_slack -max]
set floor [expr {min($margin, max($wns - $::env(LEAKAGE_SETUP_GIVE), 0.0))}]

# With setup already missed, a floor at the worst slack would let every other
# path slow down to it, so the database goes on unchanged
if {$wns < 0.0} {
  puts [format "leakage: setup is missed by %.1f ps at SS, so no cell is swapped" [expr {-$wns}]]
  write_db $layout_dir/9_leakage.odb
  write_def $layout_dir/9_leakage.def
  write_verilog $layout_dir/9_leakage.v
  file copy -force $::env(SPEF_FILE) $layout_dir/9_leakage.spef
  exit 0
}
# Hold is judged with scan_en free, as the ECO repairs it, so that shift paths count
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
puts [format "leakage: setup floor %.1f ps at SS" $floor]

# Candidates: combinational cells off the clock network. Registers keep their
# flavour too, since their clock pins load the tree and their hold times differ,
# and so do don't-touch cells.
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL)$} $name -> flavour] || [string match ICG* $name]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    dict set candidates [$inst getName] $flavour
  }
}
puts "leakage: [dict size $candidates] candidate cells"
set original $candidates

proc leakage_total {} {
  return [lindex [sta::design_power [sta::find_scene ss]] 2]
}

# Worst slack over the signal pins of each named cell, in ps (slack_max for
# setup, slack_min for hold)
proc cell_slacks {names {property slack_max}} {
  set slacks [dict create]
  foreach name $names {
    dict set slacks $name 1e9
  }
  foreach pin [get_pins -hierarchical *] {
    set full_name [get_full_name $pin]
    set name [string range $full_name 0 [string last / $full_name]-1]
    if {![dict exists $slacks $name] || [get_property $pin direction] eq "internal"} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# One flavour step down: SLVT to LVT, or LVT to RVT
proc flavour_of {name} {
  global block
  regexp {_ASAP7_75t_(L|SL|R)$} [[[$block findInst $name] getMaster] getName] -> flavour
  return $flavour
}

proc swap {name to_flavour} {
  global block
  set master [[[$block findInst $name] getMaster] getName]
  regsub {_(L|SL|R)$} $master "_$to_flavour" target
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$target] 0]
}

# Cells among the given ones that lie on a path under the slack, or load a net of it
proc path_cells {delay slack given} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 10000 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        set full_name [get_full_name $load]
        set name [string range $full_name 0 [string last / $full_name]-1]
        if {[dict exists $given $name]} {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

set leakage_before [leakage_total]
puts [format "leakage: SS leakage before %.1f uW" [expr {$leakage_before * 1e6}]]
step_done "candidates"

# Swap the cells with the most slack first, in steps. After each step, cells of the
# step that now sit under the floor go back, until the floor holds again.
set next_flavour [dict create SL L L R]
foreach threshold $::env(LEAKAGE_STEPS) {
  set slacks [cell_slacks [dict keys $candidates]]
  set batch {}
  dict for {name flavour} $candidates {
    if {[dict get $slacks $name] >= $floor + $threshold} {
      swap $name [dict get $next_flavour $flavour]
      lappend batch $name
    }
  }
  # Put back the step's cells on each path under the floor, and those that load
  # its nets, since a slower flavour's input pin can differ from the faster's
  set reverted {}
  for {set round 0} {$round < 8 && [sta::worst_slack -max] < $floor} {incr round} {
    set in_batch [dict create]
    foreach name $batch {
      dict set in_batch $name 1
    }
    foreach name [path_cells max $floor $in_batch] {
      swap $name [dict get $candidates $name]
      lappend reverted $name
      dict unset in_batch $name
    }
    set batch [dict keys $in_batch]
  }
  if {[sta::worst_slack -max] < $floor} {
    puts "leakage: step $threshold ps put back whole, the floor is missed on this path:"
    report_checks -path_delay max -format end
    foreach name $batch {
      swap $name [dict get $candidates $name]
      lappend reverted $name
    }
    set batch {}
  }

  # Settled cells leave the list, swapped ones stay while a slower flavour is left
  foreach name $reverted {
    dict unset candidates $name
  }
  foreach name $batch {
    set flavour [flavour_of $name]
    if {[dict exists $next_flavour $flavour]} {
      dict set candidates $name $flavour
    } else {
      dict unset candidates $name
    }
  }
  puts [format "leakage: step %s ps, %d swapped, %d put back, setup WNS %.1f ps, SS leakage %.1f uW" $threshold \
    [llength $batch] [llength $reverted] [sta::worst_slack -max] [expr {[leakage_total] * 1e6}]]
}
step_done "swaps"

# A slower flavour drives its net with a slower edge: put back every swapped cell
# whose net has a pin over LEAKAGE_MAX_SLEW at SS
for {set round 0} {$round < 4} {incr round} {
  set slow {}
  dict for {name flavour} $original {
    if {[flavour_of $name] eq $flavour} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $load slew_max] > $::env(LEAKAGE_MAX_SLEW)} {
          lappend slow $name
          break
        }
      }
    }
  }
  foreach name [lsort -unique $slow] {
    swap $name [dict get $original $name]
  }
  puts "leakage: slew limit $::env(LEAKAGE_MAX_SLEW) ps, [llength [lsort -unique $slow]] cells put back"
  if {[llength $slow] == 0} {
    break
  }
}

# A swapped cell changes the hold of a path through it, and also of paths whose
# nets it loads, since the slower flavours have smaller input pins. Cells on a
# path under the hold floor, and swapped loads of its nets, go back.
unset_case_analysis [get_ports scan_en]
set hold_floor [expr {min($::env(LEAKAGE_HOLD_MARGIN), $hold_before)}]
for {set round 0} {$round < 8 && [sta::worst_slack -min] < $hold_floor} {incr round} {
  set changed [dict create]
  dict for {name flavour} $original {
    if {[flavour_of $name] ne $flavour} {
      dict set changed $name 1
    }
  }
  set names [path_cells min $hold_floor $changed]
  foreach name $names {
    swap $name [dict get $original $name]
  }
  puts [format "leakage: hold floor %.1f ps, %d cells put back, hold WNS %.1f ps" $hold_floor [llength $names] \
    [sta::worst_slack -min]]
  if {[llength $names] == 0} {
    break
  }
}
puts [format "leakage: after, scan_en free, hold WNS %.1f ps TNS %.1f ps" [sta::worst_slack -min] \
  [sta::total_negative_slack -min]]
set_case_analysis 0 [get_ports scan_en]

# Slack and slew after the swaps, at both corners
slack_summary "after"
report_check_types -max_slew -max_capacitance -violators
set leakage_after [leakage_total]
set swapped [dict size [dict filter $original script {name flavour} {expr {[flavour_of $name] ne $flavour}}]]
puts [format "leakage: SS leakage %.1f uW before, %.1f uW after, %d cells of a slower flavour" \
  [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}] $swapped]
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "leakage: cells by flavour [dict get $flavours L] LVT, [dict get $flavours SL] SLVT, [dict get $flavours R] RVT"

# Masters change, wires and parasitics do not
write_db $layout_dir/9_leakage.odb
write_def $layout_dir/9_leakage.def
write_verilog $layout_dir/9_leakage.v
file copy -force $::env(SPEF_FILE) $layout_dir/9_leakage.spef
step_done "writing"
