# Read-back of the abstract

source $::env(KIT_TCL)
set top $::env(DESIGN_TOP)

# Abstract on the kit's technology
read_lef [lindex $KIT_TECH_LEF 0]
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views: no macro $top in $::env(LEF_FILE)"
}

# Size, pins with their layers, and obstruction shapes by layer, in um
set out [open $::env(OUT_FILE) w]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $out [join [list size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]] \t]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [join [list pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName]] \t]
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
dict for {layer count} $obstructions {
  puts $out [join [list obstructions $layer $count] \t]
}
close $out
puts "views: read [file tail $::env(LEF_FILE)], $top [$master getWidth] x [$master getHeight] DBU,\
  [llength [$master getMTerms]] pins, obstructions on [dict keys $obstructions]"
