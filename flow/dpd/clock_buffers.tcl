# Clock buffers beside port-register groups

# give each far group of port registers a clock buffer beside it
# Each group's tap buffer stands at its tap, and its wire ran up to 122 um
# to the group: on such wires the registers' clock pins saw up to 163 ps of
# slew at TT, against 60 allowed. A group whose registers lie over the given
# distance from their buffer gets a BUFx8 at their centre, fed by the tap
# buffer's wire. A group of one register counts too: in the third layout
# u_scheduler.op_row[15], alone 33 um from its buffer, read 93.7 ps.
# With dry_run set, the groups are listed and counted, and nothing changes
# (the ECO stage's check, flow/dpd/eco_check.tcl).
proc local_clock_buffers {limit_um prefix {dry_run 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clk_macro_* [$net getName]]} continue
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[regexp {^S?DFF|^SDF} [[[$term getInst] getMaster] getName]]} {
        lappend sinks $term
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach term $sinks {
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance <= $limit_um} continue
    if {$dry_run} {
      puts [format "clock: %s drives %d registers %.1f um away (not buffered)" \
        [$net getName] [llength $sinks] $distance]
      incr count
      continue
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buf_$count]
    set local_net [odb::dbNet_create $block ${prefix}_$count]
    $local_net setSigType CLOCK
    foreach term $sinks {
      $term disconnect
      $term connect $local_net
    }
    [$buffer findITerm Y] connect $local_net
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s drives %d registers %.1f um away: buffer %s at their centre" \
      [$net getName] [llength $sinks] $distance [$buffer getName]]
    incr count
  }
  if {$dry_run} {
    puts "clock: $count port register groups over $limit_um um from their buffer"
  } else {
    puts "clock: $count clock buffers beside port register groups"
  }
  return $count
}

# split long clock wires with a buffer on the way
# The tree builder's repair_clock_nets buffers only the wire from the clock
# port to the root. The tap wires to the tiles' clock drivers ran 156 to
# 161 um, and one read 440 ps of slew at SS once extracted, against 320
# allowed. A clock net whose sinks' centre lies over the given distance from
# its driver gets a buffer part way, at the point nearest its middle that no
# macro or keep-out covers.
proc split_clock_wires {limit_um prefix {dry_run 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(2.0 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        lappend sinks $term
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach term $sinks {
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance <= $limit_um} continue
    # find the free point nearest the middle
    set place ""
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
      set px [expr {round($driver_x + $fraction * ($x - $driver_x))}]
      set py [expr {round($driver_y + $fraction * ($y - $driver_y))}]
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        set place [list $px $py $fraction]
        break
      }
    }
    if {$place eq ""} {
      puts [format "clock: %s spans %.1f um to %d sinks and has no free point on its way, left whole" \
        [$net getName] $distance [llength $sinks]]
      continue
    }
    lassign $place px py fraction
    puts [format "clock: %s spans %.1f um from %s to %d sinks: buffer at %.2f of the way (%.1f, %.1f um)" \
      [$net getName] $distance [[$driver getInst] getName] [llength $sinks] $fraction \
      [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    incr count
    if {$dry_run} continue
    set buffer [odb::dbInst_create $block $master ${prefix}_buf_$count]
    set far_net [odb::dbNet_create $block ${prefix}_$count]
    $far_net setSigType CLOCK
    foreach term $sinks {
      $term disconnect
      $term connect $far_net
    }
    [$buffer findITerm Y] connect $far_net
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock: $count long clock wires split"
  return $count
}

# give register clock pins with a slow edge a buffer beside them
# Sign-off holds register clock pins to 60 ps at TT, and the flow times SS
# and FF only; on the third layout's extraction the slew at SS was 6 to 10%
# above TT's on the two pins over 60 ps at TT, and no other pin read over
# 45 ps at SS. The slow registers of one clock net get a BUFx6f at their
# centre, fed from that net, unless its driver already stands within 10 um.
# With dry_run set, the nets are listed and counted, and nothing changes.
proc slow_clock_buffers {limit_ps prefix {dry_run 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set slow {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        continue
      }
      if {![regexp {^S?DFF|^SDF} [[[$term getInst] getMaster] getName]]} continue
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {$pin eq ""} {
        error "clock: no timing pin for [[$term getInst] getName]"
      }
      if {[get_property $pin slew_max] > $limit_ps} {
        lappend slow $term
      }
    }
    if {$driver eq "" || [llength $slow] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach term $slow {
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $slow]}]
    set y [expr {$sum_y / [llength $slow]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance <= 10.0} {
      puts [format "clock: %s has %d slow register clock pins %.1f um from its driver, left" \
        [$net getName] [llength $slow] $distance]
      continue
    }
    incr count
    if {$dry_run} {
      puts [format "clock: %s, %d register clock pins over %.0f ps, %.1f um from the driver (not buffered)" \
        [$net getName] [llength $slow] $limit_ps $distance]
      continue
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buf_$count]
    set local_net [odb::dbNet_create $block ${prefix}_$count]
    $local_net setSigType CLOCK
    foreach term $slow {
      $term disconnect
      $term connect $local_net
    }
    [$buffer findITerm Y] connect $local_net
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s, %d register clock pins over %.0f ps, %.1f um from the driver: buffer %s" \
      [$net getName] [llength $slow] $limit_ps $distance [$buffer getName]]
  }
  if {$dry_run} {
    puts "clock: $count clock nets with register clock pins over $limit_ps ps"
  } else {
    puts "clock: $count buffers beside slow register clock pins"
  }
  return $count
}
