# Scan flop swap

# Each DFFHQN becomes the SDFH of its drive and flavour, with the same name,
# nets and placement. SE goes to scan_en, and SI stays open until the chains
# are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]

# find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# swap each flop
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"
