# Repeaters on long signal wires with a slow far end

# put a repeater halfway along each slow load's wire
# repair_design on the routed top resizes drivers but does not cut a routed
# wire: in the fourth layout's sign-off, place6966/A (378.4 ps) and
# _48223_/B2 (340.4 ps) were each the one load of a long two-pin net, and
# both were over before and after the ECO stage's repair. Each input pin
# over the limit whose driver stands more than min_um away gets a BUFx12f
# at the free point nearest the middle of the way; the pin moves to the
# buffer's output net. Macro pins and their nets are left to the router.
proc split_slow_wires {limit_ps min_um prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  if {$master eq "NULL"} { error "slow wires: no BUFx12f_ASAP7_75t_R" }
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(2.0 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  # list the slow input pins first, then edit
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    foreach term $loads {
      if {[[[$term getInst] getMaster] isBlock]} continue
      set pin [sta::find_pin [$term getName]]
      if {$pin eq "NULL"} { error "slow wires: no timing pin for [$term getName]" }
      set slew [expr {[get_property $pin slew_max]}]
      if {$slew <= $limit_ps} continue
      lappend slow [list $net $driver $term $slew]
    }
  }
  set count 0
  foreach item $slow {
    lassign $item net driver term slew
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$term getAvgXY] found x y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance <= $min_um} {
      puts [format "slow wires: %s reads %.1f ps, %.1f um from its driver, left to repair" \
        [$term getName] $slew $distance]
      continue
    }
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
      puts [format "slow wires: %s reads %.1f ps, %.1f um from %s, no free point on its way" \
        [$term getName] $slew $distance [[$driver getInst] getName]]
      continue
    }
    lassign $place px py fraction
    incr count
    puts [format "slow wires: %s reads %.1f ps, %.1f um from %s: repeater at %.2f of the way (%.1f, %.1f um)" \
      [$term getName] $slew $distance [[$driver getInst] getName] $fraction \
      [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    set buffer [odb::dbInst_create $block $master ${prefix}_buf_$count]
    set far_net [odb::dbNet_create $block ${prefix}_$count]
    $term disconnect
    $term connect $far_net
    [$buffer findITerm Y] connect $far_net
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "slow wires: $count repeaters on [llength $slow] slow pins"
  return $count
}
