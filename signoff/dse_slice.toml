include = ["signoff/dse_slice.limits.toml", "signoff/dse_slice.power.toml"]
design = "designs/dse_slice.json"

[files]
synth = "build/dse_slice/synth.v"
odb = "build/dse_slice/final.odb"
gds = "build/dse_slice/final.gds"

# The top's memories, simulated by their kit models when the top's bench runs.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dse_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_slice/shift.sdc"]

# PORT BUDGETS
# Derived from the top floorplan in the specification, section Slice port budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "chain_in_*"
input_ns = [-0.09, 1.2]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 1.5]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"
