# Pin access probe

proc fail {message} {
  puts "probe: error: $message"
  exit 1
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc box_text {rect} {
  return "([um [$rect xMin]] [um [$rect yMin]]) ([um [$rect xMax]] [um [$rect yMax]])"
}

proc new_rect {x_min y_min x_max y_max} {
  set rect [odb::Rect]
  $rect init $x_min $y_min $x_max $y_max
  return $rect
}

# Box of a master shape placed with the instance's orientation and location. Only the
# orientations of row-placed cells are handled.
proc placed_box {inst box} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {
      lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
    }
    MY {
      lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
    }
    R180 {
      lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
      lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
    }
    default {
      fail "orientation [$inst getOrient] of [$inst getName] is not handled"
    }
  }
  return [new_rect [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
}

proc overlaps {rect x_min y_min x_max y_max} {
  return [expr {[$rect xMin] < $x_max && [$rect xMax] > $x_min && [$rect yMin] < $y_max && [$rect yMax] > $y_min}]
}

proc access_text {access_point} {
  set point [$access_point getPoint]
  set directions {}
  foreach direction {EAST WEST SOUTH NORTH UP DOWN} {
    if {[$access_point hasAccess $direction]} {
      lappend directions [string index $direction 0]
    }
  }
  return "[[$access_point getLayer] getName] relative ([um [lindex $point 0]] [um [lindex $point 1]])\
access [join $directions {}]"
}

# Read the inputs
if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  fail "set DB to a database"
}
if {![file readable $::env(DB)]} {
  fail "no database $::env(DB)"
}
if {![info exists ::env(PIN)] || [string first / $::env(PIN)] < 1} {
  fail "set PIN to instance/terminal"
}
set sites 4
if {[info exists ::env(SITES)]} {
  set sites $::env(SITES)
}
set margin 0.036
if {[info exists ::env(MARGIN)]} {
  set margin $::env(MARGIN)
}
if {![string is integer -strict $sites] || ![string is double -strict $margin]} {
  fail "SITES must be an integer and MARGIN a number of um"
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the instance, with or without escaped brackets
set slash [string last / $::env(PIN)]
set inst_name [string range $::env(PIN) 0 [expr {$slash - 1}]]
set term_name [string range $::env(PIN) [expr {$slash + 1}] end]
set inst NULL
foreach candidate [list $inst_name [string map {\\ {}} $inst_name] \
                     [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] {
  set inst [$block findInst $candidate]
  if {$inst ne "NULL"} {
    break
  }
}
if {$inst eq "NULL"} {
  fail "no instance $inst_name in $::env(DB)"
}
set iterm [$inst findITerm $term_name]
if {$iterm eq "NULL"} {
  fail "instance [$inst getName] has no terminal $term_name"
}
set master [$inst getMaster]
set location [$inst getLocation]
set net [$iterm getNet]
set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
puts "probe: database $::env(DB)"
puts "probe: instance [$inst getName] master [$master getName] orient [$inst getOrient]\
location ([um [lindex $location 0]] [um [lindex $location 1]]) status [$inst getPlacementStatus]\
box [box_text [$inst getBBox]]"
puts "probe: pin $term_name net $net_name"

# Print the pin shapes as placed
set pin_x_min {}
foreach mpin [[$iterm getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    set rect [placed_box $inst $box]
    set layer [$box getTechLayer]
    puts "probe: shape [$layer getName] [box_text $rect]"
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {$pin_x_min eq ""} {
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] pin_x_min pin_y_min pin_x_max pin_y_max
    } else {
      set pin_x_min [expr {min($pin_x_min, [$rect xMin])}]
      set pin_y_min [expr {min($pin_y_min, [$rect yMin])}]
      set pin_x_max [expr {max($pin_x_max, [$rect xMax])}]
      set pin_y_max [expr {max($pin_y_max, [$rect yMax])}]
    }
  }
}
if {$pin_x_min eq ""} {
  fail "$::env(PIN) has no routing shapes"
}
set pin_box [new_rect $pin_x_min $pin_y_min $pin_x_max $pin_y_max]
puts "probe: pin box [box_text $pin_box]"

# Collect the track positions of M1 to M3
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set on_track($layer_name) {}
  if {$grid eq "NULL"} {
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  foreach position $positions {
    dict set on_track($layer_name) $position 1
  }
  set direction($layer_name) [$layer getDirection]
}

proc track_flags {x y} {
  global on_track direction
  set flags {}
  foreach layer_name {M1 M2 M3} {
    if {![info exists direction($layer_name)]} {
      continue
    }
    set position [expr {$direction($layer_name) eq "HORIZONTAL" ? $y : $x}]
    if {[dict exists $on_track($layer_name) $position]} {
      lappend flags "$layer_name"
    }
  }
  return [expr {[llength $flags] ? "on [join $flags /] track" : "off track"}]
}

# List the access points stored in the database. Tcl cannot read the per-index sets of a
# master pin, so every stored point of the master pin is listed at this instance's
# location, and the iterm's preferred points mark the ones that the router chose.
set access_index [$inst getPinAccessIdx]
puts "probe: pin access index $access_index"
set mpins [[$iterm getMTerm] getMPins]
set preferred [$iterm getPrefAccessPoints]
set stored 0
foreach access_point [$block getAccessPoints] {
  if {[lsearch -exact $mpins [$access_point getMPin]] < 0} {
    continue
  }
  lassign [$access_point getPoint] x y
  set x [expr {[lindex $location 0] + $x}]
  set y [expr {[lindex $location 1] + $y}]
  set mark [expr {[lsearch -exact $preferred $access_point] >= 0 ? "preferred" : "stored"}]
  set inside [expr {$x >= $pin_x_min && $x <= $pin_x_max && $y >= $pin_y_min && $y <= $pin_y_max ? "in pin box" : "outside pin box"}]
  puts "probe: $mark access point [access_text $access_point] placed ([um $x] [um $y]) [track_flags $x $y], $inside"
  incr stored
}
puts "probe: $stored access points stored for the master pin, [llength $preferred] preferred on this iterm"

# Flag preferred points of another master's pin, which a resize leaves behind
foreach access_point $preferred {
  set owner [$access_point getMPin]
  if {[lsearch -exact $mpins $owner] >= 0} {
    continue
  }
  set owner_name "[[[$owner getMTerm] getMaster] getName]/[[$owner getMTerm] getName]"
  lassign [$access_point getPoint] x y
  set x [expr {[lindex $location 0] + $x}]
  set y [expr {[lindex $location 1] + $y}]
  set inside [expr {$x >= $pin_x_min && $x <= $pin_x_max && $y >= $pin_y_min && $y <= $pin_y_max ? "in pin box" : "outside pin box"}]
  puts "probe: stale preferred access point of $owner_name [access_text $access_point]\
placed ([um $x] [um $y]) [track_flags $x $y], $inside"
}

# List the neighbours on the row and the rows above and below
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inst_box [$inst getBBox]
set x_min [expr {[$inst_box xMin] - $sites * $site_width}]
set x_max [expr {[$inst_box xMax] + $sites * $site_width}]
set y_min [expr {[$inst_box yMin] - $row_height}]
set y_max [expr {[$inst_box yMax] + $row_height}]
set neighbours {}
foreach other [$block getInsts] {
  if {$other eq $inst} {
    continue
  }
  set box [$other getBBox]
  if {![overlaps $box $x_min $y_min $x_max $y_max]} {
    continue
  }
  lappend neighbours $other
  set other_location [$other getLocation]
  if {[$box yMin] >= [$inst_box yMax]} {
    set row above
  } elseif {[$box yMax] <= [$inst_box yMin]} {
    set row below
  } else {
    set row same
  }
  puts "probe: neighbour $row [$other getName] [[$other getMaster] getName] [$other getOrient]\
([um [lindex $other_location 0]] [um [lindex $other_location 1]]) [$other getPlacementStatus] box [box_text $box]"
}
puts "probe: [llength $neighbours] neighbours within $sites sites and one row"

# Print the tracks across the pin box
foreach layer_name {M1 M2 M3} {
  if {![info exists direction($layer_name)]} {
    puts "probe: tracks $layer_name none"
    continue
  }
  set across {}
  if {$direction($layer_name) eq "HORIZONTAL"} {
    foreach position [dict keys $on_track($layer_name)] {
      if {$position >= $pin_y_min && $position <= $pin_y_max} {
        lappend across [um $position]
      }
    }
    puts "probe: tracks $layer_name horizontal at y [join [lsort -real $across] { }]"
  } else {
    foreach position [dict keys $on_track($layer_name)] {
      if {$position >= $pin_x_min && $position <= $pin_x_max} {
        lappend across [um $position]
      }
    }
    puts "probe: tracks $layer_name vertical at x [join [lsort -real $across] { }]"
  }
}

# List the shapes within the margin of the pin box on M1 to M3
set layers {M1 V1 M2 V2 M3}
set bloat [expr {round($margin * $dbu)}]
set query_x_min [expr {$pin_x_min - $bloat}]
set query_y_min [expr {$pin_y_min - $bloat}]
set query_x_max [expr {$pin_x_max + $bloat}]
set query_y_max [expr {$pin_y_max + $bloat}]
set found 0
foreach other $neighbours {
  foreach box [[$other getMaster] getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [placed_box $other $box]
    if {$layer in $layers && [overlaps $rect $query_x_min $query_y_min $query_x_max $query_y_max]} {
      puts "probe: at pin: obstruction of [$other getName] $layer [box_text $rect]"
      incr found
    }
  }
  foreach other_iterm [$other getITerms] {
    foreach mpin [[$other_iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set rect [placed_box $other $box]
        if {$layer in $layers && [overlaps $rect $query_x_min $query_y_min $query_x_max $query_y_max]} {
          puts "probe: at pin: pin [$other getName]/[[$other_iterm getMTerm] getName] $layer [box_text $rect]"
          incr found
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $layers && [overlaps $box $query_x_min $query_y_min $query_x_max $query_y_max]} {
    puts "probe: at pin: blockage $layer [box_text $box]"
    incr found
  }
}
foreach other_net [$block getNets] {
  if {[$other_net isSpecial]} {
    foreach swire [$other_net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $layers && [overlaps $sbox $query_x_min $query_y_min $query_x_max $query_y_max]} {
          puts "probe: at pin: special wire [$other_net getName] $layer [box_text $sbox]"
          incr found
        }
      }
    }
  }
  set wire [$other_net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
        set label "via [$via getName]"
      } else {
        set layer [[$shape getTechLayer] getName]
        set label $layer
      }
      if {$layer in $layers && [overlaps $box $query_x_min $query_y_min $query_x_max $query_y_max]} {
        set owner [expr {$other_net eq $net ? "own" : "other"}]
        puts "probe: at pin: $owner wire [$other_net getName] $label [box_text $box]"
        incr found
      }
    }
  }
}
puts "probe: $found shapes within $margin um of the pin box on M1 to M3"
