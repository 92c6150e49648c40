# Hold in the scan mode's view, on a copy of a stage's database
#
# Reads SHIFT_IN_DB with SS and FF loaded, as the stage sessions do, the scan mode's
# constraints with scan_en free, and SHIFT_SPEF_FILE or, without one, wires estimated from
# placement. Writes SHIFT_LIST_FILE: each register endpoint under SHIFT_HOLD_MARGIN ps of
# hold, with its worst hold slack. See flow/hold_repair.tcl.

set_thread_count $::env(THREADS)
source $::env(KIT_TCL)
define_corners ss ff
foreach lib [concat $KIT_LIB_SS_LVT $KIT_LIB_SS_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ss $lib
}
foreach lib [concat $KIT_LIB_FF_LVT $KIT_LIB_FF_SLVT $KIT_MACRO_LIB] {
  read_liberty -corner ff $lib
}
read_db $::env(SHIFT_IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
if {[llength [get_ports scan_en]] != 1} {
  puts "shift view: error: no port scan_en"
  exit 1
}
source [lindex $KIT_SET_RC_TCL 0]
if {$::env(SHIFT_SPEF_FILE) ne ""} {
  read_spef -corner ss $::env(SHIFT_SPEF_FILE)
  read_spef -corner ff $::env(SHIFT_SPEF_FILE)
  set wires "extracted"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set margin $::env(SHIFT_HOLD_MARGIN)
utl::teeStringBegin
report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 3
set text [utl::teeStringEnd]
set out [open $::env(SHIFT_LIST_FILE) w]
puts $out "# endpoint hold_slack_ps"
set count 0
set ports 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line \
          -> name cell required actual hold]} {
    continue
  }
  if {$cell in {input output}} {
    incr ports
    continue
  }
  puts $out "$name $hold"
  incr count
}
close $out
puts [format "shift view: %s, setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d register endpoints and %d ports under %s ps of hold" \
  $wires [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] $count $ports $margin]
