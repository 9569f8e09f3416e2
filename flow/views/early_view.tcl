# Early timing view of the top

# The late view from write_timing_model holds only the latest
# clock-to-output of each output. The early view is a copy of it with the
# earliest instead, measured on the routed top at every load of the late
# view's tables. OpenSTA drops a second rising_edge group with
# min_delay_flag, so the early view is a library of its own for
# read_liberty -min.
set late_file $views/dpd_top_$corner.lib
set early_library dpd_top_${corner}_early
set early_file $views/$early_library.lib

# find the clock-to-output tables of the late view
set file [open $late_file]
set late_lines [split [read $file] \n]
close $file
set pin ""
set timing_type ""
set tables [dict create]
foreach line $late_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
  } elseif {$timing_type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$timing_type eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    dict set tables $pin $table [lmap value [split $index ,] {string trim $value}]
  }
}
set outputs [dict keys $tables]
foreach port $outputs {
  if {[dict size [dict get $tables $port]] != 4} {
    error "views: $port has the tables [dict keys [dict get $tables $port]] in $late_file"
  }
}
if {![llength $outputs]} {
  error "views: no clock-to-output tables in $late_file"
}
set loads [lsort -real -unique [concat {*}[lmap port $outputs {concat {*}[dict values [dict get $tables $port]]}]]]

# keep the constraints' output loads
set sdc_loads [dict create]
foreach port $outputs {
  dict set sdc_loads $port [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
}

# measure the earliest arrival and slew at every load
# As for the port comparison, paths start only at clocked registers and
# every output has an output delay of 0, so the earliest arrival is the
# negative hold slack.
set_clock_uncertainty 0 [get_clocks clk]
unset_input_delay -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set early [dict create]
foreach load $loads {
  set_load $load [get_ports $outputs]
  foreach port $outputs {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "views: no earliest $rf path to $port at $load fF"
      }
      dict set early $port $rf $load delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      dict set early $port $rf $load slew [get_property [get_ports $port] slew_min_$rf]
    }
  }
}
dict for {port load} $sdc_loads {
  set_load $load [get_ports $port]
}
puts "views: measured the earliest arrival at [llength $outputs] outputs and [llength $loads] loads"

# write the late view's text with the earliest tables
set pin ""
set timing_type ""
set replaced 0
set early_lines {}
foreach line $late_lines {
  if {[regexp {^library \(} $line]} {
    set line "library ($early_library) \{"
  } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment : \"earliest clock-to-output, read with read_liberty -min, written by flow/views/early_view.tcl\";"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
  } elseif {$timing_type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$timing_type eq "rising_edge" && [regexp {^(\s*)values\(} $line -> indent]} {
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set kind [expr {[string match *transition $table] ? "slew" : "delay"}]
    set values [lmap load [dict get $tables $pin $table] {format %.5f [dict get $early $pin $rf $load $kind]}]
    set line "${indent}values(\"[join $values {,}]\");"
    incr replaced
  }
  lappend early_lines $line
}
if {$replaced != 4 * [llength $outputs]} {
  error "views: replaced $replaced clock-to-output tables, expected [expr {4 * [llength $outputs]}]"
}
set file [open $early_file w]
puts -nonewline $file [join $early_lines \n]
close $file
