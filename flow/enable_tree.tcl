# Enable trees at global route

# Repair buffers of the resizer, and trees of an earlier call
proc enable_tree_removable {inst prefix} {
  if {![regexp "^((place|rebuffer|clone|wire|split)\[0-9\]+(_\[0-9\]+)?|${prefix}_\[0-9\]+_.*)\$" [$inst getName]]} {
    return 0
  }
  if {[$inst isDoNotTouch] || [$inst isFixed]} {
    return 0
  }
  set cell [get_cells -quiet [$inst getName]]
  return [expr {[llength $cell] == 1 && [get_property $cell is_buffer]}]
}

proc enable_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc enable_tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net, as an instance pin or a port
proc enable_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

proc enable_tree_driver_pin {driver} {
  lassign $driver kind term
  if {$kind eq "bterm"} {
    return [get_ports [$term getName]]
  }
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc enable_tree_driver_xy {driver} {
  lassign $driver kind term
  if {$kind eq "bterm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [enable_tree_center [$term getInst]]
}

# Net above the repair buffers that feed the given net
proc enable_tree_root {net prefix} {
  while {1} {
    set driver [enable_tree_driver $net]
    if {![llength $driver] || [lindex $driver 0] ne "iterm"} {
      return $net
    }
    set inst [[lindex $driver 1] getInst]
    if {![enable_tree_removable $inst $prefix]} {
      return $net
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Repair buffers below a root net, top down, each with its parent net and the leaf pins behind it
proc enable_tree_network {root prefix} {
  set buffers {}
  set leaves {}
  set ports 0
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[llength [$net getBTerms]] && [lindex [enable_tree_driver $net] 0] ne "bterm"} {
        incr ports
      }
      foreach iterm [enable_tree_loads $net] {
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[enable_tree_removable $inst $prefix] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$net getName] [[$output getNet] getName]]
          lappend next [$output getNet]
        } else {
          lappend leaves [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName]]
        }
      }
    }
    set front $next
  }
  return [dict create buffers $buffers leaves $leaves ports $ports]
}

# Registers whose D pin a set of pins reaches through at most depth gates
proc enable_tree_registers {pins depth} {
  set block [ord::get_db_block]
  set found {}
  set front {}
  foreach name $pins {
    lappend front [$block findITerm $name]
  }
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && $level < $depth} {
        lappend next {*}[enable_tree_loads [$output getNet]]
      }
    }
    set front $next
  }
  return [dict size $found]
}

# Share of the loads that are select or gating inputs
proc enable_tree_gating_share {pins} {
  set gating 0
  foreach name $pins {
    set master [[[[ord::get_db_block] findITerm $name] getInst] getMaster]
    if {[regexp {^(AND|OR|NAND|NOR|AO|OA|AOI|OAI|ICG|DHL|MUX)} [$master getName]] || [$master isSequential]} {
      incr gating
    }
  }
  return [expr {[llength $pins] ? double($gating) / [llength $pins] : 0.0}]
}

# Rectilinear spanning tree length over points (dbu)
proc enable_tree_span {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set distance [lrepeat $count 1e18]
  set used [lrepeat $count 0]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $used $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
        set best $index
      }
    }
    lset used $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $used $index]} {
        continue
      }
      lassign [lindex $points $index] x y
      set length [expr {abs($x - $bx) + abs($y - $by)}]
      if {$length < [lindex $distance $index]} {
        lset distance $index $length
      }
    }
  }
  return $total
}

# Split items {name x y ...} into groups of at most size, by halving along the longer side
proc enable_tree_split {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [enable_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [enable_tree_split [lrange $sorted $cut end] $size]]
}

# Smallest listed cell whose input drives the load within the gain, else the strongest
proc enable_tree_size {cells load gain} {
  foreach cell $cells {
    if {$load <= $gain * [dict get $::enable_tree_input_cap $cell]} {
      return $cell
    }
  }
  return [lindex $cells end]
}

proc enable_tree_pin_cap {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::enable_tree_pin_caps $key]} {
    set pins [get_lib_pins -quiet $key]
    set cap 0.0
    foreach pin $pins {
      set cap [expr {max($cap, [get_property $pin capacitance])}]
    }
    dict set ::enable_tree_pin_caps $key $cap
  }
  return [dict get $::enable_tree_pin_caps $key]
}

# Occupied spans of every row, for the free site search
proc enable_tree_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set last [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    dict lappend rows $y [list $x $last [$row getOrient] [$row getSpacing] [$site getHeight]]
  }
  set height [lindex [dict values $rows] 0 0 4]
  set halo 0
  if {[info exists ::env(MACRO_HALO)]} {
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set first [expr {$y0 - ($y0 % $height)}]
    for {set y $first} {$y < $y1} {incr y $height} {
      if {$y + $height > $y0 && [dict exists $rows $y]} {
        dict lappend spans $y [list $x0 $x1]
      }
    }
  }
  set ::enable_tree_row_sites $rows
  set ::enable_tree_row_spans {}
  dict for {y list} $spans {
    dict set ::enable_tree_row_spans $y [lsort -integer -index 0 $list]
  }
  set ::enable_tree_row_height $height
}

# Nearest free place for a cell of the given width, as {x y orient}; the span is then taken
proc enable_tree_free_site {x y width} {
  set height $::enable_tree_row_height
  set best {}
  set best_cost 1e18
  set row_ys [lsort -integer [dict keys $::enable_tree_row_sites]]
  foreach row_y [lsort -command [list enable_tree_by_distance $y] $row_ys] {
    if {abs($row_y - $y) >= $best_cost} {
      break
    }
    set spans {}
    if {[dict exists $::enable_tree_row_spans $row_y]} {
      set spans [dict get $::enable_tree_row_spans $row_y]
    }
    foreach segment [dict get $::enable_tree_row_sites $row_y] {
      lassign $segment start end orient pitch
      set gap_start $start
      foreach span [concat $spans [list [list $end $end]]] {
        lassign $span x0 x1
        set gap_end [expr {min($x0, $end)}]
        if {$gap_end - $gap_start >= $width} {
          set place [expr {min(max($x - $width / 2, $gap_start), $gap_end - $width)}]
          set place [expr {$start + (($place - $start) + $pitch - 1) / $pitch * $pitch}]
          if {$place + $width <= $gap_end} {
            set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $place $row_y $orient]
            }
          }
        }
        set gap_start [expr {max($gap_start, $x1)}]
        if {$gap_start >= $end} {
          break
        }
      }
    }
  }
  if {![llength $best]} {
    error "enable tree: no free site near ($x, $y)"
  }
  lassign $best place row_y
  set spans {}
  if {[dict exists $::enable_tree_row_spans $row_y]} {
    set spans [dict get $::enable_tree_row_spans $row_y]
  }
  lappend spans [list $place [expr {$place + $width}]]
  dict set ::enable_tree_row_spans $row_y [lsort -integer -index 0 $spans]
  return $best
}

proc enable_tree_by_distance {y a b} {
  return [expr {abs($a - $y) < abs($b - $y) ? -1 : (abs($a - $y) > abs($b - $y) ? 1 : 0)}]
}

# Buffer the given pins of one net with a cell at x y (dbu), and return the new cell.
# insert_buffer appends a number to the names it is given.
proc enable_tree_buffer {cell pins name x y} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name ${name}_ -net_name ${name}_net_
  set driver [enable_tree_driver [[$block findITerm [lindex $pins 0]] getNet]]
  set inst [[lindex $driver 1] getInst]
  if {[lindex $driver 0] ne "iterm" || ![string match ${name}_* [$inst getName]]} {
    error "enable tree: insert_buffer made no buffer $name"
  }
  return $inst
}

# Insert one buffer in front of the given pins, on a free site near x y
proc enable_tree_insert {cell pins x y name} {
  set master [[ord::get_db] findMaster $cell]
  lassign [enable_tree_free_site $x $y [$master getWidth]] place row_y
  return [enable_tree_buffer $cell $pins $name $place $row_y]
}

# Remove buffers one call each, because a single remove_buffers over a tree that was built
# in this session stops the session in the global router
proc enable_tree_remove {names} {
  set block [ord::get_db_block]
  if {![llength $names]} {
    return
  }
  if {[llength [get_cells $names]] != [llength $names]} {
    error "enable tree: [llength $names] buffers named, [llength [get_cells $names]] found"
  }
  set before [llength [$block getInsts]]
  foreach name $names {
    remove_buffers $name
  }
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "enable tree: remove_buffers took $removed instances for [llength $names] buffers"
  }
}

proc enable_tree_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Put the repair buffers back where they were, top down, under new names
proc enable_tree_restore {buffers leaves} {
  set block [ord::get_db_block]
  set below {}
  foreach buffer $buffers {
    dict set below [lindex $buffer 5] {}
  }
  foreach leaf $leaves {
    lassign $leaf pin net
    while {[dict exists $below $net]} {
      dict lappend below $net $pin
      set parent ""
      foreach buffer $buffers {
        if {[lindex $buffer 5] eq $net} {
          set parent [lindex $buffer 4]
        }
      }
      set net $parent
    }
  }
  foreach buffer $buffers {
    lassign $buffer name cell location orient parent output
    set pins [dict get $below $output]
    if {![llength $pins]} {
      continue
    }
    lassign $location x y
    enable_tree_buffer $cell $pins $name $x $y
  }
}

# Buffer tree from a driver: leaf clusters, upper levels up to the branch count, and a root
# buffer next to the driver, which also drives the direct loads
proc enable_tree_build {driver direct cells loads branches gain wire_cap base} {
  set root [[lindex $driver 1] getNet]
  enable_tree_rows
  set items {}
  foreach leaf [enable_tree_loads $root] {
    set pin [[$leaf getInst] getName]/[[$leaf getMTerm] getName]
    if {[dict exists $direct $pin]} {
      continue
    }
    lassign [enable_tree_center [$leaf getInst]] x y
    lappend items [list $pin $x $y [enable_tree_pin_cap $pin]]
  }
  set new {}
  set counts {}
  set level 1
  set size $loads
  while {[llength $items] > 1} {
    set groups [enable_tree_split $items $size]
    if {[llength $groups] == 1 && $level > 1} {
      break
    }
    set next {}
    set index 0
    foreach group $groups {
      set points {}
      set cap 0.0
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach item $group {
        lassign $item pin x y pin_cap
        lappend points [list $x $y]
        lappend pins $pin
        set cap [expr {$cap + $pin_cap}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {round($sum_x / [llength $group])}]
      set y [expr {round($sum_y / [llength $group])}]
      set cap [expr {$cap + $wire_cap * [enable_tree_span [concat $points [list [list $x $y]]]]}]
      set cell [enable_tree_size $cells $cap $gain]
      set inst [enable_tree_insert $cell $pins $x $y ${base}_${level}_$index]
      lappend new [$inst getName]
      dict incr counts $cell
      lassign [enable_tree_center $inst] x y
      lappend next [list [$inst getName]/[[[$inst getFirstInput] getMTerm] getName] $x $y \
        [dict get $::enable_tree_input_cap $cell]]
      incr index
    }
    set items $next
    set size $branches
    incr level
  }

  if {[llength $items] > 1 || [dict size $direct]} {
    lassign [enable_tree_driver_xy $driver] x y
    set points [list [list $x $y]]
    set cap 0.0
    set pins {}
    set block [ord::get_db_block]
    foreach pin [dict keys $direct] {
      lappend items [concat $pin [enable_tree_center [[$block findITerm $pin] getInst]] [enable_tree_pin_cap $pin]]
    }
    foreach item $items {
      lassign $item pin item_x item_y pin_cap
      lappend points [list $item_x $item_y]
      lappend pins $pin
      set cap [expr {$cap + $pin_cap}]
    }
    set cap [expr {$cap + $wire_cap * [enable_tree_span $points]}]
    set cell [enable_tree_size $cells $cap $gain]
    set inst [enable_tree_insert $cell $pins $x $y ${base}_root]
    lappend new [$inst getName]
    dict incr counts $cell
  }
  return [dict create new $new cells $counts]
}

proc plan_enable_trees {args} {
  sta::parse_key_args "plan_enable_trees" args \
    keys {-paths -fanout -loads -branches -buffer_cells -gain -window -prefix -scene} flags {}
  if {[llength $args]} {
    error "enable tree: unknown arguments $args"
  }
  set paths 100
  set fanout 8
  set loads 24
  set branches 8
  set gain 20
  set window 20
  set prefix enable_tree
  set scene {}
  set cells {}
  foreach {key name} {-paths paths -fanout fanout -loads loads -branches branches -gain gain -window window -prefix prefix} {
    if {[info exists keys($key)]} {
      set $name $keys($key)
    }
  }
  foreach name {paths fanout loads branches} {
    if {![string is integer -strict [set $name]] || [set $name] < 2} {
      error "enable tree: -$name must be an integer of 2 or more, not '[set $name]'"
    }
  }
  if {![string is double -strict $gain] || $gain <= 1} {
    error "enable tree: -gain must be a number above 1, not '$gain'"
  }
  if {![string is double -strict $window] || $window < 0} {
    error "enable tree: -window must be a number of ps of 0 or more, not '$window'"
  }
  if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $prefix]} {
    error "enable tree: -prefix '$prefix' is not a plain identifier"
  }
  if {[info exists keys(-scene)]} {
    set scene [list -scenes $keys(-scene)]
  }
  if {![info exists keys(-buffer_cells)] || ![llength $keys(-buffer_cells)]} {
    error "enable tree: -buffer_cells is required"
  }

  # Check the buffer cells
  set ::enable_tree_input_cap {}
  set ::enable_tree_pin_caps {}
  foreach cell $keys(-buffer_cells) {
    set lib_cells [get_lib_cells -quiet $cell]
    if {![llength $lib_cells] || [[ord::get_db] findMaster $cell] eq "NULL"} {
      error "enable tree: no buffer cell $cell in the libraries or the database"
    }
    if {![get_property [lindex $lib_cells 0] is_buffer]} {
      error "enable tree: $cell is not a buffer"
    }
    set cap 0.0
    foreach pin [get_lib_pins $cell/*] {
      if {[get_property $pin direction] eq "input"} {
        set cap [expr {max($cap, [get_property $pin capacitance])}]
      }
    }
    dict set ::enable_tree_input_cap $cell $cap
    lappend cells $cell
  }
  set cells [lsort -command {apply {{a b} {
    expr {[dict get $::enable_tree_input_cap $a] < [dict get $::enable_tree_input_cap $b] ? -1 :
          ([dict get $::enable_tree_input_cap $a] > [dict get $::enable_tree_input_cap $b] ? 1 : 0)}}}} $cells]

  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set wire_cap [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9 / $dbu}]

  # Copy the worst paths' pins before any other query frees the path ends
  estimate_parasitics -global_routing
  set path_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 {*}$scene] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    lappend path_ends [list [get_property $path_end slack] $pins]
  }
  set path_ends [lrange [lsort -real -index 0 $path_ends] 0 [expr {$paths - 1}]]
  puts "enable tree: [llength $path_ends] worst setup endpoints read"

  # Find the enable networks on them
  set candidates {}
  foreach entry $path_ends {
    lassign $entry slack pins
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set root [enable_tree_root [$iterm getNet] $prefix]
      set name [$root getName]
      if {[dict exists $candidates $name] || [$root isDoNotTouch] || [$root getSigType] ne "SIGNAL"} {
        continue
      }
      set network [enable_tree_network $root $prefix]
      set leaf_pins {}
      foreach leaf [dict get $network leaves] {
        lappend leaf_pins [lindex $leaf 0]
      }
      if {[llength $leaf_pins] <= $fanout} {
        continue
      }
      set registers [enable_tree_registers $leaf_pins 2]
      set share [enable_tree_gating_share $leaf_pins]
      if {$registers < $fanout || $share < 0.5} {
        puts [format "enable tree: %s with %d loads is not an enable (%d registers, %.0f%% gating loads), left alone" \
          $name [llength $leaf_pins] $registers [expr {100 * $share}]]
        dict set candidates $name {}
        continue
      }
      if {[dict get $network ports]} {
        puts "enable tree: $name drives a port, left alone"
        dict set candidates $name {}
        continue
      }
      dict set candidates $name [list $slack $network]
    }
  }

  # Number new trees after those of earlier calls
  set tree 0
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\[0-9\]+)_" [$inst getName] -> number] && $number >= $tree} {
      set tree [expr {$number + 1}]
    }
  }

  set rebuilt 0
  set planned 0
  dict for {name entry} $candidates {
    if {![llength $entry]} {
      continue
    }
    # Check the placement once, which also sets up the detailed placer's grid that
    # insert_buffer needs to place a cell; without it insert_buffer stops the session
    if {!$planned && [catch {check_placement} message]} {
      error "enable tree: the placement is not legal, so no tree is built ($message)"
    }
    incr planned
    set root [$block findNet $name]
    set driver [enable_tree_driver $root]
    set driver_pin [enable_tree_driver_pin $driver]
    set network [lindex $entry 1]
    set buffers [dict get $network buffers]
    set leaves [dict get $network leaves]
    set before [enable_tree_slack $driver_pin]

    # The few loads within the window of the worst slack can hang on the root buffer
    set leaf_slacks {}
    foreach leaf $leaves {
      lappend leaf_slacks [list [enable_tree_slack [get_pins [lindex $leaf 0]]] [lindex $leaf 0]]
    }
    set leaf_slacks [lsort -real -index 0 $leaf_slacks]
    set critical {}
    foreach leaf_slack $leaf_slacks {
      if {[lindex $leaf_slack 0] < [lindex $leaf_slacks 0 0] + $window} {
        dict set critical [lindex $leaf_slack 1] 1
      }
    }
    if {[dict size $critical] > $branches} {
      set critical {}
    }

    # Take out the repair buffers
    set names {}
    foreach buffer $buffers {
      lappend names [lindex $buffer 0]
    }
    enable_tree_remove $names

    # Try the tree over every load, then with the critical loads on the root, and keep the better
    set variants [list {}]
    if {[dict size $critical]} {
      lappend variants $critical
    }
    set slacks {}
    set built {}
    foreach variant $variants {
      if {[llength $built]} {
        enable_tree_remove [dict get $built new]
      }
      set built [enable_tree_build $driver $variant $cells $loads $branches $gain $wire_cap ${prefix}_$tree]
      estimate_parasitics -global_routing
      lappend slacks [enable_tree_slack $driver_pin]
      puts [format "enable tree: %s plan with %d loads on the root and %d buffers gives %.1f ps" \
        $name [dict size $variant] [llength [dict get $built new]] [lindex $slacks end]]
    }
    set best 0
    if {[llength $slacks] > 1 && [lindex $slacks 1] > [lindex $slacks 0]} {
      set best 1
    }
    set after [lindex $slacks $best]
    if {$after > $before + 1.0} {
      if {$best != [llength $slacks] - 1} {
        enable_tree_remove [dict get $built new]
        set built [enable_tree_build $driver [lindex $variants $best] $cells $loads $branches $gain $wire_cap \
          ${prefix}_$tree]
        estimate_parasitics -global_routing
        set after [enable_tree_slack $driver_pin]
      }
      set summary {}
      dict for {cell count} [dict get $built cells] {
        lappend summary ${count}x$cell
      }
      puts [format "enable tree: %s loads %d buffers %d (%s, %d removed, %d loads on the root) worst slack %.1f ps before, %.1f ps after" \
        $name [llength $leaves] [llength [dict get $built new]] [join $summary " "] [llength $names] \
        [dict size [lindex $variants $best]] $before $after]
      incr rebuilt
      incr tree
    } else {
      enable_tree_remove [dict get $built new]
      enable_tree_restore $buffers $leaves
      estimate_parasitics -global_routing
      puts [format "enable tree: %s loads %d, best plan gave %.1f ps against %.1f ps, left alone (%.1f ps restored)" \
        $name [llength $leaves] $after $before [enable_tree_slack $driver_pin]]
    }
  }
  if {!$planned} {
    puts "enable tree: no net over $fanout loads on the worst $paths paths, nothing changed"
  }
  puts "enable tree: $rebuilt networks rebuilt"
  return $rebuilt
}
