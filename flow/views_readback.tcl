# Read-back of the abstract and the timing models

source $::env(KIT_TCL)
set top $::env(DESIGN_TOP)

# Abstract on the kit's technology
read_lef [lindex $KIT_TECH_LEF 0]
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views: no macro $top in $::env(LEF_FILE)"
}
puts "views: read [file tail $::env(LEF_FILE)], $top [$master getWidth] x [$master getHeight] DBU,\
  [llength [$master getMTerms]] pins"

# Each model on its own, since they share the cell name
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
  set cell [get_lib_cells -quiet [file rootname [file tail $lib]]/$top]
  if {$cell eq ""} {
    error "views: no cell $top in $lib"
  }
  set pins [get_lib_pins -quiet -of_objects $cell]
  if {[llength $pins] == 0} {
    error "views: cell $top in $lib has no pins"
  }
  puts "views: read [file tail $lib], $top [llength $pins] pins"
}
