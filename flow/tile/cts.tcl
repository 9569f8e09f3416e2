# Tile clock tree and repair after it
#
# The tree is built on M5 wires with LVT buffers. The tile's registers sit
# behind one clock gate (the pipeline's) or on the free branch; the builder
# balances levels across both. The constraints are read again once the
# tree exists, so that the port budgets count from its mean arrival.

set build $::env(TILE_BUILD)
read_db $build/4_place.odb
source flow/common/platform.tcl
read_sdc constraints/tile_func.sdc
set_routing_layers -signal M2-M5 -clock M4-M5

# keep the scan flops at their size, so fixed slice registers keep their sites
set_dont_use SDFH*

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5.
set_wire_rc -clock -layer M5

# Build without dummy loads: with two corners loaded the builder finds no
# physical master for the inverter it picks as one (CTS-0118).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# time against the built tree
set ::clock_tree_built 1
read_sdc constraints/tile_func.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# repair setup first, then hold with the margin that flat timing takes
# Flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, so the block keeps 15 ps.
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/4_cts.odb
