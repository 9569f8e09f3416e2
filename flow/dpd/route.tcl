# Top-level global routing and repair

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
# the wall clock at each step, for the run-time record
proc stamp {label} {
  puts "route: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $label"
}
stamp start
read_db $out/4_cts.odb
source flow/common/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/dpd_func.sdc

# route signals on M2 to M7 and the clock on M4 to M7
# M8 and M9 carry the supply mesh and the bumps' straps.
set_routing_layers -signal $signal_layers -clock $clock_layers
# The tiles block M1 to M5 over most of the die, so nets that cross them
# have only M6 and M7, which hold no pins: those two keep more of their
# tracks than the pin layers below.
# M2 and M3 keep more in reserve: at 0.3 on M2 to M5, 72% of the 23,319
# violations of the first detailed-route pass lay on M2 (end-of-line
# keep-outs, shorts and rechecks between the dense rows), and the first two
# passes took 71 of the route's 101 minutes.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M5 0.3
set_global_routing_layer_adjustment M6-M7 0.1

# estimate the wires with layer values fitted to the top's own extraction
# The kit's values, fitted on other designs, estimated the top's short nets
# 52% heavy in total (the global route's M2 length is 1.7 times the
# router's) and the long clock wires over the tiles light, and left 541
# hold buffers and a 41-minute incremental route to the ECO stage
# (runs/gr-estimate.rst). The fit (flow/dpd/rc_fit.py) brings the short nets'
# total to within 1% and the hold slack of the top's own endpoints to within
# 1 ps of the extraction.
source flow/dpd/layer_rc.tcl
set_wire_rc -clock -layer M5

# route globally
pin_access
stamp "pin access"
# The congestion passes stop after 30 and leave what overflow remains to
# detailed routing; the report shows where it lies. With M2 and M3 held
# back, 15 passes left 5 gcells over on M5 and M6 above two banks' straps.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
stamp "global route"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics
# Slew and capacitance keep a margin, and no wire runs over 150 um without a
# repeater: the bank row's 200 um nets between the hub and the western tiles
# read 0.43 ns of slew at SS once extracted, against 0.32 allowed, while the
# global-route estimate had passed them.
# The scan enable is constant in both modes, so repair would skip its net.
# It is freed for electrical and hold repair, so that its net is buffered
# and the shift paths get their hold buffers, and held low for setup repair:
# free, it is timed as a 1 GHz path into every flop and tile, and setup
# repair spends itself on that net.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 150
stamp "slew repair"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -skip_last_gasp
stamp "setup repair"
unset_case_analysis [get_ports scan_en]
# Hold at the tiles' inputs is repaired with a further 20 ps allowance.
# With the fitted layer values, the estimate still reads a median of 14.9 ps
# (p90 24.0) more hold slack at the 212 tile inputs that the ECO stage
# repaired than their extraction does: the register tree's channel nets
# carry less capacitance per micron extracted than the layer values, the
# long tap wires over the tiles more, and a layer value cannot tell the two
# apart. The top's own endpoints agree within 1 ps and keep the plain margin.
# The allowance is the tiles' clock pins' hold uncertainty for this repair
# only; the ECO stage and sign-off time the extraction with the constraints'
# own uncertainty. The memories' clock pins get the same allowance: on the
# first fitted layout the estimate read the capture buffer's inputs a median
# of 10.8 ps (at most 22.8) above their extraction, where six of them were
# under zero.
set allowance_pins {}
set clock_pin_names {dpd_tile clk fakeram_256x128 clk fakeregfile_64x64 {rclk wclk}}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_pin_names $master]} continue
  foreach name [dict get $clock_pin_names $master] {
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin eq "NULL"} { error "route: no clock pin $name on [$inst getName]" }
    lappend allowance_pins $pin
  }
}
if {[llength $allowance_pins] != 26} { error "route: [llength $allowance_pins] tile and memory clock pins, expected 26" }
# 8 ps is the constraints' own hold uncertainty (constraints/dpd_func.sdc).
set_clock_uncertainty -hold [expr {8.0 + 20.0}] $allowance_pins
repair_timing -hold -hold_margin 15 -allow_setup_violations
stamp "hold repair"
unset_clock_uncertainty -hold $allowance_pins
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_1_congestion_repaired.rpt
stamp "incremental route"
check_placement -verbose
global_connect

# repair setup again on the rerouted estimate
# The hold buffers' legalisation and the incremental route change the wires
# that setup repair saw: with the fitted layer values, the rerouted estimate
# read scan_out[1] from tile 1 at -17.3 ps, the one endpoint under zero,
# which the ECO stage's sizing then left at -3.7 ps on the extraction. A
# second setup repair on the rerouted estimate took out one of its
# repeaters (+34.7 ps), and one more incremental route takes in what it
# changed.
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing -setup -setup_margin 5 -skip_last_gasp
stamp "setup repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_1_congestion_setup.rpt
stamp "incremental route"
check_placement -verbose
global_connect

# repair slew and hold once more on the rerouted estimate
# Sign-off is to find nothing that the ECO stage would have to route again
# (flow/dpd/eco.tcl passes the routed database on unchanged when its
# extraction meets every bar). On the first fitted layout, the last estimate
# of this stage still read 30 pins over the slew limit that the first repair
# had met before the hold buffers and the reroutes changed their nets, and
# two tile inputs at -6.7 ps of hold after the second setup repair. Slew is
# repaired here with a margin of 25%: on that layout the extraction read the
# loads of nets over 30 um at a median of 1.11 and at most 1.29 (99th
# percentile) times their estimated slew, so an estimate within 240 ps
# extracts within 310.
#
# Hold goes first and slew last: on the second fitted layout, a hold buffer
# that this repair put in after the slew repair read 321.6 ps at its input
# on the last estimate. Wires here stop at 80 um: three one-load nets of 89
# to 99 um from x1 to x3 drivers read 320 to 359 ps at their loads once
# extracted (1.3 to 1.8 times their estimate), and two of them stayed over
# the limit.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold [expr {8.0 + 20.0}] $allowance_pins
repair_timing -hold -hold_margin 15 -allow_setup_violations
unset_clock_uncertainty -hold $allowance_pins
stamp "last hold repair"
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 80
stamp "last slew repair"
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_1_congestion_last.rpt
stamp "incremental route"
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# record the slews that repair saw on long nets
# The ECO stage lists the same pins' slews on extracted wires: the two show
# where the global-route estimate falls short.
report_check_types -max_slew -max_capacitance -violators > $out/reports/5_1_grt_electrical.txt
set long_nets [open $out/reports/5_1_grt_long_nets.txt w]
puts $long_nets "# driver pin, driver cell, fanout, bounding box um, slew at SS ps (global-route estimate)"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
  if {$span < 60.0} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [sta::find_pin [$term getName]]
    if {$pin eq "NULL"} { error "route: no timing pin for [$term getName]" }
    puts $long_nets [format "%s %s %d %.1f %.1f" [$term getName] [[[$term getInst] getMaster] getName] \
      [expr {[llength [$net getITerms]] - 1}] $span [get_property $pin slew_max]]
  }
}
close $long_nets
write_guides $out/route.guide
write_db $out/5_1_grt.odb
stamp "written"
puts "route: wrote $out/5_1_grt.odb"
