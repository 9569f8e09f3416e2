// Model settings of the scan testbench
`verilator_config

// Keep one model of the tile for its eight copies, which cuts the top's build
// from over a quarter of an hour to a few minutes
no_inline -module "dpd_tile"
