source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/6_trunks.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en

# DETAILED ROUTE
# The trunks lie as special wires meanwhile (TRUNKS HELD AS SPECIAL WIRES
# in flow/lib/route.tcl), so that the other nets keep clear of them.
set drc_report $build/reports/route_main_drc.rpt
set held [hold_as_special [clock_trunk_nets $clock_ports]]
block_spare_outputs
detailed_route -output_drc $drc_report -verbose 1
release_special_wires $held FIXED
utl::info FLW 41 "Detailed routing left [detailed_route_num_drvs] violations."
refuse_name_clashes
write_db $build/6_route_main.odb

# ANTENNAS
# The diodes must be legalized, which no session with trunks held as
# special wires allows, and the router reads the design once a session, so
# the antenna rounds run in a session of their own with the trunks fixed.
exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/route_antennas.tcl >@ stdout 2>@ stderr
exit
