# Placement of wetzlar_hist

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
set stage $::env(PLACE_STAGE)
set place_dir $::env(PLACE_DIR)
set report_dir $place_dir/reports
file mkdir $report_dir

# Read the SS views and the database
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Read the functional constraints with ideal clocks
set ::clock_tree_built 0
set ::test_inputs_free 0
read_sdc $::env(SDC_FILE)

# Set the platform's wire and layer RC, and keep signals off M8 and M9
source [lindex $KIT_SET_RC_TCL 0]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_dont_use $::env(DONT_USE_CELLS)

set step_start [clock seconds]
proc step_done {name} {
  global step_start
  puts "place: $name took [expr {[clock seconds] - $step_start}] s"
  set step_start [clock seconds]
}

proc worst_slack_ps {} {
  return [sta::worst_slack -max]
}

proc total_negative_slack_ps {} {
  return [sta::total_negative_slack -max]
}

proc report_flavours {file} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr counts $flavour
    incr total
  }
  set out [open $file a]
  dict for {flavour count} $counts {
    puts $out [format "flavour %-4s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $out
}

proc report_timing_summary {file title} {
  set out [open $file w]
  puts $out "# $title"
  puts $out "wns_ps [format %.1f [worst_slack_ps]]"
  puts $out "tns_ps [format %.1f [total_negative_slack_ps]]"
  close $out
  tee -file $file -append -quiet {report_tns -digits 1}
  tee -file $file -append -quiet {report_wns -digits 1}
  tee -file $file -append -quiet {report_design_area}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1}
  puts "place: $title, WNS [format %.1f [worst_slack_ps]] ps, TNS [format %.1f [total_negative_slack_ps]] ps"
}

# List the worst paths by slack, start, end, logic depth and cells
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
  } else {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc unit_of {name} {
  regsub -all {\\} $name {} name
  set parts [split $name .]
  if {[llength $parts] < 3} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

proc report_worst_paths {file count margin} {
  set out [open $file w]
  set rows {}
  set worst [dict create]
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack -slack_max $margin] {
    # Walk back from the endpoint to the launching pin; a port pin has no is_clock property
    set data_pins {}
    foreach pin [[$path_end path] pins] {
      if {[sta::sta_to_db_pin $pin] eq "NULL"} {
        if {![sta::is_clock_src $pin]} {
          lappend data_pins $pin
        }
        break
      }
      if {[get_property $pin is_clock]} {
        break
      }
      lappend data_pins $pin
    }
    set data_pins [lreverse $data_pins]
    set start [lindex $data_pins 0]
    set end [lindex $data_pins end]
    set cells {}
    foreach pin [lrange $data_pins 1 end-1] {
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_property [$pin instance] ref_name]
      }
    }
    lassign [pin_location $start] x0 y0
    lassign [pin_location $end] x1 y1
    set slack [sta::time_sta_ui [$path_end slack]]
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set key "[unit_of [get_full_name $start]] -> [unit_of [get_full_name $end]]"
    if {![dict exists $worst $key]} {
      dict set worst $key [list $slack [llength $cells] $span]
    }
    dict incr counts $key
    if {[llength $rows] < 40} {
      lappend rows [format "%-8.1f %-5d %-8.1f %-55s %-55s %s" $slack [llength $cells] $span \
        [get_full_name $start] [get_full_name $end] $cells]
    }
  }

  # Violating endpoints by the units at both ends, worst first
  puts $out "# Endpoints with less than $margin ps of slack by unit, with the worst path's slack, depth and span"
  puts $out [format "%-62s %9s %9s %6s %8s" units endpoints slack_ps depth span_um]
  dict for {key values} $worst {
    lassign $values slack depth span
    puts $out [format "%-62s %9d %9.1f %6d %8.1f" $key [dict get $counts $key] $slack $depth $span]
  }
  puts $out ""
  puts $out "# Worst paths"
  puts $out [format "%-8s %-5s %-8s %-55s %-55s %s" slack_ps depth span_um startpoint endpoint cells]
  puts $out [join $rows "\n"]
  close $out
}

if {$stage eq "global"} {
  # Give every constant input a tie cell of its own beside it, because synthesis
  # leaves one tie net to all twenty macros' write masks, across the die
  repair_tie_fanout -separation 0 [join $KIT_TIEHI_CELL_AND_PORT /]
  repair_tie_fanout -separation 0 [join $KIT_TIELO_CELL_AND_PORT /]
  step_done "tie cells"

  # Remove the synthesis buffers. The timing-driven placement otherwise takes
  # them out and puts them back in each of its rounds, which tripled its run time.
  remove_buffers
  step_done "buffer removal"

  # Place globally, driven by timing
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
  global_connect
  write_db $place_dir/3_gpl.odb
  write_def $place_dir/3_gpl.def
  step_done "global placement"
  estimate_parasitics -placement
  report_timing_summary $report_dir/3_gpl.timing.rpt "after global placement, SS, func, ideal clocks"
  exit
}

# Buffer the ports, then repair slew, capacitance and fanout. The case analysis
# on scan_en is lifted for the repair, because a constant net is never buffered
# and scan_en reaches every scan flop.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
step_done "port buffers and design repair"

# Repair setup at SS, then legalize
repair_timing -setup
step_done "timing repair"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $place_dir/4_placed.odb
write_def $place_dir/4_placed.def
step_done "detailed placement"

# Report timing and area after placement
estimate_parasitics -placement
report_timing_summary $report_dir/4_placed.timing.rpt "after placement, SS, func, ideal clocks"
report_worst_paths $report_dir/4_placed.paths.rpt 100000 50
step_done "timing reports"
tee -file $report_dir/4_placed.area.rpt -quiet {report_design_area}
tee -file $report_dir/4_placed.area.rpt -append -quiet {report_cell_usage}
report_flavours $report_dir/4_placed.area.rpt

# Estimate congestion with a global route
tee -file $report_dir/4_placed.congestion.rpt -quiet [list global_route -allow_congestion \
  -congestion_report_file $report_dir/4_placed.congestion.drc -verbose]
step_done "global route"

# Draw the placed layout without the supply nets
save_image -resolution 0.08 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $place_dir/4_placed.png
