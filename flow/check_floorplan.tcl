# Top-level floorplan and scan check

source flow/dpd/settings.tcl
set database $::env(CHECK_DB)
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# report one result
proc result {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# read the top routing layer from the specification's limits
set limits [open signoff/dpd.limits.toml]
set section ""
set top_layer ""
foreach line [split [read $limits] "\n"] {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "routing"} { regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer }
}
close $limits

# outline and notch
set die [$block getDieArea]
set notch [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}] [$die xMax] [$die yMax]]
lassign $notch notch_x notch_y
puts [format "outline: %.3f x %.3f um, notch from (%.3f, %.3f)" [um [$die dx]] [um [$die dy]] [um $notch_x] [um $notch_y]]

# overlap of a box with the notch
proc in_notch {box} {
  global notch
  lassign $notch x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box yMin] < $y1}]
}

# list the layer and coordinates of every point of a net's routing
proc wire_points {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list [[$decoder getLayer] getName] $x $y]
    }
  }
  return $points
}

# collect the instances
set tiles {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dpd_tile"} {
    lappend tiles $inst
  } elseif {$master in {fakeram_256x128 fakeregfile_64x64}} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
result [expr {[llength $tiles] == 8 && [llength $srams] == 10}] \
  "macros: [llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 10"

puts "keep-outs"
set placed 0
set in_notch 0
set in_halo 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  incr placed
  if {[in_notch [$inst getBBox]]} { incr in_notch }
}
result [expr {$placed == [llength $cells]}] "placement: $placed of [llength $cells] cells placed"
result [expr {$in_notch == 0}] "notch: $in_notch cells inside it"
set macros_in_notch 0
foreach inst [concat $tiles $srams] {
  if {[in_notch [$inst getBBox]]} { incr macros_in_notch }
}
result [expr {$macros_in_notch == 0}] "notch: $macros_in_notch macros inside it"
set rows_in_notch 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} { incr rows_in_notch }
}
result [expr {$rows_in_notch == 0}] "notch: $rows_in_notch rows inside it"
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
      [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} { set covered 1 }
}
result $covered "notch: a hard placement blockage covers it"
set wires_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} { incr wires_in_notch }
    }
  }
  foreach point [wire_points $net] {
    lassign $point layer x y
    if {$x > $notch_x && $y > $notch_y} { incr wires_in_notch }
  }
}
result [expr {$wires_in_notch == 0}] "notch: $wires_in_notch wire and via shapes inside it"

# cells inside a macro's halo
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr in_halo
    }
  }
}
result [expr {$in_halo == 0}] "halos: $in_halo cells inside a macro's keep-out"

puts "utilization"
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  # Fillers fill the rows of a finished layout and are not utilization.
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set macro_area 0.0
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set l_area [expr {[um [$die dx]] * [um [$die dy]] * 0.75}]
set utilization [expr {$cell_area / $row_area}]
puts [format "  cells %.0f um2 in %.0f um2 of rows, macros %.0f um2 of the L's %.0f um2" \
  $cell_area $row_area $macro_area $l_area]
result [expr {$utilization <= $max_utilization}] \
  [format "rows: %.1f%% utilized, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]

puts "macros"
set turned 0
foreach inst $srams {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    puts "  [$inst getName] is [$inst getOrient]"
    incr turned
  }
}
result [expr {$turned == 0}] "SRAMs: $turned turned by 90 degrees"
set unfixed 0
foreach inst [concat $tiles $srams] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr unfixed }
}
result [expr {$unfixed == 0}] "macros: $unfixed not fixed"

# channels between tiles
# The statement of work allows plain channels of at most 12 um between
# tiles. Tiles stacked across the bank row are checked for a bank between them.
set widest 0.0
set plain_stacked 0
foreach a $tiles {
  set box_a [$a getBBox]
  set east ""
  set north ""
  foreach b $tiles {
    if {$a eq $b} continue
    set box_b [$b getBBox]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
      if {$east eq "" || [$box_b xMin] < [[$east getBBox] xMin]} { set east $b }
    }
    if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
      if {$north eq "" || [$box_b yMin] < [[$north getBBox] yMin]} { set north $b }
    }
  }
  if {$east ne ""} {
    set gap [um [expr {[[$east getBBox] xMin] - [$box_a xMax]}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $tile_channel + 0.01} {
      puts [format "  %.3f um between [$a getName] and [$east getName]" $gap]
    }
  }
  if {$north ne ""} {
    set y0 [$box_a yMax]
    set y1 [[$north getBBox] yMin]
    set bank_between 0
    foreach sram $srams {
      set box [$sram getBBox]
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > [$box_a xMin] && [$box xMin] < [$box_a xMax]} {
        set bank_between 1
      }
    }
    if {!$bank_between && $y1 - $y0 > $tile_channel * $dbu} { incr plain_stacked }
  }
}
result [expr {$widest <= 12.01}] [format "channels: widest %.3f um between neighbouring tiles, at most 12 um" $widest]
result [expr {$plain_stacked == 0}] "channels: $plain_stacked plain gaps over 12 um between stacked tiles"

puts "pins"
# classify a pin by the edge it lies on
proc pin_edge {bterm} {
  global die notch
  lassign $notch notch_x notch_y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set tolerance 1
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  if {abs([$box xMax] - $notch_x) <= $tolerance && [$box yMin] >= $notch_y} { return notch_west }
  if {abs([$box yMin] - $notch_y) <= $tolerance || abs([$box yMax] - $notch_y) <= $tolerance} {
    if {[$box xMin] >= $notch_x} { return notch_south }
  }
  return other
}
set wrong_side 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength [$bterm getBPins]]} {
    incr unplaced
    continue
  }
  set edge [pin_edge $bterm]
  switch -glob $name {
    s_axis_* { set wanted notch_west }
    m_axis_* { set wanted notch_south }
    scan_* { set wanted south }
    default { set wanted $edge }
  }
  if {$edge ne $wanted} {
    puts "  $name on the $edge edge, wanted $wanted"
    incr wrong_side
  }
}
result [expr {$unplaced == 0}] "pins: $unplaced unplaced"
result [expr {$wrong_side == 0}] "pins: $wrong_side on the wrong edge (s_axis_ notch west, m_axis_ notch south, scan_ south)"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set corner_distance [um [expr {abs([$clock_box xMax] - $notch_x) + abs([$clock_box yMin] - $notch_y)}]]
result [expr {$corner_distance <= 10}] [format "pins: clk %.1f um from the inner corner, at most 10" $corner_distance]

puts "scan chains"
# follow a net back to its driver through buffers: {port BTERM}, {pin ITERM} or {}
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} { return [list port [lindex [$net getBTerms] 0]] }
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [list pin $driver] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set unscanned 0
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr unscanned }
}
result [expr {$unscanned == 0}] "flops: $unscanned without scan"
set visited [dict create]
set broken 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> k]} continue
  set flops 0
  set through_tile 0
  set reached ""
  set driver [driver_of [$bterm getNet]]
  for {set guard 0} {$guard < 100000} {incr guard} {
    lassign $driver kind object
    if {$kind eq ""} break
    if {$kind eq "port"} {
      set reached [$object getName]
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $visited $inst]} break
      dict set visited $inst 1
      incr flops
      set driver [driver_of [[$inst findITerm SI] getNet]]
    } elseif {$master eq "dpd_tile"} {
      incr through_tile
      set driver [driver_of [[$inst findITerm scan_in] getNet]]
    } else {
      break
    }
  }
  set ok [expr {$reached eq "scan_in\[$k\]" && $through_tile == 1}]
  if {!$ok} { incr broken }
  result $ok "chain $k: scan_out\[$k\] back to [expr {$reached eq {} ? {no port} : $reached}] through $flops top-level flops and $through_tile tile"
}
result [expr {[dict size $visited] == [llength $scan_flops]}] \
  "chains: [dict size $visited] of [llength $scan_flops] scan flops on a chain"
set loose_enable 0
set enable_port [$block findBTerm scan_en]
foreach inst $scan_flops {
  if {[driver_of [[$inst findITerm SE] getNet]] ne [list port $enable_port]} { incr loose_enable }
}
result [expr {$loose_enable == 0}] "chains: $loose_enable scan flops whose SE is not driven from scan_en"

puts "routing layers"
result [expr {$top_layer ne ""}] "limits: top routing layer $top_layer"
result [expr {$max_routing_layer eq $top_layer}] "flow: top signal layer $max_routing_layer, wanted $top_layer"
result [string match "*-$top_layer" $signal_layers] "flow: signal layers $signal_layers end on $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach point [wire_points $net] {
    set layer [[ord::get_db_tech] findLayer [lindex $point 0]]
    if {[$layer getRoutingLevel] > $top_level} { incr high_wires }
  }
}
set block_top [$block getMaxRoutingLayer]
result [expr {$block_top <= 0 || $block_top == $top_level}] "database: top routing level $block_top, wanted $top_level"
result [expr {$high_wires == 0}] "wires: $high_wires signal shapes above $top_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
result [expr {$high_pins == 0}] "pins: $high_pins signal pins above $top_layer"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
