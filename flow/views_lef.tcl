# Abstract, supply netlist and layout facts of the routed block

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

write_abstract_lef $::env(RAW_LEF)
puts "views: wrote $::env(RAW_LEF)"
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
puts "views: wrote $::env(SUPPLY_NETLIST)"

proc microns {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}

proc box_words {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set out [open $::env(FACTS_FILE) w]

# Outline and routing layers
puts $out [join [concat die [box_words [$block getDieArea]]] \t]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out [join [list layer [$layer getName] [microns [$layer getSpacing]] [$layer getDirection]] \t]
  }
}

# Pins as placed
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [concat pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [box_words $box]] \t]
      incr pins
    }
  }
}

# Supply shapes on the layers above the signal routing
set shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $::env(GRID_LAYERS)} {
        puts $out [join [concat grid [$net getName] $layer [box_words $box]] \t]
        incr shapes
      }
    }
  }
}

# Macros, which the GDS holds as black boxes
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [join [list macro [$inst getName] [[$inst getMaster] getName]] \t]
    incr macros
  }
}
close $out
puts "views: wrote $::env(FACTS_FILE), $pins pin shapes, $shapes supply shapes on $::env(GRID_LAYERS), $macros macros"
