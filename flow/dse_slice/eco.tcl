# ANTENNAS
check_antennas -report_file $build/reports/routed_antennas.txt
buffer_antenna_pins $build/reports/routed_antennas.txt sg13g2_buf_8

# SLEW, CAPACITANCE AND TIMING
# On the extracted parasitics, which read higher than the global-route
# estimate on long nets.
repair_design
buffer_slew_violations slow sg13g2_buf_4
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
buffer_slew_violations slow sg13g2_buf_4
