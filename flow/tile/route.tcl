# Tile global routing and repair

set build $::env(TILE_BUILD)
read_db $build/4_cts.odb
source flow/common/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/tile_func.sdc
set_dont_use SDFH*

# route signals on M2 to M5 and the clock on M4 and M5
# The tile's supply straps and pins are on M5, so nothing routes above it.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.5
set_wire_rc -clock -layer M5

# route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics
# Flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, so the block keeps 15 ps.
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $build/route.guide
write_db $build/5_1_grt.odb
