# Top-level detailed routing

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
read_db $out/5_1_grt.odb
source flow/common/platform.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# route in detail
detailed_route -output_drc $out/reports/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $out/5_route.odb
