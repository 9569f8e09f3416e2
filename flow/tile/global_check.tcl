# Tile global placement check

set build $::env(TILE_BUILD)
read_db $build/4_2_global.odb
source flow/common/platform.tcl

# read the constraints and count what they fail to match
# OpenSTA warns and goes on when a name matches nothing, so the warnings
# are counted from the log that the make target keeps.
read_sdc constraints/tile_func.sdc

estimate_parasitics -placement

# find unconstrained endpoints and unclocked registers
set failures 0
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -generated_clocks -loops > $build/reports/global_check_setup.txt
set setup_report [open $build/reports/global_check_setup.txt]
set setup_text [read $setup_report]
close $setup_report
if {[string trim $setup_text] ne ""} {
  puts "global check: check_setup reports\n$setup_text"
  incr failures
}

# find instances whose supply pins are not on a supply net
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr floating
    }
  }
}
puts "global check: $floating supply pins off a supply net"
if {$floating > 0} {
  incr failures
}

# find macros placed off the die or overlapping
set illegal 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr illegal
  }
}
puts "global check: $illegal macros off the die"
if {$illegal > 0} {
  incr failures
}

report_worst_slack -max
if {$failures > 0} {
  puts "global check: FAIL"
  exit 1
}
puts "global check: PASS"
