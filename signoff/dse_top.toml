include = ["signoff/dse_top.limits.toml", "signoff/dse_top.power.toml"]
design = "designs/dse_top.json"

[files]
synth = "build/dse_top/synth.v"
odb = "build/dse_top/final.odb"
gds = "build/dse_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dse_slice"
lef = "build/dse_slice/dse_slice.lef"
gds = "build/dse_slice/final.gds"
lib = { slow = "build/dse_slice/dse_slice_slow.lib", typical = "build/dse_slice/dse_slice_typ.lib", fast = "build/dse_slice/dse_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_top/shift.sdc"]

# PORT BUDGETS
# The locked budgets cover the pixel, disparity and AHB-Lite ports. The resets
# come from the chip's reset logic through a short wire, and the scan ports
# carry no functional path.
[[timing.port]]
name = ["rst_core_n", "rst_pix_n", "hresetn"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"
