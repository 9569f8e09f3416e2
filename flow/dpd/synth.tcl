# Top-level synthesis

# ABC's delay target
# ABC maps every path to one delay and sees neither the port budgets nor the
# clock's overheads (uncertainty, setup, clock-to-output, derates and the
# tree's skew). Given the full 1,000 ps, it mapped the saturating drop count
# that feeds m_axis_tdata[47:32] in the status beat as a 15-gate ripple,
# 52.6 ps short of the 450 ps output budget before placement and 97.7 ps
# short after repair at global route. At 800 ps the same netlist size (45,494
# cells for 45,490, 5,960 um2 for 5,966) meets every path before placement
# with 53 ps to spare.
set ::env(SYNTH_CLOCK_PS) 800

# read the SRAM and tile views as black boxes
foreach lib $::env(SYNTH_MACRO_LIBS) {
  yosys read_liberty -lib $lib
}

source flow/common/synth.tcl
