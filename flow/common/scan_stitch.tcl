# Scan chain stitching by location

# The chain runs up the first column of the core from the south edge, down
# the next and so on. The column count is even, so the chain enters and
# leaves on the south edge, where scan_in and scan_out are placed. SDFH has
# only QN, so every link inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_width [expr {int(3.0 * $dbu)}]
set columns [expr {2 * max(1, round(double([$core dx]) / $column_width / 2))}]
set column_width [expr {double([$core dx]) / $columns}]

# order the scan flops
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $height $x $inst]
}
set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

# find or make the scan input net
set scan_in [$block findBTerm scan_in]
set previous [$scan_in getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block scan_in]
  $scan_in connect $previous
}

# link each flop's SI to the previous flop's QN
set link 0
foreach inst $chain {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $previous
  set qn [$inst findITerm QN]
  set previous [$qn getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_link_[incr link]]
    $qn connect $previous
  }
}

# drive scan_out from the last flop
# The RTL ties scan_out low; the tie cell goes with its net.
set scan_out [$block findBTerm scan_out]
set tied [$scan_out getNet]
$scan_out disconnect
$scan_out connect $previous
if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
  set loads 0
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
}
puts "scan_stitch: [llength $chain] flops in one chain, $columns columns"
