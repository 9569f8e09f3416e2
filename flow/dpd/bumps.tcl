# Bump sources for static IR analysis

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

# collect each rail's M9 straps
set straps [dict create]
foreach net_name {VDD VSS} {
  dict set straps $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# lay the checkerboard over the L, centred in each direction
set half [expr {$bump_pad / 2}]
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps {}
set sources [dict create VDD {} VSS {}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$x0 + $i * $bump_pitch}]
    set y [expr {$y0 + $j * $bump_pitch}]
    if {$x + $half > $notch_x && $y + $half > $notch_y} continue
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set points 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $x - $half || $sx0 >= $x + $half} continue
      set top [expr {min($sy1, $y + $half)}]
      set sx [expr {($sx0 + $sx1) / 2}]
      for {set sy [expr {max($sy0, $y - $half)}]} {$sy <= $top} {set sy [expr {$sy + $bump_source_step}]} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $sx $sy]
        incr points
      }
    }
    if {!$points} { error "bumps: the $net_name bump at ($x, $y) has no M9 strap under its pad" }
    lappend bumps [list $net_name $x $y $points]
  }
}

# write the bump list and the sources for sign-off
set bump_file [open $out/reports/bumps.txt w]
puts $bump_file "# net x_um y_um source_points"
foreach bump $bumps {
  puts $bump_file [format "%s %.3f %.3f %d" {*}$bump]
}
close $bump_file
set toml [open $out/power_sources.toml w]
puts $toml "# Bump feed points of the top level, written by flow/dpd/bumps.tcl from the placed grid"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $toml
puts "bumps: [llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points in $out/power_sources.toml"
