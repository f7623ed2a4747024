# Worst slack of hclk and of the AHB-Lite ports on the top's final layout,
# at one corner: setup at slow, hold at fast. One corner a session, so that
# no corner's delays mix into another's.
source flow/lib/kit.tcl
proc set_dft_config {args} {}
source flow/dse_top/setup.tcl
source flow/lib/clock.tcl

set corner $::env(CORNER)
read_db $::env(DB)
read_corners $corner
read_spef $::env(SPEF)
read_constraints_after_tree $::env(SDC) {}

# One line a figure, from report_checks' slack-only table, whose last row
# holds the group's worst slack.
proc worst_slack {delay args} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -format slack_only -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set rows [regexp -all -inline -line {^\S+\s+-?[0-9]+\.[0-9]+$} $text]
  if {[llength $rows] != 1} {
    error "no single slack row for $args: $text"
  }
  return [lindex [lindex $rows 0] end]
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
puts "slack $kind hclk [worst_slack $delay -path_group hclk]"
puts "slack $kind ahb_inputs [worst_slack $delay -from $ahb_inputs]"
puts "slack $kind ahb_outputs [worst_slack $delay -to $ahb_outputs]"
