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

# The tile treats the error column like column k + 1; the upper bit of the
# column code only feeds the assertion on legal codes, so synthesis drops it.
[[allow]]
what = "unread_input"
names = ["op_column[1]"]
reason = "the error column is processed like column k + 1 inside the tile; the bit is read only by the assertion on legal column codes"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets of the tile, derived from the top's in the tile's SDC
[[timing.port]]
name = "*"
input_ns = [0.15, 0.3]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fac_rdata*"
input_ns = [0.15, 0.33]

[[timing.port]]
name = "fac_*"
output_ns = [-0.05, 0.15]

[[timing.port]]
name = "dir_*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "x_link_out_*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.3]
