# Tile floorplan and scan check

set database $::env(TILE_CHECK_DB)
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

# read the top routing layer from the specification's limits
set limits [open signoff/tile.limits.toml]
set section ""
set top_layer ""
foreach line [split [read $limits] "\n"] {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "routing"} {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer
  }
}
close $limits
result [expr {$top_layer ne ""}] "top routing layer read from the limits: $top_layer"
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]

# measure utilization of the core by cells, taps aside
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {$cell_area / $core_area}]
result [expr {$utilization >= 0.55 && $utilization <= 0.66}] [format "utilization %.3f within 0.55 to 0.66 (outline from 60%%)" $utilization]

# check the edge and layer of every pin
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    result 0 "$name has no pin shape"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level > $top_level} {
    result 0 "$name on [[$box getTechLayer] getName], above $top_layer"
  }
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {[string match scan_* $name]} {
    set wanted south
  } elseif {[string match x_link_in_* $name]} {
    set wanted west
  } elseif {[string match x_link_out_* $name]} {
    set wanted east
  } elseif {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  } else {
    set wanted north
  }
  if {$side ne $wanted} {
    result 0 "$name on the $side edge, wanted $wanted"
  }
  dict incr sides $side
}
result 1 "pin sides checked: $sides"

# follow the scan chain from scan_in to scan_out
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
# find the scan input or scan_out reached from a net through buffers
# Repair puts buffer trees on flop outputs, so the link to the next scan
# input can sit behind any branch of the tree.
proc next_link {net seen} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out"} {
        return [list port scan_out]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && ![dict exists $seen [$inst getName]]} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# walk the chain from scan_in
set net [[$block findBTerm scan_in] getNet]
set length 0
set ends_at_port 0
set seen {}
while {1} {
  set link [next_link $net $seen]
  if {[llength $link] == 0} break
  lassign $link kind item
  if {$kind eq "port"} {
    set ends_at_port 1
    break
  }
  dict set seen [$item getName] 1
  incr length
  set net [[$item findITerm QN] getNet]
}
result [expr {$length == $flops && $flops > 0}] "scan chain from scan_in holds $length of $flops scan flops"
result $ends_at_port "scan chain ends on scan_out"

# check that every flop is a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
result [expr {$plain == 0}] "$plain flops without scan"

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
