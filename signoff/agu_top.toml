include = ["signoff/agu_top.limits.toml", "signoff/agu_top.bumps.toml"]
design = "designs/agu_top.json"

# the top holds eight tiles, and its simulations and decks outlast the default time-outs
patience = 3

# the routed tile's views; CI passes -D tile_views=views_placed for its early run
[vars]
tile_views = "views"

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
lef = "build/agu_tile/$tile_views/agu_tile.lef"
gds = "build/agu_tile/6_final.gds"
lib = { slow = "build/agu_tile/$tile_views/agu_tile_SS.lib", fast = "build/agu_tile/$tile_views/agu_tile_FF.lib", typical = "build/agu_tile/$tile_views/agu_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

[[retimed]]
registers = ["u_band.u_coalescer.remaining_start"]
reason = "synthesis drops bit 0, which is always zero, and merges bit 1 with remaining[1], so the vector is matched by its behaviour and not guessed as a recoded state register"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "an access starts on apb_sel alone and is answered in its access phase, so an access whose setup cycle fell in the APB reset is still taken up"

[[allow]]
what = "unread_input"
names = ["apb_wdata[1]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the only writable register bit is CTRL[0], and a write of any value clears a counter, so write data bits 1 to 31 are never stored"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_csr.acknowledge"]
reason = "four-phase handshake: the request into the core domain and the acknowledge back, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_seen_sync.stage1", "u_reset.u_core_sync.stage1"]
reason = "the core reset is synchronized into the core domain, and its state into the APB domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_apb_sync.stage1"]
reason = "the APB reset is synchronized into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write", "u_apb.write_bit"]
reason = "the access is held in the APB domain from the request until the acknowledge, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.error", "u_csr.read_data"]
reason = "the response is held in the core domain until the request falls, and the APB side takes it only on the synchronized acknowledge"
