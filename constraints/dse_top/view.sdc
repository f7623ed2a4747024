# CLOCKS
# The hand-off timing views of the top carry its three clocks alone. The
# chip applies its own driving cells, loads, derates and uncertainty, and a
# driving cell here would be counted into every arc. scan_en and scan_mode
# are left free so that the views hold both modes.
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_pix -period 26.936 [get_ports clk_pix]
create_clock -name hclk -period 16.666 [get_ports hclk]
