# Clock latency summary of a built tree
#
# Prints, for the corner loaded first, the spread of the registers' clock
# latencies and the latency at each macro's clock pins. Sourced after the
# constraints are read with ::clock_tree_built set.

proc clock_latency_summary {clock file} {
  lassign [::clock_arrival::measure $clock] name pins means
  set out [open $file w]
  dict for {corner mean} $means {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners $corner]
    }
    set values [lsort -real $values]
    set count [llength $values]
    puts $out [format "%s %s registers %d: min %.1f  p5 %.1f  mean %.1f  p95 %.1f  max %.1f ps" $name $corner $count \
      [sta::time_sta_ui [lindex $values 0]] [sta::time_sta_ui [lindex $values [expr {$count / 20}]]] \
      [sta::time_sta_ui $mean] [sta::time_sta_ui [lindex $values [expr {$count * 19 / 20}]]] \
      [sta::time_sta_ui [lindex $values end]]]
  }

  # latency at the macros' clock pins
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "CLOCK" || ![$term isInputSignal]} continue
      set pin [sta::find_pin [$term getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set vertex [lindex [$pin vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise]
      dict for {clock_name corners} $arrivals {
        dict for {corner time} $corners {
          puts $out [format "%s %s macro pin %s: %.1f ps" $clock_name $corner [get_full_name $pin] [sta::time_sta_ui $time]]
        }
      }
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
