include = "signoff/agu_tile.limits.toml"
design = "designs/agu_tile.json"

[files]
synth = "build/agu_tile/synth.v"
odb = "build/agu_tile/6_final.odb"
gds = "build/agu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_tile_shift.sdc"]

# port budgets from the top's floorplan, derived in the specification (Timing budgets)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["in_index*", "in_offset*", "in_mask*", "in_imm*", "in_soffset*"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["in_base*", "in_stride*", "in_booth*", "in_records*", "in_swizzle", "in_raw", "in_index_shift*", "in_elem_shift*"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["in_booth[22]", "in_booth[23]"]
reason = "the top Booth digit of a 14-bit stride is 0 or +1, so its two and neg bits are always 0 and the tile does not read them"
