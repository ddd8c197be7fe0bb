include = "signoff/agu_tile.limits.toml"
design = "designs/agu_tile.json"

[files]
synth = "build/agu_tile/1_synth.v"
odb = "build/agu_tile/6_final.odb"
gds = "build/agu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"
