include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted by the flow after synthesis"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
