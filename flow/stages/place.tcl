source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/spares.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
if {[file exists flow/$::env(BLOCK)/placement.tcl]} {
  source flow/$::env(BLOCK)/placement.tcl
}

read_db $build/1_floorplan.odb
read_corners slow
set_wire_model
set_dont_use $dont_use_cells
read_sdc constraints/$::env(BLOCK)/func.sdc

# PORT BUFFERS
# Ports held by case analysis get no buffer and their nets no repair, so
# the setup may name ports whose case analysis is lifted for this stage.
if {[info exists repair_case_ports]} {
  unset_case_analysis [get_ports $repair_case_ports]
}
buffer_ports

# GLOBAL PLACEMENT
# A block's placement file may fix cells first, with before_global_placement.
if {[info procs before_global_placement] ne ""} {
  before_global_placement
}
set_cell_padding
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# REPAIR
repair_design

# SPARE CELLS
# The spares go in on the global placement, so that the legalizer places
# the logic around them.
file mkdir $build/reports
insert_spare_cells $spare_eco_blocks $build/reports/spares.txt

# FIXED CELLS
# Cells that a block fixed before global placement have served their end
# once it is done. They are released to the legalizer here, because the
# repairs may resize them, and a larger cell overlaps its fixed neighbours:
# under the top's 1.0 ns slew limit the timing-driven placement resized four
# fixed SRAM capture registers, and legalization failed on their padding
# (DPL-0033). The legalizer moves a cell no further than it needs to.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}

# DETAILED PLACEMENT
set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
# Buffers added above need their supply pins joined to the grid.
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

report_dft_plan
report_design_area
refuse_name_clashes
write_db $build/2_place.odb
