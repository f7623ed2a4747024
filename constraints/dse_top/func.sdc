# CLOCKS
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_pix -period 26.936 [get_ports clk_pix]
create_clock -name hclk -period 16.666 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROL
# Functional mode holds scan_en and scan_mode low, so every flop captures
# its D input, the clock gates follow their enables and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/dse_top/interface.sdc

# PIXELS
set_input_delay {*}$pixel_outside -max 11.0 [get_ports pix_*]
set_input_delay {*}$pixel_outside -min 0.0 [get_ports pix_*]

# DISPARITIES
set_input_delay {*}$core_outside -max 3.8 [get_ports disp_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports disp_ready]
set_output_delay {*}$core_outside -max 3.8 [get_ports {disp_valid disp_data* disp_sof disp_eol}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {disp_valid disp_data* disp_sof disp_eol}]

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$host_outside -max 8.3 $ahb_inputs
set_input_delay {*}$host_outside -min 0.0 $ahb_inputs
set_output_delay {*}$host_outside -max 8.3 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {hrdata* hreadyout hresp}]

# RESETS
# Each reset is released by a register of the chip's reset controller in
# its own domain, next to the block's pin. Its paths into the other domains
# count this delay against their bound of one core period.
set_input_delay {*}$pixel_outside -max 2.0 [get_ports rst_pix_n]
set_input_delay {*}$pixel_outside -min 0.0 [get_ports rst_pix_n]
set_input_delay {*}$core_outside -max 2.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$host_outside -max 2.0 [get_ports hresetn]
set_input_delay {*}$host_outside -min 0.0 [get_ports hresetn]

# SCAN DATA
# Scan data carries no functional value while scan_en is low. The ports
# keep the budget of the disparity port, so that they stay timed without an
# exception, each against the clock of its chain. Chain 14 holds the pixel
# registers and chain 15 the AHB-Lite registers.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
foreach {clock_edge chains} [list $core_outside $core_chains $pixel_outside 14 $host_outside 15] {
  set scan_inputs [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  set_input_delay {*}$clock_edge -max 3.8 $scan_inputs
  set_input_delay {*}$clock_edge -min 0.0 $scan_inputs
  set_output_delay {*}$clock_edge -max 3.8 $scan_outputs
  set_output_delay {*}$clock_edge -min 0.0 $scan_outputs
}

source constraints/dse_top/crossings.sdc
