# Feldkirch-DPD top level, functional mode

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan enable low: shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their views are typical only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drivers and loads of the neighbouring datapath
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -max 450 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains, at the stream budgets
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
