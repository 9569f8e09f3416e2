# Top-level scan stitching

# Chain k runs from scan_in[k] through its share of the top-level flops into
# tile k, whose own chain ends on scan_out[k]. The top-level flops are
# ordered along 20 um columns, snaking north and south, and the run is cut
# into one piece a chain, the westernmost piece for the westernmost pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {20.0 * $dbu}]

# collect the scan flops and the tiles
set flops {}
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set box [$inst getBBox]
    set column [expr {int([$box xMin] / $column_width)}]
    set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    lappend flops [list $column $y $inst]
  } elseif {$master eq "dpd_tile"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# order the chains by the position of their input pins
set chains {}
dict for {index tile} $tiles {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} { error "scan_stitch: no port scan_in\[$index\]" }
  lassign [$port getFirstPinLocation] found x y
  lappend chains [list $x $index]
}
set chains [lsort -integer -index 0 $chains]

# return the net on an output pin, making one if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# stitch each chain
set count [llength $flops]
set chain_count [llength $chains]
set report [open $::env(DPD_DIR)/reports/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set index [lindex $chains $c 1]
  set tile [dict get $tiles $index]
  set first [expr {$c * $count / $chain_count}]
  set last [expr {($c + 1) * $count / $chain_count - 1}]

  # start at the input port
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  set tile_in [$tile findITerm scan_in]
  $tile_in disconnect

  # thread the top-level flops
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
  }
  $tile_in connect $previous

  # end on the tile's chain
  # The RTL ties the scan outputs low, so the tie cell goes and the tile
  # drives the port.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $tile} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set tile_out [$tile findITerm scan_out]
  set old_net [$tile_out getNet]
  if {$old_net ne $out_net} {
    $tile_out disconnect
    $tile_out connect $out_net
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  puts $report "chain $index: scan_in\[$index\], [expr {$last - $first + 1}] top-level flops, tile [$tile getName], scan_out\[$index\]"
}
close $report
puts "scan_stitch: $count top-level flops in $chain_count chains"
