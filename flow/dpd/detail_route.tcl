# Top-level detailed routing

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
read_db $out/5_1_grt.odb
source flow/common/platform.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# route in detail
# The passes are capped so that the stage ends in bounded time; what
# violations remain are sign-off's routing misses, listed by rule.
detailed_route -output_drc $out/reports/5_route_drc.rpt \
  -droute_end_iter 12 -verbose 1
write_db $out/5_route.odb
