source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/4_cts.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en
estimate_parasitics -placement
report_corner_timing cts $build/reports/cts.txt

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at the fast corner without
# breaking setup at the slow one.
# A block may give this repair a setup margin of its own, in
# repair_setup_margin; the later repairs keep setup_margin.
if {[info exists repair_setup_margin]} {
  repair_timing -setup -setup_margin $repair_setup_margin
} else {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin

set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corner_timing repair $build/reports/repair.txt

# SUPPLY
global_connect
check_supply_pins

report_design_area
refuse_name_clashes
write_db $build/5_repair.odb
