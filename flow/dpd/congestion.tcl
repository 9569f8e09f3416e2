# Top-level congestion picture after one global-routing pass

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
read_db $out/[expr {[info exists ::env(DPD_CONGESTION_STAGE)] ? $::env(DPD_CONGESTION_STAGE) : "4_cts"}].odb
source flow/common/platform.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# derate as the routing step does, or as the environment asks
set pin_layers [expr {[info exists ::env(DPD_PIN_ADJUSTMENT)] ? $::env(DPD_PIN_ADJUSTMENT) : 0.3}]
set upper_layers [expr {[info exists ::env(DPD_UPPER_ADJUSTMENT)] ? $::env(DPD_UPPER_ADJUSTMENT) : 0.1}]
set_global_routing_layer_adjustment M2-M5 $pin_layers
set_global_routing_layer_adjustment M6-M7 $upper_layers

# route once and keep the overflow
global_route -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $out/reports/5_1_congestion_${pin_layers}.rpt -verbose

# draw the macros and the routing congestion
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 900 $out/reports/5_1_congestion_${pin_layers}.png
puts "congestion: wrote $out/reports/5_1_congestion_${pin_layers}.png"
