# Top-level ECO on the routed database
#
# Two steps, each in a session of its own. The clock step splits the long
# clock wires and routes them, so that the repair step reads their real
# wires: split inside the repair's session, the new halves would have no
# parasitics and the tiles behind them wrong arrivals. The repair step
# works on the extraction of the clock step's database (flow/dpd/extract.tcl)
# at both corners. The earlier repairs worked on global-route estimates;
# extracted, the routed top can still miss slew and hold by a few ps. Each
# step follows the usual order: incremental global routing opened, the
# edits, legalisation, the wires of every net whose pins moved or changed
# taken off, incremental global routing closed, detailed routing of the
# changed nets.

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
set step $::env(ECO_STEP)
set input [dict get {clock 5_route repair 5_3_clock} $step]
set output [dict get {clock 5_3_clock repair 5_3_eco} $step]
read_db $out/$input.odb
source flow/common/platform.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/dpd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M5 0.3
set_global_routing_layer_adjustment M6-M7 0.1

# read the routed top's extraction at both corners
# It comes from a session of its own (flow/dpd/extract.tcl): extracted in
# this one, the database lost the router's patches, and the incremental
# route after repair broke 4,785 nets, most of them untouched, and crashed.
if {$step eq "repair"} {
  foreach corner $corners {
    read_spef -corner $corner $out/$input.spef
  }
}

proc eco_summary {label} {
  set label ${::step}_$label
  foreach corner $::corners {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -violators > $::out/reports/5_3_eco_${label}_electrical.txt
  puts "eco: $label, slew and capacitance violators in $::out/reports/5_3_eco_${label}_electrical.txt"
}
if {$step eq "repair"} {
  eco_summary before
}

# remember every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

if {$step eq "clock"} {
  # split the long clock wires
  # With none to split, the database passes on unchanged: even an empty
  # incremental route takes 13 minutes.
  source flow/dpd/clock_buffers.tcl
  if {[split_clock_wires 100.0 clk_split] == 0} {
    write_db $out/$output.odb
    puts "eco: no clock wire to split, wrote $out/$output.odb unchanged"
    exit
  }
} else {
  # buffer the port groups that the tree left far from their buffer
  # The clock-tree stage buffers every group that its placement leaves over
  # 20 um away; after routing, only a group that legalisation or repair moved
  # can still need one.
  source flow/dpd/clock_buffers.tcl
  local_clock_buffers 20.0 clk_eco
  slow_clock_buffers 50.0 clk_slow

  # repair slew and capacitance, setup, then hold, on the extracted wires
  # The scan enable is freed for electrical and hold repair as in the earlier
  # stages, so that the shift paths keep their hold repair too, and held low
  # for setup repair.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 5
  source flow/dpd/slow_wires.tcl
  split_slow_wires 300.0 40.0 eco_split
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
}

# legalize with the unchanged cells held, so that only new and resized
# cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# take the wires off every net whose pins were added, resized or moved
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved; [dict size $nets] nets to route again"

# take the wires off the nets of their neighbours too
# A new or resized cell can take the access point of a pin that abuts it,
# and the router then stops on that pin (DRT-1231), on a net that did not
# change: u_hub.phi[471]'s scan enable, beside a hold buffer, 45 minutes
# into the fourth layout's repair step.
set row_bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box yMin] / 270}]} {$bin <= ([$box yMax] - 1) / 270} {incr bin} {
    dict lappend row_bins $bin $inst
  }
}
set neighbours 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
  for {set bin [expr {($y0 - 1) / 270}]} {$bin <= $y1 / 270} {incr bin} {
    if {![dict exists $row_bins $bin]} continue
    foreach other [dict get $row_bins $bin] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
      foreach term [$other getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        incr neighbours
      }
    }
  }
}
puts "eco: $neighbours nets of abutting cells to route again as well"
write_db $out/${output}_edits.odb
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/${output}_congestion.rpt

# route the changed nets in detail
detailed_route -output_drc $out/reports/${output}_drc.rpt -droute_end_iter 12 -verbose 1
write_db $out/$output.odb
puts "eco: wrote $out/$output.odb"
