# Top-level clock tree and repair after it
#
# The builder makes one tree from clk at the notch corner to the top's flops
# and the eight tiles. It takes each tile's insertion delay from the max and
# min clock-tree-path arcs of its Liberty view, so that the tiles' pins are
# clocked early by their own insertion and their registers line up with the
# top's. Each tile is a cluster of its own, so that its last buffer stands
# beside its clock pin: with the tiles clustered by four, their pins spread
# over 180 ps. The SRAMs have no insertion delay; on the builder's macro tree
# they would be clocked far ahead of the registers that talk to them, so they
# are taken off the clock for the build and then tapped from the tree by
# arrival: each gets a buffer of its own, fed from the tree net whose arrival,
# plus the buffer and its wire, comes closest to the registers' mean.

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)

# start from placement, or resume from the built tree
set resume [expr {[info exists ::env(DPD_CTS_RESUME)] && $::env(DPD_CTS_RESUME)}]
read_db $out/[expr {$resume ? "4_1_tree_raw" : "4_place"}].odb
source flow/common/platform.tcl
source flow/common/clock_report.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/dpd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# take the macros off the clock
# A run that resumes from the built tree finds their clock pins unconnected.
set clock_net [$block findNet clk]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk wclk rclk}} continue
    if {!$resume} {
      $term disconnect
    }
    dict lappend macro_pins [$inst getName] $term
  }
}
puts "cts: took the clock pins of [dict size $macro_pins] SRAMs off the clock net"

# build the tree
# Dummy loads are left out: with two corners loaded the builder finds no
# physical master for the inverter it picks as one (CTS-0118).
if {!$resume} {
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -macro_clustering_size 1 -macro_clustering_max_diameter 10 \
    -repair_clock_nets -dont_use_dummy_load
  detailed_placement
  write_db $out/4_1_tree_raw.odb
}

# time against the built tree
set ::clock_tree_built 1
read_sdc constraints/dpd_func.sdc
estimate_parasitics -placement

# read the tile's insertion delay from its slow view
set view [open $::env(MACRO_LIBS_SS)]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $text $at end] -> value]} {
    error "cts: no ${kind}_clock_tree_path arc in $::env(MACRO_LIBS_SS)"
  }
  lappend insertion $value
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
lassign [::clock_arrival::measure clk] name pins means
set register_mean [sta::time_sta_ui [dict get $means SS]]
puts [format "cts: register mean %.1f ps, tile insertion %.1f ps at SS" $register_mean $tile_insertion]

# arrival at a pin at the slow corner, in ps
proc slow_arrival {pin_name} {
  # bring the arrivals up to date after edits
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk SS]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals clk SS]]
}

# collect the tree's nets, each with its driver's arrival and place
proc tree_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet* [$net getName]]} continue
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set arrival [slow_arrival [$term getName]]
      if {$arrival eq ""} continue
      lassign [$term getAvgXY] found x y
      lappend taps [list $net $arrival $x $y]
    }
  }
  return $taps
}

# pick the tap for a pin: the tap's arrival plus the new buffer's delay and
# its wire, closest to the target or before it, with a cost for distance
# The buffer stands at the tap and drives the wire to the pins. At 0.2 ps a
# micron the search took taps up to 300 um away, whose wires the later
# repair_clock_nets buffered, which moved those macros 65 to 180 ps early.
proc best_tap {taps target x y delay} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set estimate [expr {$arrival + $delay + 0.45 * $distance}]
    # An early pin is cheap, since delay buffers can pad it (below); a late
    # one can only move to another tap.
    set miss [expr {$estimate - $target}]
    set cost [expr {($miss > 0 ? $miss : -0.3 * $miss) + 0.6 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $arrival $distance $tap_x $tap_y]
      set best_cost $cost
    }
  }
  return $best
}

# take the tiles off the tree too, so that all macros are tapped alike
# The builder's macro-tree buffers stay as taps near the tiles.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpd_tile"} continue
  set term [$inst findITerm clk]
  $term disconnect
  dict lappend macro_pins [$inst getName] $term
}

# find the registers on port paths
# Port budgets count from the registers' mean arrival, and the clocks check
# holds these registers within 30 ps of it. The builder clocked them 20 to
# 100 ps after the mean: they stand near the root, and it pads them towards
# the deepest leaves. Late input registers then took hold buffers on the
# m_axis_tready paths that cost those paths their setup. So they leave the
# builder's leaves for buffers of their own, tapped by arrival like the
# macros. Only flops count: a clock gate stays on its branch.
proc port_register_terms {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    set pins {}
    if {[get_property $port direction] eq "input"} {
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        lappend pins [$path pin]
      }
    } else {
      foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 64 \
          -unique_paths_to_endpoint] {
        foreach pin [[$path path] pins] {
          if {[get_property $pin is_register_clock]} {
            lappend pins $pin
            break
          }
        }
      }
    }
    foreach pin $pins {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
      if {$inst eq "NULL" || ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
      set term [$inst findITerm CLK]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict set found [$inst getName] $term
      }
    }
  }
  return [dict values $found]
}

# group the port registers by place, at most 24 to a buffer
set port_terms [port_register_terms]
set cells {}
foreach term $port_terms {
  lassign [$term getAvgXY] found x y
  dict lappend cells [list [expr {$x / (20 * $dbu)}] [expr {$y / (20 * $dbu)}]] $term
}
set port_groups {}
dict for {cell terms} $cells {
  for {set first 0} {$first < [llength $terms]} {incr first 24} {
    set group port_[dict size $port_groups]
    dict set port_groups $group [lrange $terms $first [expr {$first + 23}]]
    foreach term [dict get $port_groups $group] {
      $term disconnect
    }
    dict set macro_pins $group [dict get $port_groups $group]
  }
}
puts "cts: [llength $port_terms] port registers in [dict size $port_groups] groups"

# mean arrival of a group's clock pins at the slow corner, in ps
proc group_arrival {terms} {
  set sum 0.0
  foreach term $terms {
    set sum [expr {$sum + [slow_arrival [$term getName]]}]
  }
  return [expr {$sum / [llength $terms]}]
}

# centre of a group's pins
proc group_centre {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# tap each macro and port group with a buffer of its own
# The buffer stands beside the tap net's driver, so that the tree net carries
# only its input pin and a short stub, and the buffer drives the long wire to
# the pins. Placed beside the pins instead, the stubs loaded the builder's
# nets and spread the registers' latency from 33 ps (p5 to p95) to 77 ps.
proc place_tap_buffer {buffer tap} {
  $buffer setLocation [lindex $tap 3] [lindex $tap 4]
  $buffer setPlacementStatus PLACED
}
# drive a tile's clock pin from a buffer beside it
# The tile's view gives its insertion delay as one number, for a sharp edge
# at its pin. Driven over the tap's long wire, the pin saw slews of 160 ps,
# and flat timing clocked the tiles' registers 100 to 200 ps after their
# view, which the top's own timing cannot show. The buffer stands just
# outside the tile's keep-out, on the side of its pin, and the tap's wire
# ends at its input.
set tile_driver_master [$db findMaster BUFx12_ASAP7_75t_L]
proc tile_driver {tile term index tap_net} {
  global block tile_driver_master tile_halo
  set dbu [$block getDbUnitsPerMicron]
  set driver [odb::dbInst_create $block $tile_driver_master clk_tile_buf_$index]
  set net [odb::dbNet_create $block clk_tile_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $tap_net
  [$driver findITerm Y] connect $net
  $term connect $net
  lassign [$term getAvgXY] found x y
  set box [$tile getBBox]
  set gap [expr {round(($tile_halo + 0.6) * $dbu)}]
  set y [expr {$y - [$box yMin] > [$box yMax] - $y ? [$box yMax] + $gap : [$box yMin] - $gap - [$tile_driver_master getHeight]}]
  $driver setLocation [expr {$x - [$tile_driver_master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  return $driver
}
set taps [tree_taps]
set master [$db findMaster BUFx8_ASAP7_75t_L]
set targets {}
set buffers {}
set chosen {}
set centres {}
dict for {inst_name terms} $macro_pins {
  set inst [$block findInst $inst_name]
  set is_tile [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "dpd_tile"}]
  set target [expr {$is_tile ? $register_mean - $tile_insertion : $register_mean}]
  lassign [group_centre $terms] x y
  set index [dict size $buffers]
  set buffer [odb::dbInst_create $block $master clk_macro_buf_$index]
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$is_tile} {
    set driver [tile_driver $inst [lindex $terms 0] $index $net]
    set delay 60.0
  } else {
    foreach term $terms {
      $term connect $net
    }
    set delay 35.0
  }
  set tap [best_tap $taps $target $x $y $delay]
  [$buffer findITerm A] connect [lindex $tap 0]
  place_tap_buffer $buffer $tap
  dict set centres $inst_name [list $x $y]
  dict set targets $inst_name $target
  dict set buffers $inst_name $buffer
  dict set chosen $inst_name $tap
}

# buffer the port groups far from their tap buffer
source flow/dpd/clock_buffers.tcl
local_clock_buffers 20.0 clk_local
detailed_placement
global_connect
estimate_parasitics -placement

# move the taps of macros that are late
# Each pass measures the delay from the tap to the pin and picks again with
# that delay in place of the estimate. A move that made a pin worse is
# undone at the end. Early pins stay, for the pads below.
set best {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set taps [tree_taps]
  set moved 0
  dict for {inst_name buffer} $buffers {
    set term [lindex [dict get $macro_pins $inst_name] 0]
    set arrival [group_arrival [dict get $macro_pins $inst_name]]
    set target [dict get $targets $inst_name]
    set error [expr {$arrival - $target}]
    # An early pin counts a tenth, since the pads below take it up.
    set badness [expr {$error > 0 ? $error : -0.1 * $error}]
    if {![dict exists $best $inst_name] || $badness < [lindex [dict get $best $inst_name] 0]} {
      dict set best $inst_name [list $badness [dict get $chosen $inst_name]]
    }
    puts [format "cts: pass %d, %s/%s at %.1f ps, target %.1f, error %+.1f" $pass $inst_name \
      [[$term getMTerm] getName] $arrival $target $error]
    if {$error <= 10.0 || $pass == 4} continue
    lassign [dict get $chosen $inst_name] tap_net tap_arrival tap_distance
    set delay [expr {$arrival - $tap_arrival - 0.45 * $tap_distance}]
    lassign [dict get $centres $inst_name] x y
    set tap [best_tap $taps $target $x $y $delay]
    if {[lindex $tap 0] eq $tap_net} continue
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $tap 0]
    place_tap_buffer $buffer $tap
    dict set chosen $inst_name $tap
    incr moved
  }
  puts "cts: pass $pass moved $moved taps"
  if {!$moved} break
  estimate_parasitics -placement
}
dict for {inst_name buffer} $buffers {
  set tap [lindex [dict get $best $inst_name] 1]
  if {[lindex $tap 0] eq [lindex [dict get $chosen $inst_name] 0]} continue
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $tap 0]
  place_tap_buffer $buffer $tap
  puts "cts: $inst_name back on [[lindex $tap 0] getName]"
}

# split long clock wires
# repair_clock_nets buffers only the wire from the clock port to the root,
# and left the tap wires to four tiles' clock drivers whole at 156 to
# 161 um: extracted, one read 440 ps of slew at SS at its driver's input,
# against 320 allowed. The split comes before the pads, which then take up
# what it changed: split after them, in the ECO stage of the third layout,
# it clocked tile 2 50 ps before tile 1, and the link between them kept
# 1.2 ps of setup slack.
split_clock_wires 100.0 clk_split

# pad the macros and groups that are still early
# Each pad is a buffer between the tap and the group's own buffer, at the
# tap. The first pass puts in as many pads as the miss holds, at an
# estimated 20 ps a pad; the later ones add or take away one at a time by
# the measured delay of a pad, while the miss exceeds half a pad.
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set pads {}
set pad_index 0
proc add_pad {group buffer} {
  global block pad_master pads pad_index
  set input [$buffer findITerm A]
  set tap_net [$input getNet]
  set pad [odb::dbInst_create $block $pad_master clk_pad_buf_$pad_index]
  set net [odb::dbNet_create $block clk_pad_$pad_index]
  incr pad_index
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$pad findITerm Y] connect $net
  [$pad findITerm A] connect $tap_net
  lassign [$buffer getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  dict lappend pads $group $pad
}
proc remove_pad {group buffer} {
  global pads
  set pad [lindex [dict get $pads $group] end]
  dict set pads $group [lrange [dict get $pads $group] 0 end-1]
  set tap_net [[$pad findITerm A] getNet]
  set net [[$pad findITerm Y] getNet]
  set input [$buffer findITerm A]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $tap_net
}
estimate_parasitics -placement
set pad_delay {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  dict for {group buffer} $buffers {
    set arrival [group_arrival [dict get $macro_pins $group]]
    set error [expr {$arrival - [dict get $targets $group]}]
    set count [expr {[dict exists $pads $group] ? [llength [dict get $pads $group]] : 0}]
    if {$pass > 1 && [dict exists $pad_delay $group]} {
      lassign [dict get $pad_delay $group] before added
      if {$added > 0} {
        dict set pad_delay $group [list $arrival 0 [expr {max(5.0, ($arrival - $before) / $added)}]]
      }
    }
    set delay [expr {[dict exists $pad_delay $group] && [llength [dict get $pad_delay $group]] > 2 ? \
      [lindex [dict get $pad_delay $group] 2] : 20.0}]
    set want 0
    if {$error < -$delay / 2} {
      set want [expr {$pass == 1 ? int(round(-$error / $delay)) : 1}]
      set want [expr {min($want, 8 - $count)}]
    } elseif {$error > $delay / 2 && $count > 0} {
      set want -1
    }
    puts [format "cts: pad pass %d, %s at %+.1f ps from target, %d pads, %+d" $pass $group $error $count $want]
    if {$want == 0} continue
    dict set pad_delay $group [list $arrival $want $delay]
    if {$want > 0} {
      for {set k 0} {$k < $want} {incr k} {
        add_pad $group $buffer
      }
    } else {
      remove_pad $group $buffer
    }
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# buffer the groups whose tap moved far from them
# A tap search can move a group's buffer to a tap far from its registers.
# The buffer beside them adds its own delay to a wire that now carries one
# pin instead of the group; the final report below shows each group's
# error against its target.
local_clock_buffers 20.0 clk_moved
detailed_placement
estimate_parasitics -placement

# remove tree buffers left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "cts: removed $removed tree buffers without loads"

# split what the moved groups' buffers left long
split_clock_wires 100.0 clk_split_moved
detailed_placement
estimate_parasitics -placement

# time against the changed tree
# The port budgets' reference register is picked again, since the tree has
# moved the port registers.
read_sdc constraints/dpd_func.sdc
estimate_parasitics -placement

# report each macro and port group against its target
dict for {inst_name buffer} $buffers {
  set term [lindex [dict get $macro_pins $inst_name] 0]
  set arrival [group_arrival [dict get $macro_pins $inst_name]]
  puts [format "cts: final %s/%s at %.1f ps, error %+.1f" $inst_name [[$term getMTerm] getName] $arrival \
    [expr {$arrival - [dict get $targets $inst_name]}]]
}
clock_latency_summary clk $out/reports/4_cts_latency_before_repair.txt
write_db $out/4_1_tree.odb
puts "cts: wrote $out/4_1_tree.odb"
