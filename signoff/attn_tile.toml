include = "signoff/attn_tile.limits.toml"
design = "design.json"

[files]
synth = "build/flow/attn_tile/results/asap7/attn_tile/base/1_2_yosys.v"
odb = "build/flow/attn_tile/results/asap7/attn_tile/base/6_final.odb"
gds = "build/flow/attn_tile/results/asap7/attn_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile_shift.sdc"]

[[macro]]
name = "attn_part"
lef = "build/flow/attn_part/results/asap7/attn_part/eco/attn_part.lef"
gds = "build/flow/attn_part/results/asap7/attn_part/eco/6_final.gds"
lib = { slow = "build/flow/attn_part/results/asap7/attn_part/eco/attn_part_slow.lib", typical = "build/flow/attn_part/results/asap7/attn_part/eco/attn_part_typ.lib", fast = "build/flow/attn_part/results/asap7/attn_part/eco/attn_part_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has the scan ports but no chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in each clock domain that they clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take the chain through their scan muxes, so the raw resets reach them only through the functional input that scan_en deselects"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*ack_toggle"]
reason = "two-phase request and acknowledge toggles of the register ring handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*request_address", "*request_write", "*request_data", "*response_data", "*response_error"]
gated_by = ["*request_sync", "*ack_sync"]
reason = "the ring request and the core response are held by their sender from its toggle until the acknowledge, and the receiver loads them only when the synchronized toggle changes"

# feed points of VDD and VSS on the M9 bumps (50 um pitch for each rail), entered once the tile grid is placed
[power.sources]
