source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/6_trunks_done.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en

# CHECK ROUTE
# Every wire is ROUTED here, so the router checks each net against all the
# others and reroutes only where it finds a violation.
detailed_route -verbose 1
repair_routed_antennas 3
utl::info FLW 41 "Detailed routing after the trunk passes left [detailed_route_num_drvs] violations."
if {![design_is_routed]} {
  utl::error FLW 42 "Some nets are not routed."
}

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b beside
# routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas]} {
  utl::error FLW 50 "The routed block breaks antenna rules."
}

unblock_spare_outputs

# FINAL DATABASE
# Written before extraction, which drops the detailed router's patches.
refuse_name_clashes
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# FINAL TIMING
extract_corners $build/final
read_corner_parasitics $build/final
report_corner_timing final $build/reports/final.txt
report_wire_layers $build/reports/final_layers.txt
report_design_area
