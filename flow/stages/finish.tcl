source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/6_route.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells

# ROUTED TIMING
# The SDC is read after the parasitics, so that the port budgets count from
# the clock arrivals of the routed tree.
refuse_name_clashes
read_corner_parasitics $build/routed
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en
report_corner_timing routed $build/reports/routed.txt

# POST-ROUTE REPAIR
# Extraction moves the clock arrivals that the chain inputs count from, and
# their hold can fall up to 0.06 ns below the estimate of global routing.
# What misses is repaired here, by each block's own ECO script on the
# routed database, and routed again. Note that this routing also moves
# untouched neighbours, clock trunks included, so the route stage keeps
# enough hold margin that nothing is left to do here.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
source flow/$::env(BLOCK)/eco.tcl

# Cells that the repair left alone are locked while the new ones are
# legalized, so that no routed neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_cell_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The legalizer may put a new cell inside the padding of a locked
# neighbour. It then runs again with every cell free, and the cells that it
# moves are rerouted below.
if {[catch {check_placement} message]} {
  utl::warn FLW 54 "Padding broken after the repair, legalizing all cells: $message"
  detailed_placement
  check_placement -verbose
}

# Nets of new, moved and resized cells lose their wires, so that the
# router connects them again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  utl::info FLW 53 "Changed [$inst getName] ([[$inst getMaster] getName])."
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
utl::info FLW 52 "Post-route repair changed $changed cells."
if {$changed} {
  # The trunks that kept their wires lie as special wires meanwhile, as in
  # the route stage. Antennas are repaired after the last route
  # (flow/stages/finish_final.tcl), since no session with trunks held may
  # legalize diodes.
  set held [hold_as_special [clock_trunk_nets $clock_ports]]
  detailed_route -verbose 1
  release_special_wires $held FIXED
  utl::info FLW 41 "Detailed routing left [detailed_route_num_drvs] violations."
  if {![design_is_routed]} {
    utl::error FLW 42 "Some nets are not routed."
  }
}

# CHECK ROUTE
# In the block's last routing the trunk wires are made ROUTED, and the
# router runs once more over the whole block and repairs what it then
# sees. The router reads the design once a session and keeps the trunks
# special within it, so this routing, the fill and the final database are
# made in sessions of their own (flow/stages/finish_final.tcl).
refuse_name_clashes
write_db $build/6_eco.odb
exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/finish_final.tcl >@ stdout 2>@ stderr
