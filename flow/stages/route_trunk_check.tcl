source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/6_trunk_pass.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en

# TRUNK CHECK
# Read in a session of its own, the trunk pass's wires on the slice at
# commit f62c202 broke Metal1 spacing 95 times, to the rails and to the
# cells beside their pins, where the session that routed them had reported
# none; every net involved carried the tree builder's non-default rule,
# which the tree no longer gets (flow/stages/cts.tcl). The trunk nets are
# still routed again here, alone, as a check that mends such violations
# near the pins; the router changes nothing else. A
# net that still has a violation or breaks an antenna rule goes to the
# main detailed route.
# Nets that the trunk pass left unrouted are routed here with the block's
# own window, the others again with the narrow one.
set trunk_nets [clock_trunk_nets $clock_ports]
set net_windows {}
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL"} {
    unfix_wire $net
    lappend net_windows [list $net {*}[lindex $trunk_reroute_windows 0]]
  } else {
    lappend net_windows [list $net {*}$clock_trunk_pin_window]
  }
}
set held_guides [hold_guides $trunk_nets]
set obstructions [block_outside_trunk_layers $net_windows $clock_trunk_layers]
set check_report $build/reports/route_trunk_check_drc.rpt
file delete $check_report
detailed_route -output_drc $check_report -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
restore_guides $held_guides

set blocked [drc_report_nets $check_report]
set left {}
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL" && [$net getName] ni $blocked && ![check_antennas -net [$net getName]]} {
    fix_wire $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend left [$net getName]
}
utl::info FLW 86 "Checked the wires of [llength $trunk_nets] clock trunk nets alone; [expr {[llength $trunk_nets] - [llength $left]}] stay fixed.\
  [expr {[llength $left] ? " Left to the detailed route: [join $left {, }]." : ""}]"
refuse_name_clashes
write_db $build/6_trunks.odb

# DETAILED ROUTE
exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/route_detail.tcl >@ stdout 2>@ stderr
