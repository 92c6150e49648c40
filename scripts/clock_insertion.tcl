# Clock insertion delay by clock at one corner

source $::env(KIT_TCL)
set corner $::env(CORNER)
foreach lib [concat [set KIT_LIB_${corner}_LVT] [set KIT_LIB_${corner}_SLVT] [set KIT_LIB_${corner}_RVT] $KIT_MACRO_LIB] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
set ::test_inputs_free 0
read_sdc $::env(CLOCK_SDC)

# Extracted parasitics when there are any, else the placement estimate with the clock on its layer
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_insertion: $corner parasitics from $::env(CLOCK_SPEF)"
} else {
  source [lindex $KIT_SET_RC_TCL 0]
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  puts "clock_insertion: $corner parasitics estimated from placement"
}

# Update timing once, so that every clock pin has its arrivals
sta::worst_slack -max

# Insertion at a clock pin: midway between its early and late rising arrival,
# so that the derates of the SDC cancel
proc insertion_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) * 0.5e12}]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

# Sort the register and macro clock pins by clock
set groups {}
set unclocked 0
set macro_cells [get_cells -quiet -filter "is_memory==1" *]
set macro_pins [get_pins -quiet -of_objects $macro_cells -filter "is_clock==1"]
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  lappend register_pins $pin
}
foreach {kind pins} [list registers $register_pins macros $macro_pins] {
  foreach pin $pins {
    set clocks [clock_names $pin]
    if {[llength $clocks] != 1} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "clock_insertion: $corner [get_full_name $pin] has clocks {$clocks}"
      }
      continue
    }
    set value [insertion_ps $pin]
    if {$value eq ""} {
      error "clock_insertion: no clock arrival at [get_full_name $pin]"
    }
    dict lappend groups "$kind [lindex $clocks 0]" [list $value [get_full_name $pin]]
  }
}
puts "clock_insertion: $corner pins_without_one_clock $unclocked"

# Largest number of register clock pins on one net, which a built tree keeps small
set block [ord::get_db_block]
set fanout_max 0
set fanout_net ""
foreach pin $register_pins {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set count [llength [$net getITerms]]
  if {$count > $fanout_max} {
    set fanout_max $count
    set fanout_net [$net getName]
  }
}
puts [format "clock_insertion: %s leaf_fanout_max %d %s" $corner $fanout_max $fanout_net]

# Figures of each group
dict for {key entries} $groups {
  set values [lmap entry $entries {lindex $entry 0}]
  set sorted [lsort -real -index 0 $entries]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_insertion: %s group %s count %d min_ps %.1f max_ps %.1f mean_ps %.1f skew_ps %.1f earliest %s latest %s" \
    $corner $key [llength $values] [lindex $sorted 0 0] [lindex $sorted end 0] $mean \
    [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] [lindex $sorted 0 1] [lindex $sorted end 1]]
}

puts [format "clock_insertion: %s period core_clk %.1f cfg_clk %.1f" $corner \
  [get_property [get_clocks core_clk] period] [get_property [get_clocks cfg_clk] period]]
puts "clock_insertion: $corner done"
