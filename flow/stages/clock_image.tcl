read_db $::env(DB)

# The clock distribution alone: clock nets' wires and the clock tree's
# cells, over the macros' outlines.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Macro" visible true
# The clock tree's buffers, which drive clock nets, are highlighted.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      gui::highlight_inst [[$iterm getInst] getName] 0
    }
  }
}
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}

# As in the placement picture, the die is given as the area.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1000 $::env(IMAGE)
