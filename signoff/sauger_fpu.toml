include = "signoff/sauger_fpu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sauger_fpu/1_synth.v"
odb = "build/sauger_fpu/7_finish.odb"
gds = "build/sauger_fpu/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/sauger_fpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sauger_fpu_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.sv"]

[[macro]]
name = "sauger_tile"
lef = "build/sauger_tile/sauger_tile.lef"
gds = "build/sauger_tile/7_finish.gds"
lib = { slow = "build/sauger_tile/sauger_tile_slow.lib", typical = "build/sauger_tile/sauger_tile_typical.lib", fast = "build/sauger_tile/sauger_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are mapped in synthesis and stitched by location after placement"
