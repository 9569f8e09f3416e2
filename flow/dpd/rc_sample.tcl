# Sample of the top's wires for the calibration of its wire estimates
#
# For every signal and clock net of a global-routed top, writes the global
# route's estimate of the net's wire resistance and capacitance, the same
# net's figures in the extraction of the routed top, and the global route's
# length on each layer and via count on each cut layer. flow/dpd/rc_fit.py
# fits the layers' resistance and capacitance per micron to it and writes
# flow/dpd/layer_rc.tcl. The method is the kit's own correlation of
# estimates with extraction; its layer values, fitted on other designs,
# estimated the top's nets under 10 um 52% heavier in total than extracted
# and the long clock wires over the tiles up to 22% lighter
# (runs/gr-estimate.rst).
#
# DPD_DIR holds the global-route database (5_1_grt.odb) and RC_SPEF the
# extraction of the routed top before its ECO stage, whose nets are the
# global route's. Nets that the extraction lacks are left out and counted.

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
read_db $out/5_1_grt.odb
source flow/common/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/dpd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(RC_LAYER_FILE)]} {
  source $::env(RC_LAYER_FILE)
}
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

set corner [lindex $corners 0]
proc net_rc {net} {
  list [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance [sta::cmd_scene] max]
}
set grt [dict create]
foreach net [get_nets *] {
  dict set grt [get_full_name $net] [net_rc $net]
}
read_spef -corner $corner $::env(RC_SPEF)

set tech [ord::get_db_tech]
set stream [open $::env(RC_OUT) w]
puts -nonewline $stream "# net,type,grt_res_ohm,grt_cap_f,rcx_res_ohm,rcx_cap_f"
foreach layer [$tech getLayers] {
  set kind [expr {[$layer getRoutingLevel] != 0 ? "um" : "cuts"}]
  puts -nonewline $stream ",[$layer getName]_$kind"
}
puts $stream ""
set written 0
set missing 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ne "CLOCK" && $type ne "SIGNAL"} continue
  set name [get_full_name $net]
  lassign [dict get $grt $name] grt_res grt_cap
  lassign [net_rc $net] rcx_res rcx_cap
  if {$rcx_cap == 0.0} {
    incr missing
    continue
  }
  set line [format "%s,%s,%.4e,%.4e,%.4e,%.4e" $name [string tolower $type] $grt_res $grt_cap $rcx_res $rcx_cap]
  set lengths [grt::route_layer_lengths $db_net]
  set index 0
  foreach layer [$tech getLayers] {
    set length [lindex $lengths $index]
    if {[$layer getRoutingLevel] != 0} {
      append line [format ",%.3f" [ord::dbu_to_microns $length]]
    } else {
      append line ",$length"
    }
    incr index
  }
  puts $stream $line
  incr written
}
close $stream
puts "rc_sample: $written nets written to $::env(RC_OUT), $missing without extracted wires left out"
