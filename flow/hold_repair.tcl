# Hold repair that leaves the input ports' own nets alone
#
# repair_timing -hold walks each failing path from its start and buffers the first net
# whose failing loads have setup slack to give. On an input port that is the port's own
# net, ahead of its input buffer, so one hold buffer there delays every path from the
# port. The eighth run put three on ro_ready this way, to mend hold into a few free-running
# registers of the read-out, and took 60 ps of setup from the 512 read-out data registers
# behind the same input. With the port nets marked do-not-touch, repair goes on to the
# input buffer's net, where only the failing loads move behind the new buffer.
#
# Each stage also passes a setup margin. The repair puts a buffer only where the failing
# loads' setup slack exceeds the buffer's delay by that margin, and takes a buffer back only
# where the design's worst setup slack gets worse. With that worst slack already negative
# (-36.5 ps at the ninth run's global route), a hold buffer could take a path down to it: one
# on ro_ready's input buffer net, ahead of the read-out's enable gate, cost that path 39 ps.
# The margin is larger at the earlier stages, whose wire estimates read setup more kindly.
#
# scan_en is freed from its case analysis for the repair, so that the shift paths (QN to
# SI) get their hold buffers too; setup is left to scan_en's case analysis.

proc hold_repair_off_ports {args} {
  set block [ord::get_db_block]
  set marked {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend marked $net
  }
  puts "hold repair: [llength $marked] input port nets kept free of hold buffers"
  unset_case_analysis [get_ports scan_en]
  set failed [catch {repair_timing -hold {*}$args} message options]
  set_case_analysis 0 [get_ports scan_en]
  foreach net $marked {
    $net setDoNotTouch 0
  }
  if {$failed} {
    return -options $options $message
  }
}

# The scan mode's view. A session holds one set of constraints, and the port budgets that
# count from a reference register cannot be unset or replaced, so the scan mode's view
# (SHIFT_SDC_FILE, scan_en free) is read in a session of its own, flow/shift_hold_list.tcl,
# on a copy of the database as it stands. That session lists the endpoints under the hold
# margin there: slow capture with both domains on clk through the test clock mux, scan
# shift, and scan_en into every SE pin. This session then gives each listed endpoint a
# chain of delay buffers straight in front of its pin, one for each hold_per_buffer of
# the miss, as far as the pin's setup slack in the functional view covers their delay
# (delay_per_buffer each at SS) and the setup margin. A pin that the functional view does
# not time for setup (an SE pin, under scan_en's case analysis) is limited by the chain
# length alone.
set ::shift_list_script [file join [file dirname [file normalize [info script]]] shift_hold_list.tcl]

proc shift_view_list {name db_file spef_file hold_margin} {
  set layout_dir $::env(LAYOUT_DIR)
  set list_file $layout_dir/reports/$name.shift_hold.txt
  set log_file $layout_dir/logs/$name.shift_hold.log
  file delete -force $list_file
  set ::env(SHIFT_IN_DB) $db_file
  set ::env(SHIFT_SPEF_FILE) $spef_file
  set ::env(SHIFT_HOLD_MARGIN) $hold_margin
  set ::env(SHIFT_LIST_FILE) $list_file
  if {[catch {exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(THREADS) -exit -log $log_file \
                $::shift_list_script > /dev/null} message]} {
    error "shift view: the session on $db_file failed ($message); see $log_file"
  }
  set handle [open $log_file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "shift view:*" $line]} {
      puts $line
    }
  }
  close $handle
  if {![file exists $list_file]} {
    error "shift view: no list $list_file"
  }
  return $list_file
}

proc shift_view_hold_buffers {list_file hold_margin setup_margin limit buffer_cell hold_per_buffer delay_per_buffer prefix} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $list_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 0] ne "# endpoint hold_slack_ps"} {
    error "shift view: $list_file does not start with its header"
  }
  set ends {}
  set short 0
  set already 0
  set listed 0
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "shift view: unreadable line in $list_file: $line"
    }
    lassign $line name hold
    incr listed
    set pin [get_pins $name]
    if {[llength $pin] != 1 || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
      error "shift view: no single pin $name in this session"
    }
    # A pin that this session's functional-view repair has just given a chain of its own
    # was listed before that chain went in
    set net [$iterm getNet]
    set chained 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^eco_hold_[0-9]+$} [[$other getInst] getName]]} {
          set chained 1
        }
      }
    }
    if {$chained} {
      incr already
      continue
    }
    set buffers [expr {min($limit, int(ceil(($hold_margin - $hold) / $hold_per_buffer)))}]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < 1e6} {
      set buffers [expr {min($buffers, int(floor(($setup - $setup_margin) / $delay_per_buffer)))}]
    }
    if {$buffers < 1} {
      incr short
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend ends [list $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $buffers]
  }
  set count 0
  foreach end $ends {
    lassign $end name x y buffers
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] -location [list $x $y] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_$count
      incr count
    }
  }
  puts "shift view: $listed endpoints under $hold_margin ps of hold, [llength $ends] given $count delay buffers, $already already chained in this session, $short left for want of functional setup slack"
  return $count
}
