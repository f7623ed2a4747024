source flow/lib/kit.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/5_repair.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en

# PORT DIODES
# A block's clock file may add diodes of its own with before_global_route.
add_port_diodes sg13g2_antennanp
if {[info procs before_global_route] ne ""} {
  before_global_route
}
set_cell_padding
detailed_placement
global_connect

# GLOBAL ROUTE
# Crowding Metal2 slows the detailed router most, so it keeps the largest
# share free.
set_layer_adjustments {Metal2 0.65 Metal3 0.5} 0.15
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing global_route $build/reports/global_route.txt

# Repairs at this point are legalized and their nets rerouted at once. A
# block may ask for margins on slew and capacitance here, in
# route_repair_options.
global_route -start_incremental
if {[info exists route_repair_options]} {
  repair_design {*}$route_repair_options
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
set_cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_timing global_route_repair $build/reports/global_route_repair.txt

# ANTENNAS
# Cells that a block fixed at placement are released first, because the
# diodes' legalization keeps the padding of movable cells only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}
repair_antennas sg13g2_antennanp -iterations 5
set_cell_padding
detailed_placement
check_placement -verbose
global_connect

# DETAILED ROUTE
set drc_report $build/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Each antenna repair after detailed routing needs another detailed route.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/route_antennas.txt

utl::info FLW 41 "Detailed routing left [detailed_route_num_drvs] violations."
if {![design_is_routed]} {
  utl::error FLW 42 "Some nets are not routed."
}
report_wire_layers $build/reports/route_layers.txt
report_design_area
write_db $build/6_route.odb
extract_corners $build/routed
