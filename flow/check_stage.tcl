# Stage checks on a saved database

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
set checks $::env(STAGE_CHECKS)
set log_dir $::env(CHECK_DIR)
file mkdir $log_dir
set failures 0
set passes 0

proc pass {name message} {
  global passes
  incr passes
  puts "check_stage: PASS $name: $message"
}

proc fail {name message} {
  global failures
  incr failures
  puts "check_stage: FAIL $name: $message"
}

proc log_lines {file} {
  set handle [open $file r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}

foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_stage: $::env(CHECK_DB): $checks"

# Read the constraints with every STA message counted as an error
if {[lsearch $checks sdc] >= 0} {
  set ::clock_tree_built 0
  set sdc_log $log_dir/read_sdc.log
  if {[catch {tee -file $sdc_log -quiet [list read_sdc $::env(SDC_FILE)]} message]} {
    fail sdc "read_sdc stopped: $message"
  } else {
    set messages [lsearch -all -inline -regexp [log_lines $sdc_log] {(WARNING|ERROR) STA-}]
    if {[llength $messages] > 0} {
      fail sdc "[llength $messages] STA messages while reading $::env(SDC_FILE), first: [lindex $messages 0]"
    } else {
      pass sdc "$::env(SDC_FILE) read without a message"
    }

    # Every endpoint constrained, every register clocked, no loop. An endpoint that
    # check_setup lists but that a set_max_delay bounds (a reset synchronizer's
    # first stage) is constrained.
    foreach flag {unconstrained_endpoints no_clock loops generated_clocks multiple_clock} {
      set setup_log $log_dir/check_setup_$flag.log
      tee -file $setup_log -quiet [list check_setup -verbose -$flag]
      set lines [log_lines $setup_log]
      if {$flag eq "unconstrained_endpoints"} {
        set open {}
        set bounded {}
        foreach line [lrange $lines 1 end] {
          set name [string trim $line]
          set pins [get_pins -quiet $name]
          if {[llength $pins] == 0} {
            set pins [get_ports -quiet $name]
          }
          if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
            lappend bounded $name
          } else {
            lappend open $name
          }
        }
        if {[llength $lines] > 0 && [llength $open] == 0 && [llength $bounded] == 0} {
          fail constrained "cannot read $setup_log: [lindex $lines 0]"
        } elseif {[llength $open] > 0} {
          fail constrained "[llength $open] unconstrained endpoints, first [lindex $open 0] (see $setup_log)"
        } else {
          pass constrained "every endpoint constrained ([llength $bounded] by a set_max_delay alone: [join $bounded {, }])"
        }
      } elseif {$flag eq "multiple_clock"} {
        # Reported, not failed: sign-off accepts it, but the SDC's owner should know
        if {[llength $lines] > 0} {
          puts "check_stage: NOTE constrained: [lindex $lines 0] (see $setup_log)"
        }
      } elseif {[llength $lines] > 0} {
        fail constrained "[lindex $lines 0] (see $setup_log)"
      } else {
        pass constrained "check_setup -$flag is clean"
      }
    }
  }
}

# Macros: inside the core, apart, on the grids, R0 or MY, fixed
if {[lsearch $checks macros] >= 0} {
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
  set rows [$block getRows]
  set row_origin [[lindex $rows 0] getOrigin]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set problems {}
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend problems "off the manufacturing grid"
    }
    if {($y - [lindex $row_origin 1]) % $row_height} {
      lappend problems "not on a row boundary"
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $track_origin) % $track_step} {
        lappend problems "pin [[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && \
          [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        lappend problems "overlaps [$other getName]"
      }
    }
    if {[llength $problems] > 0} {
      incr bad
      fail macros "$name: [join $problems {, }]"
    }
  }
  if {[llength $macros] == 0} {
    fail macros "no macro in the database"
  } elseif {$bad == 0} {
    pass macros "[llength $macros] macros inside the core, apart, on grid, R0 or MY, fixed"
  }
}

# Supplies: every supply pin on its net
if {[lsearch $checks supplies] >= 0} {
  set loose 0
  set first ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$first eq ""} {
          set first "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    fail supplies "$loose supply pins off their net, first $first"
  } else {
    pass supplies "every supply pin is on its net"
  }
}

# Each supply net one connected grid, with every placed cell's rails on it
if {[lsearch $checks grid] >= 0} {
  foreach net_name {VDD VSS} {
    set grid_log $log_dir/power_grid_$net_name.log
    if {[catch {tee -file $grid_log -quiet [list check_power_grid -net $net_name]} message]} {
      fail grid "$net_name: $message"
      continue
    }
    set messages [lsearch -all -inline -regexp [log_lines $grid_log] {WARNING|ERROR}]
    if {[llength $messages] > 0} {
      fail grid "$net_name: [lindex $messages 0]"
    } else {
      pass grid "$net_name: [lindex [log_lines $grid_log] end]"
    }
  }
}

# Standard cells legally placed
if {[lsearch $checks placement] >= 0} {
  set placement_log $log_dir/check_placement.log
  if {[catch {tee -file $placement_log -quiet {check_placement -verbose}} message]} {
    fail placement "check_placement: $message"
  } else {
    pass placement "check_placement is clean"
  }
}

puts "check_stage: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
