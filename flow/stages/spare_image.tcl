read_db $::env(DB)

# Spare groups over the placed cells and macros: ECO blocks in one colour,
# coverage clusters in another.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_eco_* $name]} {
    gui::highlight_inst $name 0
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 1
  }
}
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Layers/*" visible false

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1000 $::env(IMAGE)
