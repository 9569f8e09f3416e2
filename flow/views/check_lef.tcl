# Abstracts read back, the top's notch checked

set top_lef $::env(VIEWS_TOP_LEF)
set tile_lef $::env(VIEWS_TILE_LEF)
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# read the technology and both abstracts
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $tile_lef
read_lef $top_lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
foreach name {dpd_tile dpd_top} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "views: no macro $name in the abstracts"
  }
  puts [format "views: read %s, %s, %s x %s um, %d pins, %d obstruction shapes" $name [$master getType] \
    [um [$master getWidth]] [um [$master getHeight]] [llength [$master getMTerms]] [llength [$master getObstructions]]]
}

# check the outline
# The outline follows the tile's, as the floorplan derives it: six tiles,
# five channels and two edge margins across, twice the tile and the bank
# row up. The tile's outline follows its synthesized area, so the figures
# come from the tile's abstract read here and the flow's settings, and the
# bounding box is held to the specification's limit.
source flow/dpd/settings.tcl
set tile [$db findMaster dpd_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set master [$db findMaster dpd_top]
set width [expr {round((6 * $tile_width + 5 * $tile_channel + 2 * $edge_margin) * $dbu)}]
set height [expr {round(2 * ($tile_height + $bank_row_height) * $dbu)}]
if {[$master getType] ne "BLOCK" || [$master getWidth] != $width || [$master getHeight] != $height} {
  fail "dpd_top is [$master getType] [um [$master getWidth]] x [um [$master getHeight]] um, expected BLOCK [um $width] x [um $height] um"
}
set area_limit 190424.0
set area [expr {double($width) * $height / $dbu / $dbu}]
if {$area > $area_limit} {
  fail [format "dpd_top's bounding box is %.1f um2, over the specification's %.0f um2" $area $area_limit]
}
puts [format "views: dpd_top outline %s x %s um from a tile of %.3f x %.3f um, %.1f um2" \
  [um $width] [um $height] $tile_width $tile_height $area]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts "views: notch from ([um $notch_x], [um $notch_y]) to ([um $width], [um $height])"

# list every shape with its owner
set shapes {}
foreach box [$master getObstructions] {
  lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# check that no shape reaches into the notch
# A shape may end on the notch's edges, as the stream pins do.
set in_notch 0
set outside 0
foreach shape $shapes {
  lassign $shape owner layer x0 y0 x1 y1
  if {$x1 > $notch_x && $y1 > $notch_y} {
    fail "[expr {$owner eq "OBS" ? "obstruction" : "pin $owner"}] on $layer at ([um $x0], [um $y0]) ([um $x1], [um $y1]) reaches into the notch"
    incr in_notch
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    incr outside
  }
}
puts "views: [llength $shapes] shapes, $in_notch in the notch"
if {$outside} {
  puts "views: note: $outside shapes reach beyond the bounding box"
}

# check that the obstructions cover the L on each routing layer
# The L's area is the box less the notch, and obstructions on a layer
# must not overlap, so that their areas add up.
set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
set layer_boxes [dict create]
foreach shape $shapes {
  if {[lindex $shape 0] eq "OBS"} { dict lappend layer_boxes [lindex $shape 1] [lrange $shape 2 5] }
}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name eq "Pad"} continue
  set boxes [expr {[dict exists $layer_boxes $name] ? [dict get $layer_boxes $name] : {}}]
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    foreach other $boxes {
      if {$other eq $box} continue
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        fail "obstructions on $name overlap"
      }
    }
  }
  if {abs($area - $l_area) > 0.5} {
    fail [format "obstructions on %s cover %.1f um2, the L is %.1f um2" $name [expr {$area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]]
  }
}

# check each signal pin's edge
# The input stream, clock and reset end on the notch's west edge, the
# output stream on the notch's south edge and scan on the die's south edge.
set edges {
  {s_axis_* clk rst_n} {notch west}
  {m_axis_*} {notch south}
  {scan_*} {die south}
}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply $name
    continue
  }
  set edge ""
  foreach {patterns side} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side }
    }
  }
  if {$edge eq ""} {
    fail "pin $name has no edge in the floorplan"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set on_edge [switch $edge {
        "notch west" { expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} }
        "notch south" { expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} }
        "die south" { expr {[$box yMin] == 0} }
      }]
      if {!$on_edge} {
        fail "pin $name at ([um [$box xMin]], [um [$box yMin]]) is off the $edge edge"
      }
    }
  }
}

# check the supply pins
# Integration connects to the M9 straps, which the bumps feed.
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $name ni $supply} {
    fail "no supply pin $name"
    continue
  }
  set layers {}
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
      incr count
    }
  }
  if {[dict keys $layers] ne "M9"} {
    fail "$name has shapes on [dict keys $layers], expected M9 only"
  }
  puts "views: $name has $count shapes on [join [dict keys $layers] {, }]"
}

# report the verdict
if {[llength $failures]} {
  puts "views: abstract check FAIL, [llength $failures] failures in $top_lef"
  exit 1
}
puts "views: abstract check PASS, $top_lef"
