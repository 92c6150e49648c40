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
