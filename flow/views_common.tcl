# Shared procedures of the view scripts

# Read one corner's libraries, the sequential ones from the copies whose clock gates pass every edge
proc read_corner_libraries {corner gate_dir} {
  global KIT_MACRO_LIB
  foreach lib [concat [set ::KIT_LIB_${corner}_LVT] [set ::KIT_LIB_${corner}_SLVT] [set ::KIT_LIB_${corner}_RVT] $KIT_MACRO_LIB] {
    if {$lib in [concat [set ::KIT_SEQ_LIB_${corner}_LVT] [set ::KIT_SEQ_LIB_${corner}_SLVT]]} {
      set lib [file join $gate_dir [file tail $lib]]
      if {![file exists $lib]} {
        error "views: no $lib"
      }
    }
    read_liberty $lib
  }
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc edge_name {mark} {
  expr {$mark in {^ rise} ? "rise" : "fall"}
}

proc keep_figure {name key value larger} {
  upvar $name figures
  if {![dict exists $figures $key] || ($larger ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

# Write setup and hold at each data input and the early and late clock to output at each output, in ps, each the
# worst over its paths and measured as write_timing_model defines it. Rows: kind, port, clock, clock edge, data edge, value.
# The clocks, output loads and output slews come first.
proc write_boundary_figures {file_name {inputs 1}} {
  set out [open $file_name w]

  # Clocks, with the port that each is defined on
  set clock_ports {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [$clock sources] 0]]
    lappend clock_ports $port
    puts $out [join [list clock [get_name $clock] $port [ps [$clock period]] [ps [$clock time rise]] \
      [ps [$clock time fall]]] \t]
  }

  # Output loads, and the slews there in the library's unit
  foreach port [all_outputs] {
    set name [get_full_name $port]
    puts $out [join [list load $name [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]] \t]
    foreach side {max min} {
      foreach data_edge {rise fall} {
        puts $out [join [list slew_$side $name $data_edge [get_property $port slew_${side}_$data_edge]] \t]
      }
    }
  }

  # Setup and hold, from the arrival at the port to the check
  set figures {}
  if {$inputs} {
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      foreach data_edge {rise fall} {
        foreach path_end [find_timing_paths -${data_edge}_from $port -path_delay min_max \
            -group_path_count 1000000 -endpoint_path_count 1] {
          set clock_edge [$path_end target_clk_edge]
          if {$clock_edge eq "NULL"} {
            continue
          }
          set path [$path_end path]
          set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$path_end target_clk_delay]
          if {[$path_end min_max] eq "max"} {
            set kind setup
            set value [expr {$delay - $latency + [$path_end margin]}]
          } else {
            set kind hold
            set value [expr {$latency - $delay + [$path_end margin]}]
          }
          set key [list $kind $name [get_name [$clock_edge clock]] [edge_name [$clock_edge transition]] $data_edge]
          keep_figure figures $key $value 1
        }
      }
    }
  }

  # Clock to output from the registers, paths from input ports left out
  foreach clock [all_clocks] {
    foreach clock_edge {rise fall} {
      foreach data_edge {rise fall} {
        foreach path_end [find_timing_paths -${clock_edge}_from $clock -${data_edge}_to [all_outputs] \
            -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
          set path [$path_end path]
          if {[[[$path start_path] pin] is_top_level_port]} {
            continue
          }
          set value [expr {[$path arrival] - [$clock time $clock_edge]}]
          set late [expr {[$path_end min_max] eq "max"}]
          set key [list [expr {$late ? "late" : "early"}] [get_full_name [$path_end pin]] [get_name $clock] \
            $clock_edge $data_edge]
          keep_figure figures $key $value $late
        }
      }
    }
  }

  dict for {key value} $figures {
    puts $out [join [concat $key [ps $value]] \t]
  }
  close $out
  return [dict size $figures]
}
