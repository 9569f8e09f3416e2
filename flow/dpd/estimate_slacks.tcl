# Per-endpoint slacks of the top, from the global-route estimate or from an
# extraction, for flow/dpd/estimate_compare.py
#
# SLACK_SOURCE=estimate reads SLACK_DB (a global-routed database) and times
# it on the global-route estimate, with the layer values of SLACK_LAYER_RC
# if set (flow/dpd/layer_rc.tcl) and the kit's otherwise; SLACK_SOURCE=
# extraction reads SLACK_DB (a routed database) with SLACK_SPEF at both
# corners. Writes to SLACK_OUT one line per endpoint: the check (FFmin, hold
# at FF; SSmax, setup at SS), the endpoint and its slack in ps, for the
# endpoints under 40 ps of hold or 60 ps of setup slack (at most 5,000
# each), and the worst slacks of both corners.

source flow/dpd/settings.tcl
read_db $::env(SLACK_DB)
source flow/common/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/dpd_func.sdc
switch $::env(SLACK_SOURCE) {
  estimate {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {[info exists ::env(SLACK_LAYER_RC)] && $::env(SLACK_LAYER_RC) ne ""} {
      source $::env(SLACK_LAYER_RC)
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  }
  extraction {
    foreach corner $corners {
      read_spef -corner $corner $::env(SLACK_SPEF)
    }
  }
  default { error "estimate_slacks: SLACK_SOURCE must be estimate or extraction" }
}
set f [open $::env(SLACK_OUT) w]
foreach corner $corners {
  puts $f [format "# %s worst setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
set count 0
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 5000 -endpoint_path_count 1 -slack_max 40] {
  puts $f "FFmin [get_full_name [$path pin]] [format %.1f [get_property $path slack]]"
  incr count
}
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 -slack_max 60] {
  puts $f "SSmax [get_full_name [$path pin]] [format %.1f [get_property $path slack]]"
  incr count
}
close $f
puts "estimate_slacks: $count endpoints written to $::env(SLACK_OUT)"
