# Kept wires that end on a pin away from its access points

# Box of a master shape placed with the instance's orientation, row orientations only
proc wire_ends_box {inst box} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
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
      return ""
    }
  }
  return [list [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
}

# Nets whose kept wire ends on one of its own pins, with no extension, at a point that is not
# one of the pin's stored access points. On the fifteenth run such an end of
# scan_en_tree_leaf_255 lay on a detailed-routing worker's edge over the pin, with every
# access point on the other side, and an incremental route stopped there with DRT-1231.
proc wire_ends_off_access {block} {
  set points_of {}
  foreach access_point [$block getAccessPoints] {
    dict lappend points_of [$access_point getMPin] [$access_point getPoint]
  }
  set found {}
  set ends 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set placed [wire_ends_box $inst $box]
          if {$placed ne ""} {
            lappend shapes [list [[$box getTechLayer] getName] $placed $inst $mpin]
          }
        }
      }
    }
    $decoder begin [$net getWire]
    set layer ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
          || $opcode == $::odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [[$via getTopLayer] getName]
        continue
      }
      if {$opcode != $::odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint_ext] x y extension
      if {$extension != 0} {
        continue
      }
      foreach shape $shapes {
        lassign $shape shape_layer placed inst mpin
        lassign $placed x_min y_min x_max y_max
        if {$shape_layer ne $layer || $x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
          continue
        }
        incr ends
        lassign [$inst getLocation] inst_x inst_y
        set at_point 0
        if {[dict exists $points_of $mpin]} {
          foreach point [dict get $points_of $mpin] {
            lassign $point point_x point_y
            if {$inst_x + $point_x == $x && $inst_y + $point_y == $y} {
              set at_point 1
              break
            }
          }
        }
        if {!$at_point} {
          dict set found [$net getName] $net
        }
        break
      }
    }
  }
  puts "wire ends: $ends wire ends without extension on their own pins, [dict size $found] nets with one away from the pin's access points"
  return [dict values $found]
}
