include = ["signoff/agu_top.limits.toml", "signoff/agu_top.bumps.toml"]
design = "designs/agu_top.json"

[files]
synth = "build/agu_top/synth.v"
odb = "build/agu_top/6_final.odb"
gds = "build/agu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "agu_tile"
lef = "build/agu_tile/views/agu_tile.lef"
gds = "build/agu_tile/6_final.gds"
lib = { slow = "build/agu_tile/views/agu_tile_SS.lib", fast = "build/agu_tile/views/agu_tile_FF.lib", typical = "build/agu_tile/views/agu_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "an access starts on apb_sel alone and is answered in its access phase, so an access whose setup cycle fell in the APB reset is still taken up"
