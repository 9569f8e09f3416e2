# Top-level global routing and repair

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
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
set_wire_rc -clock -layer M5

# route globally
pin_access
# The congestion passes stop after 30 and leave what overflow remains to
# detailed routing; the report shows where it lies. With M2 and M3 held
# back, 15 passes left 5 gcells over on M5 and M6 above two banks' straps.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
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
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_1_congestion_repaired.rpt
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
puts "route: wrote $out/5_1_grt.odb"
