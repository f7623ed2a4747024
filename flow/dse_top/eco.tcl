# ANTENNAS
check_antennas -report_file $build/reports/routed_antennas.txt
buffer_antenna_pins $build/reports/routed_antennas.txt sg13g2_buf_8

# SLEW AND CAPACITANCE
# A buffer inserted now is routed again and extracted only by sign-off, so
# the repair keeps margins: in the first top at 26 disparities one such
# buffer still left an SRAM data pin 0.04 ns over its slew limit. In the
# first top of release 2.0.1 two sg13g2_buf_1 load buffers of this repair
# left SRAM pins 0.04 and 0.22 ns over, so its buffers have a drive of 2 or
# more.
set repair_options {-slew_margin 20 -cap_margin 20}
set_dont_use sg13g2_buf_1
repair_design {*}$repair_options
unset_dont_use sg13g2_buf_1
buffer_slew_violations slow sg13g2_buf_4

# TIMING
# The worst setup path, a logic path inside the census region that no clock
# choice moves, came out at +0.496 ns on extracted parasitics with the
# designed clk_core distribution, so the repair keeps 0.60 ns and mends the
# few paths under it before the last routes. Hold at fast came out at
# +0.068 ns at a row store's data input, whose hold time is 0.29 ns, so the
# repair keeps 0.10 ns.
repair_timing -setup -setup_margin 0.60

# AHB-LITE INPUTS
# The hold repair delays AHB-Lite inputs that reach a register early. In the
# first top of release 2.0.2 it put a 0.75 ns delay cell on hwdata[3], and
# with the logic behind it strung through sg13g2_buf_1 the inputs kept
# 3.410 ns of setup margin, under the target of 4.193 ns (release 1.1's
# 4.243 ns less 0.05 ns). Through one setup repair and the hold repair the
# inputs therefore carry a maximum delay that leaves them 4.65 ns of the
# clock check's slack, so that the hold repair keeps that margin too. The
# bound is set from the clock check: a loose maximum delay gives the paths'
# arrival against it.
proc worst_max_slack {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -format slack_only -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set rows [regexp -all -inline -line {^\S+\s+-?[0-9]+\.[0-9]+$} $text]
  if {[llength $rows] != 1} {
    utl::error FLW 150 "No single slack row for $args: $text"
  }
  return [lindex [lindex $rows 0] end]
}
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set input_margin 4.65
set loose_bound 100.0
set clock_slack [worst_max_slack -from $ahb_inputs]
set_max_delay $loose_bound -from $ahb_inputs
set arrival [expr {$loose_bound - [worst_max_slack -from $ahb_inputs]}]
unset_path_exceptions -from $ahb_inputs
set input_bound [expr {$arrival + $clock_slack - $input_margin}]
utl::info FLW 151 "AHB-Lite inputs: [format %.3f $clock_slack] ns of setup slack, maximum delay [format %.3f $input_bound] ns."
set_max_delay $input_bound -from $ahb_inputs
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0.10
unset_path_exceptions -from $ahb_inputs

# AHB-LITE OUTPUTS
# The register read mux reaches hrdata with about 5 ns to spare, which no
# repair margin reaches, so a placement can string it through cells of the
# least drive: the first top of release 2.0.1 gave 4.974 ns, under the
# target of 5.019 ns (release 1.1's 5.069 ns less 0.05 ns). For one repair
# the outputs carry a maximum delay that leaves them 5.2 ns against their
# budget. The output budget (8.3 ns) and the setup uncertainty (0.25 ns) are
# subtracted from it, so it is 3.65 ns of arrival at the port.
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_max_delay 12.2 -to $ahb_outputs
repair_timing -setup -setup_margin 0
unset_path_exceptions -to $ahb_outputs

# Hold repair adds small buffers, and at commit ee0397e one of them left a
# pass state macro's A_ADDR[8] at 0.70 ns against its 0.595 ns, so slew is
# repaired once more after it.
set_dont_use sg13g2_buf_1
repair_design {*}$repair_options
unset_dont_use sg13g2_buf_1
buffer_slew_violations slow sg13g2_buf_4
