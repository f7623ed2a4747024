kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.474

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 26.936
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_row_cycles"
max = 4700

[[goal]]
figure = "die_area_um2"
max = 6694287
