include = "signoff/attn_part.limits.toml"
design = "designs/attn_part.json"

# the flow variant of the routed partition's last ECO round (-D variant=base
# for the flow's own final stage)
[vars]
variant = "eco4"

[files]
synth = "build/flow/attn_part/results/asap7/attn_part/base/1_2_yosys.v"
odb = "build/flow/attn_part/results/asap7/attn_part/$variant/6_final.odb"
gds = "build/flow/attn_part/results/asap7/attn_part/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_part_shift.sdc"]

# port budgets, as shares of the period spent in the spine
[[timing.port]]
name = ["bank_rd_en*", "bank_rd_half*", "bank_rd_addr*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["bank_rd_data*"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["bank_wr_*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["xbar_req_*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has the scan ports but no chains"
