# Top-level timing views, one corner a session

set out $::env(DPD_DIR)
set views $::env(VIEWS_DIR)
set work $views/work
set reports $views/reports
file mkdir $work $reports
set started [clock seconds]
proc progress {text} {
  puts [format "views %4d s: %s" [expr {[clock seconds] - $::started}] $text]
}

read_db $out/6_final.odb
source flow/common/platform.tcl
if {[llength $corners] != 1} {
  error "views: give one corner a session, not $corners"
}
set corner [lindex $corners 0]
progress "read $out/6_final.odb, corner $corner"

# copy the functional constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from
# that input, the clock's into every arc, so the copy leaves them out.
# It also sets the port delays aside while it writes, so the copy times
# them from the clock edge: a delay with a reference pin could not be
# replaced for the port comparison below.
set sdc_file [open constraints/dpd_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
foreach {old new} {
  "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]" ""
  "set outside \[at_mean_arrival clk\]" "set outside {-clock clk}"
} {
  set count [regexp -all -- "***=$old" $sdc_text]
  if {$count != 1} {
    error "views: found '$old' $count times in constraints/dpd_func.sdc, expected once"
  }
  set sdc_text [string map [list $old $new] $sdc_text]
}
set model_sdc $work/dpd_top_${corner}_model.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file "# Functional constraints for the timing view, written by flow/views/top_timing.tcl"
puts -nonewline $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
read_sdc $model_sdc

# extract the routed top and read the wires back
# Timing sees the extracted wires only once they are read back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/dpd_top_$corner.spef
read_spef $views/dpd_top_$corner.spef
progress "extracted, wrote $views/dpd_top_$corner.spef"

# write the timing view of this corner
write_timing_model -scene $corner -library_name dpd_top_$corner -cell_name dpd_top $views/dpd_top_$corner.lib
progress "wrote $views/dpd_top_$corner.lib"

# measure the routed top's own port arcs and clock latency
# The view carries no derates, because write_timing_model sets them aside,
# so the comparison reads the routed top without them. The figures with
# the functional mode's derates show how much the view leaves to the
# integrator's own derates.
source flow/views/port_timing.tcl
report_clock_latency -include_internal_latency -digits 1 > $reports/dpd_top_${corner}_latency_derated.txt
write_port_arcs $reports/dpd_top_${corner}_ports_derated.txt "routed top, $corner, derates of the functional mode"
unset_timing_derate
report_clock_latency -include_internal_latency -digits 3 > $reports/dpd_top_${corner}_latency.txt

# state the insertion over every clocked pin in the view
# write_timing_model ends the clock tree at the tiles' clock pins, so its
# latest insertion lacked the tiles' own. The routed top's report counts
# that through the tile's view, and its figures replace the writer's.
set file [open $reports/dpd_top_${corner}_latency.txt]
set latency [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} [read $file]]
close $file
if {[llength $latency] != 6} {
  error "views: no rise and fall latency in $reports/dpd_top_${corner}_latency.txt"
}
lassign $latency -> rise_min rise_max -> fall_min fall_max
set file [open $views/dpd_top_$corner.lib]
set lib_text [read $file]
close $file
set pattern {(timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)}
foreach {type rise fall} [list min_clock_tree_path $rise_min $fall_min max_clock_tree_path $rise_max $fall_max] {
  set count [regsub [string map [list TYPE $type] $pattern] $lib_text "\\1[format %.5f $rise]\\2[format %.5f $fall]\\3" lib_text]
  if {$count != 1} {
    error "views: found the $type arc $count times in $views/dpd_top_$corner.lib, expected once"
  }
}
set file [open $views/dpd_top_$corner.lib w]
puts -nonewline $file $lib_text
close $file
progress "set the insertion: rise $rise_min to $rise_max ps, fall $fall_min to $fall_max ps"

# write the early view and last the routed top's port arcs
source flow/views/early_view.tcl
progress "wrote $early_file"
write_port_arcs $reports/dpd_top_${corner}_ports.txt "routed top, $corner, no derates"
progress "measured the port arcs"
