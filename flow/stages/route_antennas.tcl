source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/6_route_main.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en

# Each antenna repair after detailed routing needs another detailed route.
set drc_report $build/reports/route_drc.rpt
set rounds [repair_routed_antennas 3 -output_drc $drc_report]
check_antennas -report_file $build/reports/route_antennas.txt

# Trunk nets that the trunk pass left to this route are fixed now too, so
# that the routing runs of the next stage keep every trunk.
foreach net [clock_trunk_nets $clock_ports] {
  fix_wire $net
}

if {$rounds} {
  utl::info FLW 41 "Detailed routing after $rounds antenna rounds left [detailed_route_num_drvs] violations."
}
if {![design_is_routed]} {
  utl::error FLW 42 "Some nets are not routed."
}
report_wire_layers $build/reports/route_layers.txt
report_design_area
refuse_name_clashes
write_db $build/6_route.odb
extract_corners $build/routed
