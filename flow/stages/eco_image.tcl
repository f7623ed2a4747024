read_db $::env(DB)

# AREA OF THE CHANGE
# The new cells are highlighted and their nets drawn over the routed top,
# in a box around the cells with a margin of 20 um.
set block [ord::get_db_block]
set x_low [expr {2 ** 31}]
set y_low [expr {2 ** 31}]
set x_high 0
set y_high 0
set cells 0
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
  incr cells
}
if {!$cells} {
  utl::error FLW 140 "No cell of the change in $::env(DB)."
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set margin [ord::microns_to_dbu 20]
save_image -area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]] \
  {ord::dbu_to_microns [expr {max(0, $value)}]}] -width 1000 $::env(IMAGE)
