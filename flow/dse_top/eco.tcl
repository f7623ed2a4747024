# ANTENNAS
check_antennas -report_file $build/reports/routed_antennas.txt
buffer_antenna_pins $build/reports/routed_antennas.txt sg13g2_buf_8

# SLEW AND CAPACITANCE
# A buffer inserted now is routed again and extracted only by sign-off, so
# the repair keeps margins: in the first top at 26 disparities one such
# buffer still left an SRAM data pin 0.04 ns over its slew limit.
set repair_options {-slew_margin 20 -cap_margin 20}
repair_design {*}$repair_options
buffer_slew_violations slow sg13g2_buf_4

# TIMING
# The worst setup path, a logic path inside the census region that no clock
# choice moves, came out at +0.496 ns on extracted parasitics with the
# designed clk_core distribution, so the repair keeps 0.60 ns and mends the
# few paths under it before the last routes. Hold at fast came out at
# +0.068 ns at a row store's data input, whose hold time is 0.29 ns, so the
# repair keeps 0.10 ns.
repair_timing -setup -setup_margin 0.60
repair_timing -hold -hold_margin 0.10

# Hold repair adds small buffers, and at commit ee0397e one of them left a
# pass state macro's A_ADDR[8] at 0.70 ns against its 0.595 ns, so slew is
# repaired once more after it.
repair_design {*}$repair_options
buffer_slew_violations slow sg13g2_buf_4
