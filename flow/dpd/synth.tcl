# Top-level synthesis

# read the SRAM and tile views as black boxes
foreach lib $::env(SYNTH_MACRO_LIBS) {
  yosys read_liberty -lib $lib
}

source flow/common/synth.tcl
