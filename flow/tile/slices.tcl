# Bit-slice placement of the pipeline registers

set build $::env(TILE_BUILD)
read_db $build/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_count [llength $rows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_x [[[lindex $rows 0] getBBox] xMin]

# find the slice registers by name
# CORDIC stages hold a_q and b_q; every register of a scale unit is a slice
# register. Names are those of the flat netlist, for example
# g_b[3].u_stage.a_q[7]$_DFF_P_ and u_prescale_i.low_q[12]$_DFF_P_.
set stages [dict create]
set scales [dict create]
set iterations 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_([abc])\[(\d+)\]\.u_stage\.([ab]_q)\[(\d+)\]\$} $name -> pipe stage register bit]} {
    dict set stages $pipe $stage $register $bit $inst
    set iterations [expr {max($iterations, $stage + 1)}]
  } elseif {[regexp {^(u_(?:pre|post)scale_[^.]+)\.(.+?)(?:\[(\d+)\])?\$} $name -> unit register bit]} {
    dict set scales $unit $register [expr {$bit eq "" ? 0 : $bit}] $inst
  }
}
if {$iterations == 0} {
  error "slices: no CORDIC stage registers found"
}

# order each scale unit's registers by pipeline depth
# A register's depth is one more than the deepest register of its own unit
# in its fan-in cone, found by walking back from its D pins through logic.
proc fanin_registers {insts} {
  set found {}
  set visited {}
  set queue {}
  foreach inst $insts {
    lappend queue [[$inst findITerm D] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
        lappend found [string map {\\ {}} [$driver getName]]
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

set scale_order [dict create]
dict for {unit registers} $scales {
  set predecessors [dict create]
  dict for {register bits} $registers {
    set sources {}
    foreach name [fanin_registers [dict values $bits]] {
      if {[regexp {^(u_(?:pre|post)scale_[^.]+)\.(.+?)(?:\[(\d+)\])?\$} $name -> source_unit source_register]} {
        if {$source_unit eq $unit && $source_register ne $register} {
          lappend sources $source_register
        }
      }
    }
    dict set predecessors $register [lsort -unique $sources]
  }
  set depth [dict map {register sources} $predecessors {expr 0}]
  for {set pass 0} {$pass < [dict size $depth]} {incr pass} {
    dict for {register sources} $predecessors {
      foreach source $sources {
        dict set depth $register [expr {max([dict get $depth $register], [dict get $depth $source] + 1)}]
      }
    }
  }
  set ordered [lsort -command [list apply {{depth a b} {
    set order [expr {[dict get $depth $a] - [dict get $depth $b]}]
    expr {$order != 0 ? $order : [string compare $a $b]}
  }} $depth] [dict keys $registers]]
  dict set scale_order $unit $ordered
}

# lay out the strips
# Each pipeline has a strip, A to the west, then B and C. A pipeline runs
# south from the bank-row (north) side in one half of its strip and back
# north in the other, one stage a level. B and C run side by side, because
# each of their stages takes one direction bit, and A ends next to where
# they start. Scale units sit in a band above the levels: pre-scale over
# the start of B and C, post-scale over their end.
set levels [expr {($iterations + 1) / 2}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set strip_width [expr {$core_width / 3}]
set outbound_side {a 0 b 1 c 0}
set strip_index {a 0 b 1 c 2}

set band_rows 0
dict for {pipe pipe_stages} $stages {
  dict for {stage registers} $pipe_stages {
    dict for {register bits} $registers {
      set band_rows [expr {max($band_rows, [tcl::mathfunc::max {*}[dict keys $bits]] + 1)}]
    }
  }
}
set scale_rows 0
dict for {unit registers} $scales {
  dict for {register bits} $registers {
    set scale_rows [expr {max($scale_rows, [tcl::mathfunc::max {*}[dict keys $bits]] + 1)}]
  }
}

# Leave 8% of the rows at the north edge for the port logic and 2% at the
# south edge, and spread the levels evenly over the rest.
set top_rows [expr {int(0.08 * $row_count)}]
set bottom_rows [expr {int(0.02 * $row_count)}]
set scale_base [expr {$row_count - $top_rows - $scale_rows}]
set pitch [expr {($scale_base - $bottom_rows) / ($levels + 1)}]
if {$pitch < $band_rows} {
  error "slices: $levels levels of $band_rows rows do not fit in $row_count rows"
}
set level_top [expr {$scale_base - ($pitch - $band_rows)}]

# find free sites
# Taps and endcaps are already placed; a column moves east by whole sites
# until every row of its band is free.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc column_is_free {x width base count} {
  global occupied row_height rows
  for {set row $base} {$row < $base + $count} {incr row} {
    set y [[[lindex $rows $row] getBBox] yMin]
    if {![dict exists $occupied $y]} continue
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

proc column_width {bits} {
  set width 0
  foreach inst [dict values $bits] {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  return $width
}

proc place_column {bits x base} {
  global occupied rows site_width row_x core dbu
  set width [column_width $bits]
  set count [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
  set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
  while {![column_is_free $x $width $base $count]} {
    incr x $site_width
    if {$x + $width > [$core xMax]} {
      error "slices: no free column east of [expr {double($x) / $dbu}] um"
    }
  }
  dict for {bit inst} $bits {
    set row [lindex $rows [expr {$base + $bit}]]
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbIntProperty_create $inst slice_x $x
    odb::dbIntProperty_create $inst slice_y $y
    dict lappend occupied $y [list $x [expr {$x + $width}]]
  }
  return [expr {$x + $width}]
}

# place the CORDIC stages
set placed [dict create]
dict for {pipe pipe_stages} $stages {
  set strip_x [expr {[$core xMin] + [dict get $strip_index $pipe] * $strip_width}]
  dict for {stage registers} $pipe_stages {
    if {$stage < $levels} {
      set side [dict get $outbound_side $pipe]
      set level $stage
    } else {
      set side [expr {1 - [dict get $outbound_side $pipe]}]
      set level [expr {$iterations - 1 - $stage}]
    }
    set center [expr {$strip_x + round((0.5 * $side + 0.25) * $strip_width)}]
    set base [expr {$level_top - $level * $pitch - $band_rows}]
    set x $center
    if {[dict exists $registers a_q]} {
      set x [expr {$center - [column_width [dict get $registers a_q]]}]
    }
    foreach register {a_q b_q} {
      if {![dict exists $registers $register]} continue
      set bits [dict get $registers $register]
      set x [place_column $bits $x $base]
      dict incr placed [string toupper $pipe] [dict size $bits]
    }
  }
}

# place the scale units
# Units are taken in name order, so the first pre-scale unit (I) feeds B
# and the second (Q) feeds C, and likewise for post-scale.
set units {prescale {} postscale {}}
foreach unit [lsort [dict keys $scales]] {
  regexp {^u_(pre|post)scale_} $unit -> kind
  dict lappend units ${kind}scale $unit
}
foreach kind {prescale postscale} {
  foreach unit [dict get $units $kind] pipe {b c} {
    if {$unit eq ""} continue
    if {$pipe eq ""} {
      error "slices: more than two $kind units"
    }
    set side [dict get $outbound_side $pipe]
    if {$kind eq "postscale"} {
      set side [expr {1 - $side}]
    }
    set strip_x [expr {[$core xMin] + [dict get $strip_index $pipe] * $strip_width}]
    set x [expr {$strip_x + round(0.5 * $side * $strip_width) + $site_width}]
    foreach register [dict get $scale_order $unit] {
      set bits [dict get $scales $unit $register]
      set x [expr {[place_column $bits $x $scale_base] + $site_width}]
      dict incr placed $kind [dict size $bits]
    }
  }
}

# report the placed registers by pipeline
file mkdir $build/reports
set report [open $build/reports/slices.txt w]
puts $report "iterations $iterations"
puts $report "levels $levels, pitch $pitch rows, band $band_rows rows, scale band $scale_rows rows from row $scale_base"
set total 0
foreach group {A B C prescale postscale} {
  set count [expr {[dict exists $placed $group] ? [dict get $placed $group] : 0}]
  puts $report "placed $group $count"
  puts "slices: $group $count registers placed"
  incr total $count
}
puts $report "placed total $total"
close $report

write_db $build/4_1_slices.odb
