# Timing and clock report of one corner

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
set corner $::env(CORNER)
set out_file $::env(REPORT_FILE)

# Read one corner's views, as sign-off does, so that no generated clock mixes corners
foreach lib [concat [set KIT_LIB_${corner}_LVT] [set KIT_LIB_${corner}_SLVT] [set KIT_LIB_${corner}_RVT] $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
# Test inputs free times the scan paths in the functional mode too, as the ECO's hold repair does
set ::test_inputs_free [expr {[info exists ::env(TEST_INPUTS_FREE)] ? $::env(TEST_INPUTS_FREE) : 0}]
read_sdc $::env(SDC_FILE)
source [lindex $KIT_SET_RC_TCL 0]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

set out [open $out_file w]
proc line {text} {
  global out corner
  puts $out $text
  puts "report: $corner $text"
}

# Check that the SPEF annotates every driven net. A driver without parasitics counts
# only when its net has a load, since unused ports and the tree's dummy loads have no wire.
proc has_load {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 1} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::teeStringEnd]
  set section ""
  set unannotated 0
  set partial -1
  foreach text_line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $text_line -> count]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $text_line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $text_line -> name]} {
      if {[has_load $name]} {
        incr unannotated
        puts "report: $corner no parasitics on the loaded net of $name"
      }
    }
  }
  if {$partial < 0} {
    puts "report: error: the annotation report has no count of partially annotated drivers"
    exit 1
  }
  line "spef_unannotated_loaded_drivers $unannotated"
  line "spef_partially_annotated_drivers $partial"
  if {$unannotated + $partial > 0} {
    close $out
    puts "report: error: $unannotated loaded drivers without parasitics and $partial partly annotated in $::env(SPEF_FILE)"
    exit 1
  }
}

# Slack
line [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
line [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
line [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
line [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
set violations 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
  incr violations
}
line "hold_violating_endpoints $violations"

# Latency at each register's clock pin, by clock, midway between early and late as sign-off measures it
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
dict for {clock pins} $latencies {
  set values {}
  dict for {pin corners} $pins {
    dict for {name time} $corners {
      lappend values [sta::time_sta_ui $time]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  line [format "clock %s registers %d latency_mean_ps %.1f latency_min_ps %.1f latency_max_ps %.1f skew_ps %.1f" \
    $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
if {[dict exists $means core_clk] && [dict exists $means cfg_clk]} {
  line [format "cfg_minus_core_mean_ps %.1f" [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]]
}

# Registers on port paths, against their clock's mean. Constant and asynchronous inputs are left out.
set skipped [get_ports {test_mode scan_en rst_n cfg_rst_n clk cfg_clk}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skipped $port] < 0} {
    lappend inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[$pin instance] ne "NULL"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end startpoint]
  if {[$pin instance] ne "NULL"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
line "port_registers [dict size $port_registers]"
set worst {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    dict for {name time} $corners {
      set off [expr {[sta::time_sta_ui $time] - [dict get $means $clock]}]
      if {![dict exists $worst $clock] || abs($off) > abs([lindex [dict get $worst $clock] 0])} {
        dict set worst $clock [list $off [get_full_name $pin]]
      }
    }
  }
}
dict for {clock entry} $worst {
  line [format "port_register_offset %s %.1f ps at %s" $clock {*}$entry]
}

# Macro clock pins against the mean of their clock's registers
set macro_offsets {}
set macro_slew 0
foreach inst [get_cells -filter "is_memory==1" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
      continue
    }
    set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}]
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {name time} $times {
        lappend macro_offsets [expr {[sta::time_sta_ui $time] - [dict get $means $clock]}]
      }
    }
  }
}
if {[llength $macro_offsets]} {
  line [format "macro_clock_pins %d offset_from_mean_min_ps %.1f max_ps %.1f slew_max_ps %.1f" \
    [llength $macro_offsets] [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets] $macro_slew]
}

# Clock pin slew
set slew_max 0
set slew_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
line [format "clock_pin_slew_max_ps %.1f at %s" $slew_max $slew_pin]
close $out

tee -file $out_file -append -quiet {report_clock_skew -digits 1}
tee -file $out_file -append -quiet {report_design_area}
tee -file $out_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $out_file -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $out_file -append -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
