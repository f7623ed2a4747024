source flow/lib/kit.tcl
source flow/lib/names.tcl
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
# diodes' legalization keeps the padding of movable cells only. The repair
# keeps a 40% margin on the ratio, because detailed routing lengthens the
# lower layers' wires: a top net left at 467 against 200 here stayed over it
# through the three diode rounds after detailed routing, and with a 20%
# margin a scan hop's Metal2 read 232 after detailed routing, on a net that
# global routing had placed below 167.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
set_cell_padding
detailed_placement
check_placement -verbose
global_connect

# CLOCK TRUNKS
# The detailed router takes guides as a cost and not as a bound. Left to
# itself it put short trunk hops on Metal2 and Metal3, which cost fewer
# vias, and its repair passes later moved whole trunk nets there. The trunk
# nets are therefore routed first and alone, with every layer outside the
# trunk layers blocked except in a small window around each trunk pin,
# where the stacked vias down to the pin may step aside from a Metal4
# strap. Nets that this leaves with violations go to the main detailed
# route. The others are fixed, so that every later routing run keeps them
# and routes the other nets around them.
# The pass starts with the narrowest window of the finish stage's trunk
# passes. With the block's own window a trunk's Metal2 hop near its driver
# took the only Metal2 track over a register's D pin, a short that the
# main route, with the trunk held, could not mend in 64 passes. Nets that
# the narrow window leaves with violations get the block's window in the
# trunk check.
set trunk_nets [clock_trunk_nets $clock_ports]
set narrow_window [lindex $trunk_reroute_windows 0]
set held_guides [hold_guides $trunk_nets]
set obstructions [block_outside_trunk_layers [lmap net $trunk_nets {list $net {*}$narrow_window}] $clock_trunk_layers]
set trunk_drc_report $build/reports/route_trunk_drc.rpt
file delete $trunk_drc_report
detailed_route -output_drc $trunk_drc_report -droute_end_iter 5 -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
restore_guides $held_guides

# A fixed net that breaks an antenna rule cannot take a diode later, so
# such nets go to the main detailed route too.
set blocked [drc_report_nets $trunk_drc_report]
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
utl::info FLW 81 "Routed and fixed [expr {[llength $trunk_nets] - [llength $left]}] of [llength $trunk_nets]\
  clock trunk nets ahead of the others.[expr {[llength $left] ? " Left to the detailed route: [join $left {, }]." : ""}]"
refuse_name_clashes
write_db $build/6_trunk_pass.odb

# TRUNK CHECK
# The detailed router reads the design once a session, obstructions and
# layers included, so the trunks are checked and the other nets routed in
# sessions of their own (flow/stages/route_trunk_check.tcl).
exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/route_trunk_check.tcl >@ stdout 2>@ stderr
