# CLOCKS
# The tester drives every clock port at the 25 MHz shift rate.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_generated_clock -name clk_pix -source [get_ports clk_core] -divide_by 1 [get_ports clk_pix]
create_generated_clock -name hclk -source [get_ports clk_core] -divide_by 1 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROL
# Shift mode holds scan_mode high, which keeps the reset synchronizers
# released. scan_en is left free and timed like the scan data, because the
# tester switches it between shift and capture cycles.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds every reset released while it shifts, so their release
# is timed in functional mode only.
set_case_analysis 1 [get_ports {rst_core_n rst_pix_n hresetn}]

source constraints/dse_top/interface.sdc

# PORTS
# Every port has 10 ns on either side of its domain's tester edge. Each
# scan port counts from the clock of its chain: chain 14 holds the pixel
# registers and chain 15 the AHB-Lite registers, the rest the core's.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set core_inputs [get_ports [concat disp_ready scan_en [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports [concat disp_valid disp_data* disp_sof disp_eol [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
foreach {clock_edge chain} [list $pixel_outside 14 $host_outside 15] {
  set_input_delay {*}$clock_edge -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock_edge -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$pixel_outside -max 10.0 [get_ports pix_*]
set_input_delay {*}$pixel_outside -min 0.0 [get_ports pix_*]

set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$host_outside -max 10.0 $ahb_inputs
set_input_delay {*}$host_outside -min 0.0 $ahb_inputs
set_output_delay {*}$host_outside -max 10.0 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {hrdata* hreadyout hresp}]

source constraints/dse_top/crossings.sdc
