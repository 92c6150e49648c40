# Scan mode report of one corner: the scan-enable net, the clock gates' scan-enable
# checks and capture between the two clock domains
#
# Reads IN_DB and SPEF_FILE (or wires estimated from placement without one) with one corner's views (CORNER), as sign-off does, and the
# scan mode's constraints (SDC_FILE), in which scan_en is a free input on the scan clock.
# Writes REPORT_FILE: one line per figure, then the worst path of each class in full.
# A class that has no timed path fails the report, since each is expected to exist.

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
set corner $::env(CORNER)
foreach lib [concat [set KIT_LIB_${corner}_LVT] [set KIT_LIB_${corner}_SLVT] [set KIT_LIB_${corner}_RVT] $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [lindex $KIT_SET_RC_TCL 0]
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

set out [open $::env(REPORT_FILE) w]
set failed 0
proc line {text} {
  global out corner
  puts $out $text
  puts "scan report: $corner $text"
}
proc fail {text} {
  global failed
  line "error: $text"
  set failed 1
}
proc ps {value} {
  format %.1f $value
}

set names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$names ne {scan_clk}} {
  fail "clocks $names, not scan_clk alone"
  close $out
  exit 1
}
if {[llength [get_ports scan_en]] != 1} {
  fail "no port scan_en"
}

line "setup_wns_ps [ps [sta::worst_slack -max]]"
line "hold_wns_ps [ps [sta::worst_slack -min]]"

# The scan-enable pins: scan flops' SE and clock gates' SE (test enable)
set flop_se {}
set gate_se {}
set gate_en {}
proc pin_of {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  fail "no pin $name on [get_full_name $inst]"
  return ""
}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  set master [get_name $cell]
  if {[regexp {^SDFH} $master]} {
    lappend flop_se [pin_of $inst SE]
  } elseif {[regexp {^ICG} $master]} {
    lappend gate_se [pin_of $inst SE]
    lappend gate_en [pin_of $inst ENA]
  }
}
line "scan_flop_se_pins [llength $flop_se]"
line "clock_gate_se_pins [llength $gate_se]"
if {![llength $flop_se] || ![llength $gate_se]} {
  fail "no scan flop or no clock gate found"
}

# Port arrival of scan_en: the launch clock's arrival plus the input delay, early and late
proc port_arrival {delay} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq "scan_en"} {
      return [get_property $point arrival]
    }
  }
  return ""
}
set port_late [port_arrival max]
set port_early [port_arrival min]
if {$port_late eq "" || $port_early eq ""} {
  fail "no timed path from scan_en"
  set port_late 0
  set port_early 0
}
line "scan_en_port_arrival_ps early [ps $port_early] late [ps $port_late]"

# Insertion of the scan-enable tree at each class of pin, from the port, and its spread
proc insertion {label pins port_early port_late} {
  set early_min 1e30
  set early_max -1e30
  set late_min 1e30
  set late_max -1e30
  foreach pin $pins {
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "$label: no arrival at [get_full_name $pin]"
        return
      }
      set early_min [expr {min($early_min, $early - $port_early)}]
      set early_max [expr {max($early_max, $early - $port_early)}]
      set late_min [expr {min($late_min, $late - $port_late)}]
      set late_max [expr {max($late_max, $late - $port_late)}]
    }
  }
  line "${label}_insertion_ps early_min [ps $early_min] early_max [ps $early_max] late_min [ps $late_min] late_max [ps $late_max] spread_late [ps [expr {$late_max - $late_min}]] spread_early [ps [expr {$early_max - $early_min}]]"
}
insertion scan_flop_se $flop_se $port_early $port_late
insertion clock_gate_se $gate_se $port_early $port_late

# Worst setup and hold of a class, with its start and end
set full {}
proc worst {label args} {
  global full
  foreach delay {max min} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail "$label: no [expr {$delay eq {max} ? {setup} : {hold}}] path"
      continue
    }
    set path [lindex $paths 0]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    line "${label}_${check}_ps [ps [get_property $path slack]] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    lappend full [list $label $check $args $delay]
  }
}
worst scan_en_to_scan_flop_se -from [get_ports scan_en] -to $flop_se
worst scan_en_to_clock_gate_se -from [get_ports scan_en] -to $gate_se
worst clock_gate_enable -to $gate_en

# The two clock domains: registers clocked through the test clock mux, and the others
set mux $::env(CTS_CONFIG_MUX)
set block [ord::get_db_block]
set mux_inst [$block findInst $mux]
if {$mux_inst eq "NULL"} {
  fail "no clock mux $mux"
} else {
  # Walk the configuration clock's tree from the mux through buffers, inverters and gates
  set config_names {}
  set nets {}
  foreach iterm [$mux_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF|DHL|DLL)} $master]} {
        dict set config_names [string map {\\ {}} [$inst getName]] 1
      } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  set config_regs {}
  set core_regs {}
  foreach inst [all_registers -cells] {
    if {[dict exists $config_names [string map {\\ {}} [get_full_name $inst]]]} {
      lappend config_regs $inst
    } else {
      lappend core_regs $inst
    }
  }
  line "registers core [llength $core_regs] config [llength $config_regs]"
  if {![llength $config_regs] || ![llength $core_regs]} {
    fail "no register in one of the domains"
  } else {
    worst capture_core_to_config -from $core_regs -to $config_regs
    worst capture_config_to_core -from $config_regs -to $core_regs
  }
}

line "hold_violating_endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]"

# The worst path of each class in full
foreach item $full {
  lassign $item label check arguments delay
  puts $out "\n# $label, $check"
  close $out
  report_checks {*}$arguments -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1 \
    >> $::env(REPORT_FILE)
  set out [open $::env(REPORT_FILE) a]
}
close $out
if {$failed} {
  puts "scan report: error: see $::env(REPORT_FILE)"
  exit 1
}
