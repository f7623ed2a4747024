source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/tracks.tcl
source flow/lib/pins.tcl
source flow/lib/grid.tcl
source flow/lib/placement.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
read_corners slow
read_verilog $build/synth.v
link_design $design

source flow/$::env(BLOCK)/floorplan.tcl

report_design_area
refuse_name_clashes
write_db $build/1_floorplan.odb
