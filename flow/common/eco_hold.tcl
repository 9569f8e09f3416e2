# Hold repair on a routed database
#
# Sourced after the level has read its routed database, the platform, its
# constraints with ::clock_tree_built set and its routing layers. The wires
# are extracted, hold is repaired with the margin in eco_hold_margin, the
# new buffers are legalized with every other cell locked, and only the nets
# whose pins changed are routed again.

proc eco_hold {margin drc_report} {
  set block [ord::get_db_block]
  global platform_dir

  # record the cells and their masters before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # extract the routed wires
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  report_worst_slack -min
  report_tns -min

  # repair hold, keeping setup
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -setup_margin 0

  # legalize the new cells only
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # route again the nets of new and resized cells
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets to route again"
  # Route the touched nets globally even where the old wires leave no room;
  # detailed routing then clears the overflow.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  global_connect
}
