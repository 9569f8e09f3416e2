# Top-level timing view read back and compared

set views $::env(VIEWS_DIR)
set work $views/work
set reports $views/reports
file mkdir $work
set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_TOLERANCE_PS)
set library dpd_top_$corner
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# read the late view for max paths and the early view for min paths
# report_lib_cell crashes on a view from write_timing_model (the tile's
# too), so the views are read back by linking them into a wrapper.
read_liberty -max $views/$library.lib
read_liberty -min $views/${library}_early.lib
puts "views: read $views/$library.lib (max) and $views/${library}_early.lib (min)"

# write a wrapper with the netlist's ports
set netlist [open $views/dpd_top.v]
set ports {}
set declarations {}
set netlist_pins {}
set in_module 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^module dpd_top\M} $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
    lappend ports $name
    if {$msb eq ""} {
      lappend declarations "  $direction $name;"
      lappend netlist_pins $name
    } else {
      lappend declarations "  $direction \[$msb:$lsb\] $name;"
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_pins "$name\[$bit\]"
      }
    }
  } elseif {$in_module && [regexp {^\s*wire\M} $line]} {
    break
  }
}
close $netlist
if {![llength $ports]} {
  error "views: no ports of dpd_top in $views/dpd_top.v"
}
set wrapper_file $work/${library}_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "// Wrapper of the timing view, written by flow/views/check_lib.tcl"
puts $wrapper "module dpd_top_wrapper ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  dpd_top u_top ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design dpd_top_wrapper

# compare the pins of the netlist, the timing view and the abstract
set lef [open $views/dpd_top.lef]
set lef_pins {}
foreach {match name} [regexp -all -inline -line {^\s*PIN (\S+)} [read $lef]] {
  if {$name ni {VDD VSS}} { lappend lef_pins $name }
}
close $lef
# The views list each bus by its name and its bits, and, from the
# database's supply terminals, VDD and VSS as plain inputs without arcs.
set pin_lists [list abstract $lef_pins]
foreach {label lib} [list "late timing view" $library "early timing view" ${library}_early] {
  set lib_pins {}
  set lib_supply {}
  foreach pin [get_lib_pins $lib/dpd_top/*] {
    set name [get_property $pin name]
    if {$name in {VDD VSS}} {
      lappend lib_supply $name
    } elseif {$name ni $ports || $name in $netlist_pins} {
      lappend lib_pins $name
    }
  }
  puts "views: supply pins in the $label: $lib_supply"
  lappend pin_lists $label $lib_pins
}
set netlist_pins [lsort $netlist_pins]
foreach {label pins} $pin_lists {
  if {[lsort $pins] ne $netlist_pins} {
    fail "the pins of the $label differ from the netlist's [llength $netlist_pins] ports"
  } else {
    puts "views: the $label has the netlist's [llength $netlist_pins] signal ports"
  }
}

# time the wrapper as the routed top was timed
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
source flow/views/port_timing.tcl
write_port_arcs $reports/${library}_ports_view.txt "timing view, $corner"
report_clock_latency -include_internal_latency -digits 1 > $reports/${library}_latency_view.txt

# read a port arc file into a dict of port and arc
proc read_arcs {file_name} {
  set arcs [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 3} {
      error "views: unparsed line '$line' in $file_name"
    }
    dict set arcs [lrange $line 0 1] [lindex $line 2]
  }
  close $file
  return $arcs
}
set view [read_arcs $reports/${library}_ports_view.txt]
set own [read_arcs $reports/${library}_ports.txt]
set derated [read_arcs $reports/${library}_ports_derated.txt]
if {[lsort [dict keys $view]] ne [lsort [dict keys $own]]} {
  fail "the view and the routed top list different port arcs"
}

# compare each arc within the tolerance
# The derated column is the routed top with the functional mode's
# derates, for reference only.
set table [open $reports/${library}_comparison.txt w]
puts $table "# $library: view and routed top (no derates) in ps, diff = view - routed top"
puts $table [format "%-20s %-20s %9s %9s %8s %9s" port arc view routed diff derated]
set summary [dict create]
dict for {key own_value} $own {
  lassign $key port arc
  set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "missing"}]
  set derated_value [dict get $derated $key]
  if {$own_value eq "none" || $view_value eq "none"} {
    if {$own_value ne $view_value} {
      fail "$port $arc: routed top $own_value, view $view_value"
    }
    puts $table [format "%-20s %-20s %9s %9s %8s %9s" $port $arc $view_value $own_value - $derated_value]
    dict incr summary $arc,none
    continue
  }
  if {![string is double -strict $view_value]} {
    fail "$port $arc: the view gives $view_value"
    continue
  }
  set diff [expr {$view_value - $own_value}]
  puts $table [format "%-20s %-20s %9.2f %9.2f %8.2f %9.2f" $port $arc $view_value $own_value $diff $derated_value]
  dict incr summary $arc,count
  if {![dict exists $summary $arc,worst] || abs($diff) > abs([dict get $summary $arc,worst])} {
    dict set summary $arc,worst $diff
    dict set summary $arc,port $port
  }
  if {abs($diff) > $tolerance} {
    dict incr summary $arc,over
    if {[dict get $summary $arc,over] <= 5} {
      fail [format "%s %s: view %.2f ps, routed top %.2f ps, %.2f ps apart" $port $arc $view_value $own_value $diff]
    }
  }
}
close $table
foreach arc {setup hold clock_to_output_max clock_to_output_min} {
  set over [expr {[dict exists $summary $arc,over] ? [dict get $summary $arc,over] : 0}]
  set none [expr {[dict exists $summary $arc,none] ? [dict get $summary $arc,none] : 0}]
  if {![dict exists $summary $arc,count]} {
    fail "no $arc arcs compared"
    continue
  }
  if {$over > 5} {
    fail "[expr {$over - 5}] more $arc arcs apart by more than $tolerance ps"
  }
  puts [format "views: %-20s %3d ports compared, %2d without a path, worst %8.2f ps (%s), %3d over %.1f ps" \
    $arc [dict get $summary $arc,count] $none [dict get $summary $arc,worst] [dict get $summary $arc,port] $over $tolerance]
}

# compare the clock insertion
# Both reports read the network latency, with the tiles' and SRAMs'
# internal latency, rise and fall.
proc read_latency {file_name} {
  set file [open $file_name]
  set values [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} [read $file]]
  close $file
  if {[llength $values] != 6} {
    error "views: no rise and fall latency in $file_name"
  }
  return [list {*}[lrange $values 1 2] {*}[lrange $values 4 5]]
}
set latency_view [read_latency $reports/${library}_latency_view.txt]
set latency_own [read_latency $reports/${library}_latency.txt]
foreach label {rise_min rise_max fall_min fall_max} a $latency_view b $latency_own {
  if {abs($a - $b) > $tolerance} {
    fail "clock insertion $label: view $a ps, routed top $b ps"
  }
}
puts "views: clock insertion (rise min max, fall min max) view $latency_view ps, routed top $latency_own ps"

# report the verdict
if {[llength $failures]} {
  puts "views: $library check FAIL, [llength $failures] failures"
  exit 1
}
puts "views: $library check PASS"
