include = ["signoff/dpd.limits.toml", "signoff/dpd.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dpd/1_synth.v"
odb = "build/dpd/6_final.odb"
gds = "build/dpd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "dpd_tile"
lef = "build/tile/dpd_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/dpd_tile_SS.lib", fast = "build/tile/dpd_tile_FF.lib", typical = "build/tile/dpd_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
