# Slice register site check

set build $::env(TILE_BUILD)
set database $::env(TILE_CHECK_DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# compare each slice register with the site that the placement recorded
set checked 0
set off {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_[abc]\[\d+\]\.u_stage\.[ab]_q\[\d+\]\$} $name]
      && ![regexp {^u_(pre|post)scale_[^.]+\..+\$} $name]} {
    continue
  }
  incr checked
  set site_x [odb::dbIntProperty_find $inst slice_x]
  set site_y [odb::dbIntProperty_find $inst slice_y]
  lassign [$inst getLocation] x y
  if {$site_x eq "NULL" || $site_y eq "NULL"} {
    lappend off [format "%s at (%.3f, %.3f) has no recorded site" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } elseif {$x != [$site_x getValue] || $y != [$site_y getValue] || ![$inst isFixed]} {
    lappend off [format "%s at (%.3f, %.3f) %s, site (%.3f, %.3f)" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getPlacementStatus] \
      [expr {double([$site_x getValue]) / $dbu}] [expr {double([$site_y getValue]) / $dbu}]]
  }
}

# report and fail on any register off its site
file mkdir $build/reports
set report [open $build/reports/check_slices.txt w]
puts $report "database $database"
puts $report "slice registers $checked"
puts $report "off site [llength $off]"
foreach line $off {
  puts $report $line
}
close $report
puts "check_slices: $checked slice registers, [llength $off] off their sites"
foreach line [lrange $off 0 9] {
  puts "check_slices: $line"
}
if {$checked == 0 || [llength $off] > 0} {
  exit 1
}
